Slice: third pass to GDS and SIGNOFF PASS
=========================================

We took the slice from its placed database of the second pass (RTL of commit 570b7ae) through the clock tree, repair, global and detailed route, fill, extraction, one ECO, GDS and a full ``signoff run``.
The clock-tree stage is that of commit 6bcb1d6 and the ECO that of commit 73850d3.
All stages ran with 8 threads.

.. image:: eat_slice_route_third.png
   :width: 320

The routed slice after the ECO (the picture was drawn before the reroute of one clock net).

Clock detour round the line buffer
----------------------------------

The second pass showed that clock nets between the line buffer's west side and the strip east of it are routed round the SRAM's south end, about twice as long as placement estimates them, so the strip's registers were clocked up to 60 ps late at FF on the global routes.
The tree builder centres its tree on the line buffer's west edge, so such nets occur at several levels: the port net itself (the clock pin is on the east edge at mid height, inside the strip), the trunk into the gated groups of ``u_input`` whose gates stand in the strip, and leaf-level nets of the register tree.

The clock-tree stage now legalises the tree builder's buffers, finds every clock net from the port down whose driver and some loads lie on opposite sides of the line buffer, and hands those loads to a twin of the driver placed just below the line buffer (a buffer where the driver is the port); where all of a driver's loads are across, the driver itself moves there.
From any point below the line buffer the placement estimate equals the routed length to either side, so leaf balancing then sees the detour.
In this run 15 nets were split this way and 76 loads moved.

- Leaf balancing now aims at 286.7 ps at SS (253.0 ps before, on estimates that missed the detour) and added 1,157 delay buffers (407 before).
  Arrivals at the 6,607 register and SRAM clock pins spread 15.2 ps at SS on placement estimates (16.9 ps before).
- A probe script (not kept in the repository) that read the arrivals at FF on the global routes, with the routes as parasitics, found 192 to 221 ps over all registers, 194 to 221 ps in the strip; the second pass read 174 to 242 ps, and its strip was the late end.

Hold margin
-----------

With the clock detour in the estimates, hold repair at a 15 ps margin still inserted 5,393 buffers, 2,376 of them on shift links (QN to SI between neighbouring flops, which have 17 ps of slack at FF when they share a leaf, after the SDC's 10 ps of hold uncertainty).
The margin of repair and global route is now 8 ps (5 ps kept for flat timing and 3 for the estimates), and the ECO on extracted wires keeps 7 ps: 2,803 hold buffers at repair and 131 at global route.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - clock tree and repair
     - +38.5
     - +7.4
     - 2,803 hold buffers, 10,133 um2
   * - global route, before repair
     - -4.7
     - -1.0
     - 4 min 10 s
   * - global route, after repair
     - +23.0
     - +6.3
     - 0 overflow, 131 more hold buffers, 10,145 um2; SLVT 26.3% of cells
   * - detailed route
     -
     -
     - 0 violations after 7 iterations (17,627, 3,977, 3,462, 536, 178, 7, 0), 0 antenna violations, 48.5 min
   * - fill and extraction (flow)
     - +0.4
     - +4.7
     - 69 pins over the 320 ps slew limit, worst 349.6 ps, in ``u_input``
   * - ECO (flow extraction)
     - +13.6
     - +5.2
     - 11 buffers on 14 slew nets, 10 hold buffers, 714 SLVT cells to LVT (SLVT 24.5%); 2,418 nets routed again; 1 short left
   * - sign-off on the ECO (``build/signoff/eat_slice_full3``)
     - +13.6 (SS)
     - +5.2 (FF)
     - the one short; 0 DRC; static drop 0.20%; clock skew 35.0 ps
   * - reroute of the short's net
     - +13.5
     - +5.2
     - 0 violations after seven iterations, 30 min at 6 threads
   * - sign-off after the reroute (``build/signoff/eat_slice_full6``)
     - +13.5 (SS)
     - +5.2 (FF)
     - SIGNOFF PASS

The detailed route took 48.5 minutes to zero violations, where the second pass had 148 after 27 iterations of up to 15 minutes each: with the clock branch into the strip no longer doubled back and about 2,100 fewer hold buffers, iteration 3 already had 536 violations (1,553 in the second pass).

ECO
---

The ECO removes fill, repairs slew, setup and hold on the flow's extraction, swaps SLVT cells with at least 100 ps of setup slack to their LVT twins until SLVT is 24.5% of the cells, legalises, routes again every net whose cells changed together with the nets of the cells within a micron of them, and fills again.
Its detailed route left one short on M4 between ``clknet_0_u_input\/g_buffer\[1\].g_quarter\[0\].gated_clk`` and the line buffer's west edge (x = 77.058 um), which the router kept through its last 30 iterations.
The net is the gated group's first tree net, which runs down beside the line buffer to the drivers that the clock-tree stage put below it.
A second ECO round that routes such nets again from their guides was added and started; its detailed route first went back to 2,745 violations for the 968 nets it routed again, reached one violation on the same net at y = 80.2 um, and was stopped after 40 minutes when its re-route of that net restarted the router's whole-block passes at six minutes an iteration.
That round was later taken out of the ECO again, since the reroute stage below does the same job and has been seen to end.
The first sign-off run below is on the first ECO's database, the last on the rerouted one.

A stage of its own, ``make slice-reroute`` (``flow/eat_slice/reroute.tcl``), then took the first ECO's database, removed the wires of the nets that the ECO's router report names (the one clock net), took that net's non-default rule off, removed the fill, ran the router, filled again and extracted.
Run on the routed block, the router's first iteration passes over the whole block: it found 204 violations (87 M1 and 104 M2 spacing, which sign-off's routing check had not reported on the same database) and reached zero after seven iterations (204, 192, 191, 4, 2, 2, 0), 30 minutes at 6 threads, with 0 antenna violations.
A first reroute run with the fill left in place held 191 violations after two iterations and was stopped; the stage now removes the fill first.
After the reroute the flow's extraction reads setup +13.5 ps and hold +5.2 ps.

Cell shares and utilisation
---------------------------

``make cell-shares`` on the ECO's database: SLVT 24.5% (9,602 of 39,194 cells), hold buffers 3.9% of cell area (2,944 buffers), utilisation 56.9% (54% at placement, the target).
Before this pass the script counted only hold buffers whose full name began with ``hold``, which missed the 1,433 that repair put inside modules; it now reads the last part of the name, and its bad case has one such buffer.

Sign-off
--------

``signoff run signoff/eat_slice.toml`` in full, first on the first ECO's database and GDS (``build/signoff/eat_slice_full3``):

.. code-block:: text

   FAIL  structure    7 of 8 items passed, 41 s
           fail pending/*: nothing fails under the pending row eat_slice:structure: remove the row
   FAIL  electrical   13 of 14 items passed, 111 s
           fail pending/*: nothing fails under the pending row eat_slice:electrical: remove the row
   FAIL  slack        36 of 37 items passed, 114 s
           fail pending/*: nothing fails under the pending row eat_slice:slack: remove the row
   OPEN  routing      5 of 6 items passed, 643 s
           fail rules/Short/M4: 1 in .../routing/violations.txt: clknet_0_u_input/g_buffer[1].g_quarter[0].gated_clk
           and inst:u_line_buffer/u_rows/u_macro at 77.067 70.668 um
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL eat_slice (not signed off): 23 passed; failed: structure, slack, electrical; open: routing, record

The three failures were pending rows that nothing failed under any more, and were removed.
A second full run with ``--record`` (``build/signoff/eat_slice_full4``) wrote the record row and ended ``SIGNOFF OPEN`` on the short alone.
On the rerouted database a third full run with ``--record`` (``build/signoff/eat_slice_full5``) wrote the record row again and failed only on the routing row that nothing failed under; with that row removed, the fourth (``build/signoff/eat_slice_full6``, 12 min 43 s) ended:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS eat_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Sign-off's figures in that run: setup slack +13.5 ps at SS, +130.6 at TT, +190.1 at FF in both modes; hold slack +16.9 ps at SS, +9.9 at TT, +5.2 at FF; mean clock arrival 281.6 ps at SS and clock skew 35.3 ps; port skew 20.5 ps; static drop 0.20% (1.42 mV); 32.2 mW; 39,194 placed cells and 57.3% utilisation by sign-off's count; 0 DRC and 0 router violations.
The slack paths that touch the SRAMs are estimates on their typical-only views.

Not done in this pass
---------------------

- The views of the routed slice were written from its database before the ECO (the top's third pass reads them); they have not been written again from the signed-off database.
- Flat timing, the clock measurement over both levels, the scan flush of the routed netlists and the static drop in shift mode, which need the routed top.
