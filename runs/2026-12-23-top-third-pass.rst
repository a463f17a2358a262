Top: third pass to GDS and a first sign-off run
==============================================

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
   * - detailed route
     -
     -
     - 0 violations after 7 iterations (28,888, 3,341, 2,138, 47, 4, 4, 0), 136 min; 0 antenna violations
   * - final (flow extraction)
     - +62.3
     - -43.2
     - no top ECO yet; GDS written with the slice's GDS from its first ECO
   * - sign-off without drc (``build/signoff/eat_top_layout1``)
     - -25.6 (SS)
     - -373.7 (shift, SS)
     - FAIL; see below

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

The router ran with 8 threads beside the slice's sign-off and ECO runs, at a peak of 28 GB, and ended with no violation after seven iterations.
After iteration 2, most of the 2,138 violations had been end-of-line keep-outs and rechecks on M2 (759), spacing and rechecks on M3 (556), and cut spacing on V3 to V6 (154).
The top's ECO stage found nothing to route again, and the final stage wrote the GDS.
The slice GDS merged into it was that of the slice's first ECO (before the reroute of one clock net), and the slice views were written before that ECO.

Sign-off
--------

``signoff run signoff/eat_top.toml --only`` every layout, logic and timing check but drc and the function checks (``build/signoff/eat_top_layout1``, 17 min).
Its first try stopped in equivalence: the H-tree gives each buffer and the net it drives one name, which Verilog cannot hold, so the final stage now renames such nets (13) and the run was repeated on the new netlist and GDS.

.. code-block:: text

   OPEN  size         fail cells: 69922 cells (at most 45000)
   FAIL  structure    fail unread_input: 90 unread inputs not listed: in_hdr[78], ...
   FAIL  crossings    fail unlisted/func: 763 crossings with no [[crossing]] entry
   ERROR power        the workload test=workload fails on the final netlist: in_ready, walk_req_valid or walk_rsp_ready
                      high during core reset
   ERROR ir           (same)
   FAIL  electrical   slew/func/SS: 129 pins over; worst wire8121/A 0.4469 ns (at most 0.32)
   FAIL  slack        setup/func/SS: -0.02555 ns, out_data[327] register to an ingress FIFO clock-gate enable; 9 endpoints
                      output_setup/func/SS: -0.022146 ns to out_data[238]; 5 endpoints
                      hold/func/FF: -0.00963 ns, in_hdr[32] to u_ingress/u_port/spare_data[288]; 16 endpoints
                      hold/shift/SS: -0.37367 ns, u_apb_bridge/request to u_request_sync/first; 58 endpoints
   FAIL  equiv        32 of 1482 macro inputs differ from the synthesised netlist: u_slice3/scan_in[0], ...
   FAIL  clocks       slew/func/TT: 114.44 ps (at most 60) at u_ingress/u_port/spare_data[67]/CLK
   FAIL  levels       eat_slice: build/signoff/eat_slice_full5/report.json says FAIL
   SIGNOFF FAIL eat_top (not signed off)

Placement, grid, parasitics, corners, macros, LVS, routing, exceptions, constrained and sdc passed.
The 90 unread inputs are the reserved header bits 95:78, the ignored walk-response bits 127:68 and APB write data above the 20-bit invalidation PASID, and are now listed under ``[[allow]]``; the crossings are the APB handshake (two synchronisers, held data qualified by them) and the two resets, now listed under ``[[crossing]]``.
A rerun of those two checks alone (``build/signoff/eat_top_crossings``) passed both.
The levels failure read the slice's run before its reroute; the slice's last run passes.
The other failures stand in ``signoff/pending``; the top has had no ECO, and drc has not been run.

Not done in this pass
---------------------

- A top ECO for hold, setup and slew on the routed top, and sign-off's drc.
- The views of the signed-off slice, and the top run on them.
- The clock measurement over both levels, flat timing, the scan flush of the routed netlists and the static drop in shift mode.
