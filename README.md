# stewartia-lbt: multi-beam listen-before-talk engine

`lbt_engine` is the listen-before-talk engine of one antenna panel of a 60 GHz NR-U access point. It takes 491.52 M sample vectors/s from the channelizer on `clk_smp`, forms four sensing beams at 1.0625 GHz, sums each beam's energy in eight subbands over a 2,048-vector window (4.17 us), compares the 32 energies with thresholds from stored noise floors, and drives a 512-bit grant mask (64 transmit beams by 8 subbands) to the beam scheduler. Software sets it up and reads its history over a 32-bit AHB-Lite port. The block is flat, in ASAP7, with ten SRAM macros, four clocks and three modes (func, shift, capture).

![layout](runs/layout.png)

The picture is the floorplan of the routed block (r14, the release build), drawn from its DEF. The SRAM macros are grey: the history banks H0 to H3 along the north edge from the west corner, the floor tables F0 and F1 east of them, and the weight banks W0 to W3 in a column on the west side. Standard cells take the colour of their unit (the first level of the instance name), with the clock tree, the repair and hold buffers and the reset synchronizers in light grey. The pins stand as marks on their edges, coloured by interface.

The RTL is frozen at commit eec4642; from here on an RTL change needs a reason from a report, a review or a failing test. The block is built in the outline that 54% utilization needs at the frozen RTL: a core of 2,999 sites by 749 rows (161.9 x 202.2 um, 32,750 um2) in a die of 164.1 x 204.4 um (33,542 um2, within the locked 33,550 um2).

The block is signed off, and release 1.0 is declared at commit 1e7e614. `make signoff RECORD=1` at that commit in an empty build folder (run r14) built the block from synthesis to GDS, ECO stage included, and gave **SIGNOFF PASS** with `signoff/pending` empty (27 checks passed; the lock had nothing to compare in that worktree), and every own check passed. `signoff run signoff/lbt_engine.toml --release` on that build, from the project's checkout, then gave SIGNOFF PASS with 29 checks passed, the lock included. The table gives each target of the specification against the measured figure, the run that made it (records in `runs/`) and the commit.

| target (specification) | limit | measured | run, commit | status |
|---|---|---|---|---|
| clock period, setup at SS in func, shift and capture | 941 ps, slack >= 0 | +11.8 ps (func and capture), +143.8 ps (shift) | signoff slack, r14, 1e7e614 | met |
| hold in every mode and corner | slack >= 0 | +0.9 ps at FF, +10.6 ps at TT, +18.0 ps at SS (worst mode each) | signoff slack, r14, 1e7e614 | met |
| setup and hold uncertainty, 5% derates, 10% on macros | as specified | signoff sdc 32 of 32 | r14, 1e7e614 | met |
| port budgets (sample 0.9 ns, grant 0.47 ns, AHB 1.6 ns, test 40%) | as specified | signoff sdc, constrained and clocks pass in every mode | r14, 1e7e614 | met |
| slew, capacitance, fanout; clock-pin slew | Liberty's limits; 60 ps at TT | signoff electrical 19 of 19, clocks 27 of 27 (clock slew 50.0 ps) | r14, 1e7e614 | met |
| insertion delay, clk_core and clk_smp, func and capture | <= 350 ps | clk_core 324.5 ps SS, 228.6 ps FF; clk_smp 237.0 ps SS, 153.7 ps FF | `scripts/clock_report.tcl`, r14, 1e7e614 | met |
| skew within clk_core and clk_smp | <= 80 ps | clk_core 61.7 ps SS, 53.4 ps FF; clk_smp 17.1 ps SS, 14.4 ps FF | `scripts/clock_report.tcl`, r14, 1e7e614 | met |
| grant latency | <= 20 core cycles | 17.16 (worst over all runs) | signoff goals, r14, 1e7e614 | met |
| sustained rate | >= 491.52 vectors/us | 491.64 (clk_smp at 2.034 ns, no vector dropped) | signoff goals, r14, 1e7e614 | met |
| SLVT share | <= 28% of cells | 24.2% | `scripts/vt_share.tcl`, r14, 1e7e614 | met |
| utilization | 54% | 53.6% (9,795.0 um2 of cells and taps, 7,764.8 um2 of macros) | `scripts/utilization.tcl`, r14, 1e7e614 | met |
| outline | 1.25:1, west and east long; die within 33,550 um2 | core 161.9 x 202.2 um (1.249:1), die 164.1 x 204.4 um (33,542 um2) | signoff goals, r14, 1e7e614 | met |
| signal layers | M1 to M7 | signoff routing with top layer M7 | r14, 1e7e614 | met |
| static IR drop | <= 3% per rail | 1.45% (9.2 mV) on 64.3 mW of the sustained workload | signoff ir and power, r14, 1e7e614 | met (macro power as the specification states it, an estimate) |
| routing, DRC, LVS | no marker | no router marker, no DRC marker, LVS passes | signoff routing, drc, lvs, r14, 1e7e614 | met |
| capture pulses for the test team | exactly two, no runt | OCC PASS on the RTL and on the final netlist's controller cells with SDF at SS and FF, 16 phases each way; three planted faults caught | `scripts/occ_sim.sh`, r14, 1e7e614 (faults: CI at 5a00ee4) | met in simulation |
| no unknown control output after reset | none | XPROP PASS | `scripts/xprop_sim.sh`, r14, 1e7e614 | met |
| scan chains shift | every chain | SCAN PASS, 24 chains, 10,391 flops, on the final netlist | `scripts/scan_shift_sim.sh`, r14, 1e7e614 | met |
| coverage | 90% of lines and branches | 99.6% and 98.7% (98.9% and 95.6% by the design's own bench alone) | signoff coverage, r14, 1e7e614 | met |
| mutants | 85% and 70% | 30 of 30 and 20 of 20 (90.0% by the design's own bench alone) | signoff mutants, r14, 1e7e614 | met |

Closed: every target above, at SS, TT and FF in func, shift and capture. The SRAM views are typical only (10% derate in every corner), so their timing, power and IR figures are estimates. What the ECO stage changed to close hold and the routing markers of r12 is in run record r13, and the release build r14 repeated r13 figure for figure.

## Release 1.0

Release 1.0 is commit 1e7e614. It signs off `lbt_engine` at the targets above, with the frozen RTL eec4642, and hands off the views that `make handoff` writes from the release build (GDS, LEF, Liberty at SS, TT and FF, the netlist without taps and fill, the SPEF, the SDC of each mode and the scan chain list), each read back by `make handoff-check`. It is rebuilt with `make signoff` and `make handoff` from a clean checkout; `make signoff` took 1 hour 59 minutes on 8 threads for r14, and the flow repeats exactly at that thread count. Left open, and stated in the integration notes:

- Hold at FF is met by 0.9 ps, on one history bank address input.
- The Liberty views cover functional mode only, and list the supplies without `pg_pin` groups.
- A chip-level OpenSTA run in shift mode must hold the scan flops' SE pins in place of `scan_en`, or it leaves the registers behind the clock gates without a clock.
- The staggered-reset runs pair `hresetn` and `rst_smp_n` each with `rst_core_n`, and not with each other.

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

runs what CI runs: the reference model's self-tests and the case check, `signoff run signoff/lbt_engine.toml --only lock,design,bench,mutants,coverage`, the controller capture simulation with its three planted faults, the four-state reset simulation, the flow through global placement with the floorplan check, and `signoff run --early` on the placed database. From a clean clone with an empty HOME, `.ci/run` took 12.9 minutes at commit daa41e2.

## Sign-off and hand-off

```
make signoff            # RECORD=1 also writes runs/signoff.csv
make handoff
make handoff-check
```

`make signoff` builds the block from the committed files to GDS (synthesis, floorplan with the scan swap, placement with the scan stitch, clock tree with its own budget check, repair in functional and shift modes and at the scan inputs, routing, the ECO stage on the routed database, finishing), runs `signoff run signoff/lbt_engine.toml`, and then the project's own checks on the final layout: utilization, clock insertion and skew at both corners in functional and capture modes, SLVT share, the scan shift simulation of the final netlist, the four-state reset simulation, and the controller capture simulation on the RTL and on the final netlist's controller cells with the layout's delays. Every step runs, and the target fails if any did. `make eco-null` runs the ECO stage's steps on the routed database with no edit and fails if any wire of the block changes. `make handoff` writes the views for chip integration into `build/handoff/` (integration notes in `doc/integration.rst`), and `make handoff-check` reads each of them back in the tool that uses it. `make picture` draws the README's picture from the final DEF.
