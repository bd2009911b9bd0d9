Own checks seen to fail
=======================

Each check the project writes was run once on a bad input, in a scratch copy, and failed as it should. The bad inputs are not committed.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - ``scripts/occ_sim.sh``
     - controller opening the ``tclk`` leg on the rising edge; one without the ``scan_en`` term; one giving three pulses; one without the ``test_mode`` block
     - ``OCC FAIL`` (``controller 0 errors: width 195, runt 125 ...``) for each
   * - ``scripts/xprop_sim.sh``
     - reset removed from ``grant_strobe``; clock gate enable not ORed with reset
     - ``XPROP FAIL`` (``grant_strobe unknown at clk_core rise``; a register read of X)
   * - ``scripts/scan_shift_sim.sh``
     - two flops of one chain swapped; chain cut; wrong parity in the chain list; missing or unknown flop
     - ``SCAN FAIL`` for each (``flop errors 72``, ``measured 0 parity x``, ...)
   * - ``scripts/check_floorplan.tcl``
     - weight bank turned to R0 and ``grant_mask[0]`` moved north
     - ``check_floorplan: FAIL (2 items)``
   * - ``scripts/clock_report.tcl``
     - the trial trees of r03 and r04
     - ``CLOCK REPORT FAIL``
   * - ``scripts/utilization.tcl``
     - the r08 repair database with its core cut 15 um narrower
     - ``utilization: 57.1% of the core, target 54%``, ``UTILIZATION FAIL``
   * - ``scripts/vt_share.tcl``
     - a test placement at 28.9% SLVT
     - ``VT SHARE`` fail, exit 1
   * - ``scripts/buffer_count.tcl``
     - a buffer named outside the flow's patterns; r17's final database against the bound of 1,500 hold buffers
     - fail, exit 1; ``1505 hold buffers, over the limit of 1500``, ``BUFFER COUNT FAIL``
   * - the scan order's check of the logic inputs' drivers (``flow/scan_order.tcl``)
     - a copy of the flow with the trace depth set to 1, on r18's tree
     - ``[ERROR FLW-0930] scan order: the driver of clkload615/A lies more than 1 buffers up``
   * - ``model/test_lbt_model.py`` and ``gen_cases.py --check``
     - truncating floor rounding, wrong threshold rounding, Mitchell padding, ceiling, cut point, staging; an edited case file
     - a self-test fails for each; ``stale case files``
   * - top-level testbench
     - eleven RTL mutations (acknowledge cleared on core reset, request cleared on ``hresetn``, gate not ORed with reset, uncounted drops, no ERROR at core reset, transfers taken in reset, staging not cleared, count not reset, flush ignored, held transfer dropped, two-cycle strobe)
     - at least one run fails for each
   * - testbench run ``long_run``
     - the table sequencer going on to a second prefetch instead of idling; bit 18 of the malformed-window count held at 0
     - ``floor read 2 hclk cycles after a lone window: 17 wait states, limit 15``; ``read 0018 = 00000003 (OKAY), expected 00040003``
   * - ``flow/layout_image.py`` with a layer list
     - a layer list naming only GDS layer 999
     - ``RuntimeError: layout_image: none of layers [999] in the layer properties``, exit 1
   * - every script
     - missing tool, file or ``FLOW_HOME``
     - fails, never passes
