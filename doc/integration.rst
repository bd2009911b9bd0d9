Integration notes
=================

``lbt_engine`` is placed on the chip as one flat hard macro per antenna panel. The die is 164.106 um wide and 204.390 um tall, with the core 1.08 um inside it on every side. The block's ports and registers are in the interface document and its behaviour is in the specification. The figures below are from run r20, the build of release 1.1 (run records r15 to r17 and r18 to r20), unless they name another run. Those that release 1.2 changed name its build, r22 (run record r21 and r22). The README gives release 1.2's clock, timing and power figures against release 1.1's.

Ports
-----

Every signal pin is 0.2 um deep at the die edge, on a routing track. West and east pins are on the horizontal layers, north and south pins on the vertical ones. A budget is the time that the chip may take outside the block, counted from the block's mean clock arrival at its registers, at the slow corner. Minimum input and output delays are 0 in every group.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - edge, span
     - layers
     - clock
     - budget
     - while the own reset is asserted
   * - sample bus
     - ``smp_iq[63:0]``, ``smp_subband[2:0]``, ``smp_win_start``, ``smp_win_end``, ``smp_valid``
     - west, 4% to 45% from the south corner
     - M4
     - ``clk_smp``
     - input 0.9 ns
     - valid vectors dropped and counted in ``DROP_COUNT``
   * - sample clock and reset
     - ``clk_smp`` (middle of the group), ``rst_smp_n``
     - west
     - M4
     -
     -
     -
   * - grant mask
     - ``grant_mask[511:0]``, ``grant_strobe``
     - east, 1% to 99%
     - M4 and M6, alternating
     - ``clk_core``
     - output 0.47 ns
     - ``grant_mask`` all zero, ``grant_strobe`` low
   * - AHB-Lite
     - ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready`` in; ``hrdata[31:0]``, ``hreadyout``, ``hresp`` out; ``hclk`` (middle of the group), ``hresetn``
     - north, 76% to 99% from the west corner
     - M5 and M7, alternating
     - ``hclk``
     - input and output 1.6 ns
     - no transfer taken, ``hreadyout`` high, ``hresp`` low
   * - core clock and reset, test
     - ``clk_core`` (centre of the edge), ``rst_core_n``, ``tclk``, ``test_mode``, ``scan_en``, ``scan_in[23:0]``, ``scan_out[23:0]``
     - south, 30% to 70%
     - M5 and M7, alternating
     - ``scan_in`` and ``scan_out`` of chain 0 on ``hclk``, 1 and 2 on ``clk_smp``, 3 to 23 on ``clk_core``; ``test_mode`` and ``scan_en`` on ``tclk``
     - scan ports 40% of their chain clock's period (1.6, 0.8138 and 0.3764 ns), ``test_mode`` and ``scan_en`` 4.0 ns
     - ``scan_out`` gives the QN of its chain's last flop

In functional mode ``test_mode`` and ``scan_en`` must be tied low. ``htrans[0]`` is a port of the standard bus that the block does not read, since it treats NONSEQ and SEQ alike. Signals use M1 to M7 only, and the abstract blocks M1 to M7 over the whole die, so the chip routes over the block on M8 and above.

Clocks
------

The four clocks are asynchronous to each other. Every crossing inside the block is synchronized, so the chip needs no phase or frequency relation between them.

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - insertion delay, SS / FF
     - skew, SS / FF
   * - ``clk_core``
     - core PLL, through the clock controller ``u_occ_core``
     - 0.941 ns
     - 326.2 / 231.5 ps
     - 73.5 / 66.7 ps
   * - ``clk_smp``
     - converter PLL, through ``u_occ_smp``
     - 2.0345 ns
     - 231.7 / 149.7 ps
     - 11.1 / 8.3 ps
   * - ``hclk``
     - fabric, through the ``hclk`` test mux
     - 4.0 ns
     - 75 to 87 ps at SS
     -
   * - ``tclk``
     - test controller
     - 10 ns
     - 109 to 114 ps at SS
     -

The ``clk_core`` and ``clk_smp`` figures are the project's clock report on r20 in functional mode, without the SDC's derates, within the specification's 350 ps and 80 ps; capture mode reads at most 0.3 ps more. ``hclk`` and ``tclk`` have no budget, and their ranges are the earliest and latest clock tree paths of the r20 Liberty view at SS. The Liberty views carry these insertion delays as clock tree paths, and their arcs at the ports already include them.

Resets
------

Each reset is asynchronous, asserted low, and synchronized inside the block in every domain that reacts to it. Every clock must run while a reset is asserted, and each reset must last at least 64 ns. The chip's reset sequencer may assert and release the three resets in any order and at any offset to each other, and the specification (Resets, Order and overlap) gives what each overlap does. No reset clears the weight banks, floor tables or history banks.

.. list-table::
   :header-rows: 1

   * - reset
     - asserted alone
   * - ``rst_core_n``
     - Every core register, the FIFO read side and the bridge's core side are reset, and every register returns to its reset value. The grant mask goes to zero with no strobe. The FIFO write side is flushed and vectors are dropped without being counted while the core is in reset and at the first two ``clk_smp`` edges after ``rst_core_n`` rises, ``DROP_COUNT`` is cleared, and AHB accesses get ERROR.
   * - ``rst_smp_n``
     - The input control and the FIFO write side are reset. The FIFO read side is flushed and an open window is closed as malformed, which clears the grant mask with a strobe. Valid vectors from the second ``clk_smp`` edge after ``rst_smp_n`` falls to the first edge after it rises are dropped and counted. One at the first edge after the fall can instead be written and then flushed, uncounted.
   * - ``hresetn``
     - The AHB response logic is reset. An access passed to the core 5 ns or more before the fall completes there once, and its response is discarded. One whose payload edge comes at or after the fall is not carried out (specification, AHB bridge). Nothing else changes.

Power
-----

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - supply pins
     - ``VDD`` and ``VSS``, 15 straps each on M7, 0.544 um wide, running south to north from y = 1.071 um to 206.8 um (``VDD``) and 206.9 um (``VSS``)
   * - strap positions
     - each net every 10.8 um, ``VSS`` first at x = 3.508 um, ``VDD`` 5.4 um east of each ``VSS`` strap
   * - grid inside the block
     - M1 and M2 rails, M5 straps (0.12 um, 5.4 um pitch, twice as dense over the weight banks), M6 straps (0.288 um, 5.4 um pitch), M6 to M7 vias
   * - power on the sustained workload
     - 37.4 mW (sign-off power, r22), of which 18.0 mW is the macros' draw as the specification states it
   * - static IR drop
     - 1.14% (7.2 mV) of 0.63 V on the worse rail, against a limit of 3% (19 mV) on each (sign-off, r22)

The chip's M8 straps must cross the M7 straps and drop onto every one of them with V7 vias. The drop figure counts the macros at the power that the specification states (3 mW a weight bank, 1 mW a history bank or floor table). Any drop of the chip's own grid comes on top of it.

Hand-off views
--------------

``make handoff`` writes the views of the routed block into ``build/handoff/``, each from the final database in an OpenROAD session of its own, and ``make handoff-check`` reads each one back in the tool that uses it.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - read back in
   * - layout
     - ``lbt_engine.gds``
     -
   * - abstract
     - ``lbt_engine.lef``
     - OpenROAD, with the kit's technology LEF
   * - timing in functional mode, SS, TT and FF
     - ``lbt_engine_ss.lib``, ``lbt_engine_tt.lib``, ``lbt_engine_ff.lib``
     - OpenROAD, on a top that holds the block alone
   * - timing in shift mode, SS, TT and FF
     - ``lbt_engine_shift_ss.lib``, ``lbt_engine_shift_tt.lib``, ``lbt_engine_shift_ff.lib``
     - OpenROAD, on a top that holds the block alone
   * - scan-inserted netlist
     - ``lbt_engine.v``
     - Yosys, with the kit's Liberty as black boxes
   * - parasitics, every corner
     - ``lbt_engine.spef``
     - OpenROAD, on the netlist
   * - constraints by mode
     - ``lbt_engine.func.sdc``, ``lbt_engine.shift.sdc``, ``lbt_engine.capture.sdc``
     - OpenROAD, on the netlist with the parasitics
   * - scan chains
     - ``lbt_engine.scan_chains.txt``
     -
   * - spare cells
     - ``lbt_engine.spares.txt``
     -

The abstract has the pins, the supply straps, and one obstruction over the whole die on each of M1 to M7. The netlist leaves out the taps, decaps and fill cells, which have no Liberty or model. The GDS holds them.

The timing views are written from the functional constraints without their driving cells, because the view generator would otherwise count the port's driver into every arc. Each corner is written in a session with only that corner loaded, so that the fast view keeps the fast clock-to-output delays. The SRAM macros have typical views only, so every corner's view is built on their typical timing. In the views ``test_mode``, ``scan_en``, ``htrans[0]`` and ``tclk`` have no arc, because functional mode ties the first two, never reads the third, and clocks only the controllers' own registers with ``tclk``.

The shift views are written in the same way from the shift constraints, read with ``scan_en``'s constant moved to the scan flops' ``SE`` pins so that the registers behind clock gates are clocked, and with the ``scan_en`` port cut. Every arc in them is related to ``tclk``, and ``test_mode``, ``scan_en``, ``htrans[0]``, ``hclk``, ``clk_core`` and ``clk_smp`` have none: the chip holds the first two at 1 through the shift, the block never reads the third, the test mux leaves ``hclk`` unused, and the PLL clocks reach only the controllers. Capture mode has no Liberty view. Its clocks are generated on the controllers' output gates inside the block, and the view generator writes no arc for such a clock: under ``capture.sdc`` it wrote 149 arcs, all on ``tclk`` (the AHB side), and left 639 of the 730 signal pins bare, the grant, sample and core scan ports among them. The hand-off therefore refuses the capture view with an error, and capture is timed at the chip level through the netlist, the SPEF and ``lbt_engine.capture.sdc``.

Each timing view carries the supplies as the kit's Liberty does: a ``voltage_map`` for ``VDD`` at the corner's nominal supply (0.63 V at SS, 0.7 V at TT, 0.77 V at FF) and for ``VSS`` at 0 V, the ``pg_pin`` groups ``VDD`` (``primary_power``) and ``VSS`` (``primary_ground``), and ``related_power_pin : VDD`` and ``related_ground_pin : VSS`` on every signal pin and bus. The view generator writes none of these and gives ``VDD`` and ``VSS`` as plain input pins, so the hand-off rule adds them with ``scripts/liberty_pg_pins.py``, which notes this in the first line of each view. The read-back checks them in every view. It also builds two bad copies of the SS view, one stripped of every supply group and one without the related ground pin of ``scan_en``, and fails unless the check rejects both.

The kit has one set of extraction rules, so the one SPEF serves every corner, and a timer reads the same file for each. The mode SDCs are written by the timer after each mode's constraints are read on the final database. The port budgets appear in them as plain numbers, each referred to one register clock pin near the mean arrival (``-reference_pin``), so they apply to the block's own netlist. The writer prints some values slightly low (941 ps as 940.9999 ps, 2034.5 ps as 2034.4999 ps).

Spare cells and metal-only changes
----------------------------------

The block carries groups of spare cells so that a small functional fix can be made in the metal layers alone, on the base layers of this release. Each group holds two ``SDFHx1`` scan flops, three ``NAND2x1``, three ``NOR2x1``, three ``INVx2``, two ``BUFx2``, an ``AOI21x1``, an ``OAI21x1``, an ``AO22x1`` (a multiplexer with one of the inverters) and an ``XOR2x1``, with every input on the group's ``TIELOx1`` and every output open. Within 20 um of every register of the register file, the bridge, the decision unit and the mask unit there is a group, and within 40 um there are at least four (8 flops and 60 gates). Groups near the compare-to-grant logic have SLVT gates. ``make handoff`` writes ``lbt_engine.spares.txt``, which lists every spare with its master, its place in um, its orientation, its group, its group's tie net and the group's gate flavour, after checking them against the list written when they were placed.

A metal-only change is a script on this release's final database:

1. Pick the nearest group with the cells needed. Move the inputs that the fix uses from the tie net to their new nets, and leave every unused input on the tie net. The gates, tie cells and tie nets are ``dont_touch`` in the database, so clear it on the cells and nets that change first.
2. A spare flop that becomes a register takes its clock from the nearest leaf net of its domain's tree and its ``SE`` from the scan enable net of its neighbours. To keep full scan, it goes between two neighbouring flops of a chain of the same domain (``SI`` from the first one's ``QN``, its own ``QN`` to the second one's ``SI``). The chain's length changes by one and its parity with it, because every ``SDFH`` inverts, so the chain list for test must be written again.
3. Route only the changed nets: ``global_route -start_incremental``, ``odb::dbWire_destroy`` on each changed net, ``global_route -end_incremental``, then ``detailed_route``. No cell may be added, moved or resized and the fill stays as it is, so no repair command may run.
4. Sign the result off with a configuration of its own that holds the same limits and a ``[frozen]`` table with this release's ``6_final.odb`` as its start and ``keep = ["base_layers", "pins", "outline"]``. A used spare keeps its master and its place, so the base layers need no exception. Sign-off fails an exception that matches no change, so ``except = ["spare*"]`` belongs only with a comparison in which spares do change, such as ``clock_tree`` when a spare flop joins the tree.

The threshold-voltage stage keeps 40 ps more setup on the paths into the busy flags and the grant logic than elsewhere, so that a fix there can add one SLVT gate and its wire. Elsewhere the worst paths keep about 1 ps, and a fix on them must replace a gate rather than add one.

Open items
----------

These points of r22 and of its hand-off views stand:

- In shift mode, OpenSTA with the kit's Liberty leaves every register behind an RTL clock gate untimed when ``scan_en`` is held at 1 at its port, as the shift constraints hold it. On the release 1.0 build, ``check_setup`` then finds no unclocked register but 11,676 unconstrained endpoints (8,094 ``SI`` and 2,539 ``D`` pins, 512 history bank data pins, the 512 grant mask ports and 19 ``scan_out`` ports), and only 2,045 of the 10,391 ``SI`` pins have a setup and a hold slack (the other 252 are not listed, but no timed path reaches them). The cause is in the kit's ``ICG`` views, not in the timing session. Each view has two conditional falling ``CLK`` to ``GCLK`` arcs and one default arc, which is the only one with a rising edge. With ``SE`` at 1 the condition ``(ENA) + (!ENA * SE)`` is true, so OpenSTA turns off the default arc and only the falling edge of ``tclk`` passes the gate. We timed the final database in one-corner OpenROAD sessions that each differed from the first in one setting (two corners with ``define_corners`` as in the flow, the netlist read from Verilog, the flavours read RVT first, no SPEF, ideal clocks, the FF corner), and every one gave the same 11,676 and 2,045. Turning off OpenSTA's default-arc rule (``sta_cond_default_arcs_enabled`` 0) leaves 10,284 register clock pins without a clock. The sign-off's timing reads its own copies of the kit's ``SEQ`` files, in which the ``ICG`` cells' first falling arc has no condition. With those copies the same session has no unconstrained endpoint, times all 10,391 ``SI`` pins, and gives the sign-off's worst shift hold at SS (18.0 ps at ``u_energy/snapshot_inverted[919]_reg/SI``).

  A chip-level run of OpenSTA on the kit's Liberty must therefore move the constant of ``scan_en`` from the port to the ``SE`` pins of the scan flops (``unset_case_analysis`` on the port, then ``set_case_analysis 1`` on ``SE`` of every ``SDFH`` cell but the spares, whose ``SE`` is tied low), so that the gates' ``SE`` pins stay free. Moved so, the constant no longer hides the paths from ``scan_en`` into the controllers' ``scan_en`` synchronizers (``u_occ_core/u_scan_en_sync`` and ``u_occ_smp/u_scan_en_sync``), which then miss setup by about 4.5 ns against the port's 4 ns input delay. The synchronizers sample ``scan_en`` on the PLL clocks, with which it has no clock relation, so such a run should give those two paths one ``tclk`` period and no hold check, as the flow does. No other path from ``scan_en`` may be bounded so. The tester moves ``scan_en`` up to 4.0 ns after a rise of ``tclk`` while ``tclk`` runs, and each controller's ``tclk_enable`` register samples it at the next falling edge, half a period after that rise, so the path into it has about 1 ns less the register's setup and the tree's offset. The ``SE`` pins must settle before the next shift edge and before the first capture pulse. A chip-level run should time these paths with the port's budget and without an exception; ``make signoff`` does so in ``scripts/scan_en_timing.tcl`` (Shift and capture, below). ``make handoff-check`` moves the constant to the ``SE`` pins as above. It first counts what ``lbt_engine.shift.sdc`` as delivered leaves untimed, and fails unless the hold at the ``SE`` pins gives every ``SI`` pin a setup and a hold slack and leaves no endpoint unconstrained. On release 1.0's views at SS this gave ``u_energy/snapshot_inverted[919]_reg/SI`` the sign-off's 18.0 ps again, and on r22's the worst ``SI`` hold is 32.9 ps. The port budgets in ``lbt_engine.shift.sdc`` count from the register clock pin that sign-off picks near the mean ``tclk`` arrival over every register (``u_regfile/active_coverage[167]_reg/CLK`` on r22, sign-off's pick at SS), so paths from and to the ports read as in sign-off. That register stands behind a clock gate, so a run that holds ``scan_en`` at its port leaves the port paths untimed as well.

  Sign-off's FF run picks another reference register, since the mean arrival differs between corners. On r22 the delivered file refers the budgets to ``u_regfile/active_coverage[167]_reg/CLK`` (sign-off's pick at SS), while sign-off's FF run picks ``u_regfile/memory_request_reg/CLK``. A chip-level FF run on ``lbt_engine.shift.sdc`` as delivered, with the constant moved to the ``SE`` pins, gave r22's port paths +5.348 ns of setup at the inputs and +5.472 ns at the outputs, and +21.6 and +32.8 ps of hold, against sign-off's FF figures on the same paths of +5.348 and +5.472 ns and +23.0 and +31.4 ps. The worst paths are the same four in both (``htrans[1]``, ``scan_out[23]``, ``smp_iq[42]`` and ``grant_mask[221]``). The SS reference therefore moves the budgets by at most 1.4 ps at FF, and the one file serves every corner.
- Setup at SS is met by 1.1 ps in functional and capture modes outside the busy and grant paths (42.2 ps into the busy flags), and hold at FF by 5.0 ps in every mode.
- Capture mode has no Liberty view (hand-off views above), so it is timed at the chip level only through the netlist, the SPEF and ``lbt_engine.capture.sdc``.
- The SRAM macros have no slow or fast timing view.

Test
----

The block's 10,391 scan flops form 24 chains, each within one clock domain. Scan flops are ``SDFH`` cells, which drive QN only, so a chain with parity 1 returns the complement of what was shifted in. Chain lengths in r20:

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
     - 457 (chains 3 to 19), 456 (chains 20 to 23)

``lbt_engine.scan_chains.txt`` is written by ``scripts/scan_chains.tcl`` from the final database. It traces each chain from ``scan_in[i]`` through the buffers and inverters between the flops and from SI to QN of every flop, up to ``scan_out[i]``. The hand-off stops if a chain does not reach its own ``scan_out``, if a scan flop is left out, or if a chain differs from the list written at stitching in its flops, their order, its domain or its parity. The file has one header line, then a line for each chain (``chain 3 scan_in[3] scan_out[3] 459 clk_core 1``: index, ports, length, domain, parity) followed by its flops from ``scan_in`` to ``scan_out``, one a line. On r20, 237 buffers and inverters lie on the chains (3,757 on release 1.0, whose chains were stitched before the clock tree), and every chain still has the parity of its length. The chains are stitched again on the built tree (specification, Test), so their order differs from release 1.0's.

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

Every mode's constraints hold ``scan_en`` by case analysis, and the shift views cut it, so its paths are timed apart. ``make signoff`` runs ``scripts/scan_en_timing.tcl`` on the final database at SS and FF, one corner and mode a session, with the extracted routing and the mode's constraints and derates, ``scan_en`` free and its 4.0 ns budget counted from the mean ``tclk`` arrival of the shift tree. It checks the path into each controller's ``tclk_enable`` register against the falling ``tclk`` edge half a period after the launch; the paths into the ``SE`` pins of the scan flops and clock gates against the next shift edge (setup) and against the launching edge (hold, with the input delay's minimum of 0); the same ``SE`` pins of each PLL domain against the first capture pulse, which leaves the PLL port no earlier than four PLL periods after the falling ``tclk`` edge (set as 8,764 ps for ``clk_core`` and 13,138 ps for ``clk_smp`` from the launch, ahead of the true pulse by the controller's own delay); and the paths into the controllers' ``scan_en`` synchronizers against one ``tclk`` period. It fails on any negative slack. On r24 the worst slacks were +121.0 ps into ``tclk_enable`` at SS (+348.4 ps at FF), +4,427.1 ps of setup and +89.7 ps of hold (FF) at the ``SE`` pins, and +3,394.5 ps to the first capture pulse. A chip-level run should time ``scan_en`` in the same way, since the block's views leave it out.

The constraints of each mode are handed off as a file of their own (``lbt_engine.func.sdc``, ``lbt_engine.shift.sdc`` and ``lbt_engine.capture.sdc``), and ``make handoff`` wrote all three for r20. The capture constraints define the two capture clocks on the controllers' output gates (``u_occ_core/u_output_gate/GCLK`` and ``u_occ_smp/u_output_gate/GCLK``) with the PLL clock ports as their sources, close the controllers' ``tclk`` legs and the ``hclk`` side of the test mux, and time each scan port against its chain's capture clock at 40% of its period. Read on the r13 database, they put 9,605 registers and macros on ``clk_core_capture``, 679 on ``clk_smp_capture`` and 129 on ``tclk`` (the ``hclk`` domain and the controllers' ``tclk`` side), which with the controllers' 22 PLL-side registers are all 10,435, and they leave no endpoint unconstrained. The clock report counts the same 9,605 and 679 sinks on r20, whose read-back of the capture constraints found ``check_setup`` clean.

Controller simulation
~~~~~~~~~~~~~~~~~~~~~

``scripts/occ_sim.sh`` simulates both controllers through 256 captures each, half with ``tclk`` stopped in the window, with the fall and rise of ``scan_en`` swept over 16 phases against each PLL clock and against ``tclk``. It fails on a capture with other than two pulses, on a pulse or low phase shorter than the PLL clock's half period (a runt at either switch), on a capture pulse of the wrong width, on two capture pulses further than 1 ps from the PLL period apart, and on a missing, stray or unknown pulse. Widths are judged within 1 ps on the RTL and within 25 ps on the netlist, where a pulse that passes the controller is widened by the difference of its rise and fall delays. It runs on three inputs:

- The RTL, in Icarus and in Verilator (three seeds, registers starting random). In Icarus a synchronizer's first stage that samples a change within 25 ps of its clock edge goes unknown and settles to either value within 1.5 clock periods, and the second stage takes whatever the first gives it.
- The controllers' cells in the final netlist (``--netlist``), found by ``scripts/occ_netlist.tcl`` with every buffer between them and the ports, in Icarus. The cells carry the layout's delays: the script writes SDF from the final parasitics at SS (late values) and FF (early values) and annotates every cell arc and every wire of the controller. Icarus does not run timing checks, so setup and hold inside the controller are not checked here, and each cell's conditional arcs are replaced by its unconditional one. This run starts from unknown register contents, without the random restarts of the RTL runs, and has no metastability model.
- The RTL with a planted fault (``--fault``), which passes only when the simulation fails. ``make check-occ-faults`` runs all three: each synchronizer cut to one stage, the output gate's enable tied high, and a plain AND gate in place of the output gate.

``make check-occ`` runs the RTL and the final netlist and fails if either fails. Results on r20:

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
     - 486.9
     - 941.0
     - 120.7
     - 251.3
   * - netlist, SS
     - sample
     - 1029.1
     - 2034.5
     - 93.3
     - 256.2
   * - netlist, FF
     - core
     - 479.6
     - 941.0
     - 74.1
     - 137.7
   * - netlist, FF
     - sample
     - 1022.1
     - 2034.5
     - 50.5
     - 143.2

Every run gave 256 of 256 captures with two pulses on each controller and no runt, stray, missing or unknown pulse. Each planted fault gave ``OCC FAIL``. Cutting the synchronizers to one stage fails only through the metastability model (an unknown ``clk_out`` and captures with one pulse), and the same fault passes with the model off.
