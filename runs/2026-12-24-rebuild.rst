Rebuild from an empty build folder, and the west port wires
==========================================================

The build folder was empty at the start of this run, so ``make signoff`` was started from a clean state on commit ``c893a11`` with 8 threads, the count that the slice's recorded runs used.
The top's placement and floorplan were changed before its stages began (commit ``9017a81``, below).
The slice went to GDS and signed off again, and the top reached global route.
Its detailed route, ECO rounds and sign-off did not run here.

Slice
-----

Every slice stage to global route gave the figures of the recorded run (``runs/2026-12-23-slice-third-pass.rst``) exactly.
The detailed route differed from iteration 5 on and took 67 min instead of 48.5, but the ECO that follows made the same 714 flavour swaps, left the same M4 short beside the line buffer, and the reroute of that net went through the same iterations.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - global route, after repair
     - +23.0
     - +6.3
     - 10,145 um2, as recorded
   * - detailed route
     -
     -
     - 0 violations after 11 iterations (17,627, 3,977, 3,462, 536, 178, 84, 30, 26, 24, 7, 0), 67 min
   * - fill and extraction (flow)
     - +0.4
     - +4.7
     -
   * - ECO
     - +13.5
     - +5.2
     - 714 SLVT cells to LVT (SLVT 24.5%), 2,418 nets routed again, one short, 60 min
   * - reroute of the short's net
     - +13.5
     - +5.2
     - 0 violations after seven iterations (204, 192, 191, 4, 2, 2, 0), 30 min
   * - ``signoff run`` in full (``build/signoff/eat_slice``, 4 jobs)
     - +13.5 (SS)
     - +5.2 (FF)
     - SIGNOFF PASS, 28 checks passed; power 32.2 mW

The views were then written from the rerouted database, each corner in a session of its own.

West port wires
---------------

The 11 slew misses of the last top sign-off were all on west input ports' nets.
A trial top, placed on views of the placed slice in a separate build folder and routed globally with its SS timing on the routes, showed two causes:

- Timing-driven global placement had buffered 192 of the 642 west and east port nets (cells named ``wire*``), and the legaliser had put those buffers far from the wire's path, one 137 um south of its pin. The script that moves each port buffer to the spine's edge saw only the buffers that ``buffer_ports`` had made, so those nets kept their detours.
- The global router ran port wires along the channel on M2 for the slice's width (125 um), including wires from M6 pins beside the channel. M2 has about four times the resistance of M6.

Placement now marks each west and east port's net as do-not-touch as soon as its buffer exists, so neither placement nor any later repair buffers it, and the floorplan keeps M2 and M3 out of both channels.
The trial's figures at SS, on global-route estimates with the flow's wire model:

.. list-table::
   :header-rows: 1

   * - Trial
     - Worst input-port slew
     - Inputs over 200 ps
     - Worst output-port slew
   * - before the change
     - 482 ps (``in_data[51]``)
     - 21 of 355
     - 75 ps
   * - M2 and M3 kept out of the channels only
     - 426 ps
     - 6
     - 75 ps
   * - both changes
     - 220 ps (``in_data[218]``)
     - 9
     - 78 ps

With both changes, each of the 642 port nets has its own buffer as its only load.
Wires from M6 pins near the channel still drop to M4 in the channel for most of their length, which the router prefers to M6 above the slices' edges.
The trial's own clock tree was not representative, since the placed slice's view has no clock tree, and it was stopped there.
These slews are flow estimates, and sign-off's extraction has not yet measured the new wires.

Top to global route
-------------------

.. image:: eat_top_place_fourth.png
   :width: 320

The placed top of this run, with every port buffer at the spine's edges.


.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - placement
     - +1.7
     - -22.7
     - 642 port buffers moved to the spine's edges, 88,297 um2, 12 min
   * - H-tree, clock tree and scan
     - +2.4
     - -0.3
     - taps 199.3 to 199.9 ps at SS before balancing, 262.3 to 263.0 after; 325 delay buffers; 10 min
   * - global route, before repair
     - -41.3
     - -19.3
     - 0 overflow; the router dropped the double-width rule on some spine clock nets (GRT-0273), as in earlier passes
   * - global route, after repair
     - +0.3
     - +8.0
     - 730 hold buffers, 90,001 um2

The third pass had read -102.4 ps before repair and -1.7 ps after it at the same stage.
All 642 port buffers stand at the spine's edges, within 6.8 um of their pins' level.

The port wires are not yet where the plan puts them, though.
On the repaired global routes at SS, with the flow's wire model, 38 of the 355 west inputs read over 200 ps of slew at their buffers, and the worst four 322 to 390 ps (``in_data[48]``, ``[213]``, ``[59]``, ``[223]``).
Their guides leave the pin along the die edge on M3 and M5, cross the slice on M6 up to 66 um away from the pin's level, and come back down M5, M3 and M2 in the spine.
``in_data[223]``, for one, enters at y = 188 um, crosses at y = 254 um and ends at its buffer at y = 192 um, with 44.7 fF of wire.
Each pin band puts about 120 port buffers into one column at the spine's edge, beside the ingress registers, and the router appears to find that column's lower layers full.
Spreading the buffers over several columns is the next change to try; it has not been tried.
A separate global route of the clock-tree database with the channel obstructions removed dropped the double-width rule on as many clock nets, so the obstructions are not the cause of that congestion.

Not done
--------

- The top's detailed route was started and then stopped before its first iteration ended, since the run could not finish it (it took 136 min at 8 threads in the third pass) and the port wires above call for another placement.
- The top's two ECO rounds, its flavour ECO, its GDS, ``signoff run`` on it and the project's own checks over both levels did not run, so ``make signoff`` has still not run end to end.
- The pending rows eat_top:size and eat_top:electrical stand; the second waits for sign-off's extraction of the new port wires.
