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

``clk_core``, ``clk_smp`` and ``hclk`` are asynchronous to each other and to ``tclk``. Each reset is asynchronous, asserted low, and must last at least 64 ns with every clock running. The chip's reset sequencer may assert and release the three resets in any order and at any offset to each other. What each overlap does is given in the specification (Resets, Order and overlap). The block's own clock insertion delay, from each clock port to its registers, is at most 350 ps including the clock controller, with at most 80 ps of skew.

Test
----

The block's 10,424 scan flops form 24 chains, each within one clock domain. Scan flops are ``SDFH`` cells, which drive QN only, so a chain with parity 1 returns the complement of what was shifted in. Chain lengths in r09:

.. list-table::
   :header-rows: 1

   * - chains
     - domain
     - ports
     - flops
   * - 0
     - ``hclk``, on ``tclk`` in test
     - ``scan_in[0]``, ``scan_out[0]``
     - 121
   * - 1 and 2
     - ``clk_smp``
     - ``scan_in[1:2]``, ``scan_out[1:2]``
     - 339 and 338
   * - 3 to 23
     - ``clk_core``
     - ``scan_in[3:23]``, ``scan_out[3:23]``
     - 459 (chains 3 to 10), 458 (chains 11 to 23)

``lbt_engine.scan_chains.txt`` is written by ``scripts/scan_chains.tcl`` from the final database. It traces each chain from ``scan_in[i]`` through the buffers and inverters between the flops and from SI to QN of every flop, up to ``scan_out[i]``. The hand-off stops if a chain does not reach its own ``scan_out``, if a scan flop is left out, or if a chain differs from the list written at stitching in its flops, their order, its domain or its parity. The file has one header line, then a line for each chain (``chain 3 scan_in[3] scan_out[3] 459 clk_core 1``: index, ports, length, domain, parity) followed by its flops from ``scan_in`` to ``scan_out``, one a line. On r09, 4,709 buffers and inverters lie on the chains, and every chain still has the parity of its length.

Shift and capture
~~~~~~~~~~~~~~~~~

Shift runs on ``tclk`` with ``test_mode`` and ``scan_en`` high. Every scan flop is then clocked by ``tclk``, through the clock controllers and the ``hclk`` test mux, and ``scan_en`` also opens every clock gate. The PLL clocks keep running, because each controller watches ``scan_en`` on its own PLL clock.

When ``scan_en`` falls, each clock controller closes its ``tclk`` leg at the next falling edge of ``tclk`` and then passes exactly two pulses of its PLL clock at the functional period. The first pulse launches and the second captures. The ``hclk`` domain has no controller. Its test mux holds it on ``tclk`` for the whole test, so it captures at every rising edge of ``tclk`` that comes while ``scan_en`` is low.

.. list-table::
   :header-rows: 1

   * - domain
     - clock in capture
     - launch edge
     - capture edge
     - timed as
   * - ``clk_core``
     - two core PLL pulses from ``u_occ_core``
     - first pulse
     - second pulse, 0.941 ns later
     - ``clk_core_capture``
   * - ``clk_smp``
     - two converter PLL pulses from ``u_occ_smp``
     - first pulse
     - second pulse, 2.0345 ns later
     - ``clk_smp_capture``
   * - ``hclk``
     - ``tclk``
     - the last shift pulse, then each capture pulse for the next
     - each ``tclk`` pulse with ``scan_en`` low at its rising edge
     - ``tclk``, 10 ns

With ``tclk`` stopped during the capture window, the ``hclk`` domain captures once, on the pulse in which ``scan_en`` rises. With ``tclk`` running, it captures once for every ``tclk`` period of the window, and the patterns must allow for that.

The tester drives a capture as follows. ``scan_en`` changes only while ``tclk`` is high, which the 40% port budget already requires, and a ``tclk`` pulse reaches the controllers' outputs only if ``scan_en`` was high at the falling edge before it.

.. list-table::
   :header-rows: 1

   * - step
     - ``tclk``
     - ``scan_en``
     - ``test_mode``
     - ``clk_core``, ``clk_smp``
   * - shift
     - 10 ns period
     - 1
     - 1
     - running
   * - last shift pulse
     - high, still shifts every register
     - falls in the high phase
     - 1
     - running
   * - capture window, at least four ``tclk`` periods
     - running or stopped
     - 0
     - 1
     - running, each controller passes its two pulses
   * - end of capture
     - one pulse, not passed by the controllers (the ``hclk`` domain captures on it)
     - rises in the high phase
     - 1
     - running
   * - shift resumes
     - from the next pulse
     - 1
     - 1
     - running

``test_mode`` stays high from the first shift to the last capture. When it falls, the controllers block ``tclk`` at once and pass their PLL clock from the fourth PLL edge on.

The constraints of each mode are handed off as a file of their own (``lbt_engine.func.sdc``, ``lbt_engine.shift.sdc`` and ``lbt_engine.capture.sdc``), and ``make handoff`` wrote all three for r09. The capture constraints define the two capture clocks on the controllers' output gates (``u_occ_core/u_output_gate/GCLK`` and ``u_occ_smp/u_output_gate/GCLK``) with the PLL clock ports as their sources, close the controllers' ``tclk`` legs and the ``hclk`` side of the test mux, and time each scan port against its chain's capture clock at 40% of its period. Read on the r09 database, they put 9,639 registers on ``clk_core_capture``, 679 on ``clk_smp_capture`` and 129 on ``tclk`` (the ``hclk`` domain and the controllers' ``tclk`` side), which with the controllers' 22 PLL-side registers are all 10,469, and they leave no endpoint unconstrained.

Controller simulation
~~~~~~~~~~~~~~~~~~~~~

``scripts/occ_sim.sh`` simulates both controllers through 256 captures each, half with ``tclk`` stopped in the window, with the fall and rise of ``scan_en`` swept over 16 phases against each PLL clock and against ``tclk``. It fails on a capture with other than two pulses, on a pulse or low phase shorter than the PLL clock's half period (a runt at either switch), on a capture pulse of the wrong width, on two capture pulses further than 1 ps from the PLL period apart, and on a missing, stray or unknown pulse. Widths are judged within 1 ps on the RTL and within 25 ps on the netlist, where a pulse that passes the controller is widened by the difference of its rise and fall delays. It runs on three inputs:

- The RTL, in Icarus and in Verilator (three seeds, registers starting random). In Icarus a synchronizer's first stage that samples a change within 25 ps of its clock edge goes unknown and settles to either value within 1.5 clock periods, and the second stage takes whatever the first gives it.
- The controllers' cells in the final netlist (``--netlist``), found by ``scripts/occ_netlist.tcl`` with every buffer between them and the ports, in Icarus. The cells carry the layout's delays: the script writes SDF from the final parasitics at SS (late values) and FF (early values) and annotates every cell arc and every wire of the controller. Icarus does not run timing checks, so setup and hold inside the controller are not checked here, and each cell's conditional arcs are replaced by its unconditional one. This run starts from unknown register contents, without the random restarts of the RTL runs, and has no metastability model.
- The RTL with a planted fault (``--fault``), which passes only when the simulation fails. ``make check-occ-faults`` runs all three: each synchronizer cut to one stage, the output gate's enable tied high, and a plain AND gate in place of the output gate.

``make check-occ`` runs the RTL and the final netlist and fails if either fails. Results on r09:

.. list-table::
   :header-rows: 1

   * - run
     - controller
     - capture pulse width (ps)
     - capture period (ps)
     - PLL to ``clk_out`` (ps)
     - ``tclk`` to ``clk_out`` (ps)
   * - RTL
     - core
     - 470.5
     - 941.0
     - 0
     - 0
   * - RTL
     - sample
     - 1017.25
     - 2034.5
     - 0
     - 0
   * - netlist, SS
     - core
     - 484.3
     - 941.0
     - 106.1
     - 212.5
   * - netlist, SS
     - sample
     - 1030.0
     - 2034.5
     - 93.9
     - 215.9
   * - netlist, FF
     - core
     - 477.9
     - 941.0
     - 62.2
     - 113.9
   * - netlist, FF
     - sample
     - 1022.4
     - 2034.5
     - 51.8
     - 117.4

Every run gave 256 of 256 captures with two pulses on each controller and no runt, stray, missing or unknown pulse. Each planted fault gave ``OCC FAIL``. Cutting the synchronizers to one stage fails only through the metastability model (an unknown ``clk_out`` and captures with one pulse), and the same fault passes with the model off.
