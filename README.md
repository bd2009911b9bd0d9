# stewartia-lbt: multi-beam listen-before-talk engine

`lbt_engine` is the listen-before-talk engine of one antenna panel of a 60 GHz NR-U access point. It takes 491.52 M sample vectors/s from the channelizer on `clk_smp`, forms four sensing beams at 1.0625 GHz, sums each beam's energy in eight subbands over a 2,048-vector window (4.17 us), compares the 32 energies with thresholds from stored noise floors, and drives a 512-bit grant mask (64 transmit beams by 8 subbands) to the beam scheduler. Software sets it up and reads its history over a 32-bit AHB-Lite port. The block is flat, in ASAP7, with ten SRAM macros, four clocks and three modes (func, shift, capture).

![layout](runs/layout.png)

The picture is the floorplan of the routed block (r27, the signed-off build), drawn from its DEF. The SRAM macros are grey: the history banks H0 to H3 along the north edge from the west corner, the floor tables F0 and F1 east of them, and the weight banks W0 to W3 in a column on the west side. Standard cells take the colour of their unit (the first level of the instance name), with the clock tree, the repair and hold buffers, the reset synchronizers and the spare cells in light grey. Taps, decaps and fill are not drawn. The pins stand as marks on their edges, coloured by interface.

The RTL is frozen at commit 8a7b37b. It changes release 1.2's RTL (da7c8e6, which added a clock gate to each SRAM wrapper to release 1.0's eec4642) in the AHB bridge alone, twice, each time for a failing directed test. f71e9a3 stopped a write whose data phase `hresetn` cut from landing the data that the master drove in reset (run record r23), but held every access three more `hclk` cycles. 8a7b37b takes that check off the bus's path: the core side drops an access whose own sample of `hresetn` shows the fall, and idle accesses take 5 and 6 wait states again instead of 8 and 9 (run record r25). From here on an RTL change needs a reason from a report, a review or a failing test. The block is built in the outline that 54% utilization needed at the first frozen RTL: a core of 2,999 sites by 749 rows (161.9 x 202.2 um, 32,750 um2) in a die of 164.1 x 204.4 um (33,542 um2, within the locked 33,550 um2).

Release 1.3 is the declared release: build r27, signed off at the stage inputs of c12cc00, which the current commit keeps. r27 was synthesized, floorplanned and placed in an empty build folder as r25 (3892c75's stage inputs), built from the tree as r26 (1440cc4's) and from the ECO stage at c12cc00's. `make signoff RECORD=1` gave **SIGNOFF PASS** (28 checks, the lock compared) with every own check passing, `signoff run --release` passed with 29 checks, and `make handoff` and `make handoff-check` passed. r25 and r26 had each missed sign-off, r25 on two slews and a clock-pin slew, r26 on one clock pin; run record r25 gives the causes and fixes. The table gives each target against r27's figure and the run that made it (records in `runs/`).

| target | limit | measured | run, commit | status |
|---|---|---|---|---|
| clock period, setup at SS in func, shift and capture | 941 ps, slack >= 0 | +1.1 ps (func and capture), +159.8 ps (shift) | signoff slack, r27, c12cc00 | met |
| hold in every mode and corner | slack >= 0 | +2.4 ps at FF (shift; +5.0 ps in func and capture), +14.6 ps at TT, +29.1 ps at SS | signoff slack, r27, c12cc00 | met |
| setup and hold uncertainty, 5% derates, 10% on macros | as specified | signoff sdc 32 of 32 | r27, c12cc00 | met |
| port budgets (sample 0.9 ns, grant 0.47 ns, AHB 1.6 ns, test 40%) | as specified | signoff sdc, constrained and clocks pass in every mode | r27, c12cc00 | met |
| `scan_en` at 40% of tclk (held constant in every mode of sign-off) | slack >= 0 | into `tclk_enable` +91.0 ps SS, +349.1 ps FF; SE pins +4,252.7 ps setup (SS) and +60.7 ps hold (FF), +3,222.8 ps to the first capture pulse | `scripts/scan_en_timing.tcl`, r27, c12cc00 | met |
| slew, capacitance, fanout; clock-pin slew | Liberty's limits; 60 ps at TT | signoff electrical 19 of 19 (worst slew 269.4 ps at SS against 320 ps); clocks 27 of 27 (worst clock-pin slew 49.9 ps at TT) | r27, c12cc00 | met |
| insertion delay, clk_core and clk_smp, func and capture | <= 350 ps | clk_core 324.1 ps SS, 229.8 ps FF; clk_smp 221.4 ps SS, 146.6 ps FF | `scripts/clock_report.tcl`, r27, c12cc00 | met |
| skew within clk_core and clk_smp | <= 80 ps | clk_core 66.5 ps SS, 58.9 ps FF; clk_smp 20.3 ps SS, 17.1 ps FF | `scripts/clock_report.tcl`, r27, c12cc00 | met |
| grant latency | <= 20 core cycles | 17.15 (worst over all runs) | signoff goals, r27, c12cc00 | met |
| sustained rate | >= 491.52 vectors/us | 491.64 (clk_smp at 2.034 ns, no vector dropped) | signoff goals, r27, c12cc00 | met |
| AHB wait states, engine idle (interface) | 5 for a register, 6 for a memory | 5 and 6 in each of 48 tries of six kinds of access | signoff bench (`reset_ahb`), r27, c12cc00 | met |
| SLVT share | <= 28% of cells | 4.5% | `scripts/vt_share.tcl`, r27, c12cc00 | met |
| utilization | 54% | 52.9% with the spares (52.5% without spares or decaps, 56.6% with both) | `scripts/utilization.tcl`, r27, c12cc00 | met |
| outline | 1.25:1, west and east long; die within 33,550 um2 | core 161.9 x 202.2 um (1.249:1), die 164.1 x 204.4 um (33,542 um2) | signoff goals, r27, c12cc00 | met |
| signal layers | M1 to M7 | signoff routing with top layer M7 | r27, c12cc00 | met |
| static IR drop | <= 3% per rail | 0.83% (5.3 mV) on 37.3 mW of the sustained workload | signoff ir and power, r27, c12cc00 | met (macro power as the specification states it, an estimate) |
| routing, DRC, LVS | no marker | no router marker, no DRC marker, LVS passes | signoff routing, drc, lvs, r27, c12cc00 | met |
| capture pulses for the test team | exactly two, no runt | OCC PASS on the RTL and on the final netlist's controller cells with SDF at SS and FF | `scripts/occ_sim.sh`, r27, c12cc00 | met in simulation |
| no unknown control output after reset | none | XPROP PASS | `scripts/xprop_sim.sh`, r27, c12cc00 | met |
| scan chains shift | every chain | SCAN PASS, 24 chains, on the final netlist | `scripts/scan_shift_sim.sh`, r27, c12cc00 | met |
| coverage | 90% of lines and branches | 99.6% and 98.7% | signoff coverage, r27, c12cc00 | met |
| mutants | 85% and 70% | 30 of 30 and 20 of 20 (one more proved equivalent); 90.0% of each by the design's own bench alone | signoff mutants, r27, c12cc00 | met |
| power on the sustained workload (release 1.1) | <= 40 mW | 37.3 mW, of which 18.0 mW is the macros' stated draw that the limits add | signoff power and goals, r27, c12cc00 | met |
| leakage at SS (release 1.1) | <= 2.81 mW with the macros' 1.29 mW (1.52 mW for the cells) | 2.45 mW, so 1.16 mW in the cells | signoff power and goals, r27, c12cc00 | met |
| hold buffers (release 1.1) | <= 1,500 in all, <= 360 to scan inputs | 1,099 in all, 48 to scan inputs | `scripts/buffer_count.tcl`, r27, c12cc00 | met |
| spare cells (release 1.2) | about 2% of the cells; a group within 20 um and 8 flops and 60 gates within 40 um of every likely-ECO register | 1,062 (1.8%) in 59 groups, every one as placed, tied off, on no chain or clock net; worst nearest group 18.6 um, at least 4 groups within 40 um of each of 5,015 registers | spare check and placement log, r27, c12cc00 | met |
| decoupling capacitance (release 1.2) | half of each tile's switched capacitance, up to 40% of its free sites | 14,085 decaps, 1,204.7 um2, 16.2 pF estimated | decap report, r27, c12cc00 | met as the rule places it; dynamic drop not computed |

The SRAM views are typical only (10% derate in every corner), so their timing, power and IR figures are estimates. Sign-off checks static IR drop only, so the dynamic drop that the decaps reduce is not computed, and the kit's Liberty has no decap cell, so their capacitance is an estimate from `INVx1`'s input capacitance and their leakage is not counted.

Open in release 1.3:

- Setup in func and capture has 1.1 ps of margin at SS, and hold 2.4 ps at FF in shift (5.0 ps in func and capture).
- The bridge's wait at a payload edge for an earlier access still in flight (`rtl/lbt_ahb_bridge.sv` line 111) is not reached by the bench. By reading the RTL, not by a run: with `hresetn` asserted for its minimum of 64 ns, an access that it cuts has completed before the next one can start, so only a shorter reset reaches that branch, which keeps any access from running twice.
- The carry window of 5 ns after the payload edge (specification, AHB bridge) is derived from the constraints and the clock trees; the bench runs on the RTL and on netlists without delays, where the window is two core cycles.
- Lines 335 and 336 of `rtl/lbt_decision.sv` (the table sequencer's default state) and two branches of `rtl/lbt_occ.sv` (lines 81 and 87) are not reached by the bench.
- The keep-out of decaps around the spare groups is kept for the wiring of a fix, but its effect on a real fix is not measured, and no metal-only change has yet been made on these base layers. The decap tiles are still sized from r20's power.
- Capture mode has no Liberty view, since the view generator writes no arc for a clock generated inside the block (integration notes).
- The threshold-voltage stage checks SS and FF only; sign-off found TT met.
- A chip-level OpenSTA run in shift mode on the kit's Liberty must hold the scan flops' SE pins in place of `scan_en`, and must time `scan_en` apart (integration notes).

### Release 1.3 against release 1.2

Figures of release 1.2 are from r22 (1cf47e2), those of release 1.3 from r27 (c12cc00). Cells are placed cells without taps, fill and decaps.

| figure | release 1.2 (r22) | release 1.3 (r27) |
|---|---|---|
| `hresetn` in the bridge | raw, in the transfer qualifier | through a synchronizer on each side; an access loaded at or after the fall is dropped |
| AHB wait states, engine idle: register, memory | 5, 6 | 5, 6 |
| placed cells and their area | 59,988, 9,476.5 um2 | 59,286, 9,424.7 um2 |
| power on the sustained workload, signoff | 37.39 mW | 37.27 mW |
| SLVT share | 4.1% | 4.5% |
| setup slack at SS: func and capture, shift | +1.1, +143.9 ps | +1.1, +159.8 ps |
| hold slack at FF, TT, SS | +5.0, +16.0, +29.6 ps | +2.4, +14.6, +29.1 ps |
| clk_core insertion and skew, SS and FF | 317.3 / 73.2, 223.6 / 66.6 ps | 324.1 / 66.5, 229.8 / 58.9 ps |
| clk_smp insertion and skew, SS and FF | 232.8 / 12.8, 151.9 / 10.8 ps | 221.4 / 20.3, 146.6 / 17.1 ps |
| `scan_en` hold at the SE pins, FF | -25.3 ps (measured on a rebuild of release 1.2's RTL, run record r23) | +60.7 ps |
| wire length | 447,062 um | 440,296 um |
| hold buffers in all, and to scan inputs | 1,453 and 49 | 1,099 and 48 |
| static IR drop | 1.14% (7.2 mV) | 0.83% (5.3 mV) |

## Release 1.2

Release 1.2 is commit 6dbe9bb, build r22. r22 was synthesized and floorplanned in an empty build folder (byte for byte as r20), built from placement with the content-stamped stages at d39dcb6 and again from routing at 1cf47e2, and `make signoff RECORD=1` at 1cf47e2's stage inputs gave **SIGNOFF PASS** (28 checks, the lock compared) with every own check passing, the spare check and the decap report included. `signoff run --release` passed with 29 checks, and `make handoff` and `make handoff-check` passed. Its figures are in the right-hand column of the table below and in run record r21 and r22. Setup in func and capture had 1.1 ps left, except on the busy flags and the grant registers, which kept 42.2 ps and 172.5 ps for a metal-only fix; hold at FF 5.0 ps; clk_core's skew 73.2 ps at SS; 1,453 hold buffers.

### Release 1.2 against release 1.1

Figures of release 1.1 are from r20 (c5ce112), those of release 1.2 from r22 (1cf47e2). Cells are placed cells without taps, fill and decaps.

| figure | release 1.1 (r20) | release 1.2 (r22) |
|---|---|---|
| placed cells and their area | 58,766, 9,330.5 um2 | 59,988, 9,476.5 um2 |
| spare cells | none | 1,170 in 65 groups of 18: 130 SDFHx1, 195 each of NAND2x1, NOR2x1 and INVx2, 130 BUFx2, 65 each of AOI21x1, OAI21x1, AO22x1, XOR2x1 and TIELOx1; gates SLVT in 39 groups, LVT in 26 |
| decaps | none | 14,363, 1,215.5 um2, 16.4 pF estimated |
| utilization: judged (cells, spares, taps, macros); without spares; with spares and decaps | 52.6% | 53.1%; 52.6%; 56.8% |
| power on the sustained workload, signoff | 37.35 mW | 37.39 mW |
| leakage at SS: cells (of it spares), macros | 1.12, 1.29 mW | 1.16 (0.04), 1.29 mW |
| SLVT share | 3.3% | 4.1% |
| setup slack at SS: func and capture, shift | +1.1, +142.4 ps | +1.1, +143.9 ps |
| setup slack into the busy flags at SS | +1.7 ps | +42.2 ps |
| hold slack at FF, TT, SS | +4.9, +16.5, +29.4 ps | +5.0, +16.0, +29.6 ps |
| clk_core insertion and skew, SS and FF | 326.2 / 73.5, 231.5 / 66.7 ps | 317.3 / 73.2, 223.6 / 66.6 ps |
| clk_smp insertion and skew, SS and FF | 231.7 / 11.1, 149.7 / 8.3 ps | 232.8 / 12.8, 151.9 / 10.8 ps |
| wire length | 445,907 um | 447,062 um |
| hold buffers in all, and to scan inputs | 1,400 and 49 | 1,453 and 49 |
| static IR drop | 1.17% (7.4 mV) | 1.14% (7.2 mV) |

The staggered-reset run now also pairs `rst_smp_n` with `hresetn` at the minimum 64 ns, in both orders and at 213 offsets of the second reset from 100 ns before to 100 ns after the first one's release, with the core out of reset: windows are decided as configured, the drop count gains exactly the vectors dropped in the sample reset, AHB accesses get OKAY with their values and usual wait states, the vector at the second `clk_smp` edge after `rst_smp_n` rises opens a decided window, and a read in the first `hclk` cycle after `hresetn`'s synchronizer releases returns the register's value (1,278 cases, 913 us, about 16 s). A FIFO write side not flushed by `rst_smp_n`, and a core-side drop count cleared by it, had passed every run of the bench and fail this one.

## Release 1.1

Release 1.1 is commit ebd2a85, build r20 (`make signoff RECORD=1` from an empty build folder at c5ce112; SIGNOFF PASS with 28 checks and the lock compared, `signoff run --release` with 29, `make handoff-check`). It met every target above with r20's figures in the table below.

### Release 1.1 against release 1.0

Release 1.1 stops the clock of every idle SRAM macro, stitches the scan chains again on the built clock tree, feeds each macro's clock from higher in the tree, moves cells off SLVT where the routed slack allows, and mends three hand-off views. Run records r15 to r17 and r18 to r20 give the cause, fix and figures of each, and what failed on the way. Figures of release 1.0 are from its build r14 at 1e7e614, and those of release 1.1 from r20. Cell power by unit is the sum over the instances of sign-off's power report, grouped by the first level of the instance name, with the clock tree's buffers and the hold buffers apart.

| figure | release 1.0 (r14) | release 1.1 (r20) |
|---|---|---|
| power on the sustained workload, signoff | 64.31 mW | 37.35 mW |
| of it: SRAM macros from their views | 29.98 mW | 5.24 mW |
| of it: the macros' stated draw added by the limits | 18.00 mW | 18.00 mW |
| of it by signoff's category: clock network, sequential, combinational | 5.31, 3.85, 7.16 mW | 5.16, 3.86, 5.09 mW |
| leakage at SS: cells, macros | 2.03, 1.29 mW | 1.12, 1.29 mW |
| cell power by unit: beamformer, energy, decision | 6.55, 2.75, 0.94 mW | 5.12, 2.42, 0.85 mW |
| cell power by unit: FIFO, register file, bridge, mask | 0.37, 0.30, 0.15, 0.09 mW | 0.32, 0.28, 0.14, 0.03 mW |
| cell power: clock tree, clock controllers, hold buffers | 4.81, 0.27, 0.04 mW | 4.61, 0.27, 0.01 mW |
| hold buffers in all, and to scan inputs | 4,651 and 3,620 | 1,400 and 49 |
| placed cells (taps aside) and their area | 62,083, 9,658.7 um2 | 58,766, 9,330.5 um2 |
| utilization | 53.6% | 52.6% |
| SLVT share | 24.2% | 3.3% |
| wire length, and chain wiring between flops | 423,838 um, 19,495 um | 445,907 um, 45,752 um |
| setup slack at SS: func and capture, shift | +11.8, +143.8 ps | +1.1, +142.4 ps |
| hold slack at FF, TT, SS | +0.9, +10.6, +18.0 ps | +4.9, +16.5, +29.4 ps |
| clk_core insertion and skew, SS and FF | 324.5 / 61.7, 228.6 / 53.4 ps | 326.2 / 73.5, 231.5 / 66.7 ps |
| clk_smp insertion and skew, SS and FF | 237.0 / 17.1, 153.7 / 14.4 ps | 231.7 / 11.1, 149.7 / 8.3 ps |
| macro clock pins of clk_core, SS | 272.6 to 316.4 ps | 252.7 to 326.2 ps |
| static IR drop | 1.45% (9.2 mV) | 1.17% (7.4 mV) |

Open in release 1.1:

- Setup in func and capture has 1.1 ps of margin at SS, and hold 4.9 ps at FF.
- clk_core's skew is 73.5 ps at SS and 66.7 ps at FF, within the 80 ps budget, against 61.7 and 53.4 ps in release 1.0. The latest sink is history bank 1's gated clock pin and the earliest weight bank 1's.
- The chain wiring is 2.3 times longer (45.8 mm against 19.5 mm), 6% of the block's wire.
- The threshold-voltage stage checks SS and FF only; sign-off found TT met.
- A chip-level OpenSTA run in shift mode on the kit's Liberty must hold the scan flops' SE pins in place of `scan_en` (integration notes).
- The Liberty views cover functional mode only (shift views added in release 1.2).

## Release 1.0

Release 1.0 is commit 1e7e614. It signs off `lbt_engine` at the specification's targets, with the figures of r14 in the table above and in run record r13, with the frozen RTL eec4642, and hands off the views that `make handoff` writes from the release build (GDS, LEF, Liberty at SS, TT and FF, the netlist without taps and fill, the SPEF, the SDC of each mode and the scan chain list), each read back by `make handoff-check`. It is rebuilt with `make signoff` and `make handoff` from a clean checkout; `make signoff` took 1 hour 59 minutes on 8 threads for r14, and the flow repeats exactly at that thread count. Left open in release 1.0:

- Hold at FF is met by 0.9 ps, on one history bank address input.
- The Liberty views cover functional mode only, and list the supplies without `pg_pin` groups.
- A chip-level OpenSTA run in shift mode must hold the scan flops' SE pins in place of `scan_en`, or it leaves the registers behind the clock gates without a clock.
- The staggered-reset runs pair `hresetn` and `rst_smp_n` each with `rst_core_n`, and not with each other (paired in release 1.2).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file, `lbt_pkg.sv` holds `N_BEAMS` |
| `models/` | simulation models of the three fakeram macros |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tb/` | top-level testbench, four-state reset simulation, controller capture simulation, scan shift simulation |
| `constraints/` | `func.sdc`, `shift.sdc`, `capture.sdc` |
| `flow/` | synthesis, floorplan, power grid, placement, clock tree, repair, routing and finishing scripts, settings by stage in `flow/settings/` |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items in `signoff/pending` |
| `runs/` | run table, run records, layout picture, report excerpts |

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is its sign-off: only its `SIGNOFF PASS` counts as signed off. It also needs OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, KLayout with its Python module, Python 3 and the ORFS ASAP7 platform in `$FLOW_HOME`. The kit's files are read at run time and none is copied here.

## Test command

```
make ci
```

runs what CI runs: the reference model's self-tests and the case check, `signoff run signoff/lbt_engine.toml --only lock,design,bench,mutants,coverage`, the controller capture simulation with its three planted faults, the four-state reset simulation, the flow through global placement with the floorplan check, and `signoff run --early` on the placed database. From a clean clone with an empty HOME, `.ci/run` passed in 10.9 minutes at commit 0aefac8 beside a sign-off run (10.8 minutes at 3892c75 beside a layout build, 11.1 minutes at 75ac00b on an idle machine).

## Sign-off and hand-off

```
make signoff            # RECORD=1 also writes runs/signoff.csv
make handoff
make handoff-check
```

`make signoff` builds the block from the committed files to GDS (synthesis, floorplan with the scan swap, placement with the scan stitch and the spare cells, clock tree with its own budget check and the scan chains stitched again on it, repair in functional and shift modes, at the scan inputs and on the paths from `scan_en` into the SE pins, decaps and routing, the ECO stage on the routed database, the threshold-voltage stage, finishing), runs `signoff run signoff/lbt_engine.toml`, and then the project's own checks on the final layout: utilization, clock insertion and skew at both corners in functional and capture modes, SLVT share, the hold buffer count, the scan shift simulation of the final netlist, the timing of `scan_en` at SS and FF (into the controllers' `tclk_enable` registers, into the SE pins against the next shift edge and the first capture pulse, and into the `scan_en` synchronizers), the four-state reset simulation, the controller capture simulation on the RTL and on the final netlist's controller cells with the layout's delays, the spare check (every spare as placed, tied off, on no chain or clock net) and the decap report by region. Every step runs, and the target fails if any did. `make eco-null` runs the ECO stage's steps on the routed database with no edit and fails if any wire of the block changes. `make handoff` writes the views for chip integration into `build/handoff/` (with Liberty for functional and shift modes and the spare cell list) (integration notes in `doc/integration.rst`), and `make handoff-check` reads each of them back in the tool that uses it. `make picture` draws the README's picture from the final DEF.
