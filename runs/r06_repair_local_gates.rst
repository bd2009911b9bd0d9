r06: repair and global route on the local-gate tree
===================================================

The r04 tree at commit dfe0b35 went through ``make repair route`` in the project's build folder.

Repair after the tree re-read the SDC on the built tree and inserted 5,087 hold buffers (the kit's delay cells allowed), against 4,458 on the r03 tree:

.. code-block:: text

   setup slow  WNS     10.2 ps  TNS        0.0 ps
   hold  slow  WNS     12.2 ps  TNS        0.0 ps
   hold  fast  WNS      9.1 ps  TNS        0.0 ps
   cells 62637  9668.3 um2, taps 4709, macros 10
   utilization 51.9% (cells, taps and macros over the core)

Global route, after its own repair, ended at setup +9.9 ps and hold +9.9 ps at FF, but with one overflow on M2:

.. code-block:: text

   M2              457129        147941           32.36%             1 /  0 /  1
   M3              714249        276700           38.74%             0 /  0 /  0
   Total          4048287        751488           18.56%             1 /  0 /  1

The stage stopped at its gate (``global route left an overflow of 1``), as it should, before detailed routing. The congestion report that the stage names was not written by the router when the overflow appeared only in the final pass, so the place is not yet known. The 1,500 cells more than on the r03 tree (local gates, their tree buffers and more hold buffers) raised M2 and M4 to M7 demand by 1 to 7 points. The next run looks at the congestion map around the history-bank channels and the grant column, where the hold and gate buffers gather, before changing any adjustment.

The overflow came from the incremental global route after the repair at global route, which runs no extra iterations. ``route.tcl`` now routes the whole design again when the incremental pass leaves an overflow. On the same tree database that gave no overflow:

.. code-block:: text

   Global route overflow: 0 (0 horizontal, 0 vertical)
   setup slow  WNS     10.5 ps  TNS        0.0 ps
   hold  fast  WNS      7.2 ps  TNS        0.0 ps

Detailed routing then started from it. It had not finished when the session's runs ended, so there is still no routed database.
