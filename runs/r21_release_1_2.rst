r21: release 1.2, base layers ready for metal-only changes
==========================================================

Release 1.1 (r20) had no spare cells and no decoupling capacitance beyond its cells, so any functional fix after tape-out would have meant new base layers. Release 1.2 adds both, pairs the last two resets in the staggered-reset run, adds shift-mode timing views, and mends the leftovers of release 1.1. The RTL stays frozen at da7c8e6. r21 is the release build: ``make finish`` in an empty build folder at d39dcb6, whose synthesis and floorplan came out byte for byte as r20's, then ``make signoff RECORD=1`` on it.

How sign-off reads spare cells
------------------------------

Before any flow code, three groups of 13 spares (one ``SDFHx1`` with its clock and inputs on a ``TIELOx1``, eleven gates, open outputs) were placed by hand on a copy of r20's final database, and sign-off was run on it with ``--only`` and an output folder of its own:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  power        power_mw=37.354
   PASS  slack        54 of 54 items passed
   PASS  clocks       27 of 27 items passed
   PASS  constrained  26 of 26 items passed

No check needed an ``[[allow]]`` row, so none was added. OpenSTA's ``check_setup`` on the same copy listed the three spare clock pins as unclocked registers. The flow's health check had matched ``no clock`` in that output, a phrase the timer never prints, so it had never caught an unclocked register. It now reads the list and allows exactly the spare flops' clock pins, and with one grant register's clock disconnected it stopped the placement stage as it should (``FLW-0003 ... 1 unclocked registers, for example u_mask/grant_mask[0]_reg/CLK``).

The plan and its review
-----------------------

The plan (specification, sections on spare cells and decoupling capacitance) was read by a reviewer with no part in it before the flow's spare and decap code was written. Only the sign-off trial above and the generator of the decap tile table existed then. The reviewer worked the plan on r20's layout and found twelve faults, four of them serious (design review R38 to R47). The ones that changed the plan most:

- With one flop and eleven gates a group, 97 to 99% of the likely-ECO registers had fewer than 8 spare flops within 20 um. Groups are now 2 flops and 15 gates, and a register that has no group within 20 um or fewer than four within 40 um gets a group of its own.
- One added SLVT gate with its wire costs about 39 ps, so no spare flavour makes a fix possible on a path with 1 ps of margin. The threshold-voltage swaps now keep 40 ps more setup on the paths into the busy flags and the grant logic.
- ``global_connect`` passes over ``dont_touch`` cells, so the groups are connected to the supplies before ``dont_touch`` is set.
- The second stitch after the tree stops on a scan flop that traces to no clock root, so the scan order, the shift reader and the scan scripts pass over ``spare_*``.

A trial from r20's floorplan
----------------------------

The new stages ran first in a copy of r20's build folder from its floorplan, at 8 threads to routing. Two runs stopped on the way. The spare stage's own check (FLW 942) fired on its first group, because the group's centre was added to the list only after the check that the group reaches its register. The tree stage's leaf pass stopped on a spare flop's clock pin, which has no clock (``STA-2204 get_property  is not an object`` at ``cts.tcl`` 503), and now passes over ``spare_*`` as it passes over the controllers. The trial then ran to routing with no overflow and no router violation. The release build repeated it byte for byte to routing.
