make signoff for the RTL whose joins match the set
==================================================

The slice joined a miss-table entry on K alone, although K leaves out VPN[7:2], so two pages of one slice a multiple of four pages apart shared one walk and left with one translation.
The join compares now take the set as well (``rtl/eat_slice_input.sv``, commit ``088608f``), and ``+test=stalled`` ends with 24 rounds of such page pairs, which fail on the RTL before the change (104 errors) and pass on the new one.
Both levels must therefore be laid out again, and this record covers that run of ``make signoff`` in a clean clone (``/var/cache/ms19``, build folder ``/var/cache/ms19-build``).
The build folder of the earlier layouts was lost with the machine, so every stage started from an empty folder.

Side-by-side levels
-------------------

``make signoff`` used to finish the slice, with its ECO and views, before the top's synthesis, so the top could not be routed within one working session.
It now runs in two phases, each a ``make -j2`` of a slice side and a top side:

- the slice's route and final stage beside the top's synthesis and placement, which read views written from the slice's global route (``make slice-early-views``);
- the slice's ECO and final views beside the top's clock tree, global and detailed route, which read views of the routed slice before its ECO (``make slice-routed-views``).

The top's ECO rounds and both sign-off runs read the slice's final views, as before.
The top side never refreshes the slice's stage digests (``make -o``), so the two sides cannot race on them.

The first try had the top's clock tree read the early views too.
Their clock paths at SS are later than the routed slice's, and the top's tree balances its taps to their mean:

.. list-table::
   :header-rows: 1

   * - Slice view
     - Shortest clock path (ps)
     - Longest (ps)
     - Mean (ps)
   * - global route (early)
     - 272.2
     - 308.8
     - 290.5
   * - route, before the ECO (routed)
     - 256.1
     - 301.2
     - 278.7

The run was stopped once the slice's final stage had ended and before its ECO changed the database, the clock tree stage of the top was moved to the routed views, and ``make signoff`` started again from its stamps and digests.
The top's tree, global route and the first 5 minutes of its detailed route were built again; nothing of the slice was.
The early and routed abstracts (LEF) are identical, since the slice's grid already occupies M1 to M5 at global route.

Slice
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - synthesis
     -
     -
     - 34,421 cells (34,796 before the change), 130 s
   * - timing repair
     - +22.5
     - +3.6
     - 5.6 min
   * - global route
     - +1.1
     - +7.4
     - 6.5 min at 12 threads
   * - detailed route
     -
     -
     - 0 violations after 14 iterations (18,659, 4,193, 3,579, 593, 255, 152, 131, 128, 95, 88, 36, 22, 22, 0), 92.4 min at 6 threads beside the top
   * - fill and extraction (flow)
     - -15.3
     - +2.0
     - 10,223 um2, 58%
   * - ECO on sign-off's extraction
     - +8.8
     - +6.0
     - 14 slew buffers, 9 cells resized, 1 cloned, 11 hold buffers, 1,171 SLVT cells to LVT (SLVT 9,841 of 40,171 cells, 24.5%), 3,103 nets routed again; the route was started again once for a pin without access (FLW-0061) and stopped at its 20-iteration limit with 1,284 violations, most of them M1 and M2 spacing and shorts on clock nets, against leaf delay cells and the supply
   * - reroute of the nets in violation
     - +2.6
     - +2.7
     - 0 violations after eight iterations (5,931, 677, 520, 71, 12, 6, 6, 0), 37.9 min at 4 threads with the fill taken out and the clock nets' non-default rules removed; 12 pins over the 320 ps slew limit on the flow's extraction, up to 360.7 ps, all on one net of ``u_input`` (``net7325``, a BUFx6f wire buffer with 13 loads)

The ECO's own slew repair ran on wire-load estimates (EST-0027), as it does in every ECO round, and found 17 nets on sign-off's extraction, the worst at 336 ps; the net above was among them and came out of the ECO's routing slower.
The final views put the slice's clock paths at 260.7 to 308.8 ps, 6 ps later on the mean than the routed views that the top's tree was balanced to.

Top
---

The top synthesises to 74,951 cells, as before, since only the slice's RTL changed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - placement (early views)
     -
     - -48.5
     - 18.8 min at 8 threads beside the slice's route
   * - clock tree (routed views)
     -
     - +1.0
     - taps 234.2 to 234.8 ps, slices' mean 513.1 ps, spine mean 520.3 ps, 346 clock delay buffers; 9.9 min
   * - global route, after repair
     - -1.7
     - +9.0
     - 89,692 um2, 82%; 32.2 min
   * - detailed route
     -
     -
     - 0 violations after seven iterations (28,649, 3,239, 2,072, 85, 6, 6, 0), 115.4 min at 12 threads
   * - fill and extraction (flow)
     - +40.4
     - -49.1
     - 2.1 min; the layout of the RTL before the change read +41.3 and -49.3 here

The slice's sign-off run, started by hand with the recipe's own target beside the top's first ECO round (``make build/signoff_steps/signoff_slice SIGNOFF_CORES=3``), fails on that net:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 604 s
           fail slew/func/SS: 12 pins over; worst u_input/_5938_/B 0.3601 ns (at most 0.32), u_input/_6369_/B 0.3599 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 604 s
   SIGNOFF FAIL eat_slice (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Every other item passed, among them drc, lvs, equiv, gatesim, mutants and ir, with power 32.7 mW; the lock check passed.
Setup is +2.6 ps at SS and hold +2.7 ps at FF (+3.6 ps at SS, +6.4 ps at TT).
The earlier slice had +3.4 and +5.3 ps.
The net is driven by a wire buffer of the placement's repair (``wire7325``, BUFx6f) with 13 loads, the compare inputs of one tag bit.
The ECO's slew repair works on wire-load estimates (EST-0027) and left it, so it needs a repair of its own on sign-off's extraction before the recipe can pass the slice's sign-off.

Where the run stands
--------------------

When this record was written, the recipe was in the top's first ECO round (its sign-off extraction), and the slice's sign-off run had been started by hand with the recipe's own target (``make build/signoff_steps/signoff_slice``), beside it.
Not run on these layouts: the top's ECO rounds, the top's sign-off, the flat hold flavour ECO, the flat timing, the clock tree report, the scan flush, the four-state reset check on the netlists, shift-mode IR drop, the cell shares and ``make views``.
With the build folder kept, ``make signoff`` goes on from the step that it was in; without it, it starts again from the slice.
The recipe runs the slice's sign-off after the top's hold round, and it will stop there until the slew of that net is repaired.
A repair that runs the slice's ECO step again would renew its stamp and with it every round of the top, so it must be a stage of its own.
