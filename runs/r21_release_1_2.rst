r21 and r22: release 1.2, base layers ready for metal-only changes
==================================================================

Release 1.1 (r20) had no spare cells and no decoupling capacitance beyond its cells, so any functional fix after tape-out would have meant new base layers. Release 1.2 adds both, pairs the last two resets in the staggered-reset run, adds shift-mode timing views, and mends the leftovers of release 1.1. The RTL stays frozen at da7c8e6. r21 was a trial of the new stages from a copy of r20's floorplan. r22 is the release build: an empty build folder synthesized and floorplanned at 42a38ab (byte for byte as r20's, whose inputs are the same), then ``make finish`` from placement at d39dcb6 and, after the fixes that r21 called for, again from routing at 1cf47e2, then ``make signoff RECORD=1``.

How sign-off reads spare cells
------------------------------

Before any flow code, three groups of 13 spares (one ``SDFHx1`` with its clock and inputs on a ``TIELOx1``, eleven gates, open outputs) were placed by hand on a copy of r20's final database, and sign-off was run on it with ``--only`` and an output folder of its own:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  power        power_mw=37.354
   PASS  slack        54 of 54 items passed
   PASS  clocks       27 of 27 items passed
   PASS  constrained  26 of 26 items passed

No check needed an ``[[allow]]`` row, so none was added. OpenSTA's ``check_setup`` on the same copy listed the three spare clock pins as unclocked registers. The flow's health check had matched ``no clock`` in that output, a phrase the timer never prints, so it had never caught an unclocked register. It now reads the list and allows exactly the spare flops' clock pins, and with one grant register's clock disconnected it stopped the placement stage as it should (``FLW-0003 ... 1 unclocked registers, for example u_mask/grant_mask[0]_reg/CLK``).

The plan and its review
-----------------------

The plan (specification, sections on spare cells and decoupling capacitance) was read by a reviewer with no part in it before the flow's spare and decap code was written. Only the sign-off trial above and the generator of the decap tile table existed then. The reviewer worked the plan on r20's layout and found twelve faults, four of them serious (design review R38 to R47). The ones that changed the plan most:

- With one flop and eleven gates a group, 97 to 99% of the likely-ECO registers had fewer than 8 spare flops within 20 um. Groups are now 2 flops and 15 gates, and a register that has no group within 20 um or fewer than four within 40 um gets a group of its own.
- One added SLVT gate with its wire costs about 39 ps, so no spare flavour makes a fix possible on a path with 1 ps of margin. The threshold-voltage swaps now keep 40 ps more setup on the paths into the busy flags and the grant logic.
- ``global_connect`` passes over ``dont_touch`` cells, so the groups are connected to the supplies before ``dont_touch`` is set.
- The second stitch after the tree stops on a scan flop that traces to no clock root, so the scan order, the shift reader and the scan scripts pass over ``spare_*``.

r21: a trial from r20's floorplan
---------------------------------

The new stages ran first in a copy of r20's build folder from its floorplan, at 8 threads to routing and 6 after it. Two runs stopped on the way. The spare stage's own check (FLW 942) fired on its first group, because the group's centre was added to the list only after the check that the group reaches its register. The tree stage's leaf pass stopped on a spare flop's clock pin, which has no clock (``STA-2204 get_property  is not an object`` at ``cts.tcl`` 503), and now passes over ``spare_*`` as it passes over the controllers. The trial then ran to routing with no overflow and no router violation, and r22 repeated it byte for byte to that point. At global placement nothing changes, since the spares come after it. After the repair stage setup at SS was 8.5 ps against r20's 47.5 ps on placement estimates, and at global route it was -27.3 ps (``u_energy/accumulator[305]_reg/D``) against r20's +27.4 ps, so the fixed groups cost the datapath some wire. The ECO stage made it up, and setup before the threshold-voltage stage was 60.7 ps against r20's 38.4 ps.

Two faults showed only on the trial's final database:

- 1,626 hold buffers, over the bound of 1,500. The repair stage left 1,316, as r20's did. The setup miss at global route sent the route stage into its repair, which r20 never entered, and there the hold repair ran with the repair stage's 10 ps margin on global-route parasitics: ``Found 247 endpoints with hold violations`` for a worst slack of -0.126 ps, ``Inserted 248 hold buffers``. Hold at global route is now repaired only where it is missed (margin 0), and the ECO stage mends what extraction finds, as in r20 (design review R52).
- The spare check found the 65 tie nets without ``dont_touch``. They kept it to routing. The ECO stage's route marked every net that it held and then cleared the mark on all of them. It now clears only the marks that it set, and the spare check fails where a mark is off instead of only counting it (R53).

A ``make`` target of the own checks, pointed at the trial's folder once route.tcl had changed, started the trial's flow again from routing beside the release build, and ran 30 minutes before it was stopped. The checks on other folders were run by their scripts from then on.

r22: the release build
----------------------

.. code-block:: text

   Spares: 65 groups, 1170 cells; 9 cluster L, 31 cluster SL, 14 coverage L, 7 coverage SL, 3 grid L, 1 grid SL
   Spares: every one of 5015 likely-ECO registers has a group within 17.1 um and at least 4 groups within 40 um
   Decap: 14363 cells, 16.4 pF estimated from INVx1_ASAP7_75t_L/A at 0.599 fF a unit, against 30.8 pF switched a cycle
   Global route overflow: 0 (0 horizontal, 0 vertical)
   setup slow  WNS    -27.3 ps        (global route, before its repair)
   hold  fast  WNS     -0.1 ps
   setup slow  WNS     26.1 ps        (after it, one setup and one hold buffer)
   Detailed route violations: 0
   ECO stage new cells: func 6, shift 107, capture 23
   buffer_count: 1453 hold buffers, 49 of them on the way to a scan input
   spares: 1170 spares in 65 groups as planned, tied off, on no chain and no clock net
     dont_touch: 1040 of 1040 gates and ties, 65 of 65 tie nets

The ECO stage's shift pass added 107 buffers, against 18 in r20, since the route stage no longer repairs to 10 ps. The threshold-voltage stage swapped 13,027 cells and kept 40 ps more on the 547 busy and grant registers:

.. code-block:: text

   mode     corner setup before  setup after  hold before   hold after
   func     SS           54.268        1.054       29.896       29.622
   func     FF          311.148      311.148        5.053        4.993
   shift    SS          143.876      143.876       29.896       29.623
   Standard-cell leakage at SS: 1.8576 mW before, 1.0668 mW after (42.6% less)

.. list-table:: release 1.1 against release 1.2
   :header-rows: 1

   * - figure
     - r20
     - r22
   * - placed cells (spares among them)
     - 58,766
     - 59,988 (1,170)
   * - decaps
     - none
     - 14,363, 1,215.5 um2
   * - utilization judged; with decaps
     - 52.6%
     - 53.1%; 56.8%
   * - hold buffers, to scan inputs
     - 1,400, 49
     - 1,453, 49
   * - setup at SS; into the busy flags
     - +1.1; +1.7 ps
     - +1.1; +42.2 ps
   * - hold at FF
     - +4.9 ps
     - +5.0 ps
   * - cell leakage at SS; power
     - 1.12 mW; 37.35 mW
     - 1.16 mW; 37.39 mW
   * - static IR drop
     - 1.17%
     - 1.14%

The decap report of r22 by region of the floorplan (capacitance estimated from each flavour's ``INVx1``, power from sign-off's per-instance power of r22):

.. code-block:: text

   region              decaps  area um2  cap fF est  power mW     sites      free  free%
   history row           1220      99.1      1298.9     0.951    155406     81380  52.4%
   north band east       2202     179.5      2338.2     1.996    191052     93714  49.1%
   weight column          700      61.3       838.6     0.652    114448     77463  67.7%
   beam units            6848     639.8      9033.5     7.215    337247    102588  30.4%
   energy                2351     168.1      2018.2     1.729    288780    123388  42.7%
   decision               659      42.8       477.5     0.380    176841    112735  63.7%
   grant column           383      25.0       280.7     0.069    166278     96102  57.8%
   total                14363    1215.5     16285.6    12.992   1430052    687370  48.1%

The beam units hold the most switching and got the most decap, and still have 30.4% of their sites under fill after the ECO stage.

Sign-off on r22 gave SIGNOFF PASS with 28 checks and the lock compared, and every own check of ``make signoff`` passed, the spare check and the decap report among them.

Resets, views and leftovers
---------------------------

The staggered-reset run pairs ``rst_smp_n`` with ``hresetn`` in 426 more cases (1,278 in all, 913 us, about 16 s in Verilator). On planted copies of the RTL, a FIFO write side that ``rst_smp_n`` does not flush failed all 426 new cases, and a core-side drop count that ``rst_smp_n`` clears failed 146; the bench had passed both before. The shift-mode Liberty views at SS, TT and FF have 872 arcs each, all on ``tclk``. A capture view was written once in scratch and had 149 arcs, all on ``tclk``, with 639 of 730 pins bare, so the hand-off refuses it (integration notes).

What failed or went unchecked
-----------------------------

- The first trial runs stopped twice (FLW 942 and STA-2204 above) and the trial ended over the hold buffer bound; all three are mended and recorded.
- CI from a clean clone passed at d297218, but took 23.5 minutes, with the release build and the trial running beside it.
- No metal-only change was made on these base layers, so the steps in the integration notes and the keep-out of decaps around the spare groups are not tried.
- The decap capacitance is an estimate from ``INVx1``'s input capacitance, and neither it nor the decaps' leakage is in sign-off's figures. Dynamic drop is not computed.
- The decap tile table comes from r20's per-instance power, not from the layout that it is placed in.
