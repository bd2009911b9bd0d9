r10: the 54% outline, a tree of equal depth, and the clock routing rule
=======================================================================

Build of the r09 RTL (8647b70) in the 54% outline, through global placement, the tree and repair, with one detailed route that was stopped in its third pass once global routing alone had shown the cause below. The trials of the tree stage ran on this placement, each measured by ``scripts/clock_report.tcl`` before repair (placement parasitics, SS, functional mode; capture mode agreed within 0.3 ps in every trial).

Outline and floor tables
------------------------

The core is 2,999 sites by 749 rows (161.9 x 202.2 um, 32,750 um2) in a die of 33,542 um2, the widest grid outline under the locked 33,550 um2 (specification, floorplan section). Global placement ended at setup +91.6 ps with ideal clocks and region densities between 27.5% (weight column) and 56.4% (beam units), and the floorplan check passes.

The routing marker of r08 and r09 sat between the two floor tables:

.. code-block:: text

   Macro u_decision/g_floor\[0\].u_floor/u_ram placed. Bounding box (108.000um, 164.832um), (116.360um, 206.832um). Orientation MY
   Macro u_decision/g_floor\[1\].u_floor/u_ram placed. Bounding box (108.000um, 122.784um), (116.360um, 164.784um). Orientation MY
   violation type: Metal Spacing
     srcs: inst:u_decision/g_floor\[1\].u_floor/u_ram net:u_decision/floor_read_data\[32\]
     bbox = (116.3360, 164.7840) - (116.3600, 164.8320) on Layer M4

The marker's box is exactly the 48 nm gap between the tables at their pin edge: table 1's top pin (``floor_read_data[32]``) and table 0's bottom pin shape stand one M4 track apart, which no route can repair. The tables now stand a halo (5 um) apart, with a placement blockage over the gap.

Tree trials
-----------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - clk_core SS
     - clk_core FF
     - levels below the output gate
   * - t0
     - r07/r09 tree stage as committed
     - 335.9 / 69.0
     - 244.0 / 71.7
     - BBGB 1,844 sinks (309 to 329 ps), BBGBB 5,709, BBBBB 2,085
   * - t1
     - builder's delay buffers and root buffers kept
     - 385.0 / 73.0
     - 275.0 / 66.2
     - up to nine
   * - t2
     - t1 with ``-balance_levels``
     - 385.0 / 73.0
     - 275.0 / 66.2
     - identical to t1
   * - t3
     - t0 without the removal of gated branches' root buffers
     - 338.1 / 71.2
     - 244.0 / 71.7
     - BBGBB 7,553, BBBBB 2,085
   * - t6, t7, t8
     - t3 with repeated rounds of pad buffers on early leaves
     - latest rose to 377 to 383 ps (derated)
     -
     - a second pad on one leaf added up to 40 ps
   * - t9
     - t3 with one round: a BUFx2 in front of every leaf more than 45 ps before its clock's latest
     - 338.1 / 54.9
     - 244.0 / 61.9
     - pads added 2.6 to 20.1 ps each

In t0 the gated branches that had lost their root buffer were the latest group (median 320 ps against 303 ps for those that kept it), so the removal made them later on this placement rather than earlier. t3 keeps every root buffer, so that every register stands five levels below the output gate, gated or not, and t9 adds one pad round, which cannot overshoot since one pad adds at most about 20 ps. The tree stage now runs the clock report on its own database and stops the build when a budget is missed. On the final placement of this build the stage measured 332.1 / 56.8 ps at SS and 232.5 / 54.8 ps at FF.

Scan inputs
-----------

r09's hold slack was compared endpoint by endpoint between its repaired placement (placement parasitics) and its final layout (extracted), in func mode with the mode pins free as in the flow:

.. list-table::
   :header-rows: 1

   * - path class (repair slack under 30 ps)
     - endpoints FF
     - worst change FF
     - 1st percentile FF
   * - register to register
     - 2,054
     - -26.8 ps
     - -20.1 ps
   * - register to SI (scan shift)
     - 6,031
     - -37.3 ps
     - -6.4 ps
   * - register to macro pin
     - 636
     - -19.3 ps
     - -10.9 ps
   * - scan input port to chain head (all 20 endpoints)
     - 20
     - -48.5 ps (SS: -61.7 ps)
     -

The chain heads behind late gated branches lost the most, since the port has no clock to move with the capture clock. The scan input paths are now repaired in a pass of their own to 65 ps in func and in shift; the rest keep 10 ps. In the shift pass the scan flops' SE pins are held in place of ``scan_en``, because with ``scan_en`` held the kit's clock gates pass only falling edges in OpenSTA and every register behind a gate goes untimed there: read that way, the shift constraints left 1,711 hold misses on this build's repaired placement, among them chain heads behind gates that the old shift repair never saw. That view also keeps the scan flops' D checks, so the general shift repair still reads the constraints as they stand. The stitch now moves the first flop on the domain root among the first 48 of each chain to its head; 18 of the 24 heads are on the root, and the other 6 chains start among the energy unit's accumulators and snapshot, where every flop is gated.

Clock routing
-------------

In r09 the tree measured 341.2 / 71.3 ps (SS, clk_core) before repair and 396.0 / 141.8 ps on the final layout. Against the extracted arrivals, the placement estimate was early by 12 ps on average, with a tail up to 74.5 ps late. The worst stage was the root net of a snapshot gate's branch, which the builder had given its double-spacing rule:

.. code-block:: text

   clkbuf_0_u_energy/g_snapshot[17].snapshot_clk/A     264.4 ps (tree stage)   272.2 ps (final)
   clkbuf_2_1__f_u_energy/g_snapshot[17].snapshot_clk/A 291.7 ps (tree stage)   348.7 ps (final)
   *D_NET clknet_0_u_energy\/g_snapshot\[17\].snapshot_clk 0.0262715  (26.3 fF, 4.77 kohm over 71 segments)

Global routing alone on this build's repaired placement, timed with the global routes (SS, no derates), showed the cause:

.. list-table::
   :header-rows: 1

   * - clock layers, rule
     - clk_core insertion / skew
   * - M5 to M7, builder's double-spacing rule (as in r09)
     - 453.0 / 169.5 ps
   * - M5 to M7, no rule
     - 344.3 / 61.1 ps
   * - M4 to M7, with or without the rule
     - 351.7 / 62.2 and 351.9 / 62.4 ps

The tree is now built with ``-apply_ndr none`` and the clocks stay on M5 to M7. The detailed route of this build still carried the rule, so it was stopped at its third pass (907 markers) and its figures are not recorded.

Not checked here: the extracted insertion and skew of the new tree, which come with the next full build.
