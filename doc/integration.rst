Integration notes
=================

These notes are for the chip team that places ``lbt_engine`` and for the test team. The block is one flat hard macro per antenna panel. Its ports and registers are in the interface document and its behaviour in the specification.

Hand-off views
--------------

``make handoff`` collects the views of the routed block in ``build/handoff/``. Each view is written from the final database in an OpenROAD session of its own.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``lbt_engine.gds``
   * - abstract
     - ``lbt_engine.lef``
   * - timing in functional mode, slow and fast corners
     - ``lbt_engine_ss.lib``, ``lbt_engine_ff.lib``
   * - scan-inserted netlist
     - ``lbt_engine.v``
   * - parasitics
     - ``lbt_engine.spef``
   * - constraints by mode
     - ``lbt_engine.func.sdc``, ``lbt_engine.shift.sdc``, ``lbt_engine.capture.sdc``
   * - scan chains
     - ``lbt_engine.scan_chains.txt``

The timing views are written from the functional constraints without their driving cells, because the view generator would otherwise count the port's driver into every arc. Each corner is written in a session with only that corner loaded, so that the fast view keeps the fast clock-to-output delays. The kit's extraction rules have one corner, so one SPEF serves both.

The mode SDCs are written out by the timer after each mode's constraints are read on the final netlist, so the port budgets appear as plain numbers counted from the block's mean clock arrival.

Placement at the top
--------------------

The sample bus and ``clk_smp`` enter on the west edge, the grant mask and strobe leave on the east edge, the AHB port is on the north edge, and the core clock, resets and test pins are on the south edge. The block's supply pins are M7 straps. The chip's M8 and M9 mesh drops onto them, and the static drop inside the block is held within 3% of 0.63 V with the macros' own draw (3 mW a weight bank, 1 mW a history bank or floor table). The drop of the chip's mesh adds to this, so the top's share of the budget must allow for it. Signals use M1 to M7 only.

Clocks and resets
-----------------

``clk_core``, ``clk_smp`` and ``hclk`` are asynchronous to each other and to ``tclk``. Each reset is asynchronous, asserted low, and must last at least 64 ns with every clock running. Resets asserted together must overlap for at least that long, and one domain's reset must not begin within 64 ns before another's ends. The block's own clock insertion delay, from each clock port to its registers, is at most 350 ps including the clock controller, with at most 80 ps of skew.

Test
----

The block has 24 scan chains, each within one clock domain: chain 0 on ``hclk``, chains 1 and 2 on ``clk_smp``, chains 3 to 23 on ``clk_core``. Scan flops are ``SDFH`` cells, which drive QN only, so a chain with odd parity returns the complement of what was shifted in. ``scan_chains.txt`` gives each chain's length, parity and order.

Shift runs on ``tclk`` with ``test_mode`` and ``scan_en`` high. For capture, ``scan_en`` falls and each clock controller passes exactly two pulses of its PLL clock at the functional period, which the capture constraints time as the generated clocks ``clk_core_capture`` and ``clk_smp_capture``. The ``hclk`` domain captures on ``tclk``. The tester must keep to these rules:

- ``scan_en`` changes only while ``tclk`` is high.
- A ``tclk`` pulse reaches the registers only if ``scan_en`` was high at the falling edge before it, so the pulse in which ``scan_en`` rises is not passed.
- ``scan_en`` stays low for at least four ``tclk`` periods per capture, with the PLL clocks running.
- The scan outputs are sampled after the next shift starts, so in capture they are timed against their chain's capture clock.

``scripts/occ_sim.sh`` is the controller simulation for the test team. It sweeps the fall and rise of ``scan_en`` over 16 phases against each PLL clock, with ``tclk`` running and stopped, and measures every pulse width and count on both controllers' outputs.
