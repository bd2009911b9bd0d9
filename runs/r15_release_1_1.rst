r15 to r17: release 1.1, power and area recovery
================================================

Release 1.0 (r14) spent power and area that the block does not need. Its sign-off power on the sustained workload was 64.31 mW, of which the ten SRAM macros drew 29.98 mW from their Liberty views (2.99 to 3.02 mW each, whatever their traffic) and the limits add 18 mW for the macros' stated draw. Its repaired database held 4,549 hold buffers, 3,625 of them on the way to a scan input, and 24.2% of its cells were SLVT. Release 1.1 recovers these, and mends two hand-off views. r15 was the working build of the new RTL, rebuilt stage by stage as each change landed. r16 was the first ``make signoff RECORD=1`` in an empty build folder, and it failed, as told below. r17 is the release build.

Macro clock gates
-----------------

The macros' views charge about 1.35 pJ on every clock edge, selected or not, and every macro was clocked in every cycle. The sustained workload selects a weight bank in 32.5% of the core cycles, a floor table in 0.66% and 0.70%, and a history bank in 0.08% (signal probability of ``ce_in`` in sign-off's activity of release 1.0). The expected saving was therefore 7.7 mW in the weight banks, 5.7 mW in the floor tables and 11.4 mW in the history banks, about 24.8 mW in all.

Each SRAM wrapper now clocks its macro through an ``lbt_clock_gate`` whose enable is the macro's select. The plan was read before the RTL was written by a reviewer with no part in it, who worked the cases of an AHB access as a window closes, a floor read-modify-write, capture through the weight reads, a reset in mid-access and power-up through it on a patched copy of the RTL. The plan first kept the gate shut in shift, so that shift would leave the macros untouched. The ``test_mode`` run, which works the engine on ``tclk`` with ``scan_en`` high, then lost an AHB write to weight bank 1 (design review R26), so the gate is wired like every other: the select ORed with the domain's reset, and ``scan_en`` as test enable. The reviewer also showed that the gate (``ICGx5``) is 17 ps slower at SS than the pin buffer that it replaces, which would cost the history banks' write data 9 ps of hold at FF (R27). The hold repair after the tree covers it.

On the new RTL the locked bench passed every run, mutants caught 30 of 30 and 20 of 20 (90.0% by the design's own bench alone, as for release 1.0), coverage was 99.6% of lines and 98.7% of branches, and the four-state reset and controller simulations passed. Synthesis gave 55,764 cells, 20 more than release 1.0 (a gate and an OR for each macro).

The gate tree's branch
----------------------

The first tree on the new placement stopped the build at its own budget check:

.. code-block:: text

     SS     func     clk_core clk_core            9605      352.3    82.2 insertion over skew over
            latest u_decision/g_threshold[6].value[65]_reg, earliest u_decision/log_coarse_value[139]_reg
   Leaves padded toward the latest: 611 of 965

The tree builder gives the RTL clock gates a tree of their own and had put its first branch at the centre of its loads, at (81.9, 150.4) um, 58 um north of the core controller's output gate at (109.9, 91.8) and 91 um from the leaf that fed the threshold registers' gates at (127.9, 105.6). The threshold registers ended 22 ps later than on release 1.0's tree, and padding the other leaves toward them spread the whole tree later. The macro gates were not the cause: they are held out of the builder's view as the macro pins were.

A branch below an output gate whose loads are all leaf buffers or clock gates is now moved to the point that gives its farthest load the shortest way from the gate, and of those to the one with the least wire. The branch moved to (110.8, 115.9) um and its twin from (90.4, 88.0) to (102.0, 81.5) um, and the tree met its budget with 2 padded leaves:

.. list-table:: clock tree stage, parasitics estimated from placement, ps
   :header-rows: 1

   * - tree
     - clk_core SS
     - clk_core FF
     - leaves padded
   * - release 1.0 (r14)
     - 330.3 / 56.5
     - 227.0 / 47.1
     - 143 of 974
   * - gated macros, builder's branch
     - 352.3 / 82.2
     - 258.2 / 73.6
     - 611 of 965
   * - gated macros, branch moved (r15, r16)
     - 319.5 / 64.5
     - 215.9 / 46.1
     - 2 of 965

Scan order after the tree
-------------------------

The chains were stitched by location after global placement, before the tree existed. On the tree, a scan step's hold slack follows how much later the capturing flop is clocked than the launching one, with the 5% derate on the part of their clock paths that they do not share: about 6 ps where the paths part at the buffer above the clock gates, 10 to 12 ps higher up. No step within one leaf needed a buffer.

A session after the tree (``flow/scan_order.tcl``) now stitches the chains again. Within a leaf and within a gate's subtree the flops follow in order of arrival at FF, in windows of 1 ps and 5 ps with the nearest first inside a window, and a chain passes from the latest flop of one subtree to the earliest of the next. A strictly later-to-earlier order over the whole domain scored worse in the session's own count of risky steps (about 250 against 160). Heads stay on the domain root, no later than the domain's mean arrival, and need 150 ps of setup slack at their output, since a first trial took a head 58 um from its chain on a setup-critical net and the setup slack before repair fell to 15.8 ps. Domains, ports and lengths are kept (hclk 121, clk_smp 339 and 338, clk_core 457 or 456 flops), the rebuilt chains are traced against the plan, and the chain list for test is written again.

.. code-block:: text

   scan order: before, 19605 um of chain wiring by Manhattan distance; steps with over 5 and 10 ps of skew after CRPR: 5816 and 4271 at fast, 6212 and 5645 at slow
   scan order: after, 45682 um of chain wiring by Manhattan distance; steps with over 5 and 10 ps of skew after CRPR: 284 and 120 at fast, 432 and 203 at slow

The chain wiring grows 2.3 times, by 26 mm, which is 6% of the block's wire.

Leakage
-------

A stage between the ECO stage and finishing (``flow/vt_recover.tcl``) moves SLVT data cells to LVT, then on to RVT, in place. It first proves that every SLVT master has the footprint of its LVT and RVT twins (site, size, symmetry, every pin and obstruction shape, implants by well type), so no wire moves, and it fails on a copy of the LVT LEF with one pin shape moved 18 nm. Swaps are tried in order of leakage in func at SS with the timing updated after each, and each stands only if every path through the cell and its drivers keeps the margin. Every mode is then checked at SS and FF in sessions of one corner, and the swaps near any endpoint under its margin that got worse are undone, until a round undoes nothing. The clock tree, the clock gates and the controllers stay SLVT.

The margin comes from the difference between these sessions and sign-off. On release 1.0's ECO database and its SPEF, every endpoint's setup and hold slack in func and capture agreed with sign-off's within 0.001 ps at SS and FF, so the margin there is 1 ps. In shift the register paths agreed as closely, but the port paths differed by one offset a corner (22.04 ps at SS, 12.20 ps at FF), because their budgets count from the mean ``tclk`` arrival at the registers that each view clocks, so shift keeps 23 ps. Endpoints already under the margin must not lose more than 0.05 ps, since a swap on a side input's fan-in moves a path's slew a little.

Two checks failed on the way. On r15 the shift check at FF found ``hresp`` 0.087 ps worse with no swapped cell on its path, its side inputs, or three cells behind them. Its hold budget counts from a register clock pin near the mean arrival that the SDC picks when it is read, and that pick had moved from ``g_round[1].carry_before[13]_reg`` to ``beam_q[14]_reg``, 0.087 ps later. Such a port is now noted and passed. The closing comparison of worst slacks then failed on the same port, and it now fails only on a negative slack, since the check sessions hold every endpoint to its margin.

Hand-off views
--------------

The shift read-back had put its 11,676 untimed endpoints down to a setting of the timing session. One-corner OpenROAD sessions on release 1.0's final database, each differing in one setting (two corners, the netlist from Verilog, the Liberty order, no SPEF, ideal clocks, the FF corner), all gave the same 11,676 unconstrained endpoints and 2,045 of 10,391 scan inputs timed. The cause is in the kit's ``ICG`` views: with ``SE`` at 1 the condition of their two falling arcs is true, and OpenSTA turns off the default arc, the only one with a rising edge. Sign-off reads its own copies of those views. A chip-level run must therefore hold the scan flops' ``SE`` pins in place of the port, and the read-back now does so and fails unless every scan input is timed. The flow's shift view with the ``SE`` pins held is still needed, and only the port repair uses it.

The timing views now carry a ``voltage_map``, the ``pg_pin`` groups ``VDD`` and ``VSS`` and related supply pins on every signal pin, added after ``write_timing_model`` by ``scripts/liberty_pg_pins.py``. The read-back checks them and rejects a copy stripped of the groups and a copy without ``scan_en``'s related ground pin.

r16: what sign-off found
------------------------

r16 ran ``make signoff RECORD=1`` at commit 67ab967 in an empty build folder, on 8 threads. Its checkout was moved to cc0eb16 and then a8f1535 while it routed, before its threshold-voltage stage, for the two fixes of that stage above. The sub-make of the sign-off step then ran the repair stage again, since a repair-stage report script had changed, and wrote a database identical to the first byte for byte, so no later stage ran again. Sign-off failed on two causes.

Function. Equivalence found 22 registers of beam 0's carry-save stage whose next state differed from the synthesised netlist, and every gate-level run of the final netlist failed (``BENCH FAIL at 7573.910 ns: decision 0: grant_mask 8282...``, expected ``d2d2...``). The fan-in of ``g_beam[0].u_unit.g_round[0].carry_now[13]_reg`` had 63 start points after placement and 64 after the tree stage, the new one ``g_beam[2].u_unit/first_half_reg``. The scan order moves the pin that takes a chain's last flop to ``scan_out``, and it had taken the first buffer on that way, ``wire17048``, a placement repair buffer that also fed beam 0's multiplier logic. Moving its input to beam 2's register changed beam 0's logic. The pin moved is now the port or a buffer that drives only the way to it, and the session records the driver of every logic input, traced through buffers, before the stitch and stops if any differs after it (126,613 inputs on this block). A session that moved one input of beam 0 onto beam 2's ``first_half_reg``, as r16's stitch did, gave exactly that input as changed.

Shift hold at the ports. Sign-off found hold at FF in shift of -4.0 ps at ``hresp`` and 28 output ports under zero, where the ECO stage's shift pass had seen +4.9 ps and left the mode alone. Both views measure a port from a register clock pin near the mean clock arrival, which the SDC picks when it is read. The flow read the shift SDC with ``scan_en`` held at its port, so the kit's clock gates passed no rising edge and the pick left out every gated register: it took ``g_round[1].carry_before[13]_reg`` at 221.9 ps, where sign-off took ``g_threshold[8].value[18]_reg`` at 230.8 ps. The ``hclk`` domain is clocked through the test mux in shift at about 144 ps, so its outputs need most of that difference as delay. The ECO stage's shift pass now holds the scan flops' ``SE`` pins before the SDC is read and drops the SDC's constant on the ``scan_en`` port, so every register is clocked when the pick is made. On r16's layout that view gave sign-off's -4.0 ps at ``hresp``, the same 28 ports, and no other endpoint under the 5 ps repair margin.

r17: the release 1.1 build
--------------------------

r17 is ``make signoff RECORD=1`` on 8 threads in r16's build folder at commit ecc2099, the scan-order fix. Its content stamps kept r16's synthesis, floorplan and placement, whose inputs had not changed since r16 began in an empty folder at 67ab967, and ran every stage from the clock tree on. The checkout was moved to e7cb615, the ECO stage's shift view, while the route stage ran and before the ECO stage's stamp was taken, so every stage from the ECO stage on ran on e7cb615's files and the earlier ones on files equal to them. The later commits change only documents.

.. code-block:: text

   scan order: 127235 logic inputs keep their drivers
   scan order: after, 45682 um of chain wiring by Manhattan distance; steps with over 5 and 10 ps of skew after CRPR: 284 and 120 at fast, 432 and 203 at slow
   ECO shift 0 before: hold fast WNS -2.6 ps, TNS -20.3 ps; after: +5.0 ps (35 hold buffers)
   func SS setup 49.815 -> 1.115 ps; func FF hold 5.011 -> 5.011 ps (threshold-voltage stage, 12,039 cells swapped)
   Standard-cell leakage at SS: 1.8223 mW before, 1.0890 mW after (40.2% less)
   SIGNOFF PASS lbt_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   buffer_count: 1505 hold buffers, over the limit of 1500
   make signoff: failed: check-buffers

Sign-off passed every check, equivalence and the 24 gate-level runs among them, with power 37.47 mW and leakage 2.48 mW inside their goals. Every own check passed but the hold buffer count: utilization 52.6%, clock report (clk_core 328.3 / 76.1 ps at SS and 227.8 / 59.0 ps at FF, clk_smp 232.2 / 11.8 and 150.9 / 9.9 ps), SLVT 4.9%, scan shift on 24 chains, four-state reset and the controllers on the RTL and the netlist. ``signoff run --release`` on the build and ``make handoff-check`` passed (the shift read-back times every scan input with the SE pins held, worst 33.2 ps, and 11,804 endpoints go untimed as delivered).

.. list-table:: release 1.0 (r14) against release 1.1 (r17), sign-off figures unless named
   :header-rows: 1

   * - figure
     - r14
     - r17
   * - power on the sustained workload
     - 64.31 mW
     - 37.47 mW
   * - SRAM macros from their views (the limits add 18.00 mW to both)
     - 29.98 mW
     - 5.24 mW
   * - leakage at SS, cells
     - 2.03 mW
     - 1.19 mW
   * - hold buffers, all and to scan inputs (``scripts/buffer_count.tcl``)
     - 4,651 and 3,620
     - 1,505 and 46
   * - cell area, placed cells
     - 9,658.7 um2, 62,083
     - 9,340.8 um2, 58,866
   * - SLVT share (``scripts/vt_share.tcl``)
     - 24.2%
     - 4.9%
   * - wire, chain wiring between flops
     - 423,838 um, 19,495 um
     - 445,796 um, 45,682 um
   * - setup at SS (func and capture), hold at FF
     - +11.8 ps, +0.9 ps
     - +1.1 ps, +5.0 ps
   * - clk_core insertion and skew at SS (``scripts/clock_report.tcl``)
     - 324.5 ps, 61.7 ps
     - 328.3 ps, 76.1 ps

What failed or went unchecked
-----------------------------

- The hold buffer count is 1,505, 5 over release 1.1's bound, so ``make signoff`` fails at ``check-buffers`` and the item stands in ``signoff/pending``. Release 1.1 is therefore not declared. This is the first attempt at that bound.
- The skew of clk_core grew from 61.7 to 76.1 ps at SS, within the 80 ps budget. The latest sink is history bank 0's clock pin (328.3 ps), behind its gate, and the earliest a log register.
- Setup has 1.1 ps at SS in func and capture, since the threshold-voltage stage spends the slack down to its margin.
- The threshold-voltage stage checks SS and FF, not TT. Sign-off found TT met (hold +17.0 ps).
- The self-check of the second stitch was shown to catch a moved input by a session that changed one input on r16's placement, not by running the old stitch on a new tree.
- The hand-off's capture read-back gave clean ``check_setup`` on r17; the count of registers on each capture clock (9,605, 679 and 129) was taken on r13, and the clock report counts the same 9,605 and 679 sinks on r17.
- r16's sign-off report and its gate-level logs were kept outside the repository; only the lines above are quoted from them.
