r05: repair after the tree and global route
===========================================

The repair and routing stages (commit 1d75fd2) were first run on the r03 tree, before the local clock gates, in a separate build folder.

After the tree, hold at the fast corner was -122.7 ps (TNS -70 ns, 3,790 endpoints), almost all at the macros' inputs and on scan paths. ``repair.tcl`` with a 10 ps margin and the kit's delay cells inserted 4,458 hold buffers and left:

.. code-block:: text

   setup slow  WNS      9.1 ps  TNS        0.0 ps
   hold  slow  WNS     16.8 ps  TNS        0.0 ps
   hold  fast  WNS      8.4 ps  TNS        0.0 ps

A first attempt stopped in detailed placement (DPL-0036) because the hold buffers of the history banks found no room in their channels. The repair that followed let hold repair use the delay cells, so one HB4 replaces three BUFx2.

Global route with the stock 0.25 adjustment on every layer loaded M2 and M3 to 26% and 34% of their capacity and M4 to M7 to about 10%. Raising M2 to 0.5 and M3 to 0.4 moved a fifth of their demand up, and the route had no overflow:

.. code-block:: text

   M2              457082        149794           32.77%             0 /  0 /  0
   M3              714249        273478           38.29%             0 /  0 /  0
   M4              718757        106227           14.78%             0 /  0 /  0
   M5              865123        120003           13.87%             0 /  0 /  0
   M6              641105         59326            9.25%             0 /  0 /  0
   M7              651924          3115            0.48%             0 /  0 /  0
   Global route overflow: 0 (0 horizontal, 0 vertical)

Repair at global route (361 more hold buffers) ended at setup +6.8 ps at SS and hold +9.8 ps at FF, with 61,559 cells. Detailed routing started from there. Its first pass left 13,866 violations, and the second pass had not finished after about 25 minutes when the session's runs ended, so there is no routed database, GDS or extracted timing yet. The same stages on the r04 tree are the next run.

The hold buffer count (4,819) is close to the plan's 6,500 estimate for macro inputs and scan paths. With them, the routed block will hold about 61,500 cells.
