Top: detailed route of the changed placement, and its first ECO round
=====================================================================

The top as placed and routed globally in ``runs/2026-12-24-rebuild.rst`` (commit ``9017a81``: west and east port nets do-not-touch, M2 and M3 kept out of the channels) was routed in detail, finished and extracted by sign-off, and then repaired by one ECO round (``make top-final-eco``).
The commands were ``make top-route`` and ``make top-gds`` at 8 threads, ``signoff run signoff/eat_top.toml --only parasitics -j 8 --out build/signoff/eat_top_eco`` and ``make top-final-eco THREADS=12 TOP_ECO_PARASITICS=build/signoff/eat_top_eco/parasitics``, which are the first steps of the top's part of ``make signoff``.

Route
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - detailed route
     -
     -
     - 0 violations after 7 iterations (29,644, 3,320, 1,999, 28, 1, 1, 0), 164 min at 8 threads; 899,307 um of wire, 1,002,233 vias
   * - ECO of the router's last violations (``8_eco``)
     -
     -
     - none left, so no net was routed again
   * - final (flow extraction, both corners)
     - +46.5
     - -51.8
     - 0 antenna violations; 90,001 um2; the hold misses are at the walk-cache SRAMs' inputs at FF and ``out_ready`` at SS
   * - sign-off's extraction (``build/signoff/eat_top_eco``), read in OpenROAD with the flow's constraints
     - -7.9
     - -6.5
     - 49 pins over the 320 ps slew limit at SS, three of them west input buffers

.. image:: eat_top_route_fifth.png
   :width: 400

The routed top before its ECO (``build/eat_top/final.odb``), drawn by ``flow/eat_top/picture.tcl``.
The west and east port wires cross the slices on M6 and the channel mouths on M4.

The three west inputs over the limit on sign-off's extraction, against 11 after the flavour ECO of the earlier placement:

.. code-block:: text

   input160/A   in_data[243]   385.1 ps
   input182/A   in_data[32]    349.2 ps
   input128/A   in_data[214]   346.3 ps

The other 46 are drivers inside the spine (ingress FIFOs and the walk queue), which the ECO's ``repair_design`` buffers.

Port wires at global route
--------------------------

Three probes on copies of the repaired global-route database (``build/eat_top/7_grt.odb``, 2 threads each) asked whether the west port wires' detours come from the incremental global route of repair or from the port buffers' column.
Each routed the whole design globally again and timed the input ports at SS on the routes (flow estimates).

.. list-table::
   :header-rows: 1

   * - Probe
     - Inputs over 200 ps
     - Over 320 ps
     - Worst
   * - the stage's own routes (incremental after repair)
     - 38 of 355
     - 4
     - 390 ps (``in_data[223]``)
   * - the same placement routed globally from scratch
     - 47
     - 4
     - 404 ps (``in_data[73]``)
   * - port buffers in four columns 2.5 um apart, then routed
     - not known
     -
     -
   * - port buffers in four columns 4.0 um apart, then routed
     - not known
     -
     -

A full global route of the same placement detours as much as the incremental one (setup -58.2 ps on its routes, against +0.3 ps on the stage's), so the detours do not come from the incremental route.
Its worst wires leave M6 in the spine and run 25 to 100 um on M5 and M3 before they reach their buffers (``in_data[73]``: 51 um of M5 and 63 um of M3 guides).
The two probes with the buffers spread over columns did not finish their global route: the timing-driven maze routing had run over three hours on each, against 45 minutes without the spread, and both were stopped, so spreading the buffers is still not judged.

Port buffers moved in the ECO
-----------------------------

A section added to the ECO, ahead of its repair, moved each west and east port buffer whose input read over 256 ps (the slew limit less the repair's 20% margin) on sign-off's extraction 6 um further into the spine, level with its pin: 69 buffers.
Both tries stopped with an error from the global router in repair, and the section was not committed:

.. code-block:: text

   try 1  moves while incremental global routing was open, then repair_design:
          [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   try 2  moves legalised and routed (global_route -end_incremental, then -start_incremental again),
          parasitics estimated from placement; repair_design passed, then repair_timing -setup:
          [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The committed ECO without the moves then stopped on the same error in ``repair_timing -setup``, after ``repair_design`` had passed (75 cells resized, 41 buffers), so the moves were not its only cause.
The ECO of the earlier placement had passed the same step twice, on a database whose port nets were not do-not-touch and with one early-sink delay buffer instead of this round's 138.

Two more tries, each the committed ECO with one change, isolated one difference each; neither change was committed:

.. code-block:: text

   port nets' do-not-touch cleared at the start (642 nets):
          repair_design found 201 slew violations (75 cells resized, 110 buffers), then
          repair_timing -setup: [ERROR GRT-0703]
   no early-sink delay buffers (copy cut after setup repair):
          repair_design as in the committed round, then repair_timing -setup: [ERROR GRT-0703]
   setup repair without buffering (repair_timing -setup ... -skip_buffering; copy cut after hold repair):
          repair_design as in the committed round, then repair_timing -setup: [ERROR GRT-0703]

So neither the do-not-touch marks nor the early-sink buffers alone cause it, and setup repair stops on it even when it may not buffer.
A fourth copy, cut after hold repair, opened no incremental global routing at all, and every repair step ran:

.. code-block:: text

   repair_design: 132 slew violations, 75 cells resized, 41 buffers
   repair_timing -setup: worst setup slack +12.0 ps afterwards (on sign-off's extraction and placement estimates)
   repair_timing -hold in func: 284 endpoints, 257 hold buffers; in shift: 22 endpoints, 64 hold buffers
   worst hold slack +6.0 ps afterwards

So the error comes from setup repair while incremental global routing is open.
The error names no net.
The global router starts its incremental mode from the guides stored in the routed database, and a net whose stored guides do not reach one of its pins' access points would give this error when setup repair asks for that net's route; that is a reading of the message, not a finding.

Repair before incremental global routing
----------------------------------------

The ECO (``flow/eat_top/final_eco.tcl``) now makes every edit and repair first, legalises, and only then opens incremental global routing.
The router learns only of nets that change while it is open, so each net that the repairs made is made again with its name, type and pins, and every new, resized or moved cell, and every cell on a net whose pins changed, is moved by one site and back.
A first try with only the moves left 520 new nets without guides, and the guide check stopped it (FLW-0067), as it must.

The round with both (started from the same database and extraction, 12 threads) ran every repair as in the copy above, handed 520 new nets and 2,258 cells to the router, passed the guide check and removed the wires of all 85,764 routed nets:

.. code-block:: text

   [INFO FLW-0093] 520 new nets handed to incremental global routing
   [INFO FLW-0092] 2258 cells of the changes handed to incremental global routing
   [INFO FLW-0060] ECO: 674 cells added, resized or moved, 1216 nets to route again
   [INFO FLW-0068] ECO: the wires of all 85764 routed nets removed

Before routing, on sign-off's extraction and placement estimates for the new wires, setup read +12.0 ps and hold +6.0 ps.
Its detailed route (about 80 minutes at 12 threads in earlier rounds) had not finished when this record was written, so the round's routed figures are not known.

Not done
--------

- The first ECO round's detailed route had not finished; its second round, its flavour ECO, its GDS after the ECO and ``signoff run`` on it did not run, so ``make signoff`` has still not run end to end, and the project's own checks over both levels were not run on this routing.
- Spreading the port buffers over several columns is still not judged at global route, and moving the worst ones in the ECO could not be tried past the router's error.
