r09: the frozen RTL from a clean build
======================================

Commit 8647b70 gives ``weight_bank`` the two bits of the bank index (r08's slew misses). This RTL is frozen. The block was built from an empty build folder with ``make synth`` and ``make finish`` (6 threads before routing, 12 for the detailed route; about 92 minutes from synthesis to GDS, 65 of them in the route stage), and ``make signoff RECORD=1`` then ran the sign-off and the own checks.

Synthesis gave 55,941 cells (55,959 in r08). Repair after the tree ended at setup +8.8 ps and hold +3.0 ps at FF with 4,744 hold buffers, global route had no overflow and repair there reached setup -1.3 ps, within the 20 ps gate. The detailed route again left one marker, at the same pin as in r08:

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:u_decision/g_floor\[1\].u_floor/u_ram net:u_decision/floor_read_data\[32\]
     bbox = (116.3360, 164.7840) - (116.3600, 164.8320) on Layer M4

Sign-off:

.. code-block:: text

   FAIL  slack        46 of 55 items passed
         fail hold/func/SS: -0.017434 ns, scan_in[13] to u_energy/snapshot_inverted[124]_reg/SI; 3 of 21926 endpoints miss
         fail hold/shift/SS: -0.035507 ns, scan_in[13] to u_energy/snapshot_inverted[124]_reg/SI; 3 of 21926 endpoints miss
         fail hold/func/FF: -0.019278 ns, scan_in[1] to u_fifo/input_iq[17]_reg/SI; 8 of 21926 endpoints miss
         ... (shift TT and FF, func TT, capture TT and FF)
   FAIL  clocks       24 of 27 items passed
         fail slew/func/TT: 84.619 ps (at most 60), u_energy/accumulator[755]_reg/CLK; 1 of 10459 pins over
   FAIL  routing      4 of 5 items passed   (open: the r08 marker)
   PASS  electrical   every slew, capacitance and fanout item (the weight_bank net is gone)
   PASS  drc, lvs, grid, ir, power, equiv, rtl, gatesim, crossings, structure, sdc, constrained, exceptions, goals, ...
   SIGNOFF FAIL lbt_engine (not signed off): 24 passed; failed: slack, clocks, electrical; open: routing

The electrical failure is only the pending row for the slew misses, which no longer fail and is removed. The project's clock report fails on this build:

.. code-block:: text

   SS     func     clk_core clk_core            9639      396.0   141.8 insertion over skew over
          latest u_energy/snapshot_inverted[770]_reg, earliest u_decision/log_coarse_value[63]_reg
   SS     func     clk_smp  clk_smp              679      228.3    20.5
   FF     func     clk_core clk_core            9639      296.5   134.3 skew over

The tree stage of r07 was tuned on the r04 placement. On this placement it took the root buffers out of 63 gated branches (89 in r07), and its own report already showed a spread of 101 ps over the registers of ``clk_core`` before repair; the stage has no check that stops it there. The late energy snapshot branches are also where the worst hold misses are. The worst paths are ``scan_in`` ports into their chain's first flop (``scan_in[13]`` into ``u_energy/snapshot_inverted[124]_reg``, whose clock comes about 90 ps after the mean arrival that the port's input delay counts from, with only the port buffer on the path). At FF there are also three scan paths from ``u_mask/grant_mask`` into log rows (up to 7.7 ps) and a history bank's write enable (3.4 ps).

.. list-table:: r09 against r08
   :header-rows: 1

   * - figure
     - r08
     - r09
   * - setup slack, SS, worst mode
     - +5.1 ps
     - +9.8 ps
   * - hold slack, worst mode and corner
     - -4.8 ps (FF)
     - -35.5 ps (shift, SS)
   * - slew misses, data pins
     - 69
     - 0
   * - clk_core insertion / skew, SS
     - 322.3 / 72.7 ps
     - 396.0 / 141.8 ps
   * - clk_smp insertion / skew, SS
     - 222.6 / 17.9 ps
     - 228.3 / 20.5 ps
   * - placed cells, cell area
     - 62,588, 9,699.9 um2
     - 62,996, 9,756.3 um2
   * - utilization
     - 52.0%
     - 52.1%
   * - static IR drop, power
     - 1.04%, 63.9 mW
     - 1.21%, 64.1 mW
   * - SLVT share
     - 20.9%
     - 22.0%
   * - router markers, DRC markers
     - 1, 0
     - 1, 0

What follows: a check in the tree stage that stops on the spread before repair, a choice of root buffers that holds on any placement, and hold buffers on the scan inputs, by an ECO on the routed database or at repair with the routed clock's margin.
