r13: the ECO stage holding nets as dont_touch, with passes and sweeps
======================================================================

r13 is r12's routed database (the frozen RTL eec4642, route stage unchanged, every earlier stage's content stamp equal) with a rebuilt ECO stage, then finishing and ``make signoff RECORD=1``. The flow is that of commit 3d7cff8, on 8 threads.

Cause of r12's misses
---------------------

r12 failed on two things that both came from the ECO stage.

The 13 corner-spacing markers on M2 and M3 lay between nets that the ECO route had routed and nets that it held. The route held every other net as special wiring, which the router reads as fixed shapes, and it did not check corner spacing between its own wires and those shapes. Its own report had no marker. The router's checker (``drt::check_drc``) run on the ECO database in a new session found all 13, and releasing the named nets and routing them again only moved the problem: 11, then 3, then 7 markers after three rounds, each time where a rerouted net passed a held one.

The hold endpoint was the history bank's address, ``u_decision/g_history[0].bank_address[3]_reg`` through one inverter into ``addr_in[3]``. No hold buffer was on it. In its mode's round the resizer had tried a buffer on the flop's output net and taken it back, which left that net without wires. The router then routed it again, shorter than before:

.. code-block:: text

   before the ECO stage   QN net 9.80 fF, QN to addr_in[3] arrival 278.48 ps, slack +7.11 ps (FF)
   after the ECO stage    QN net 7.26 fF, QN to addr_in[3] arrival 266.71 ps, slack -4.65 ps (FF)

The same happened in r13's first capture pass. Repair to the 5 ps margin in a mode that already met hold did the same harm once more: the shift round of the first r13 trial started at +2.0 ps, added one buffer, and ended at -4.6 ps on that endpoint.

Fix
---

- Held nets are marked dont_touch instead of being turned into special nets. The router then keeps their wiring exactly and checks its own wires against it as against any routed net. On the database that the special-net hold had left with seven markers, the six nets that they named were routed again with every other net marked dont_touch, and the checker found no marker on them, while a comparison of the DEF showed no other net changed. The route session now takes about 5 minutes, since the router visits the whole block, against 1 minute before.
- After each ECO route a new session runs the router's checker on the database and sends the nets of any marker that names a net routed in the pass back to the router. The checker also reports markers at the edges of its tiles that are not real, so markers between two nets that the pass did not route are left out.
- A session repairs a mode only when that mode fails setup or hold, and repeats the mode's pass on the extracted result while hold still fails (at most three passes). After the three modes the sweep starts again if any session changed the block (at most three sweeps).
- ``make eco-null`` still passes: with no edit the checksum of every net's wiring is unchanged, and with five nets released (``REROUTE_NETS=5``) they are routed again without a marker and nothing else changes.

ECO stage
---------

.. list-table:: extracted slack in the flow's view, ps (setup at SS / hold at SS / hold at FF), each in its own mode
   :header-rows: 1

   * - session (sweep, mode, pass)
     - before
     - after
     - new cells
     - nets routed
     - minutes
   * - 0 func 0
     - +34.5 / +18.0 / -14.4
     - +11.8 / +18.0 / -6.4
     - 93
     - 191
     - 11.8
   * - 0 func 1
     - +11.8 / +18.0 / -6.4
     - +11.8 / +18.0 / +0.9
     - 4
     - 11
     - 11.5
   * - 0 shift 0
     - +143.8 / +14.2 / +2.0
     - no repair
     -
     -
     - 0.6
   * - 0 capture 0
     - +11.8 / +17.1 / -0.9
     - +11.8 / +18.0 / -4.6
     - 4
     - 11
     - 11.6
   * - 0 capture 1
     - +11.8 / +18.0 / -4.6
     - +11.8 / +18.0 / +0.9
     - 1
     - 5
     - 11.9
   * - 1 func, shift, capture
     - met in each
     - no repair
     -
     -
     - 2.4

Neither the router nor its checker left a marker on a routed net in any session. The stage took 51 minutes and added 102 cells.

Sign-off
--------

The first ``make signoff RECORD=1`` on this build still had r12's seven rows in ``signoff/pending``, and the slack, routing and drc checks failed only because nothing failed under them any more (``nothing fails under the pending row ...: remove the row``). With the rows removed, the second run gave:

.. code-block:: text

   PASS  slack        hold/func/FF +0.000926 ns, hold/shift/FF +0.000928 ns, hold/capture/FF +0.000926 ns; setup +0.01179 ns (func and capture, SS)
   PASS  routing      router_violations 0, wire_length_um 423838
   PASS  drc          drc_violations 0
   figures: bench_vectors_per_us=491.64 bench_grant_latency_cycles=17.13 synth_cells=55744 die_area_um2=33542 core_area_um2=32750
            cell_area_um2=9658.7 wire_length_um=4.2384e+05 power_mw=64.31 period_ns=0.941 setup_slack_ns=0.01179 hold_slack_ns=0.000926
   SIGNOFF PASS lbt_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks passed in both runs: utilization 53.6%, clock report (clk_core 324.5 / 61.7 ps at SS and 228.6 / 53.4 ps at FF, clk_smp 237.0 / 17.1 and 153.7 / 14.4 ps), SLVT share 24.2%, the scan shift simulation of the final netlist on all 24 chains, the four-state reset simulation, and the controller simulation on the RTL and on the final netlist's controller cells with SDF at SS and FF. ``make handoff-check`` read every view back, the shift constraints included (see the release record).

.. list-table:: r12 against r13
   :header-rows: 1

   * - figure
     - r12
     - r13
   * - setup slack, SS, worst mode
     - +12.5 ps
     - +11.8 ps
   * - hold slack at FF / TT / SS, worst mode
     - -4.7 / not recorded / +18.0 ps
     - +0.9 / +10.6 / +18.0 ps
   * - router and DRC markers
     - 13 corner spacing; M2.S.6 and M3.S.6, 4 each
     - none
   * - cells added by the ECO stage
     - 101
     - 102
   * - ECO stage
     - 25.7 min
     - 51 min
   * - wire length
     - 423,850 um
     - 423,838 um
   * - static IR drop, power
     - 1.45%, 64.3 mW
     - 1.45%, 64.3 mW

What failed or went unchecked
-----------------------------

- Hold at FF is met by 0.9 ps. The ECO stage stops at the first pass whose extracted hold is not negative, and the margin of 5 ps that it repairs to is lost again where its new nets route faster than the resizer's estimate.
- The ECO route session now takes about 5 minutes for any number of nets, since the router visits the whole block with the held nets in it.
- The checker's markers between two nets that a pass did not route are not looked at in the ECO stage. Sign-off's routing check judges the whole block.
