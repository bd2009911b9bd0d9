# stewartia-lbt: multi-beam listen-before-talk engine

`lbt_engine` is the listen-before-talk engine of one antenna panel of a 60 GHz NR-U access point. It takes 491.52 M sample vectors/s from the channelizer on `clk_smp`, forms four sensing beams at 1.0625 GHz, sums each beam's energy in eight subbands over a 2,048-vector window (4.17 us), compares the 32 energies with thresholds from stored noise floors, and drives a 512-bit grant mask (64 transmit beams by 8 subbands) to the beam scheduler. Software sets it up and reads its history over a 32-bit AHB-Lite port. The block is flat, in ASAP7, with ten SRAM macros, four clocks and three modes (func, shift, capture).

![layout](runs/layout.png)

The picture is the floorplan of the routed block (r09), drawn from its DEF. The SRAM macros are grey: the history banks H0 to H3 along the north edge from the west corner, the floor tables F0 and F1 east of them, and the weight banks W0 to W3 in a column on the west side. Standard cells take the colour of their unit (the first level of the instance name), with the clock tree, the repair and hold buffers and the reset synchronizers in light grey. The pins stand as marks on their edges, coloured by interface.

The RTL is frozen at commit eec4642; from here on an RTL change needs a reason from a report, a review or a failing test. The block is built in the outline that 54% utilization needs at the frozen RTL: a core of 2,999 sites by 749 rows (161.9 x 202.2 um, 32,750 um2) in a die of 164.1 x 204.4 um (33,542 um2, within the locked 33,550 um2).

The design is **not signed off**. `make signoff` on the frozen RTL from an empty build folder (r09) failed on hold (up to 35.5 ps at the scan inputs, on at most 10 endpoints in any one mode and corner), one clock pin's slew at TT, and one M4 spacing marker, and the project's clock report fails on its tree (clk_core 396 ps and 142 ps of skew at SS). All of these stand in `signoff/pending`. The run before the last RTL change (r08) met the clock budgets and missed hold by at most 4.8 ps; the RTL change removed its slew misses. The table gives each target of the specification against the latest measured figure, the run that made it (records in `runs/`) and the commit.

| target (specification) | limit | measured | run, commit | status |
|---|---|---|---|---|
| clock period, setup at SS in func, shift and capture | 941 ps, slack >= 0 | +9.8 ps (signoff slack) | r09, 8647b70 | met |
| hold in every mode and corner | slack >= 0 | -35.5 ps shift SS, -17.4 ps func SS, -19.3 ps func FF, -8.6 ps capture FF; scan inputs into chain heads, a few scan paths | r09, 8647b70 | open (signoff/pending) |
| setup and hold uncertainty, 5% derates, 10% on macros | as specified | signoff sdc 32 of 32 | r09, 8647b70 | met |
| port budgets (sample 0.9 ns, grant 0.47 ns, AHB 1.6 ns, test 40%) | as specified | signoff sdc and constrained pass in every mode | r09, 8647b70 | met |
| slew, capacitance | Liberty's limits | every data pin within; one register clock pin at 84.6 ps against 60 at TT | r09, 8647b70 | clock pin open (signoff/pending) |
| insertion delay, clk_core and clk_smp, func and capture | <= 350 ps | clk_core 396.0 ps SS, 296.5 ps FF; clk_smp 228.3 ps SS, 149.6 ps FF (r08: clk_core 322.3 ps SS) | `scripts/clock_report.tcl`, r09, 8647b70 | open for clk_core (signoff/pending) |
| skew within clk_core and clk_smp | <= 80 ps | clk_core 141.8 ps SS, 134.3 ps FF; clk_smp 20.5 ps SS (r08: clk_core 72.7 ps SS) | `scripts/clock_report.tcl`, r09, 8647b70 | open for clk_core (signoff/pending) |
| clock-pin slew | only if the SDC limits it | no SDC sets a clock-path slew limit, so the own script has nothing to measure; signoff's own clock slew item is the one open above | | not applicable |
| grant latency | <= 20 core cycles | 17.16 (worst over all runs) | signoff goals, r09, 8647b70 | met |
| sustained rate | >= 491.52 vectors/us | 491.64 (clk_smp at 2.034 ns, no vector dropped) | signoff goals, r09, 8647b70 | met |
| SLVT share | <= 28% of cells | 22.0% | `scripts/vt_share.tcl`, r09, 8647b70 | met |
| utilization | 54% | 52.1% (9,894 um2 of cells and taps, 7,765 um2 of macros) | `scripts/utilization.tcl`, r09, 8647b70 | met; outline for 54% above |
| outline | 1.25:1, west and east long | core 164.6 x 205.7 um, die 166.8 x 207.9 um | r02, 76f5ad7 | met |
| signal layers | M1 to M7 | signoff routing with top layer M7 | r09, 8647b70 | met |
| static IR drop | <= 3% per rail | 1.21% (7.6 mV) on 64.1 mW of the sustained workload | signoff ir, r09, 8647b70 | met (macro power as the specification states it) |
| routing, DRC, LVS | no marker | 1 router marker (M4 spacing at floor table 1, the same in r08); DRC 0 outside the stock classes on 72 of 357 windows; LVS passes | r09, 8647b70 | routing open (signoff/pending) |
| capture pulses for the test team | exactly two, no runt | OCC PASS, 16 phases each way, both controllers | `scripts/occ_sim.sh`, r09, 8647b70 | met in simulation |
| no unknown control output after reset | none | XPROP PASS | `scripts/xprop_sim.sh`, r09, 8647b70 | met |
| scan chains shift | every chain | SCAN PASS, 24 chains, 10,424 flops, on the final netlist | `scripts/scan_shift_sim.sh`, r09, 8647b70 | met |
| coverage | 90% of lines and branches | 99.6% and 98.7% (98.9% and 95.6% by the design's own bench alone) | signoff coverage, r09, 8647b70 | met |
| mutants | 85% and 70% | 29 of 30 and 20 of 20 (one survivor, below) | signoff mutants, r09, 8647b70 | met |

Closed: the RTL (frozen) and its bench, the reference model, the three mode constraints, the flow from synthesis to GDS with scan, the power grid's drop, data-pin slew and capacitance, DRC and LVS, and every other sign-off check. Open: hold at the scan inputs and on a few scan paths, the clk_core tree on the frozen RTL's placement, one clock pin's slew at TT, and the one routing marker. The remaining mutant survivor (a core reset alone clearing the bridge's request toggle) changes nothing at the ports under the resets that the specification allows, so no test can catch it.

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

runs what CI runs: the reference model's self-tests and the case check, `signoff run signoff/lbt_engine.toml --only lock,design,bench,mutants,coverage`, the controller capture simulation with its three planted faults, the four-state reset simulation, the flow through global placement with the floorplan check, and `signoff run --early` on the placed database. From a clean clone with an empty HOME, `.ci/run` took 11.4 minutes at commit 5d92dd8.

## Sign-off and hand-off

```
make signoff            # RECORD=1 also writes runs/signoff.csv
make handoff
make handoff-check
```

`make signoff` builds the block from the committed files to GDS (synthesis, floorplan with the scan swap, placement with the scan stitch, clock tree with its own budget check, repair in functional and shift modes and at the scan inputs, routing, the ECO stage on the routed database, finishing), runs `signoff run signoff/lbt_engine.toml`, and then the project's own checks on the final layout: utilization, clock insertion and skew at both corners in functional and capture modes, SLVT share, the scan shift simulation of the final netlist, the four-state reset simulation, and the controller capture simulation on the RTL and on the final netlist's controller cells with the layout's delays. Every step runs, and the target fails if any did. `make eco-null` runs the ECO stage's steps on the routed database with no edit and fails if any wire of the block changes. `make handoff` writes the views for chip integration into `build/handoff/` (integration notes in `doc/integration.rst`), and `make handoff-check` reads each of them back in the tool that uses it. `make picture` draws the README's picture from the final DEF.
