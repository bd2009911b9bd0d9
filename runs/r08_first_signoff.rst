r08: first routed block and whole sign-off run
==============================================

The r07 tree was taken through repair, routing and finishing from commit 5660f6a (build of the r04 placement, 12 threads for the detailed route), and ``make signoff-run RECORD=1`` and the own checks were run on it. The RTL is that of commit 94b5f7c.

Repair and routing
------------------

Functional repair after the tree added 4,655 hold buffers and ended at setup +2.1 ps and hold +3.2 ps at FF. The new shift-mode hold repair then found 39 endpoints (the AHB outputs and a few scan inputs) and added 40 buffers:

.. code-block:: text

   setup slow  WNS    144.3 ps  TNS        0.0 ps      (shift mode)
   hold  slow  WNS    -15.8 ps  TNS     -197.6 ps
   hold  fast  WNS    -26.1 ps  TNS     -685.6 ps
   [INFO RSZ-0032] Inserted 40 hold buffers.
   hold  fast  WNS     10.0 ps  TNS        0.0 ps

Global route had no overflow. Repair at global route took setup from -8.9 to +6.3 ps with 215 hold buffers, hold +10.0 ps at FF. The detailed route took 57 minutes: 14,635 markers after the first pass, 1,731 after the second, 1,125 after the third, and one from the twelfth pass to the last:

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:u_decision/g_floor\[1\].u_floor/u_ram net:u_decision/floor_read_data\[32\]
     bbox = (116.3360, 164.7840) - (116.3600, 164.8320) on Layer M4

The same stages on the r06 tree (the first route of this session) were stopped in the third pass at 1,854 markers, once the r07 tree was ready.

Finishing first stopped on ``DPL-0050 No fillers found for RVTN``: the filler placer matches each gap's threshold implant, so fillers of all three flavours are now given. Sign-off's netlist reader then rejected the design, because the tree's trunk buffers and their nets had one name (``u_occ_core/clk_core_trunk_017126``); the finishing stage now renames such nets.

Two repairs on the routed database were tried and taken out again. Routing the marked net alone again, in a session of its own, left 411 to 805 markers midway through its first pass. An ECO that also added 25 hold buffers from extracted parasitics left 1,069,705 markers at the same point. Both were stopped, and the finishing stage reads the routed database as it is.

Sign-off
--------

``signoff run signoff/lbt_engine.toml --record`` gave 25 checks passed and three failed, all now in ``signoff/pending``:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed
         fail slew/func/SS: 69 pins over; worst u_beamformer/_1356_/C 0.5184 ns (at most 0.32)
   FAIL  slack        50 of 54 items passed
         fail hold/func/FF: -0.004371 ns, smp_valid to u_fifo/input_valid_reg/D; 4 of 21926 endpoints miss
         fail hold/shift/FF: -0.004262 ns, u_mask/grant_mask[481]_reg/QN to u_decision/g_log_row[3].row[108]_reg/SI
         fail output_hold/shift/FF: -0.000599 ns, u_bridge/hrdata[13]_reg/QN to hrdata[13]; 6 of 571 endpoints miss
         fail hold/capture/FF: -0.004778 ns, hwrite to u_bridge/phase_write_reg/D; 3 of 21926 endpoints miss
   FAIL  routing      4 of 5 items passed
         fail rules/Metal_Spacing/M4: 1 ... u_decision/floor_read_data[32] at 116.348 164.808 um
   PASS  drc, lvs, grid, ir, power, equiv, rtl, gatesim, crossings, structure, clocks, sdc, constrained, exceptions, ...
   SIGNOFF FAIL lbt_engine (not signed off): 25 passed; failed: routing, slack, electrical

The 69 slew misses are the 64 inputs of the weight read mux and their neighbours on one net. Its driver is an ``INVx1`` whose input is a tie cell: the register file gives ``weight_bank`` three bits with the top one always zero at ``N_BEAMS`` = 4, and synthesis keeps the module boundary, so the constant reaches the beamformer as an input. The flow's timer propagates the tie's constant and never sees that net switch or slew, so no repair touched it. The RTL change is to give ``weight_bank`` two bits.

The hold misses are all under 5 ps at FF. Hold was repaired to 10 ps on placement and global-route parasitics, and the routed clock moved some capture clocks later by up to 14 ps.

.. list-table:: figures of r08
   :header-rows: 1

   * - figure
     - value
     - source
   * - setup slack, SS, worst of three modes
     - +5.1 ps
     - signoff slack
   * - hold slack, FF, worst of three modes
     - -4.8 ps
     - signoff slack
   * - placed cells, cell area
     - 62,588, 9,699.9 um2
     - signoff placement
   * - utilization
     - 52.0%
     - signoff placement, ``scripts/utilization.tcl``
   * - wire length, vias
     - 424,932 um, 614,883
     - signoff routing
   * - power on the sustained workload, of it macros
     - 63.9 mW, 48.0 mW
     - signoff power (macros as the specification states them)
   * - static IR drop
     - 1.04% (6.5 mV)
     - signoff ir
   * - DRC markers outside the stock classes
     - 0 (72 of 357 windows)
     - signoff drc
   * - clk_core insertion / skew, SS and FF
     - 322.3 / 72.7 ps, 236.3 / 71.1 ps
     - ``scripts/clock_report.tcl``
   * - clk_smp insertion / skew, SS and FF
     - 222.6 / 17.9 ps, 145.6 / 18.9 ps
     - ``scripts/clock_report.tcl``
   * - SLVT share
     - 20.9%
     - ``scripts/vt_share.tcl``

The first run of ``scripts/clock_report.tcl`` on this layout read 198.7 ps at SS, because the extracted network never reached the timer without a SPEF. The script now writes and reads one, and the figures above come from that version. Capture mode gives the functional figures within 0.3 ps. The scan shift simulation (24 chains, 10,424 flops), the four-state reset simulation and the controller capture simulation passed.
