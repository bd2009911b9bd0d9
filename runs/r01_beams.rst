r01: trial synthesis and the choice of N_BEAMS
==============================================

The whole RTL was synthesized with the flow's settings (``make synth``, SS libraries, delay-mapped ABC, LVT, RVT and SLVT) at ``N_BEAMS`` = 4, and a copy of the RTL with ``N_BEAMS`` = 3 in ``lbt_pkg`` went through the same script outside the repository. Five beams were not tried, because the AHB map and the two floor tables hold at most four (interface document, Memories).

.. list-table::
   :header-rows: 1

   * - unit
     - cells, 4 beams
     - cells, 3 beams
   * - sample FIFO
     - 1,483
     - 1,483
   * - beamformer
     - 16,813
     - 12,722
   * - energy
     - 12,527
     - 9,695
   * - decision
     - 16,263
     - 12,727
   * - mask
     - 3,225
     - 2,883
   * - AHB bridge and register file
     - 4,851
     - 4,074
   * - clock controllers and wrappers
     - 413
     - 379
   * - total
     - 55,576
     - 43,964
   * - macros
     - 10
     - 8

The first placement at four beams holds 55,144 cells with its repair buffers (r02). The plan adds about 6,500 hold buffers and a few hundred tree cells, so the routed block will hold about 61,000 cells at four beams and about 49,000 at three. Three beams would come nearer the plan's 51,000 cells.

We keep four beams. The requirements state the sustained rate with four beams by eight subbands decided every window, and the block's ten SRAM macros are the four weight banks, two floor tables and four history banks of four beams. The cell figure of the plan was an estimate before synthesis. The decision unit is the difference: it synthesizes to 16,263 cells against the plan's 7,000, because of its 32 threshold registers and 44-bit compares, the eight parallel log converters and the floor-update pipeline. The core outline is sized from the measured area at 54% utilization, so the larger cell count costs area, not a target.
