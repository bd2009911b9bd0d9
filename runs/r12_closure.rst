r12: the frozen RTL in the 54% outline, to GDS with the ECO stage, and sign-off
==============================================================================

The RTL frozen at eec4642 was built from synthesis to GDS with the flow of r10 and r11 (commits up to 57fd924) on 8 threads, and ``make signoff RECORD=1`` ran the sign-off and the own checks. The first pass through the flow, before the ECO stage existed in it, was signed off as well, and its results decided the last changes.

Synthesis gave 55,744 cells. The tree stage measured clk_core at 330.3 / 56.5 ps (SS) and 227.0 / 47.1 ps (FF) before repair and passed its budget check. Repair added 4,454 hold buffers in functional mode and 95 more in shift mode and at the scan inputs (r09: 4,783 in all). Global route had no overflow and met setup (+17.6 ps) and hold (+3.3 ps at FF) without repair. Without the clock routing rule the detailed route took 8 minutes and 13.5 GB, against 57 minutes and 25 GB in r09, and converged with no marker:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 12752.   (first pass)
   [INFO DRT-0199]   Number of violations = 1543.
   [INFO DRT-0199]   Number of violations = 844.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 423739 um.

First pass, without the ECO stage
---------------------------------

.. code-block:: text

   FAIL  slack        51 of 59 items passed
         fail hold/func/FF: -0.014374 ns (at least 0), u_decision/g_log_row[1].row[49]_reg/QN to
              u_decision/g_history[1].u_history/u_ram/wd_in[49]; 29 of 21876 endpoints miss
   FAIL  exceptions   2 of 99 exceptions match no path in any mode: set_max_delay at constraints/func.sdc:117,
                      set_max_delay at constraints/capture.sdc:128
   clock_report: clk_core 324.2 / 61.7 ps SS, 228.5 / 53.4 ps FF; clk_smp 236.8 / 17.1 ps SS
   CLOCK REPORT PASS

Every other check passed, and the rows of ``signoff/pending`` from r09 (hold at SS and TT, the clock pin's slew, the routing marker, the clock report) no longer failed. The scan inputs met hold in every mode and corner. The two bounds that matched no path were those of ``hresetn`` into the core-side synchronizer, which the frozen RTL removed, and they were taken out of the constraints.

The ECO stage
-------------

The ECO stage of r11 then ran on this routed database, one round a mode, with its 5 ps hold margin. Its route left one end-of-line keep-out on M2 between a new buffer's net and a held neighbour (three markers). The stage now takes the wires off every signal net that a marker names and routes them again in a new session, since a second detailed route in one session stops with DRT-0053. That cleared it:

.. code-block:: text

   Router markers: 3; the signal nets that they name are routed again: u_energy/_00205_ u_energy/net16488
   Router markers: 0, against 0 of the route stage

.. list-table:: extracted slack in the flow, ps (setup at SS / hold at SS / hold at FF), each in the round's own mode
   :header-rows: 1

   * - round
     - before
     - after
     - new cells
     - nets routed
     - minutes
   * - func
     - +34.5 / +18.0 / -14.4
     - +12.5 / +18.0 / -6.4
     - 93
     - 191
     - 11.8
   * - shift
     - +143.8 / +14.2 / -6.4
     - +143.8 / +14.2 / +0.9
     - 6
     - 15
     - 6.1
   * - capture
     - +12.5 / +17.1 / -0.9
     - +12.5 / +18.0 / -4.7
     - 2
     - 5
     - 7.8

Each round stops the resizer at 5 ps in its own view, where the new nets have only placement estimates, and their routed wiring then reads lower. In the capture round the worst endpoint (the history bank's address) went from -0.9 to -4.7 ps once the nets were routed. A second build with a 15 ps margin read -1.0 ps of hold and -9.6 ps of setup after its first round, since the extra buffers took setup slack that their routed nets did not give back, and it was stopped.

Sign-off
--------

``make signoff RECORD=1`` on the build of 57fd924:

.. code-block:: text

   FAIL  slack        hold/func/FF, hold/shift/FF, hold/capture/FF: -0.004654 ns, u_decision/g_history[0].bank_address[3]_reg/QN
                      to u_decision/g_history[0].u_history/u_ram/addr_in[3]; 1 of 21876 endpoints miss   [open]
   FAIL  drc          rule/M2.S.6: 4 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (79.12, 158.90) ...
                      rule/M3.S.6: 4 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (77.75, 160.75) ...
   FAIL  routing      rules/Corner_Spacing/M2: 7, net21865 and u_decision/_02499_ at 77.316 160.047 um and 6 more
                      rules/Corner_Spacing/M3: 6, clknet_0_u_decision/g_log_row[1].g_half[1].log_clock and u_decision/_02353_ ...
   PASS  lock, size, placement, structure, design, equiv, bench, coverage, grid, lvs, parasitics, electrical, corners,
         crossings, power, macros, gatesim, constrained, clocks, sdc, exceptions, ir, mutants, rtl, goals
   figures: setup_slack_ns=0.012493 hold_slack_ns=-0.004654 cell_area_um2=9658.6 wire_length_um=4.2385e+05 power_mw=64.31
   SIGNOFF FAIL lbt_engine (not signed off): 25 passed; failed: routing, drc; open: slack

The first pass had neither marker class, and every marker lies among the hold buffers that the ECO stage put into the history channel (``hold21865`` at (77.0, 159.8) um beside the first). The ECO route holds every other net as special wiring, and the router did not flag these corners against it. Both classes and the hold endpoint stand in ``signoff/pending`` now. The own checks on this build: utilization 53.6% PASS, clock report PASS (clk_core 324.2 / 61.7 ps at SS and 228.5 / 53.4 ps at FF, clk_smp 236.8 / 17.1 and 153.6 / 14.4 ps, functional and capture modes alike). SLVT share 24.2% PASS, the scan shift simulation of the final netlist PASS on all 24 chains (10,391 flops), the four-state reset simulation PASS, and the controller simulation PASS on the RTL and on the final netlist's controller cells with SDF at SS and FF. ``make signoff`` therefore failed on the sign-off run alone.

``make handoff-check`` on this build wrote and read back every view. The LEF (164.106 x 204.390 um, 730 signal pins, VDD and VSS on M7, obstructions over M1 to M7), the Liberty views at SS, TT and FF (875 arcs each), the netlist in Yosys and the func and capture constraints on the netlist with the SPEF passed, and the scan chain list traced from the final database matched the stitch list. The shift constraints failed their read-back with 11,676 unconstrained endpoints, because with ``scan_en`` held the kit's clock gates pass only falling edges in OpenSTA.

.. list-table:: r09 against r12
   :header-rows: 1

   * - figure
     - r09
     - r12 first pass
     - r12
   * - setup slack, SS, worst mode
     - +9.8 ps
     - +34.5 ps
     - +12.5 ps
   * - hold slack, worst mode and corner
     - -35.5 ps (shift, SS)
     - -14.4 ps (FF), 29 endpoints
     - -4.7 ps (FF), 1 endpoint
   * - clk_core insertion / skew, SS
     - 396.0 / 141.8 ps
     - 324.2 / 61.7 ps
     - 324.2 / 61.7 ps
   * - clk_core insertion / skew, FF
     - 296.5 / 134.3 ps
     - 228.5 / 53.4 ps
     - 228.5 / 53.4 ps
   * - hold buffers
     - 4,783
     - 4,549
     - 4,549 + 101 in the ECO stage
   * - detailed route
     - 57 min, 25 GB, 1 marker
     - 8 min, 13.5 GB, no marker
     - ECO stage 25.7 min, 13 corner-spacing markers by sign-off
   * - wire length
     - 425,963 um
     - 423,739 um
     - 423,850 um
   * - utilization, SLVT share
     - 52.1%, 22.0%
     - 53.6%, 24.3%
     - 53.6%, 24.2%
   * - static IR drop, power
     - 1.21%, 64.1 mW
     - not recorded
     - 1.45%, 64.3 mW

What failed or went unchecked
-----------------------------

- Hold at FF on one endpoint (-4.7 ps, ``u_decision/g_history[0].bank_address[3]_reg`` into its bank's ``addr_in[3]``) in func, shift and capture stands in ``signoff/pending``. Three attempts were made at it: the repair margins derived from r09 (the first pass, 29 endpoints at -14.4 ps), the ECO stage at 5 ps (one endpoint at -4.7 ps), and at 15 ps (setup broken, stopped). A repair that reads the new nets' routed parasitics before it stops is the next step.
- The ECO stage's repair reads placement estimates for the nets it creates, so its own figure is not the final one; only the extraction after each round and sign-off are.
