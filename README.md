# stewartia-lbt: multi-beam listen-before-talk engine

`lbt_engine` is the listen-before-talk engine of one antenna panel of a 60 GHz NR-U access point. It takes 491.52 M sample vectors/s from the channelizer on `clk_smp`, forms four sensing beams at 1.0625 GHz, sums each beam's energy in eight subbands over a 2,048-vector window (4.17 us), compares the 32 energies with thresholds from stored noise floors, and drives a 512-bit grant mask (64 transmit beams by 8 subbands) to the beam scheduler. Software sets it up and reads its history over a 32-bit AHB-Lite port. The block is flat, in ASAP7, with ten SRAM macros, four clocks and three modes (func, shift, capture).

![layout](runs/layout.png)

The picture is the placement after hold repair (r06), drawn from the LEF abstracts: the history banks along the north edge from the west corner, the floor tables east of them, the weight banks in a column facing east, and the power grid over the logic. There is no routed layout yet.

The design is **not signed off**. The table gives each target of the specification against the latest measured figure, the run that made it (records in `runs/`) and the commit.

| target (specification) | limit | measured | run, commit | status |
|---|---|---|---|---|
| clock period, setup at SS | 941 ps, slack >= 0 | +23.3 ps at placement, +30.4 ps after the tree | r04, 94b5f7c | met through the tree; not yet routed |
| hold at FF | slack >= 0 | +9.1 ps after repair with 5,087 hold buffers, +7.2 ps at global route | r06, dfe0b35 | met at global route; not yet routed |
| setup and hold uncertainty, 5% derates, 10% on macros | as specified | in all three SDCs, `signoff --early` sdc 32 of 32 | CI, 9d899bc | met |
| port budgets (sample 0.9 ns, grant 0.47 ns, AHB 1.6 ns, test 40%) | as specified | `signoff --early` sdc and constrained pass in every mode | CI, 9d899bc | met in the constraints; slack not yet judged on a routed block |
| insertion delay, clk_core and clk_smp | <= 350 ps | 382 ps and 265 ps at SS, clk_core 264 ps at FF | r04, 94b5f7c | open at SS for clk_core (signoff/pending) |
| skew within clk_core and clk_smp | <= 80 ps | 65 ps and 25 ps at SS, 62 ps at FF | r04, 94b5f7c | met on the trial tree |
| grant latency | <= 20 core cycles | 17.16 (worst over all runs) | bench, 9d899bc | met |
| sustained rate | >= 491.52 vectors/us | 491.64 (clk_smp at 2.034 ns, no vector dropped) | bench workload, 9d899bc | met |
| SLVT share | <= 28% of cells | 22.9% | r04, 94b5f7c | met so far |
| utilization | 54% | 51.9% after the tree and hold repair | r06, dfe0b35 | open until routed |
| outline | 1.25:1, west and east long | 164.6 x 205.7 um | r02, 76f5ad7 | met |
| signal layers | M1 to M7 | flow settings, floorplan check | CI, 9d899bc | met in the settings |
| static IR drop | <= 3% per rail | not run | | open |
| capture pulses for the test team | exactly two, no runt | OCC PASS, 16 phases each way, both controllers | `scripts/occ_sim.sh`, 9d899bc | met in simulation |
| no unknown control output after reset | none | XPROP PASS | `scripts/xprop_sim.sh`, 9d899bc | met |
| scan chains shift | every chain | SCAN PASS, 24 chains, 10,424 flops, on the placed netlist | `scripts/scan_shift_sim.sh`, c6e46c0 | met at placement |
| mutants | 85% and 70% | 29 of 30 and 18 of 20 (survivors in r04) | mutant check, 94b5f7c | met |

Closed: the RTL and its bench, the reference model, the three mode constraints, the flow through placement with setup met at SS, scan swap and stitch. Open: clock insertion at SS, detailed routing, IR drop, DRC and LVS, and a whole sign-off run.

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

runs what CI runs: the reference model's self-tests and the case check, `signoff run signoff/lbt_engine.toml --only lock,design,bench,mutants`, the controller capture simulation, the four-state reset simulation, the flow through global placement with the floorplan check, and `signoff run --early` on the placed database. The routing and finishing stages exist (`make repair route finish`) but have not yet been run to the end, and `make signoff` (a rebuild from a clean checkout to GDS with the whole sign-off) and `make handoff` (the views for chip integration) are not written yet, so no GDS or whole sign-off run exists.
