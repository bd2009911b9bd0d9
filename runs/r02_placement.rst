r02: first placement at 941 ps
===============================

The first full run of the flow on the whole RTL (``make place``, commit 76f5ad7, RTL as of d15215b) synthesized 55,576 cells, swapped 10,424 flops for SDFH scan flops, stitched 24 chains after global placement, and repaired the design at the slow corner with the specification's 5% derates, 10% on the macros and 3% setup uncertainty.

.. code-block:: text

   Setup at the slow corner (ps)
   worst slack 52.4, total negative slack 0.0
   clk_core -> clk_core   52.4   17  u_energy  u_energy  u_energy/lane_select[15]_reg/QN -> u_energy/accumulator[696]_reg/D
   cells 55175  8748.6 um2, taps 4709, macros 10  7764.8 um2
   utilization 49.2% (cells, taps and macros over the core)

The worst path is the energy unit's accumulate: the decoded subband select fans out to every accumulator bit of its beams and feeds a 44-bit add. The multiply stages of the beam units have about 180 ps to spare, and the decision unit 120 ps.

The outline is 164.6 x 205.7 um, derived in the floorplan log from the synthesized area (8,064 um2), scan (762), 12% growth for repair and the tree (1,059), the planned 6,500 hold buffers (474), taps (168) and the macros (7,765), over 0.54. It is larger than the plan's 153 x 191 um because the design is larger than its estimate (r01). Utilization at placement is 49.2%, before the tree and hold buffers.

Region densities after global placement (``scripts/region_density.tcl``):

.. code-block:: text

   region             rows um2 cells um2  density
   history row          1768.4     569.8    32.2%
   north band east      2872.5    1117.1    38.9%
   weight column        2019.3     510.4    25.3%
   beam units           5426.5    2915.8    53.7%
   energy               4655.1    2314.5    49.7%
   decision             2846.9     920.5    32.3%
   grant column         2468.9    1011.5    41.0%

The datapath band stays near the average density, as finding R10 of the review wanted. The weight column is light because the FIFO's write side is its only logic.
