# stewartia-lbt: multi-beam listen-before-talk engine

`lbt_engine` is the listen-before-talk engine of one antenna panel of a 60 GHz NR-U access point. It takes 491.52 M sample vectors/s from the channelizer on `clk_smp`, forms four sensing beams at 1.0625 GHz, sums each beam's energy in eight subbands over a 2,048-vector window (4.17 us), compares the 32 energies with thresholds from stored noise floors, and drives a 512-bit grant mask (64 transmit beams by 8 subbands) to the beam scheduler. Software sets it up and reads its history over a 32-bit AHB-Lite port. The block is flat, in ASAP7, with ten SRAM macros, four clocks and three modes (func, shift, capture).

![layout](runs/layout.png)

The design is **not signed off**. The table gives each target of the specification against the latest measured figure, the run that made it (records in `runs/`) and the commit.

TABLE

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

runs what CI runs: the reference model's self-tests and the case check, `signoff run signoff/lbt_engine.toml --only lock,design,bench,mutants`, the controller capture simulation, the four-state reset simulation, the flow through global placement with the floorplan check, and `signoff run --early` on the placed database. `make signoff` rebuilds the block from a clean checkout to GDS and runs the whole sign-off and the project's own checks. `make handoff` collects the views for chip integration.
