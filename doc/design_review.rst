Design review
=============

The plan was reviewed against the requirements before any design work, by working concrete cases through it. Each row below is a fault that a case showed, with the fix now in the specification and the test or run that covers it. Rows R13 to R17 came from a second reading of the plan after the first fixes, rows R18 and R19 from a run and a netlist of the frozen RTL, rows R20 to R24 from the layouts of r08 to r11, rows R26 and R27 from a reading of the macro clock gates of release 1.1 before their RTL was written, rows R28 to R35 from the release 1.0 build and the layouts of release 1.1, rows R38 to R47 from a reading of the plan for spare cells and decoupling capacitance of release 1.2 before its flow code was written, rows R48 to R54 from the work of release 1.2 and its trial build, and rows R55 to R62 from the builds of the AHB bridge changes after release 1.2 (r24 to r26). The run names are those of the top-level testbench (``+test=NAME``) and of the flow.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - With two configuration sets, a commit takes effect at the next window's first pop, before the previous window's merge and floor update, so that window is decided with the new coverage and averages the wrong floors.
     - serious
     - A decision set is loaded with the snapshot and drives compare, merge and floor update. A shadow write or commit while one is pending gets ERROR.
     - ``commit``
   * - R2
     - If every window is averaged in, a +10 dB occupant with a 6 dB margin and weight 1/64 becomes idle after about 35 windows and its beams are granted.
     - serious
     - Only pairs judged idle in a well-formed window update their floor. Software reloads a floor that stays busy.
     - ``floor``
   * - R3
     - The floor macro has no bit mask, so a write-back built from an earlier read loses an AHB write that landed in between.
     - serious
     - Each update is an atomic read-modify-write with AHB held off that table between the read and the write.
     - ``rmw``
   * - R4
     - A floor kept at the 0.1 dB threshold resolution stalls under a truncated average. After a 7 dB step the floor stops 6.4 dB low.
     - moderate
     - The floor keeps 13 fraction bits beyond the threshold resolution and the step is rounded to nearest. The averaging shift is 0 to 13.
     - ``floor``
   * - R5
     - 32-bit AHB writes corrupt 64-bit weight words, since the macro writes all 64 bits.
     - moderate
     - The low half is staged and the whole word is written with the high half.
     - ``weights``
   * - R6
     - A clock gate whose enable is reset to 0 stops its registers' clock, so they miss the synchronous reset and the grant mask keeps a stale value.
     - serious
     - Every clock gate's enable is ORed with the domain's synchronized reset inside ``lbt_clock_gate``.
     - ``reset_core``, four-state reset simulation
   * - R7
     - A reset of one side clears its toggle, so a held request runs again or the next read completes at once with stale data.
     - serious
     - The core reset clears both toggles, each on its own side (R18), and ``hresetn`` leaves them alone. An access outstanding at a core reset ends with ERROR.
     - ``reset_core``, ``reset_ahb``, ``reset_all``
   * - R8
     - The controller's mux and gate and an RTL gate level on top of a stock tree bring insertion to 380 to 440 ps against 350 ps.
     - serious
     - The core controller stands at the centre of its sinks and its output gate drives the tree root. RTL gates count as a tree level. The tree is SLVT on M5 and M6. Budget 25 + 80 + 245 ps. The controller's clock path is kept in one row, and the output and RTL gates are sized up in the tree stage (run record r07).
     - trial trees r04 and r07, ``scripts/clock_report.tcl`` on the final layout
   * - R9
     - A multiply-accumulate cycle of about 950 ps in LVT before derates misses 941 ps, and the latency table hid the slot wait.
     - serious
     - Products are registered in carry-save form and summed in the next stage. Latency recounted at 18.2 cycles.
     - placement timing, ``workload`` latency figure
   * - R10
     - History banks across the north band leave the datapath band at 66% density, and five beams do not fit it.
     - serious
     - History banks in the north-west corner with the slow units beside them. Five beams need their own floorplan.
     - region density report after global placement
   * - R11
     - About 6,500 hold buffers (macro inputs and scan shift) do not fit the 15% buffer allowance.
     - moderate
     - Hold buffers are carried as their own line in the cell and area estimates.
     - buffer count by purpose
   * - R12
     - Resets timed as ``tclk`` ports conflict with their crossing bound, and ``scan_out`` of a core chain timed against ``tclk`` in capture fails by 3.2 ns.
     - moderate
     - Resets are asynchronous inputs with a maximum delay to their synchronizers. In capture the scan outputs are timed against their chain's capture clock.
     - ``signoff run --early`` in every mode
   * - R13
     - With back-to-back windows and a pending commit, the next window's start loads the active set two or three cycles after the previous window's last pop, and the snapshot nine cycles later copies the new set into the decision set.
     - serious
     - A holding set is loaded from the active set when a well-formed window closes at the FIFO output, and the decision set is loaded from it.
     - ``commit``
   * - R14
     - An ``hclk``-only reset that loads the request toggle from the synchronized acknowledge, while the core is executing the access, makes the core see a new request and execute it again, possibly with a cleared payload.
     - serious
     - ``hresetn`` alone leaves the request toggle and payload as they are, the late response is discarded, and no new access starts until acknowledge equals request.
     - ``reset_ahb``
   * - R15
     - A transmitter that rises slowly enough is judged idle in every window, so its level is learned into the floor and the subband stays granted.
     - serious
     - A software-set ceiling bounds every learned floor.
     - ``floor`` (slow ramp)
   * - R16
     - A controller whose registers all run on the PLL clock can open the ``tclk`` path while ``tclk`` is high again and pass a 70 ps pulse.
     - serious
     - The ``tclk`` path's enable is registered on the falling edge of ``tclk`` and interlocked with the PLL path, and ``test_mode`` low forces it off.
     - controller capture simulation with phase sweep
   * - R17
     - A short malformed window that ends during the previous window's floor update replaces the snapshot and decision set in use.
     - serious
     - A malformed window takes no snapshot and leaves the decision set alone. The window length is at least 64 vectors, which covers the update and the prefetch.
     - ``framing``
   * - R18
     - With ``rst_core_n`` first and ``hresetn`` asserted within 9 ns before it ends, the core side sees both resets and clears its acknowledge toggle, but the ``hclk`` side never sees both and keeps its request toggle set, so the core runs the last held write again after the reset (5 of 852 cases of ``reset_stagger``, seed 1). Integration could not keep to the rule that forbade this order, because a chip's reset sequencer releases resets in any order.
     - serious
     - The core reset alone clears both toggles, each on its own side, and ``hresetn`` no longer reaches the core side. The rule between resets is dropped, and the specification gives what each overlap does. The FIFO passed every case and is unchanged.
     - ``reset_stagger``, ``reset_core``, ``reset_ahb``, ``reset_all``
   * - R19
     - Sum bits 17 and 18 and carry bits 0 to 2 and 18 of each beam unit's carry-save halves are the same for every operand. Synthesis kept flops for two of them with a tied D input (``g_round[*].first_sum[18]_reg`` and ``half_sum[17]_reg`` in each beam unit of r09's netlist), which serve no function.
     - minor
     - Only sum bits 16:0 and carry bits 17:3 are registered, and the rounding stage supplies the constant bits. The output is unchanged, and the synthesized netlist has no flop with a tied D input.
     - ``workload`` and every other model-based run (bit-exact), synthesis
   * - R20
     - The tree stage took the root buffer out of the gated branches whose latest register came within 20 ps of the clock's latest. Tuned on one placement, it took them out of 63 branches on r09's, spread clk_core by 101 ps before repair, and nothing stopped the build.
     - serious
     - Every gated branch keeps its root buffer, so every register stands the same number of levels below the controller's output gate. Leaves more than 45 ps before their clock's latest get one pad buffer. The stage runs the clock report on its own database and stops the build over 350 ps or 80 ps.
     - clock report in the tree stage; r10 trials t0 to t9
   * - R21
     - Each ``scan_in`` port reaches its chain's first flop through the port buffer alone, and that flop could stand on a gated branch about 90 ps after the mean arrival that the port budget counts from (hold -35.5 ps in shift at SS in r09). In shift the kit's clock gates pass only falling edges in OpenSTA when ``scan_en`` is held, so the flow never timed the heads behind them.
     - serious
     - The stitch puts a flop on the domain root at the head of each chain where one stands among the first 48. The scan input paths get their own hold pass to 65 ps in func and in shift, the shift pass with the scan flops' SE pins held in place of ``scan_en``.
     - r10, r11 sign-off hold in every mode
   * - R22
     - Hold was repaired to 10 ps on placement parasitics, and the routed clock moved captures later by more: scan input paths lost up to 61.7 ps and register paths up to 37.3 ps between repair and r09's final layout.
     - moderate
     - The margins come from r09's measured change per path class (65 ps at the scan inputs, 10 ps elsewhere, run record r10), and the ECO stage repairs what remains from extracted parasitics on the routed database.
     - r10 comparison; r11 ECO stage
   * - R23
     - An ECO that added 25 hold buffers and routed again on the routed database ran its detailed route from scratch (1,069,705 markers in the first pass), and rerouting one marked net alone left 411 to 805 markers.
     - moderate
     - The ECO stage is proved first with a null ECO (no edit: no new marker and the same wire length), then repairs from extracted parasitics with only new and resized cells moving and routes only their nets.
     - ``make eco-null``; r11 ECO stage
   * - R24
     - The two floor tables were stacked one M4 track (48 nm) apart, so table 1's top pin met table 0's bottom pin shape on M4. The router left the same spacing marker at ``floor_read_data[32]`` in r08 and r09.
     - minor
     - The floor tables stand a halo (5 um) apart, with a placement blockage between them.
     - r11 routing
   * - R25
     - The ECO route held the other nets as special wiring, which the router reads as fixed shapes, and it left 13 corner-spacing markers on M2 and M3 against them that its own report did not show (r12). In the same stage a repair that was tried and taken back left the history address net without wires, and routed again it was 2.5 fF lighter, so the address path lost 11.8 ps and missed hold by 4.7 ps at FF.
     - serious
     - Held nets are marked dont_touch, so the router checks its wires against them. The router's checker runs on each ECO result in a new session, and a marker on a routed net sends its nets back. A mode is repaired only where it fails, its pass repeats on the extracted result while hold fails, and the modes are swept again after any change.
     - r13 sign-off (routing, drc, hold in every mode); ``make eco-null``
   * - R26
     - The macro clock gates were first planned with their test enable tied low and ``scan_en`` blocking the enable, so that shift would leave the macros untouched. The ``test_mode`` run works the engine on ``tclk`` with ``scan_en`` high: an AHB write to weight bank 1 word 9 got no macro edge, and the read back gave ``00000000`` against ``13579bdf``.
     - serious
     - Each macro's gate is wired like every other clock gate: the enable is the macro's select, ORed with the domain's synchronized reset, and the test enable is ``scan_en``. In shift the macros run the accesses that their select registers ask for, as in release 1.0.
     - ``test_mode``, ``weights``, ``reset_core``
   * - R27
     - The macro's gate (``ICGx5``) takes the place of its pin buffer (``BUFx12f``) and is 17 ps slower at SS and 9 ps at FF, and the macro branches lose the skew pads that only buffer-driven leaves get. History banks 0 to 2, whose write data had 5.1 to 7.1 ps of FF hold on the 1.0 layout, would miss by 2 to 4 ps.
     - minor
     - The hold repair after the tree and the ECO stage cover the macro inputs, and hold buffers on the history write data are expected.
     - sign-off hold at FF in func and capture; clock report at the macro pins
   * - R28
     - The chains were stitched by location after global placement, before the tree existed, so neighbours often stood on different leaves and gated branches. On the repaired release 1.0 database 3,625 of its 4,549 hold buffers fed a scan input, because the capturing flop was clocked later than the launching one.
     - moderate
     - The chains are stitched again on the built tree: in order of arrival within a leaf and within a gate's subtree, and from the latest flop of one subtree to the earliest of the next. Domains, ports, lengths and heads keep their rules, and the chain list is rewritten.
     - hold buffer count after repair; scan shift simulation; ``scripts/scan_chains.tcl`` on the final database
   * - R29
     - Every macro drew its full clock power whatever its traffic (about 2.9 mW each, 29.9 mW of the 64.3 mW of release 1.0), since no macro clock was ever stopped.
     - moderate
     - Macro clock gates (R26).
     - sign-off power with the goal of 40 mW
   * - R30
     - 24.2% of the cells were SLVT, and the cells' leakage at SS was 2.03 mW, although many SLVT cells stood on paths with slack to spare after routing.
     - minor
     - A flow stage after the ECO stage moves cells off SLVT where the extracted slack allows, with its margin taken from the difference between the flow's timing and sign-off's.
     - sign-off power with the leakage goal; sign-off slack in every mode
   * - R31
     - A chip-level OpenSTA run of the delivered shift constraints with the kit's Liberty times only 2,045 of the 10,391 scan inputs, because with ``SE`` at 1 the kit's ``ICG`` views turn off their only rising clock arc. The hand-off notes had put this down to a setting of the timing session.
     - moderate
     - The integration notes say what a chip-level run must set (``scan_en``'s constant on the scan flops' ``SE`` pins), and the read-back does so and fails unless every scan input is timed.
     - ``make handoff-check``
   * - R32
     - The timing views listed ``VDD`` and ``VSS`` as plain input pins, with no ``pg_pin`` groups or related supply pins, which a power-aware chip flow rejects.
     - minor
     - The hand-off rule adds a ``voltage_map``, the ``pg_pin`` groups and related supply pins to every signal pin, and the read-back checks them and rejects two stripped copies.
     - ``make handoff-check``
   * - R33
     - The tree builder put the first branch of the clock gates' tree at the centre of its loads, 58 um north of the core controller's output gate and 91 um from the leaves of the threshold registers south-east of it. On the first placement of the gated-macro RTL those registers ended at 352 ps with 82 ps of skew at SS, and the tree stage stopped the build.
     - serious
     - A branch below an output gate whose loads are all leaf buffers or clock gates is moved to the point that gives its farthest load the shortest way from the gate.
     - clock report in the tree stage and on the final layout
   * - R34
     - The scan order moved the input of the first buffer before ``scan_out`` to the chain's new last flop. On r16 that buffer also fed beam 0's multiplier logic, so beam 2's ``first_half`` register drove beam 0's carry-save registers: equivalence failed on 22 registers and every gate-level run failed.
     - serious
     - The pin moved is the port or a buffer that drives only the way to it. The session records the driver of every logic input before the stitch and stops if any differs after it.
     - r17 sign-off (equivalence, gate-level runs); the stitch's own comparison
   * - R35
     - The ECO stage's shift pass read the shift SDC with ``scan_en`` held at its port, so the port budgets' reference pin was picked among ungated registers only, 8.9 ps earlier than sign-off's. On r16 the pass saw +4.9 ps of hold at ``hresp`` at FF and sign-off -4.0 ps, with 28 output ports under zero.
     - serious
     - The shift pass holds the scan flops' ``SE`` pins before reading the SDC and drops its constant on ``scan_en``, so the pick sees every register, as sign-off's does.
     - r17 sign-off hold in shift at FF
   * - R36
     - Every macro input needs 50 ps of hold, which its write registers' clock-to-output covers only when the macro's clock arrives no later than theirs. Each macro's gate hung on a feed one branch level above its nearest leaf, and behind the gate and the wire to the pin the macro clock arrived after its write registers' (history bank 3 at 210.0 ps at FF against its log row registers' 184.5 ps on r17's tree). The repair stage put 556 hold buffers on the decision unit's macro inputs, and the block missed release 1.1's bound of 1,500 hold buffers by 5.
     - moderate
     - Each macro's feed hangs two branch levels above its nearest leaf. On r17's placement the macro clock pins moved from 279.1-319.5 ps to 254.7-310.9 ps at SS at the tree stage, and clk_core's skew there fell from 64.5 to 56.3 ps.
     - hold buffer count and clock report on the final layout (r20)
   * - R37
     - The flow read the shift constraints in three ways. The ECO stage held the scan flops' ``SE`` pins before the SDC was read, so the port budgets' reference pin was picked as sign-off picks it (R35). The repair stage's shift passes and the threshold-voltage sessions held ``scan_en`` at its port while the SDC was read, so the pick left out the gated registers. The threshold-voltage stage therefore kept a 23 ps margin in shift, and the delivered shift SDC named a reference pin that sign-off does not use, so chip-level paths from the scan ports could differ from sign-off's.
     - minor
     - One reader of the shift constraints for every flow session, and the hand-off writes the shift SDC with the same pick and ``scan_en`` held at its port. On r17's layout the threshold-voltage sessions then matched sign-off's shift slack within 0.001 ps on all 44,952 checks a corner, and the stage's shift margin fell to 1 ps.
     - r20 sign-off in shift at SS and FF; ``make handoff-check``
   * - R38
     - The plan let the second stitch after the tree pass over the spare flops without saying how. With one spare ``SDFHx1`` whose clock is on its tie net, the scan order stops on a flop that traces to no clock root (FLW 924), and the chain list and scan netlist scripts fail on a scan flop in no chain.
     - serious
     - The scan order, the shift constraints' reader and the scan scripts pass over ``spare_*``. The spare check requires each spare flop's ``CLK``, ``D``, ``SI`` and ``SE`` on its group's tie net.
     - tree stage of r21; spare check on the final layout
   * - R39
     - The gates and tie cells were to be marked ``dont_touch`` when placed, and ``global_connect`` passes over ``dont_touch`` cells (ODB-0383). On r20's global placement with two groups, the placement stage's health check stopped on 48 supply pins without a net.
     - serious
     - The groups are connected to the supplies before ``dont_touch`` is set.
     - placement stage of r21 (health check)
   * - R40
     - The spare flops are registers without a clock. The flow's health check matched ``no clock``, which the timer never prints (it prints ``unclocked register/latch pins``), so it had never caught an unclocked register, and the hand-off check rejects any ``check_setup`` output.
     - moderate
     - The health check reads the unclocked pins and allows exactly the spare flops' ``CLK`` pins; it failed as it should with one grant register's clock disconnected. The hand-off check allows the same pins.
     - placement stage health check; ``make handoff-check``
   * - R41
     - With one flop and eleven gates a group and the groups of the first plan, 97 to 99% of the likely-ECO registers had fewer than 8 spare flops within 20 um; ``u_mask/grant_mask[0]_reg`` had one group within 20 um and its eighth nearest 69 um away. About 8 flops and 60 gates within 20 um of every such register would take about 2,700 cells, far above 2%.
     - serious
     - Groups of 2 flops and 15 gates. Every likely-ECO register has a group within 20 um and at least four groups (8 flops, 60 gates) within 40 um, added where a register falls short. 65 groups, 1,170 cells, 2.0%.
     - placement stage of r21; spare check
   * - R42
     - The plan based the SLVT spares on registers whose paths have 150 to 220 ps to spare, while the paths with about 1 ps end at the busy flags and the floor update. One SLVT ``NAND2x1`` with 20 um of wire adds about 39 ps, so no flavour makes a fix on a 1 ps path possible.
     - serious
     - The threshold-voltage stage's swaps keep 40 ps more setup on the paths into the busy flags and the grant logic. The SLVT spares stand within 20 um of the compare-to-grant registers.
     - threshold-voltage report of r21; sign-off setup
   * - R43
     - The count of groups depended on the k-means start, which the plan left open, and came to 81 to 87 groups, not the stated 90.
     - minor
     - The clusters start from registers evenly spaced in x, and the count is the one the build gives.
     - placement stage of r21
   * - R44
     - A used spare keeps its master and its place, so a ``[frozen]`` base-layer comparison with ``except = ["spare*"]`` finds no change to excuse, and sign-off fails an exception that matches nothing.
     - moderate
     - The integration notes give ``spare*`` as an exception only for the netlist and logic comparisons, and none for the base layers.
     - integration notes
   * - R45
     - The decap rule tied the amount to a share of free sites scaled by density, with no target, so decap against switched capacitance ran from 0.19 to 1.24 across tiles (17.3 pF against 30.8 pF switched over the block).
     - moderate
     - Decap per tile is half its switched capacitance, up to 40% of its free sites; partial tiles use their own switching and sites.
     - decap report of r21
   * - R46
     - One free site kept at each end of a gap cannot hold a hold buffer (4 or 5 sites), and decaps are ``CORE SPACER`` cells, which ``remove_fillers`` would delete and detailed placement counts as fill.
     - minor
     - Gaps are filled left-aligned, so the rest stays in one piece, with 60% of every tile's free sites kept. Decaps are placed FIRM.
     - ECO stage of r21; decap report
   * - R47
     - The keep-out around the spare groups was argued from the decaps' first-metal shapes blocking pin access, but those shapes lie inside the decap's outline and abutting logic cells carry first metal too.
     - minor
     - The keep-out stays, for the reason that a fix lands tens of new connections on a group's pins and fillers carry no first metal. Its effect on a real fix is not measured.
     - none
   * - R48
     - With no spare cells, any functional fix after tape-out needs new base layers.
     - serious
     - Groups of spare cells placed from the global placement (specification, spare cells), fixed, tied off, kept out of the tree, the chains and every repair.
     - spare check in ``make signoff``; placement stage report
   * - R49
     - The block had no decoupling capacitance beyond its cells, next to multipliers that switch every cycle.
     - moderate
     - Decaps before global routing, by each tile's switched capacitance (specification, decoupling capacitance). Dynamic drop is not computed.
     - decap report in ``make signoff``
   * - R50
     - The staggered-reset run paired ``hresetn`` and ``rst_smp_n`` each with ``rst_core_n`` and never with each other. A FIFO write side that ``rst_smp_n`` does not flush, and a core-side drop count that ``rst_smp_n`` clears, both passed every run of the bench on planted copies of the RTL.
     - moderate
     - ``reset_stagger`` also pairs ``rst_smp_n`` with ``hresetn`` at the minimum 64 ns, both orders, at 213 offsets, with the core out of reset, an access in the first ``hclk`` cycle after ``hresetn``'s release and a window opened at the first ``clk_smp`` edge written after ``rst_smp_n``'s. Both planted faults fail it (in 426 and 146 of the 426 cases).
     - ``reset_stagger``
   * - R51
     - The Liberty views covered functional mode only, so a chip team could not time the block hierarchically in shift or capture.
     - moderate
     - Shift views at SS, TT and FF. The view generator writes no arc for a clock generated inside the block, so a capture view would leave 639 of 730 pins bare, and the hand-off refuses it with an error instead (integration notes).
     - ``make handoff-check``
   * - R52
     - In the trial of the new flow a setup miss at global route (-27.3 ps) sent the route stage into repair, whose 10 ps hold margin added 248 buffers for one endpoint at -0.1 ps. The block ended with 1,626 hold buffers against the bound of 1,500.
     - serious
     - Hold at global route is repaired only where it is missed. The ECO stage mends what extraction finds.
     - hold buffer count of r21
   * - R53
     - The ECO stage marked every net that it held ``dont_touch`` for its route and then cleared the mark on all of them, so the spare tie nets lost theirs. The spare check only counted the mark.
     - minor
     - Only nets that the route marked are cleared. The spare check fails where the mark is off, as it did on the trial's final database.
     - spare check of r21
   * - R54
     - Release 1.1's leftovers: the hand-off undid the shift reader with its own ``SE`` pin query, the tree stage kept a branch that did nothing, and the clock settings described the macro hold in looser words than the specification.
     - minor
     - The shift reader returns the pins it holds and the hand-off frees those. The branch is gone and the comment uses the specification's words.
     - ``make handoff-check``; r21 build
   * - R55
     - The bridge confirmed each access against ``hresetn`` for three ``hclk`` cycles after its payload edge before flipping the request toggle, so an idle register access took 8 wait states and a memory access 9, against the 5 and 6 that the interface had given.
     - serious
     - The toggle flips at the payload edge again. The core side samples ``hresetn`` through its own synchronizer and drops, acknowledged and unissued, an access whose sample a core cycle after the request's shows the fall. A fall before the payload edge always drops the access, and one 5 ns or more after it never does.
     - ``reset_ahb``: idle wait states, cut writes and commits
   * - R56
     - The tree builder clustered the clock gates by place alone, and the energy snapshot gates came on leaves of their own, 20 to 25 ps after their accumulators' gates at FF, so repair put 1,311 hold buffers on the snapshot D pins and the block ended with 1,948 against the bound of 1,500.
     - serious
     - A gate whose registers all copy straight from the registers of one other gate hangs on that gate's leaf.
     - hold buffer count
   * - R57
     - The placer put the first stage of the ``hclk`` side's core reset synchronizer 130 um from its second stage, toward ``rst_core_n``, and the ``hclk`` leaf that reached it had a clock-pin slew of 98.5 ps at TT against 60 ps.
     - serious
     - Each synchronizer's first stage is placed beside its next stage after global placement.
     - ``signoff`` clocks
   * - R58
     - Two prefetch gates that placement estimates put at 307 and 317 ps of slew at SS, under the 320 ps limit, read 358 ps once routed.
     - moderate
     - Electrical repair after the tree keeps 20% below the slew limit and 10% below the capacitance limit.
     - ``signoff`` electrical
   * - R59
     - Setup repair at global route took out two buffers that electrical repair had put on the energy unit's lane select, since the resizer judges a removal against the slew limit and not the repair's margin, and the merged net of 49 pins read 378 ps at SS once routed.
     - serious
     - Setup repair after the tree keeps every buffer.
     - ``signoff`` electrical
   * - R60
     - The threshold-voltage stage checked slack only, and its swap of a prefetch gate from SLVT to RVT took the threshold registers' ``D`` pins from 266 to 371 ps of slew at SS.
     - serious
     - A swap is refused where a load of the cell would pass 256 ps at SS, the repair stages' margin below the limit.
     - ``signoff`` electrical
   * - R61
     - The tree builder left the low branches of the small ``clk_smp`` tree at their branch points, one at the corner of its 15 FIFO registers, 66 um from the farthest, whose clock pins read up to 67.8 ps of slew at TT.
     - serious
     - A clock buffer whose farthest load is over 40 um away is moved to the centre of its loads where that is nearer.
     - ``signoff`` clocks
   * - R62
     - A register of the register file hung straight on a ``clk_core`` branch net 56 um from its driver, beside the branch's leaf buffers, so centring the buffer could not help, and its clock pin read 62.5 ps of slew at TT.
     - moderate
     - The ECO stage moves a register clock pin over 70 ps at SS on the extracted route to the nearest leaf below its branch, before it repairs timing.
     - ``signoff`` clocks
