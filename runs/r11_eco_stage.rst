r11: hold repair on the routed block (ECO stage, proved on r09)
=================================================================

The hold misses of r09 (the scan inputs into their chain heads and a few flop-to-flop paths at FF) are repaired on the routed database by a new stage between routing and finishing. ``make eco`` reads r09's ``5_route.odb`` and writes ``5_eco.odb``, which ``make finish`` now reads. The stage runs one round a mode (func, then shift, then capture), each a session of its own: extraction, repair with the mode's SDC, legalization of the new cells with every other cell locked, and a detailed route of the nets whose pins changed. Each round fails if the router leaves more markers than the route stage did (one, the r08 marker). The run was made from the working tree on top of commit 1b8b298 with 8 threads.

Why the earlier ECOs blew up
----------------------------

The routed database was not at fault. ``5_route.odb`` keeps its guides (601,678, the router's own ``Number of guides``), every net of more than one pin keeps its wires (63,288 of 63,289, the odd one being ``htrans[0]`` with one pin), and it holds no fillers (428,245 come only with finishing). The detailed router itself routes every net again in its first pass, whatever wiring the net has. A plain ``detailed_route`` on the unchanged database showed the same track assignment as r09's route from scratch and markers in its first pass, as in the stopped one-net attempt:

.. code-block:: text

   [INFO DRT-0184] Done with 283089 vertical wires in 6 frboxes and 205273 horizontal wires in 8 frboxes.
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 30% with 412 violations.

The wiring is read, though. Run step by step (``-single_step_dr``) with no first pass, the router ended on r09's figures exactly (``Total wire length = 425963 um``, ``Total number of vias = 616804``). A second pass with rip-up mode 3 again worked its way over the whole block with 359 markers at 30%, so no rip-up mode keeps the other nets. ``global_route -start_incremental`` in a new session loads no routes either (``Total wirelength: 0 um``, ``Routed nets: 0``), so it never produced the blow-up on its own. The script of the 25-buffer attempt was not kept, and its 1,069,705 markers were not reproduced.

The fix
-------

The nets that stay are taken out of the router's view. Each becomes a special net whose special wiring is a copy of its own wires, its wires are detached and kept, and its guides are set aside (the router stops with ``DRT-0218 Guide is not connected to design`` on a special net's guides). The router then sees only the changed nets:

.. code-block:: text

   Number of snets:          63262
   Number of nets:           54

After the route every held net gets its wires and guides back. Three traps were met on the way, and each set a rule of the stage. The wire path iterator does not return the router's min-area patches, so they are read from a DEF of the block (103,228 of them). Extraction drops those patches from the database (a DEF written after it had none), so extraction runs in sessions of its own and the database that is written never saw it. Pin access of only the routed nets made the router's writer crash (signal 11 in ``odb::dbITerm::setAccessPoint``), while ``pin_access`` in the routing session left the router with every net unheld (``Number of snets: 2``, a full route of 63,314 nets). So the repair session stores the access points of every pin and the route session runs ``detailed_route -no_pin_access``.

The check ``make eco-null`` (``scripts/eco_null.tcl``) runs the same steps on ``5_route.odb`` with no edit. It passed with the same wire length (425,825.37 um by ``report_wire_length``), the same 63,288 routed nets and 601,678 guides, and no marker. With nothing to route the router is not started, since it stops on an empty guide list (``DRT-0626``). With ``REROUTE_NETS=20``, twenty three-pin nets lost their wires first. The router saw only them and routed them again in two passes (2 markers, then none), and a checksum of every other net's wire shapes came out the same (838825501 before and after):

.. code-block:: text

   Number of snets:          63270
   Number of nets:           21
   eco_null: nets routed again 20, 61.66 um before, 61.28 um after
   eco_null: wire checksum of the nets left alone 838825501 before, 838825501 after
   ECO NULL PASS

The check was seen to fail on a database with one net's wires removed beforehand, which it counts as a change to the nets left alone. The stage was seen to stop before any work when the route stage's marker report is missing.

Results
-------

.. list-table:: extracted slack in the flow, ps (setup at SS, hold at SS and FF), per round
   :header-rows: 1

   * - mode
     - before the round
     - after the round
   * - func
     - +9.8, -19.0, -19.5
     - +9.8, +10.9, +3.2
   * - shift
     - +132.7, +28.2, +4.7
     - +132.7, +28.2, +4.8
   * - capture
     - +9.8, +27.0, +3.2
     - +9.8, +27.0, +3.2

.. list-table:: the stage
   :header-rows: 1

   * - figure
     - func
     - shift
     - capture
   * - new cells
     - 25 (24 HB4xp67, 1 BUFx2)
     - 0
     - 2 (HB4xp67)
   * - nets routed again
     - 53
     - 1
     - 6
   * - router markers
     - 0
     - 0
     - 0
   * - routed wire length, um
     - 425,825.37 to 425,860.69
     - 425,860.69
     - 425,865.08
   * - round, of it the route session, min
     - 8.1, 2.3
     - 6.1, 0.6
     - 6.9, 0.8

The whole stage took 21.7 minutes with a peak of 8.0 GB in one session, against 57 minutes and 29 GB for r09's detailed route alone. Pin access of every pin takes 4 minutes a round, more than the detailed route. The block went from 62,996 to 63,023 cells (9,756.3 to 9,759.1 um2, utilization 52.2%). The func round found 34 endpoints under the 5 ps margin, ``u_fifo/input_iq[17]_reg/SI`` the worst at -19.5 ps. The shift round repaired nothing, since the func round's buffers on the scan inputs already cover shift in the flow's view, yet its resizer took the wires off one net that it left unchanged, so that net was routed again.

What failed or was not checked
------------------------------

- Hold at FF ends at +3.2 ps, under the 5 ps margin, in func and capture. The resizer reached 5.0 ps before the new nets had wires.
- Sign-off was not run on the result, so the scan-input misses of r09 (-35.5 ps in shift at SS in sign-off) are repaired only in the flow's view.
- The incremental global route starts from an empty grid, so the new nets' guides ignore the held wiring.
- The router sees the held clock nets as plain special wiring, so their double spacing is not kept against the new wires.
- Legalization moved one new buffer by 21.4 um.
