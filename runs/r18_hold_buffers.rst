r18 to r20: the hold buffer bound
=================================

r17 held 1,505 hold buffers against release 1.1's bound of 1,500: 1,401 from the repair stage and 104 from the ECO stage. Before changing anything we sorted the buffers by the first pin that each one's buffer tree reaches on r17's final database:

.. list-table:: hold buffers of r17 by the pin they lead to
   :header-rows: 1

   * - pins
     - buffers
   * - decision unit cells in front of the history and floor macros' inputs (``u_decision/_*_/A``)
     - 579
   * - energy snapshot ``D`` pins (``u_energy/snapshot_inverted[*]_reg/D``)
     - 493
   * - port input buffers (``input*/A``), mostly the sample bus into the FIFO's input register
     - 183
   * - bridge and register file cells
     - 128
   * - scan inputs and the rest
     - 122

The repair stage repairs hold to 10 ps past the SDC's uncertainty on placement parasitics. Against the routed and extracted database, the slack of the same endpoints fell by 0.3 ps at the median, 4.2 ps at the 90th percentile and 13.5 ps at the 99th. Of the endpoints that repair left between 10 and 12 ps, 40 of 379 came out under the ECO stage's 5 ps margin. A margin of 8 ps would have sent 107 of them to the ECO stage, so a smaller margin mostly moves buffers from one stage to the other, and it was left at 10 ps.

Two groups are set by the clock tree rather than by the data paths:

- The history and floor banks' write registers (the log rows, bank addresses and table write data) stand below RTL clock gates, and each macro's own gate was fed from one branch level above the macro's nearest leaf. History bank 3's clock pin was reached at 210.0 ps at FF, its log row registers at 184.5 ps, and the macro wants 50 ps of hold, so the path through one flop and one inverter (71 ps) kept 1.6 ps of slack against the 10 ps that repair asks for. 449 data pins of the history banks and 63 of the floor tables were under 10 ps at the tree stage.
- The snapshot copies each accumulator in one cycle, from ``QN`` to ``D``. Each of the 32 accumulator words and the 32 snapshot words has its own RTL gate, which the tree builder hangs on unrelated leaves. ``snapshot_inverted[460]`` was clocked at 212.2 ps at FF and its accumulator at 173.3 ps, and 461 of the 1,408 snapshot ``D`` pins were under 10 ps at the tree stage.

r18: the macro feed two levels up
---------------------------------

r18 ran the tree and repair stages on r17's placement with each macro's feed buffer hung two branch levels above its nearest leaf (``macro_feed_levels`` in the clock settings), and with the repair stage's shift passes reading the shift constraints as sign-off does (below).

.. code-block:: text

   clock_report: 4_cts.odb (tree stage)             insertion  skew
     r17  SS func clk_core  9605                      319.5    64.5   macro clock pins 279.1 to 319.5
     r18  SS func clk_core  9605                      310.9    56.3   macro clock pins 254.7 to 310.9
   [INFO RSZ-0032] Inserted 1200 hold buffers.        (r17: 1272)
   buffer_count: 1308 hold buffers, 47 of them on the way to a scan input   (r17 after repair: 1401)

The macro clock pins moved earlier by 9 to 24 ps at SS, less than one buffer level on the far history banks, since their feed now drives a longer wire from higher in the tree. The buffers in front of the decision unit's macro inputs fell from 556 to 510, those at the bridge and register file and at the sample ports fell as well, and setup after repair stayed at +47.5 ps.

r19: copy gates beside their source gates
-----------------------------------------

r19 added to r18 a rule that hangs a clock gate on the clock net of another gate when 90% of its registers load straight from that gate's registers. It found exactly the 32 snapshot gates. The tree stage's skew at SS rose from 56.3 to 67.2 ps, because the leaves that took the extra gates became the latest, and the repair stage needed 1,727 hold buffers, 871 of them on the snapshot's ``D`` pins. Sharing the leaf recovered more of the derate on each pair (21.3 ps against 16.8 ps on ``snapshot_inverted[460]``), but the snapshot gates stood farther from that leaf than the accumulator gates and the leaves carried more load, so the snapshot clocks still trailed. Setup after repair fell to -0.3 ps. The rule was dropped.

One reader of the shift constraints
-----------------------------------

The flow read ``constraints/shift.sdc`` in three ways, and the loop that holds the scan flops' ``SE`` pins stood in three files. The port budgets count from a register clock pin near the mean ``tclk`` arrival, which the SDC picks when it is read, so the pick depends on which registers have a clock at that moment. The ECO stage held the ``SE`` pins before reading and dropped the SDC's constant on ``scan_en``, which picks as sign-off does (R35). The repair stage's shift pass read the SDC with ``scan_en`` held at its port, which leaves every register behind a clock gate without a rising edge in OpenSTA, and its scan input pass and the threshold-voltage sessions held the ``SE`` pins only after reading. ``read_shift_sdc`` in ``flow/report.tcl`` is now the one reader, and every flow session in shift uses it.

On r17's threshold-voltage database, one-corner sessions with this reader gave every one of the 44,952 setup and hold checks of sign-off's shift run within 0.001 ps of sign-off's, at SS and at FF (``hresp`` hold at FF 32.09 ps in both). With the old reading the port paths had stood apart by 22.04 ps at SS and 12.20 ps at FF, so the threshold-voltage stage kept 23 ps in shift. Its shift margin is now 1 ps, as in func and capture. On r17's repaired placement the new view found 4 endpoints under the 10 ps repair margin and none under zero, so the repair stage's shift pass uses it too.

The hand-off writes the shift SDC with the same pick and then holds ``scan_en`` at its port again, as the mode's SDC does. On r17's layout the file named ``u_regfile/active_coverage[84]_reg/CLK``, sign-off's pick at SS, in place of ``u_energy/g_beam[0].square_carry[22]_reg/CLK``, and differed from r17's in nothing else. ``make handoff-check`` passed on r17's views with it.

The scan order's check that every logic input keeps its driver traced up through at most 32 buffers and recorded "none" when the trace ran out, so a trace cut off there would have compared equal before and after. It now stops the stage (FLW 930). A copy of the flow with the depth set to 1 stopped on r18's tree at the first dummy clock load, as intended. Its other message shared the number 929 with the count of traced flops, which is now FLW 931.

r20: the release 1.1 build
--------------------------

r20 is ``make signoff RECORD=1`` on 8 threads at commit c5ce112 in an empty build folder. The flow reached the final database in 1 hour 34 minutes and the whole target ended in 2 hours 1 minute. Synthesis, floorplan and placement came out byte for byte as in r17, so the tree and repair stages repeated r18.

.. code-block:: text

   ECO func 0 before: hold fast WNS -11.4 ps; 68 new cells     ECO shift 0 before: hold fast WNS -3.3 ps; 18 new cells
   ECO capture 0 before: hold fast WNS -6.7 ps; 6 new cells    sweep 1: no mode changed
   mode     corner setup before  setup after  hold before   hold after      (threshold-voltage stage)
   func     SS           38.395        1.055       29.449       29.449
   shift    FF          332.970      332.970        5.006        4.943
   Swapped cells: 12991
   Standard-cell leakage at SS: 1.8220 mW before, 1.0324 mW after (43.3% less)
   SIGNOFF PASS lbt_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   buffer_count: 1400 hold buffers, 49 of them on the way to a scan input
   make signoff: every step passed

The ECO stage's shift pass added 18 buffers, 16 of them in the bridge, against 35 at the AHB output ports in r17. The repair stage's shift pass now reads the port budgets as the ECO stage and sign-off do. The threshold-voltage stage, with 1 ps in shift, swapped 12,991 cells against r17's 12,039 and left 3.3% of the cells SLVT.

The build folder stood outside the checkout, where sign-off finds no lock to compare. The sign-off step was therefore run again at the release commit, on the same build, with ``signoff/pending`` emptied. That commit changes no stage input: the content stamps of all nine stages matched its files. A second make, started for the hand-off views in the same folder while that sign-off step began, raced it on the floorplan stamp. The floorplan stage ran once more and wrote a database identical to the first byte for byte, so no later stage ran. The hand-off views were then written after the sign-off step, by themselves.

.. code-block:: text

   SIGNOFF PASS lbt_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   make signoff: every step passed
   SIGNOFF PASS lbt_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults    (--release)
   handoff check: lbt_engine.shift.sdc ... scan_en held at the SE pins of 10391 scan flops: every SI pin timed, worst SI hold 32.5 ps
   HANDOFF CHECK PASS

.. list-table:: release 1.1 builds, sign-off figures unless named
   :header-rows: 1

   * - figure
     - r17
     - r20
   * - hold buffers, all and to scan inputs (``scripts/buffer_count.tcl``)
     - 1,505 and 46
     - 1,400 and 49
   * - of them from the repair stage, and from the ECO stage
     - 1,401 and 104
     - 1,308 and 92
   * - power on the sustained workload
     - 37.47 mW
     - 37.35 mW
   * - leakage at SS, cells
     - 1.19 mW
     - 1.12 mW
   * - SLVT share (``scripts/vt_share.tcl``)
     - 4.9%
     - 3.3%
   * - setup at SS (func and capture), hold at FF
     - +1.1 ps, +5.0 ps
     - +1.1 ps, +4.9 ps
   * - clk_core insertion and skew at SS, and at FF (``scripts/clock_report.tcl``)
     - 328.3 / 76.1 ps, 227.8 / 59.0 ps
     - 326.2 / 73.5 ps, 231.5 / 66.7 ps
   * - macro clock pins of clk_core at SS
     - 272.1 to 328.3 ps
     - 252.7 to 326.2 ps
   * - static IR drop
     - 1.39%
     - 1.17%

What failed or went unchecked
-----------------------------

- clk_core's skew at FF grew from 59.0 to 66.7 ps, since weight bank 1's clock pin, fed from higher in the tree, is now the earliest sink at both corners. The latest is history bank 1's. Both corners stay within the 80 ps budget.
- The snapshot's 459 hold buffers stay. r19's rule made them worse, and no other change to the snapshot's clocks was tried.
- The depth check of the scan order's driver trace was shown to fail with the depth set to 1 in a copy of the flow, not on a design with a trace deeper than 32 buffers.
- The threshold-voltage stage still checks SS and FF only. Sign-off found TT met (hold +16.5 ps).
- The hand-off's shift SDC is written in a session at SS and names sign-off's pick at SS, ``u_regfile/decision_coverage[208]_reg/CLK``. Sign-off's run at FF picks ``u_energy/snapshot_inverted[893]_reg/CLK``, so at FF a chip-level run on the delivered file counts the port budgets from a different register than sign-off's FF run does.
- The hand-off's shift SDC names a register behind a clock gate as the reference of its port budgets, as sign-off's pick does. A run that holds ``scan_en`` at its port, as the file does, leaves those ports untimed together with the gated registers, so a chip-level run must hold the scan flops' ``SE`` pins (integration notes).
