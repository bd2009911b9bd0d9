# stewartia-lbt: multi-beam listen-before-talk engine

`lbt_engine` is the listen-before-talk engine of one antenna panel of a 60 GHz NR-U access point. It takes 491.52 M sample vectors/s from the channelizer on `clk_smp`, forms four sensing beams at 1.0625 GHz, sums each beam's energy in eight subbands over a 2,048-vector window (4.17 us), compares the 32 energies with thresholds from stored noise floors, and drives a 512-bit grant mask (64 transmit beams by 8 subbands) to the beam scheduler. Software sets it up and reads its history over a 32-bit AHB-Lite port. The block is flat, in ASAP7, with ten SRAM macros, four clocks and three modes (func, shift, capture).

![layout](runs/layout.png)

The picture is the floorplan of the routed block (r12), drawn from its DEF. The SRAM macros are grey: the history banks H0 to H3 along the north edge from the west corner, the floor tables F0 and F1 east of them, and the weight banks W0 to W3 in a column on the west side. Standard cells take the colour of their unit (the first level of the instance name), with the clock tree, the repair and hold buffers and the reset synchronizers in light grey. The pins stand as marks on their edges, coloured by interface.

The RTL is frozen at commit eec4642; from here on an RTL change needs a reason from a report, a review or a failing test. The block is built in the outline that 54% utilization needs at the frozen RTL: a core of 2,999 sites by 749 rows (161.9 x 202.2 um, 32,750 um2) in a die of 164.1 x 204.4 um (33,542 um2, within the locked 33,550 um2).

The design is **not signed off**. `make signoff` from the committed files (run record r12, build of commit 57fd924) gave SIGNOFF FAIL with 25 checks passed: hold misses by 4.7 ps at FF on one endpoint, a history bank's address input, in func, shift and capture, and the ECO stage's hold buffers left 13 corner-spacing markers on M2 and M3 (8 of them also in the DRC deck's windows) in the history channel. All three stand in `signoff/pending`. The clock trees, setup, slew, the scan inputs, the floor tables' old routing marker and every other check of r09's list now pass. `signoff run --release` on the same build fails for the same items. The table gives each target of the specification against the measured figure, the run that made it (records in `runs/`) and the commit.

| target (specification) | limit | measured | run, commit | status |
|---|---|---|---|---|
| clock period, setup at SS in func, shift and capture | 941 ps, slack >= 0 | +12.5 ps | signoff slack, r12, 57fd924 | met |
| hold in every mode and corner | slack >= 0 | -4.7 ps at FF on 1 of 21,876 endpoints (func, shift, capture); SS and TT met | signoff slack, r12, 57fd924 | open (signoff/pending) |
| setup and hold uncertainty, 5% derates, 10% on macros | as specified | signoff sdc 32 of 32 | r12, 57fd924 | met |
| port budgets (sample 0.9 ns, grant 0.47 ns, AHB 1.6 ns, test 40%) | as specified | signoff sdc, constrained and clocks pass in every mode | r12, 57fd924 | met |
| slew, capacitance, fanout; clock-pin slew | Liberty's limits; 60 ps at TT | signoff electrical 19 of 19, clocks 27 of 27 | r12, 57fd924 | met |
| insertion delay, clk_core and clk_smp, func and capture | <= 350 ps | clk_core 324.2 ps SS, 228.5 ps FF; clk_smp 236.8 ps SS, 153.6 ps FF | `scripts/clock_report.tcl`, r12, 57fd924 | met |
| skew within clk_core and clk_smp | <= 80 ps | clk_core 61.7 ps SS, 53.4 ps FF; clk_smp 17.1 ps SS, 14.4 ps FF | `scripts/clock_report.tcl`, r12, 57fd924 | met |
| grant latency | <= 20 core cycles | 17.13 (worst over all runs) | signoff goals, r12, 57fd924 | met |
| sustained rate | >= 491.52 vectors/us | 491.64 (clk_smp at 2.034 ns, no vector dropped) | signoff goals, r12, 57fd924 | met |
| SLVT share | <= 28% of cells | 24.2% | `scripts/vt_share.tcl`, r12, 57fd924 | met |
| utilization | 54% | 53.6% (9,794.9 um2 of cells and taps, 7,764.8 um2 of macros) | `scripts/utilization.tcl`, r12, 57fd924 | met |
| outline | 1.25:1, west and east long; die within 33,550 um2 | core 161.9 x 202.2 um (1.249:1), die 164.1 x 204.4 um (33,542 um2) | signoff goals, r12, 57fd924 | met |
| signal layers | M1 to M7 | signoff routing with top layer M7 | r12, 57fd924 | met |
| static IR drop | <= 3% per rail | 1.45% (9.2 mV) on 64.3 mW of the sustained workload | signoff ir and power, r12, 57fd924 | met (macro power as the specification states it, an estimate) |
| routing, DRC, LVS | no marker | 13 corner-spacing markers on M2 and M3 among the ECO stage's buffers (0 after the route stage); DRC M2.S.6 and M3.S.6, 4 each, on 72 of 357 windows, none outside them; LVS passes | signoff routing, drc, lvs, r12, 57fd924 | routing and DRC open (signoff/pending) |
| capture pulses for the test team | exactly two, no runt | OCC PASS on the RTL and on the final netlist's controller cells with SDF at SS and FF, 16 phases each way; three planted faults caught | `scripts/occ_sim.sh`, r12, 57fd924 (faults: CI at 5d92dd8) | met in simulation |
| no unknown control output after reset | none | XPROP PASS | `scripts/xprop_sim.sh`, r12, 57fd924 | met |
| scan chains shift | every chain | SCAN PASS, 24 chains, 10,391 flops, on the final netlist | `scripts/scan_shift_sim.sh`, r12, 57fd924 | met |
| coverage | 90% of lines and branches | 99.6% and 98.7% (98.9% and 95.6% by the design's own bench alone) | signoff coverage, r12, 57fd924 | met |
| mutants | 85% and 70% | 30 of 30 and 20 of 20 (90.0% by the design's own bench alone) | signoff mutants, r12, 57fd924 | met |

Closed: the RTL (frozen again at eec4642, with resets in any order and offset) and its bench, the reference model, the three mode constraints, the 54% outline, the clock trees within 350 ps and 80 ps at SS and FF, setup in every mode, hold at SS and TT and at the scan inputs, slew, the power grid's drop, LVS, equivalence and every other sign-off check. Open: one hold endpoint at FF and the corner-spacing markers that the ECO stage's route leaves; both come from the ECO stage, whose repair reads only estimates for the nets it adds and whose router holds the other nets as special wiring (run record r12). The release was not declared.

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

runs what CI runs: the reference model's self-tests and the case check, `signoff run signoff/lbt_engine.toml --only lock,design,bench,mutants,coverage`, the controller capture simulation with its three planted faults, the four-state reset simulation, the flow through global placement with the floorplan check, and `signoff run --early` on the placed database. From a clean clone with an empty HOME, `.ci/run` took 11.4 minutes at commit 2d7da53.

## Sign-off and hand-off

```
make signoff            # RECORD=1 also writes runs/signoff.csv
make handoff
make handoff-check
```

`make signoff` builds the block from the committed files to GDS (synthesis, floorplan with the scan swap, placement with the scan stitch, clock tree with its own budget check, repair in functional and shift modes and at the scan inputs, routing, the ECO stage on the routed database, finishing), runs `signoff run signoff/lbt_engine.toml`, and then the project's own checks on the final layout: utilization, clock insertion and skew at both corners in functional and capture modes, SLVT share, the scan shift simulation of the final netlist, the four-state reset simulation, and the controller capture simulation on the RTL and on the final netlist's controller cells with the layout's delays. Every step runs, and the target fails if any did. `make eco-null` runs the ECO stage's steps on the routed database with no edit and fails if any wire of the block changes. `make handoff` writes the views for chip integration into `build/handoff/` (integration notes in `doc/integration.rst`), and `make handoff-check` reads each of them back in the tool that uses it. `make picture` draws the README's picture from the final DEF.
