Hand-off views of r09 and their read-back
=========================================

The hand-off views were written from the r09 build (commit 8647b70, the frozen RTL) with ``make handoff`` and then read back with ``make handoff-check``, 3 threads. The finish stage's input hash had changed since r09 with the later edit of its picture script, so both targets were run with ``make -o build/lbt_engine/6_final.odb`` to keep the r09 database instead of finishing it again. The two took 6 minutes 23 seconds, of which the read-back about a minute and a half.

Against the hand-off of r09's commit, the views now include a TT Liberty view, the netlist is written without taps and fill, and each view is read back in the tool that uses it:

.. list-table::
   :header-rows: 1

   * - view
     - before
     - now
   * - Liberty
     - SS and FF
     - SS, TT and FF, each read with the LEF on a top that holds the block alone
   * - netlist
     - copy of the final netlist, with 4,709 taps and 428,245 fill cells that have no Liberty or model
     - written from the final database without them, 63,006 cells
   * - parasitics
     - one SPEF
     - one SPEF for every corner, since the kit has one set of extraction rules
   * - read-back
     - none
     - abstract and Liberty in OpenROAD, netlist in Yosys, each mode's SDC with the SPEF on the netlist in OpenROAD

The read-back passed for the abstract, the three Liberty views, the netlist and the func and capture constraints:

.. code-block:: text

   abstract_ss: PASS
   handoff check: LEF lbt_engine 166.752 x 207.900 um, 730 signal pins, VDD and VSS on M7, obstructions over M1 to M7
   handoff check: Liberty lbt_engine_ss.lib, 876 timing arcs, every port in one but test_mode scan_en htrans[0] tclk
   (the same for lbt_engine_tt.lib and lbt_engine_ff.lib)
   netlist: PASS
   handoff check: lbt_engine.v in Yosys, hierarchy -check clean on 18 Liberty files as black boxes
       63006 cells
   mode_func: PASS
   handoff check: lbt_engine.func.sdc on lbt_engine.v with lbt_engine.spef, 63006 cells linked, check_setup clean, report_checks 9 paths
   mode_capture: PASS
   handoff check: lbt_engine.capture.sdc on lbt_engine.v with lbt_engine.spef, 63006 cells linked, check_setup clean, report_checks 11 paths

The shift constraints fail it:

.. code-block:: text

   mode_shift: FAIL (exit 1, log build/handoff/check/mode_shift.log)
   Warning: There are 11676 unconstrained endpoints.
   HANDOFF CHECK FAIL

The same count comes with ``constraints/shift.sdc`` read on ``6_final.odb`` (without the SPEF), so the written SDC is not the cause. With ``scan_en`` at 1 by case analysis the timer uses the conditional ``CLK`` to ``GCLK`` arcs of the kit's ``ICGx5`` view, which hold falling edges only, in place of its default arc. At the RTL gate ``u_mask/g_grant[1].u_gate/u_icg`` the output shows only the falling ``tclk`` edge, while the controller's output gate before it passes both:

.. code-block:: text

   u_occ_core/u_output_gate/GCLK   (tclk ^) r 94.57:116.36    (tclk v) f 5102.93:5125.59
   u_mask/g_grant[1].u_gate/u_icg/GCLK                        (tclk v) f 5171.74:5209.25

The registers behind such gates have no active edge in shift, and 8,093 ``SI`` pins are among the unconstrained endpoints. The sign-off's constrained check counts none in shift. The difference is not traced, and the failure stands.

Each read-back was seen to fail on a bad input, written outside the project into ``/tmp``:

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - LEF cut at 60,000 bytes
     - ``[ERROR ODB-0292] LEF data from .../lbt_engine.lef is discarded due to errors``, abstract checks FAIL at every corner
   * - LEF without its M3 obstruction
     - ``LEF obstructions leave part of the block open on M3``, exit 1
   * - SS Liberty with the timing groups of ``hsel`` removed
     - ``1 ports without a timing arc in .../lbt_engine_ss.lib: hsel``, exit 1
   * - the final netlist with taps and fill in place of the hand-off netlist
     - Yosys ``ERROR: Module `\TAPCELL_ASAP7_75t_L' referenced in module `\lbt_engine' ... is not part of the design``, and every mode check FAIL on ``[WARNING ORD-2011] LEF master FILLER_ASAP7_75t_L has no liberty cell`` although OpenROAD exited 0

Not checked: the GDS and the scan chain list are only required to exist, and the SPEF is read for the slow corner alone. ``report_lib_cell`` crashes OpenROAD (signal 11) on the generated Liberty view, so the arcs are counted from the linked instance's timing edges instead.

On r12
------

``make handoff-check`` was run again on the r12 build (commit 57fd924) and gave the same verdicts, with the outline of the 54% core:

.. code-block:: text

   SCAN CHAINS PASS
   handoff check: LEF lbt_engine 164.106 x 204.390 um, 730 signal pins, VDD and VSS on M7, obstructions over M1 to M7
   handoff check: Liberty lbt_engine_ss.lib, 875 timing arcs, every port in one but test_mode scan_en htrans[0] tclk
   (TT and FF alike)
   handoff check: lbt_engine.v in Yosys, hierarchy -check clean on 18 Liberty files as black boxes
   handoff check: lbt_engine.func.sdc on lbt_engine.v with lbt_engine.spef, 62092 cells linked, check_setup clean, report_checks 9 paths
   mode_shift: FAIL (exit 1)
   Warning: There are 11676 unconstrained endpoints.
   handoff check: lbt_engine.capture.sdc on lbt_engine.v with lbt_engine.spef, 62092 cells linked, check_setup clean, report_checks 11 paths
   HANDOFF CHECK FAIL

The release bars were run on the same build with ``signoff run signoff/lbt_engine.toml --release``. It failed on the items that stand in ``signoff/pending`` (hold at FF on one endpoint, the ECO stage's corner-spacing markers in routing and in the DRC deck), since nothing may be open at a release, and every other check passed as in the sign-off run. Release 1.0 is therefore not declared.

On r13
------

The read-back of the shift constraints now holds ``scan_en`` at the SE pins of the scan flops instead of at the port, which leaves the clock gates' SE pins free, as the flow's repair at the scan inputs already did. The reason is the falling-edge arcs above, which other timers do not take, and the integration notes tell a chip-level OpenSTA run to do the same. ``make handoff-check`` on the r13 build (commit 1e7e614) then passed every view:

.. code-block:: text

   handoff check: LEF lbt_engine 164.106 x 204.390 um, 730 signal pins, VDD and VSS on M7, obstructions over M1 to M7
   handoff check: Liberty lbt_engine_ff.lib, 875 timing arcs, every port in one but test_mode scan_en htrans[0] tclk
   (SS and TT alike)
   handoff check: lbt_engine.v in Yosys, hierarchy -check clean on 18 Liberty files as black boxes
       62093 cells
   handoff check: lbt_engine.func.sdc on lbt_engine.v with lbt_engine.spef, 62093 cells linked, check_setup clean, report_checks 9 paths
   handoff check: lbt_engine.shift.sdc on lbt_engine.v with lbt_engine.spef, 62093 cells linked, check_setup clean, report_checks 7 paths, scan_en held at the SE pins of 10391 scan flops
   handoff check: lbt_engine.capture.sdc on lbt_engine.v with lbt_engine.spef, 62093 cells linked, check_setup clean, report_checks 11 paths
   HANDOFF CHECK PASS

The shift check still fails on a bad input: with the ``create_clock`` lines taken out of a copy of the shift SDC (in ``/tmp``), it stopped with ``There are 10435 unclocked register/latch pins`` and exit 1. The scan chain list traced from the final database matched the stitch list (24 chains, 10,391 flops, 3,757 buffers and inverters on the chains).

Release 1.0 (r14)
-----------------

Release 1.0 is commit 1e7e614. ``make signoff RECORD=1`` ran at that commit in a new worktree with an empty build folder, on 8 threads with ``SIGNOFF_JOBS=10``, and took 1 hour 59 minutes from synthesis to the last own check. Every stage report of the flow (placement, tree, repair, global route, route, and each ECO session's slacks) and every sign-off figure equalled r13's, as the flow repeats exactly at a fixed thread count:

.. code-block:: text

   figures: bench_vectors_per_us=491.64 bench_grant_latency_cycles=17.13 synth_cells=55744 die_area_um2=33542 core_area_um2=32750
            cell_area_um2=9658.7 wire_length_um=4.2384e+05 power_mw=64.31 period_ns=0.941 setup_slack_ns=0.01179 hold_slack_ns=0.000926
   SIGNOFF PASS lbt_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   UTILIZATION PASS, CLOCK REPORT PASS, VT SHARE PASS, SCAN PASS, XPROP PASS, OCC PASS (RTL), OCC PASS (netlist)
   make signoff: every step passed

The lock check had nothing to compare in that worktree, whose location has no locked limits beside it. The release bars and the hand-off were then run on the same build folder from the project's own checkout, where the lock is compared:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  slack        54 of 54 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS lbt_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make handoff-check`` on r14 wrote and read back every view with the results listed for r13 above (``HANDOFF CHECK PASS``, 62,093 cells in the hand-off netlist, 24 chains with 10,391 flops and 3,757 buffers or inverters). The release bars had already passed on the r13 build (29 checks, lock compared).
