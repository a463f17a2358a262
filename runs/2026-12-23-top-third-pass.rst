Top: third pass through global route, detailed route started
============================================================

We ran the top with the flow of commit e42489a: each west or east port's buffer moved to the spine's edge on its side after global placement, and the H-tree's trunk and tap buffers in SLVT.
Synthesis, floorplan, power grid and scan came out as in the second pass (same netlist), so the run restarted at placement.
The clock tree and global route ran twice: first on slice views from the slice's global route, then, once the slice had been routed, on views written from its routed and extracted database before its ECO (``runs/2026-12-23-slice-third-pass.rst``).
The figures below are from the second of these, and every clock figure is a clock-tree stage estimate on those views.
Placement and the clock tree ran with 4 threads, global and detailed route with 8.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
     - Notes
   * - placement
     - +11.4 / 0
     - -21.3
     - 454 port buffers moved to the spine's edges; 88,352 um2
   * - H-tree, clock tree and scan
     - +7.2
     - -17.1
     - taps 199.4 to 200.1 ps at SS before balancing, 262.4 to 263.3 after; 322 delay buffers
   * - global route, before repair
     - -102.4
     - -19.2
     -
   * - global route, after repair
     - -1.7 / -1.7
     - +7.3
     - 559 hold buffers, 90,039 um2
   * - detailed route, iterations 0 to 2
     -
     -
     - 28,888, 3,341 and 2,138 violations, 32, 42 and 25 min (30,039 after iteration 0 in the second pass)

Clock
-----

The slice view's clock paths run from 228.6 to 274.6 ps at SS.
With the taps at 262.4 to 263.3 ps the slices' registers arrive at about 491 to 538 ps, and the spine's 3,450 sinks at 462.2 to 568.3 ps after balancing (group means 503.2 to 526.8 ps against 512.9).
That puts insertion at about 568 ps against 595 and skew over both levels at about 106 ps against 100; the spread inside the spine's groups, not the taps or the slices, sets the skew.
In LVT the same H-tree put the taps at 316 to 317 ps.

Egress
------

With the port buffers at the spine's edges, global route before repair read -102.4 ps instead of -361.4 ps, and after repair -1.7 ps instead of -148.6 ps.

Detailed route
--------------

The router ran with 8 threads beside the slice's sign-off and ECO runs, at a peak of 28 GB.
After iteration 2, most of the 2,138 violations were end-of-line keep-outs and rechecks on M2 (759), spacing and rechecks on M3 (556), and cut spacing on V3 to V6 (154).
It was still running when this record was written, and a run of the router ends with the session, so its later figures are not kept.

Not done in this pass
---------------------

- Detailed routing to the end, fill, GDS and sign-off of the top.
- The views of the slice after its ECO.
- The clock measurement over both levels, flat timing and the scan flush of the routed netlists.
