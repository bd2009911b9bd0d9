r23: the AHB bridge against hresetn, and the timing of scan_en
==============================================================

Two faults needed the RTL, the constraints and the flow of the released layout, so r23 is a new build from an empty folder on a new machine.

The bridge and hresetn
----------------------

The bridge in release 1.2 took its transfer qualifier from the raw ``hresetn`` and launched an access at the first ``hclk`` edge of its data phase, gated only by the synchronized reset, which arrives two edges after the fall. A write whose data phase ``hresetn`` cut therefore landed the data that the master drove in reset, and a fall close to an address-phase edge could load part of an access and launch it. The crossing check could not see it: an ``other`` entry on ``hresetn`` waived every path from the pin, with the reason that the bus keeps ``htrans`` IDLE whenever ``hresetn`` changes, which AHB-Lite does not promise.

The bridge now sees ``hresetn`` only through its synchronizer. It loads an access's payload at the first edge after the address phase with no earlier access in flight (edge C) and flips the request toggle at C + 3, when the synchronizer shows the level sampled at C + 1; a reset seen before then drops the access. Each transfer takes three more ``hclk`` cycles: the data phase of a history read waits 9 cycles instead of 6 (``history`` run, 233 of 281 reads). The ``other`` entry is gone, and the crossing check passes with the reset synchronizer's entries alone.

The bench's ``reset_ahb`` run ends with 96 writes whose data phase ``hresetn`` cuts 0.1 to 11.9 ns after the address phase, the master then driving other data, address and control. On the release 1.2 RTL the first of them failed (``word = 7fa77c4d, expected 6e97bec0 (not carried out) or 1004ac2a (carried out)``, the word driven in reset). On the new RTL 32 of the 96 are carried out as issued and the rest not at all, exactly as the passing rule predicts. The run's commit trials now know which commits were passed, and its monitor of ``hreadyout`` in reset applies while the bench keeps the bus idle, since a transfer driven in reset is held for two cycles and dropped. The bench allows twelve runs, so the cut writes are part of ``reset_ahb`` rather than a run of their own. Every bench run, the staggered-reset run and the long run passed in Verilator, and the four-state reset run passed in Icarus (68 transfers, no unknown output after reset); ``signoff run --only lock,design,bench,mutants,coverage`` passed.

scan_en
-------

Every mode's constraints hold ``scan_en`` by case analysis, and the flow gave every path from it one ``tclk`` period with no hold check, on the ground that it changes only while the clocks it selects are stopped. That is false for each controller's ``tclk_enable``, which samples ``scan_en`` on the falling ``tclk`` edge half a period after the rise that it may follow by 4.0 ns. The flow now gives that path half a period (300 ps less in the functional view, whose budget counts from the controllers' own ``tclk`` registers), the ``SE`` pins the earliest first capture pulse (8,764 ps), and keeps the one-period bound without hold for ``test_mode`` and the two ``scan_en`` synchronizers.

``scripts/scan_en_timing.tcl`` (``make signoff``, step ``check-scan-en``) times the paths with ``scan_en`` free. On the release 1.2 RTL built on this machine (routed database) it failed:

.. code-block:: text

     corner view     check                        pins   slack ps  worst endpoint
     SS     shift    enable_core_setup               1      219.6  u_occ_core/tclk_enable_reg/D
     SS     shift    enable_smp_setup                1      154.7  u_occ_smp/tclk_enable_reg/D
     SS     shift    se_setup                    10569     4409.8  u_mask/g_grant[5].u_gate/u_icg/SE
     SS     shift    se_hold                     10569      -29.2  u_beamformer/g_beam[3].u_unit/pair_weight[6]_reg/SE  MISS
     SS     shift    synchronizer_setup              2     5051.3  u_occ_smp/u_scan_en_sync/stage1_reg/D
     SS     capture  se_first_pulse_core          9763     3328.2  u_mask/g_grant[5].u_gate/u_icg/SE
     SS     capture  se_first_pulse_smp            685     7881.2  u_fifo/g_entry[1].u_gate/u_icg/SE
     FF     shift    enable_core_setup               1      376.7  u_occ_core/tclk_enable_reg/D
     FF     shift    enable_smp_setup                1      349.7  u_occ_smp/tclk_enable_reg/D
     FF     shift    se_setup                    10569     4949.5  u_mask/g_grant[5].u_gate/u_icg/SE
     FF     shift    se_hold                     10569      -25.3  u_beamformer/g_beam[3].u_unit/pair_weight[6]_reg/SE  MISS
     FF     shift    synchronizer_setup              2     5311.5  u_occ_smp/u_scan_en_sync/stage1_reg/D
     FF     capture  se_first_pulse_core          9763     3921.5  u_mask/g_grant[5].u_gate/u_icg/SE
     FF     capture  se_first_pulse_smp            685     8369.2  u_fifo/g_entry[1].u_gate/u_icg/SE

The hold miss is on the ``SE`` pins of a few late-clocked registers, against the input delay's minimum of 0: 7 of 10,569 pins at SS, 6 at FF. A new pass of the repair stage (``flow/repair_scan_en.tcl``) reads the shift constraints with ``scan_en`` free and repairs those paths alone at the port margin of 65 ps; on r23 it found 164 endpoints under the margin and inserted 3 buffers. The check also failed on a copy of that database with eight delay cells planted before the sample controller's ``tclk_enable`` gate (-723.5 ps at SS, -40.3 ps at FF).

The clock tree
--------------

The tree stage stopped on r23's placement with clk_core's skew at 86.9 ps at SS: beam 2's weight bank, whose nearest leaf hangs on a short branch, was fed two levels above it at tree depth 1 while the nine other macros were fed at depth 2, and arrived at 241.2 ps against the latest register's 328.1 ps. Each macro is now fed no nearer the root than the deepest of the macros' feed points, and the stage passed with 76.5 ps.

The repair stage then put 1,818 hold buffers in, 1,311 of them on the energy unit's ``D`` pins, against 1,208 and 456 on the release 1.2 RTL's placement: the snapshot registers take the accumulators with no logic between, and here the snapshot gates' leaves came 10 to 15 ps after the accumulators' at FF. Three ways of giving the snapshot gates a level earlier were tried at the tree stage, and each stopped it on the skew budget, because a whole level put the snapshot ahead of every other register:

.. list-table::
   :header-rows: 1

   * - snapshot gates
     - earliest register at SS
     - latest at SS
     - clk_core skew at SS
   * - on the leaves the builder gave them
     - 251.3 ps
     - 327.8 ps
     - 76.5 ps
   * - hung on the net above their leaves
     - 251.3 ps
     - 345.3 ps
     - 94.0 ps
   * - own leaf buffers at their centre, fed a level up
     - 247.2 ps
     - 340.9 ps
     - 93.7 ps
   * - own leaf buffers beside the branch buffer, fed a level up
     - 240.2 ps
     - 335.5 ps
     - 95.3 ps

The snapshot gates stay where the builder puts them (the mechanism stays in ``flow/cts.tcl`` with an empty list), and the build went on from the first tree, whose repaired database the stage had already written. After routing it held 1,883 hold buffers, over release 1.1's bound of 1,500.

r23 to the threshold-voltage stage
----------------------------------

Routing ended with no overflow and no marker, setup +0.6 ps and hold +1.9 ps at global route. Every session of the ECO stage found ``u_energy/snapshot_inverted[1005]_reg/D`` at -3.0 ps of hold at FF on the extracted parasitics; ``repair_timing -hold``, which judges on the incremental global route's estimates, repaired nothing and reported +5.1 ps, so the stage ended with the miss, and the threshold-voltage stage stopped on it (``slack below zero after the swaps in func FF, capture FF, shift FF``). The ECO stage now gives such a miss a delay cell in front of its pin where the pin has 100 ps of setup slack, and r24 is r23 again from routing with that stage: its shift session put ``HB1xp67`` cells before ``u_energy/snapshot_inverted[1005]_reg/D`` and ``[917]``.

r24
---

r24 is r23's folder from routing (the same routed database) with the ECO stage that mends such misses, then the threshold-voltage stage and finishing, at 2a00814's stage inputs. The ECO stage's first shift session put the two delay cells in, and every later session found setup and hold met. Hold at FF before the threshold-voltage stage was +3.9 ps in every mode.

``make signoff RECORD=1`` on r24 gave SIGNOFF FAIL: 26 checks passed, the lock compared, and two failed.

.. code-block:: text

   FAIL  electrical   16 of 19 items passed
           fail slew/func/SS: 50 pins over; worst place15093/A 0.358 ns (at most 0.32), place15171/A 0.3558 ns (at most 0.32)
   FAIL  clocks       24 of 27 items passed
           fail slew/func/TT: 98.548 ps (at most 60), u_reset_core_in_ahb/reset_n_stage1_reg/CLK; 1 of 10430 pins over
   PASS  slack        54 of 54 items passed
   PASS  crossings    16 of 16 items passed

The data slews are on the nets of ``u_decision/_15428_`` and ``_15427_``, two ``AO21x1`` RVT gates that synthesis and repair left in place (the threshold-voltage stage did not swap them) and that drive the threshold registers over 78 um. The clock slew is at the far end of ``clknet_4_0_0_ahb_clock``, a leaf of the ``hclk`` tree whose seven loads span 131 um, where the placement put the ``hclk`` side's synchronizer of ``rst_core_n``. The crossing check passed with the reset synchronizers' entries alone, the ``other`` entry on ``hresetn`` removed.

The own checks: utilization 53.2%, clock report passed (clk_core 328.3 ps and 76.9 ps at SS), SLVT 4.4%, scan shift passed, ``scan_en`` timing passed, four-state reset run passed, controller simulation passed; the hold buffer count failed with 1,948 (43 to scan inputs) against 1,500. ``scripts/scan_en_timing.tcl`` on r24:

.. code-block:: text

     corner view     check                        pins   slack ps  worst endpoint
     SS     shift    enable_core_setup               1      186.6  u_occ_core/tclk_enable_reg/D
     SS     shift    enable_smp_setup                1      121.0  u_occ_smp/tclk_enable_reg/D
     SS     shift    se_setup                    10574     4427.1  u_mask/g_grant[7].u_gate/u_icg/SE
     SS     shift    se_hold                     10574      206.6  u_energy/snapshot_inverted[8]_reg/SE
     SS     shift    synchronizer_setup              2     4988.8  u_occ_smp/u_scan_en_sync/stage1_reg/D
     SS     capture  se_first_pulse_core          9763     3394.5  u_mask/g_grant[7].u_gate/u_icg/SE
     SS     capture  se_first_pulse_smp            685     7870.7  u_fifo/g_entry[1].data[65]_reg/SE
     FF     shift    enable_core_setup               1      399.1  u_occ_core/tclk_enable_reg/D
     FF     shift    enable_smp_setup                1      348.4  u_occ_smp/tclk_enable_reg/D
     FF     shift    se_setup                    10574     4933.9  u_mask/g_grant[7].u_gate/u_icg/SE
     FF     shift    se_hold                     10574       89.7  u_beamformer/g_beam[3].u_unit/beam_i[2]_reg/SE
     FF     shift    synchronizer_setup              2     5278.9  u_occ_smp/u_scan_en_sync/stage1_reg/D
     FF     capture  se_first_pulse_core          9763     3944.2  u_mask/g_grant[7].u_gate/u_icg/SE
     FF     capture  se_first_pulse_smp            685     8398.8  u_fifo/g_entry[1].data[65]_reg/SE
