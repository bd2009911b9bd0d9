r07: clock insertion of clk_core within 350 ps
==============================================

After r04 the tree met skew everywhere but ``clk_core`` reached its latest register 382 ps after the port at SS, 32 ps over the specification's 350. The clock left the core controller's output gate at 134 ps against the plan's 105, and each RTL gate's branch added a root buffer and a leaf level.

The trials were run on the r04 placement, one change at a time, each measured by ``scripts/clock_report.tcl`` (insertion / skew in ps, functional mode; capture mode agreed within 0.3 ps in every trial). WNS is the setup slack that the tree stage prints, before repair.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - clk_core SS
     - clk_core FF
     - clk_smp SS
     - WNS
   * - t0
     - r04 tree
     - 381.9 / 64.9
     - 263.7 / 61.9
     - 264.6 / 25.1
     - +30.4
   * - t1
     - controller's clock path (leg gates, merge, output gate) abutted in one row at the centre and fixed before legalisation
     - 371.0 / 63.7
     - 257.6 / 60.7
     - 260.9 / 26.6
     - +28.4
   * - t2
     - RTL gates ICGx5, every gate's root buffer removed, gate clusters of 8 within 30 um
     - 372.6 / 107.2
     - 253.7 / 85.5
     - 249.4 / 34.0
     - +32.8
   * - t3
     - gate clusters back to 16 within 60 um, BUFx16f leaves
     - 369.0 / 82.3
     - 256.9 / 73.2
     - 249.4 / 34.0
     - +16.8
   * - t4
     - ICGx8DC output gate driving the first branches without root buffers, BUFx12f at the macro pins
     - 345.5 / 88.4
     - 237.5 / 73.5
     - 244.9 / 28.1
     - +7.6
   * - t5
     - each macro fed by a buffer beside its branch buffer, one level higher
     - 333.3 / 69.8
     - 237.2 / 69.0
     - 244.9 / 28.1
     - +7.6
   * - t6
     - BUFx16f in the tree's buffer list in place of BUFx4
     - 326.1 / 69.8
     - 234.8 / 69.7
     - 238.0 / 21.2
     - +14.9
   * - t9
     - root buffers removed only on gated branches whose latest sink is within 20 ps of the clock's latest
     - 326.1 / 57.9
     - 234.8 / 61.6
     - 238.0 / 21.2
     - +14.9
   * - t10
     - gate clusters of 12 within 60 um (kept)
     - 326.1 / 55.8
     - 232.7 / 57.6
     - 238.0 / 21.2
     - +13.6

Two more trials were taken back: a BUFx16f trunk with 40 um gate clusters (t7, skew 106 ps) and BUFx24 in the buffer list (t8, 333.6 ps).

In t1 the merge and the output gate had stood 20 um apart, with a 63 ps slew between them. In t2 the small gate clusters put 15 leaves on each first-level buffer and spread the gates' clock arrivals from 207 to 290 ps. Once the output gate drove both trees directly (t4), the macros became the latest sinks (345 ps), since their long wires loaded the level-3 nets; feeding them from a buffer beside the branch buffer (t5) brought them to 274 to 308 ps. Removing every gated branch's root buffer evened out nothing, because the early branches then came earlier still; removing it only from the late branches (t9) took the skew from 70 to 58 ps.

The latest sink of t10 at SS, ``u_energy/accumulator[595]_reg``:

.. list-table::
   :header-rows: 1

   * - point
     - arrival (ps)
   * - trunk BUFx12 by the port
     - 31.5
   * - 118 um wire to the centre, tclk/PLL leg gate
     - 69.8
   * - merge
     - 95.8
   * - output gate ICGx8DC
     - 122.8
   * - first branch BUFx16f, fanout 9
     - 157.4
   * - leaf BUFx16f, fanout 12
     - 215.7
   * - RTL gate ICGx5, fanout 4
     - 284.5
   * - leaf BUFx16f, fanout 15
     - 313.9
   * - register clock pin
     - 326.1

The output gates (ICGx4 in the RTL) and the RTL gates (ICGx2) are swapped to the stronger sizes in the tree stage, so the netlist's cells differ from the RTL's there with the same function. The SLVT share after the tree is 22.7%. The setup slack after the tree fell from +30.4 to +13.6 ps, on the same energy path as before (``lane_select`` to ``accumulator``), with less helpful skew. The routed figures of this tree are in the next record.
