r04: local clock gates and the second tree
==========================================

r03 showed that the tree builder pads every branch to the deepest gated one, and that the largest gated groups hung off one gate each. Commit 94b5f7c splits every group over about 64 flops into gates over slices of the same registers (160 RTL gates on ``clk_core``, up from 78), each module proved equal to the old one with the gates modelled as enables, and changes the tree stage: both controllers are centred on their sinks with a trunk, the RTL gates are clustered, each SRAM gets its own clock buffer at its pin, and the builder's delay buffers on ``clk_core`` are removed.

Each step was measured by ``scripts/clock_report.tcl`` at SS in functional mode (insertion / skew, ps):

.. list-table::
   :header-rows: 1

   * - step
     - clk_core
     - clk_smp
     - clk_core at FF
     - setup after the tree
   * - r03 baseline
     - 507 / 161
     - 364 / 30
     - 356 / 131
     - -22.7
   * - gates split, flow unchanged
     - 434 / 103
     - 430 / 29
     - 297 / 83
     - -36.6
   * - clk_smp controller centred with a trunk, gate clusters of 16 within 60 um
     - 434 / 121
     - 267 / 26
     - 297 / 88
     -
   * - own buffer per SRAM clock pin
     - 407 / 93
     - 267 / 26
     - 273 / 64
     - -54.7
   * - vector gate split as well
     - 405 / 78
     - 265 / 25
     - 272 / 61
     - -16.3
   * - builder's delay buffers removed
     - 382 / 65
     - 265 / 25
     - 264 / 62
     - +30.4

Capture mode gives the same figures within 0.3 ps. Skew now meets 80 ps everywhere, and insertion meets 350 ps except ``clk_core`` at SS, 32 ps over. The clock leaves the core controller's output gate at 134 ps against the plan's 105, because its cells end up about 20 um apart after legalisation and the trunk is one buffer over 117 um. The three gate levels then bring the clock to the RTL gates at 262 to 294 ps, and each gated branch adds a root buffer and leaves (75 to 90 ps). The latest sinks are the energy accumulators. What remains to try: keep the controller's cells together, more trunk buffers, a stronger ICG in ``lbt_clock_gate`` driving its leaves directly, smaller leaf clusters.

Placement setup slack fell from +52.4 to +23.3 ps (energy ``lane_select`` to ``accumulator`` again). SLVT is 22.9% of cells. The bench passes with the mutant check at 30 of 30 and 18 of 20 (one new survivor in the bridge, below).

Mutant survivors of that check (``signoff run --only lock,design,bench,mutants``):

- ``lbt_ahb_bridge.sv:165``: ``ahb_reset`` stuck at 1 in the term that clears the request toggle, so a core reset alone clears it. The core side then tracks the cleared toggle through its own reset, so no run sees a difference. This needs a run in which the ``hclk`` side holds an outstanding request across a core reset and the toggles are read at the ports afterwards, which the bench does not yet do.
- ``lbt_regfile.sv:313``: bit 18 of the malformed-window count, out of reach of a short run.
- ``lbt_decision.sv:326``: the update sequencer goes on to a second prefetch instead of idling, which only shows as AHB wait states.
