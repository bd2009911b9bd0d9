r25 and r26: the bridge's latency, and r24's three misses at their causes
=========================================================================

The bridge of r24 kept the rule that nothing loaded at or after a fall of ``hresetn`` reaches the core, but it checked that rule on the serial path. It flipped the request toggle three ``hclk`` edges after the payload edge, once its synchronizer showed ``hresetn`` as sampled after that edge, and every access waited three more cycles. r24 also missed sign-off on two slews and on the hold buffer count. r25 is a new build from an empty folder with the bridge changed and the three misses mended in the flow, and r26 is r25 rebuilt from the clock tree with the fixes for r25's two misses.

The bridge
----------

The toggle flips at the payload edge again, and the core side decides. It samples ``hresetn`` through a reset synchronizer of its own (``u_reset_ahb_in_core``), takes the access when the toggle arrives, and issues it to the register file one core cycle later only if the sample taken a core cycle after the toggle's first sample shows ``hresetn`` high. Otherwise it acknowledges the access without issuing it. ``hresetn`` reaches the new synchronizer within half a core period (``set_max_delay`` 470 ps in func and capture), so a fall before the payload edge always shows in that sample, and the sample comes at most 5 ns after the payload edge. The crossing entries on ``hresetn`` name both synchronizers.

``reset_ahb`` now starts with the wait states of single accesses to the engine at rest, 48 tries of each kind at successive ``hclk`` edges. On the previous RTL it failed at the first read:

.. code-block:: text

   BENCH FAIL at 2150.690 ns: idle WINDOW_COUNT read took 8 wait states, expected 5
   BENCH FAIL at 2190.690 ns: idle WINDOW_LENGTH write took 8 wait states, expected 5
   BENCH FAIL at 2234.690 ns: idle weight read took 9 wait states, expected 6

On the new RTL:

.. code-block:: text

   reset_ahb: idle wait states over 48 tries: registers 5 to 5 and 5 to 5, memories 6 to 6, 6 to 6, 6 to 6 and 6 to 6
   reset_ahb: 53 of 96 cut writes carried out as issued, the rest not carried out

The cut writes and the commit trials expect the old value for a fall before the payload edge and the issued one for a fall more than 5 ns after it, and allow either in between. The bench's earlier rule, a write carried out only if the fall came over two ``hclk`` cycles after its address phase, failed on the new RTL at 5.19 ns, because such a write is now passed at the first edge after its address phase. Every bench run, ``reset_stagger``, ``long_run``, ``test_mode`` and the four-state run passed, and ``signoff run --only lock,design,bench,mutants,coverage`` passed with 30 of 30 and 20 of 20 mutants and 99.6% of lines and 98.7% of branches. The branch in which the bridge waits at a payload edge for an earlier access (``rtl/lbt_ahb_bridge.sv`` line 111) is not reached: with ``hresetn`` at its minimum of 64 ns, an access cut by it has always completed before the next one comes.

r24's misses
------------

Each was traced on r24's own netlist and placement, and the fix tried there up to the repair stage before r25 started.

- The ``hclk`` leaf to ``u_reset_core_in_ahb/reset_n_stage1_reg`` was 131 um long because the placer put that first stage 130 um from its second stage, toward ``rst_core_n`` on the south edge. Each synchronizer's first stage is now moved beside the register that it feeds after global placement (41 on r25); ``rst_core_n``'s wire to it has a bound of one ``hclk`` period.
- The builder had clustered the clock gates by place alone, and the 32 energy snapshot gates came on gate leaves of their own (one leaf 67 um from its gates, with beamformer gates on it), 20 to 25 ps after their accumulators' gates at FF. A clock gate whose registers all take ``D`` straight from the registers behind one other gate now hangs on that gate's leaf. The query finds exactly the 32 snapshot gates; 26 moved on r25, the rest already shared the leaf. On r24's placement the snapshot ``D`` pins' hold slack at FF before repair went from -16 ps at worst to 0 to 45 ps.
- Two prefetch gates that placement estimates put at 307 and 317 ps of slew at SS read 358 ps once routed. Electrical repair after the tree now keeps 20% below the slew limit and 10% below the capacitance limit.

.. list-table::
   :header-rows: 1

   * - figure
     - r24
     - r25
   * - clk_core skew at the tree stage, SS
     - 76.5 ps
     - 60.5 ps
   * - hold buffers after the repair stage
     - 1,818
     - 842
   * - hold buffers in the final layout (bound 1,500)
     - 1,948
     - 1,166
   * - clk_core insertion and skew in the final layout, SS
     - 328.3 / 76.9 ps
     - 316.6 / 66.7 ps
   * - setup slack at SS, hold slack at FF
     - +1.0, +3.9 ps
     - +1.1, +1.9 ps (shift), +5.2 ps (func)

r25's sign-off
--------------

``make signoff RECORD=1`` on r25 (stage inputs of 3892c75) gave SIGNOFF FAIL with 26 checks passed, and every own check passed:

.. code-block:: text

   FAIL  electrical   10 of 19 items passed, 245 s
           fail slew/func/SS: 83 pins over; worst u_energy/_13558_/A 0.3778 ns (at most 0.32), u_energy/_13169_/A1 0.3777 ns (at most 0.32)
           fail slew/func/FF: 23 pins over; worst u_energy/_13558_/A 0.399 ns (at most 0.32), u_energy/_13169_/A1 0.3989 ns (at most 0.32)
   FAIL  clocks       24 of 27 items passed, 482 s
           fail slew/func/TT: 67.813 ps (at most 60), u_fifo/input_iq[57]_reg/CLK; 13 of 10427 pins over

Three causes, none of them r24's:

- At global route, setup repair met -37.3 ps on the accumulators by taking out two buffers (``RSZ-0059 Removed 2 buffers``) that electrical repair had put on the lane select of the energy unit. The resizer judges a removal against the limit, not against the repair's margin, and the merged net of 49 pins on a ``BUFx10`` read 378 ps at SS once routed (116 ps before). Setup repair after the tree no longer removes buffers; only that stage had used the move.
- The threshold-voltage stage swapped the prefetch gate ``u_decision/_15902_`` from SLVT to RVT, and the threshold register ``D`` pins that it drives went from 266 ps to 371 ps at SS: the stage checked slack only. A swap is now refused if it takes any load of the cell over 256 ps at SS, the repair stages' margin below the 320 ps limit. This is also the likely cause of r24's miss on the same registers, whose gates were RVT in the final layout.
- A branch of the small ``clk_smp`` tree stood at the corner of its 15 FIFO registers, 66 um from the farthest. A clock buffer whose farthest load is over 40 um away is now moved to the centre of its loads when that is nearer (19 on r26's tree, that branch to 14 um).

r26
---

r26 starts from r25's placement (identical stage inputs) and runs the tree, repair, routing, the ECO stage, the threshold-voltage stage and finishing with the three fixes (1440cc4). The setup repair at global route kept every buffer and met -37 ps with 17 new ones, electrical passed at every corner, and the FIFO clock pins came under the limit. ``make signoff RECORD=1`` gave SIGNOFF FAIL with 27 checks passed, on one pin, and every own check passed (1,100 hold buffers):

.. code-block:: text

   FAIL  clocks       24 of 27 items passed, 537 s
           fail slew/func/TT: 62.538 ps (at most 60), u_regfile/weight_write_data[16]_reg/CLK; 1 of 10427 pins over

That register hangs straight on a branch net of ``clk_core`` beside the branch's eleven leaf buffers, 56 um from its driver, whose centre is no nearer, so the centring left it. On the route stage's extraction it was the only register clock pin over 60 ps at SS (76.0 ps). The ECO stage now moves a register clock pin over 70 ps at SS on the extracted route, in its first session, to the nearest leaf below the branch that drives it, one buffer level down like the registers around it, and then repairs as before.

r27
---

r27 is r26 rerun from the ECO stage with that move (c12cc00). The first ECO session found the one pin and moved it:

.. code-block:: text

   Register clock pins over 70 ps of slew at SS: 1
   Clock pin u_regfile/weight_write_data[16]_reg/CLK (76.0 ps at SS) moved to leaf clknet_leaf_106_core_clock_regs

The session then repaired hold as in r26 (177 cells in func, 6 in capture), and the sweeps after it changed nothing. ``make signoff RECORD=1`` gave SIGNOFF PASS with 28 checks passed, the lock compared, and every own check passed:

.. code-block:: text

   PASS  clocks       27 of 27 items passed, 567 s
   PASS  electrical   19 of 19 items passed, 319 s
   SIGNOFF PASS lbt_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   make signoff: every step passed

.. list-table::
   :header-rows: 1

   * - figure
     - r25
     - r26
     - r27
   * - sign-off
     - FAIL (clocks, electrical)
     - FAIL (clocks)
     - PASS
   * - worst clock-pin slew at TT (limit 60 ps)
     - 67.8 ps, 13 pins over
     - 62.5 ps, 1 pin over
     - 49.9 ps
   * - worst slew at SS (limit 320 ps)
     - 377.8 ps, 83 pins over
     - met
     - 269.4 ps
   * - setup at SS, hold at FF
     - +1.1, +1.9 ps
     - +1.0, +3.3 ps
     - +1.1, +2.4 ps
   * - clk_core insertion and skew at SS
     - 316.6 / 66.7 ps
     - 324.1 / 66.5 ps
     - 324.1 / 66.5 ps
   * - hold buffers (bound 1,500)
     - 1,166
     - 1,100
     - 1,099
   * - power, leakage at SS
     - 37.30, 2.45 mW
     - 37.28, 2.45 mW
     - 37.27, 2.45 mW
   * - SLVT share
     - 4.7%
     - 4.5%
     - 4.5%

``signoff run --release`` passed with 29 checks, and ``make handoff`` and ``make handoff-check`` passed on r27.

Not checked here: the 5 ns carry window of the bridge is derived from the constraints and the clock trees and was not run with delays, and the bridge's wait for an earlier access in flight is reached by no run.
