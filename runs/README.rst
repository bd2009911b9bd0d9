Runs
====

Each row is a run that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C) in ps, hold at the fast corner, both with the specification's derates and uncertainty. The records beside this file give the cause and what followed.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - hold buffers
     - wire length, um
     - cells
     - core um2, utilization
   * - r01
     - 76f5ad7
     - synthesis, 4 and 3 beams
     -
     -
     -
     -
     -
     -
     -
     - 55,576 and 43,964
     -
   * - r02
     - 76f5ad7
     - placement
     - +52.4
     - 0
     - not repaired
     -
     -
     -
     -
     - 55,175
     - 33,863, 49.2%
   * - r03
     - 76f5ad7
     - trial clock tree
     - -22.7
     - -220.8
     - not repaired
     -
     -
     -
     -
     - 56,708
     - 33,863, 50.0%
   * - r04
     - 94b5f7c
     - trial clock tree, local gates
     - +30.4
     - 0
     - not repaired
     -
     -
     -
     -
     -
     - 33,863
   * - r05
     - 1d75fd2
     - global route (r03 tree), detailed route unfinished
     - +6.8
     - 0
     - +9.8
     - 0
     - 13,866 after the first pass
     -
     -
     - 61,559
     - 33,863
   * - r06
     - dfe0b35
     - repair and global route (r04 tree); with the full re-route, no overflow
     - +10.5
     - 0
     - +7.2
     - 0 (1 before the re-route)
     -
     -
     -
     - 62,637
     - 33,863, 51.9%
   * - r07
     - edb1974
     - clock tree trials on the r04 placement; t10 kept
     - +13.6
     - 0
     - not repaired
     -
     -
     -
     -
     -
     - 33,863
   * - r08
     - 5660f6a
     - routed, finished, whole sign-off
     - +5.1
     - 0
     - -4.8
     - 0
     - 1 router marker; DRC 0
     - 4,910
     - 424,932
     - 62,588
     - 33,863, 52.0%
   * - r09
     - 8647b70
     - frozen RTL from an empty build folder, whole sign-off
     - +9.8
     - 0
     - -35.5 (shift, SS)
     - 0
     - 1 router marker; DRC 0
     - 4,783
     - 425,963
     - 62,996
     - 33,863, 52.1%
   * - r10
     - 8647b70 (RTL), afbd185 (flow)
     - 54% outline, tree trials, repair; detailed route stopped in its third pass
     - +63.1 (repair)
     - 0
     - +10.1 (repair)
     - 0
     - 907 markers when stopped
     - 4,832 + 100 at the scan inputs
     -
     - 62,608
     - 32,750, 53.8% after repair
   * - r11
     - 5d92dd8 (stage), r09's database
     - ECO stage on r09's routed database, null ECO and hold repair
     - +9.8 (flow)
     - 0
     - +3.2 (flow, extracted)
     -
     - 0 router markers
     - 4,783 + 27
     - 425,865
     - 63,023
     - 33,863, 52.2%
   * - r12
     - 57fd924 (RTL eec4642)
     - frozen RTL to GDS with the ECO stage, whole sign-off, hand-off views
     - +12.5
     - 0
     - -4.7 (FF, 1 endpoint)
     - 0
     - 13 corner-spacing markers (ECO stage); DRC M2.S.6 and M3.S.6, 4 each
     - 4,549 + 101 (ECO)
     - 423,850
     - 66,756 with taps
     - 32,750, 53.6%
   * - r13
     - 1e7e614 (RTL eec4642)
     - r12's route, ECO stage with dont_touch hold, passes and sweeps; whole sign-off, SIGNOFF PASS
     - +11.8
     - 0
     - +0.9 (FF)
     - 0
     - 0
     - 4,549 + 102 (ECO)
     - 423,838
     - 66,757 with taps
     - 32,750, 53.6%
   * - r14
     - 1e7e614 (RTL eec4642)
     - release build: make signoff in an empty build folder, SIGNOFF PASS; release bars pass
     - +11.8
     - 0
     - +0.9 (FF)
     - 0
     - 0
     - 4,549 + 102 (ECO)
     - 423,838
     - 66,757 with taps
     - 32,750, 53.6%
   * - r15
     - da7c8e6 to 57066ed (RTL da7c8e6)
     - working build of the gated-macro RTL to the ECO stage; the tree stage first stopped at 352.3 ps and 82.2 ps of clk_core
     - +42.0 (extracted, flow)
     - 0
     - +5.0 (FF, flow)
     -
     - 0
     - 1,469 (repair and ECO)
     -
     - 58,830
     - 32,750, 52.6%
   * - r16
     - 67ab967 to a8f1535
     - make signoff in an empty build folder: SIGNOFF FAIL (equivalence, gate-level runs, shift hold at the AHB outputs)
     - +1.0
     - 0
     - -4.0 (FF, shift, hresp)
     - 0
     - 0
     - 1,469
     - 445,838
     - 58,830
     - 32,750, 52.6%
   * - r17
     - ecc2099 to e7cb615 (RTL da7c8e6)
     - release 1.1 build: make signoff, SIGNOFF PASS; own checks pass but the hold buffer count
     - +1.1
     - 0
     - +5.0 (FF)
     - 0
     - 0
     - 1,505 (46 to scan inputs)
     - 445,796
     - 58,866
     - 32,750, 52.6%
   * - r18
     - c5ce112's tree and repair files
     - trial: tree and repair on r17's placement, macro feeds two levels up
     - +47.5
     - 0
     - +9.9 (FF)
     -
     -
     - 1,308 (47 to scan inputs)
     -
     - 58,674
     - 32,750, 52.6%
   * - r19
     - r18 and a copy-gate rule, not committed
     - trial: snapshot gates hung beside their accumulator gates; dropped
     - -0.3
     - -0.3
     - +9.9 (FF)
     -
     -
     - 1,727
     -
     - 59,200
     - 32,750, 52.7%
   * - r20
     - c5ce112 (RTL da7c8e6)
     - release 1.1 build: make signoff from an empty folder, SIGNOFF PASS, every own check passes
     - +1.1
     - 0
     - +4.9 (FF)
     - 0
     - 0
     - 1,400 (49 to scan inputs)
     - 445,907
     - 58,766
     - 32,750, 52.6%
   * - r21
     - d39dcb6 (RTL da7c8e6)
     - trial of release 1.2's stages from r20's floorplan, to the final database: the tree stage stopped once on a spare clock pin; 1,626 hold buffers and the tie nets' dont_touch lost
     - +1.1
     - 0
     - +4.8 (FF)
     - 0
     - 0
     - 1,626 (59 to scan inputs)
     -
     - 60,161
     - 32,750, 53.1%
   * - r22
     - 1cf47e2 (RTL da7c8e6)
     - release 1.2 build: make signoff, SIGNOFF PASS, every own check passes
     - +1.1
     - 0
     - +5.0 (FF)
     - 0
     - 0
     - 1,453 (49 to scan inputs)
     - 447,062
     - 59,988
     - 32,750, 53.1%
   * - r23
     - f71e9a3 to 1e46507 (RTL f71e9a3)
     - new bridge and scan_en timing, from an empty folder: the tree stage stopped four times on clk_core's skew (86.9 to 95.3 ps); the ECO stage left -3.0 ps of hold at FF and the threshold-voltage stage stopped on it
     - +0.6 (global route)
     - 0
     - -3.0 (FF, ECO stage)
     - 0
     - 0
     - 1,883 after routing
     -
     -
     - 32,750
   * - r24
     - 2a00814 (RTL f71e9a3)
     - r23 from routing with the ECO stage's hold fallback: make signoff, SIGNOFF FAIL (two slews), hold buffer count over its bound
     - +1.0
     - 0
     - +3.9 (FF)
     - 0
     - 0
     - 1,948 (43 to scan inputs)
     - 436,083
     - 60,229
     - 32,750, 53.2%
   * - r25
     - 3892c75 (RTL 8a7b37b)
     - core-side drop of an access cut by hresetn, and the flow mends of r24's misses, from an empty folder: make signoff, SIGNOFF FAIL (a slew on a net whose buffers setup repair took out, a threshold-voltage swap's slew, FIFO clock-pin slew at TT)
     - +1.1
     - 0
     - +1.9 (FF, shift)
     - 0
     - 0
     - 1,166 (51 to scan inputs)
     - 440,036
     - 59,344
     - 32,750, 52.9%
   * - r26
     - 1440cc4 (RTL 8a7b37b)
     - r25 from the tree with buffers kept in setup repair, slew-checked swaps and centred clock buffers: make signoff, SIGNOFF FAIL (one clock pin at 62.5 ps at TT)
     - +1.0
     - 0
     - +3.3 (FF, shift)
     - 0
     - 0
     - 1,100 (48 to scan inputs)
     - 440,300
     - 59,287
     - 32,750, 52.9%
   * - r27
     - c12cc00 (RTL 8a7b37b)
     - r26 from the ECO stage, with a register clock pin moved to a leaf: make signoff, SIGNOFF PASS (28 checks), every own check passed; release 1.3
     - +1.1
     - 0
     - +2.4 (FF, shift)
     - 0
     - 0
     - 1,099 (48 to scan inputs)
     - 440,296
     - 59,286
     - 32,750, 52.9%

RTL freeze
----------

The RTL is frozen at commit eec4642. It follows the first freeze (8647b70, the RTL of r09) with three changes, each with its reason: the bridge's toggles clear on the core reset alone, because the new ``reset_stagger`` run replayed a write when ``hresetn`` began within 9 ns before the core reset ended; the beam units register only the carry-save bits that can change, because r09's netlist held flops with a tied D; and the synchronizer that carried ``hresetn`` into the core, which nothing uses any more, is gone. From here on an RTL change needs a reason from a report, a review or a failing test, and coverage runs in CI with the other function checks. The outline for 54% comes from r09's areas (specification, floorplan section).

For release 1.1 the RTL is frozen again at commit da7c8e6, whose one change is a clock gate in each SRAM wrapper, enabled by the macro's select. The reason is release 1.0's sign-off power, in which the ten macros drew 29.98 mW from their views whatever their traffic (run record r15). The locked bench, mutants, coverage and the four-state reset and controller simulations passed on it before it was frozen, and sign-off's equivalence checks passed on the release build r16. The outline stays as it was.

For release 1.3 the RTL changes in the AHB bridge alone, twice, each for a failing directed test of ``reset_ahb``. f71e9a3 (r23, r24) lets ``hresetn`` reach the bridge only through its synchronizer, because a write cut by ``hresetn`` landed the data that the master drove in reset (run record r23). 8a7b37b (r25 to r27) lets the core side drop an access that its own sample of ``hresetn`` shows cut, because f71e9a3's check on the bus's path held every idle access three cycles longer than the interface stated (run record r25). Every bench run, the staggered-reset, long and test-mode runs and the four-state run passed on 8a7b37b before its layout was built, as did ``signoff run --only lock,design,bench,mutants,coverage`` with the bench's final rule for cut accesses, and sign-off's bench passed again on r27.
