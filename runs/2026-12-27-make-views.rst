Top sign-off, project checks and make views on the layouts of make signoff
==========================================================================

This run goes on from ``runs/2026-12-26-make-signoff-second.rst`` in the same clone (``/var/cache/ms20``, build folder ``/var/cache/ms20-build``), whose stamps stood up to the flat hold flavour ECO (``build/signoff_steps/top_flat_vt``).
The clone was at ``24d7a42``, whose flow and constraints are those of ``18e332a``.
We started ``make views THREADS=10 SLICE_THREADS=5 SIGNOFF_CORES=10``: every stage before the top's sign-off was up to date, so the recipe ran the top's sign-off, then ``make -j4 -k layout-checks``, then ``make -j3 views-files``.

Top sign-off
------------

``signoff run signoff/eat_top.toml -j 10`` took 53 minutes, most of it in drc (3,154 s):

.. code-block:: text

   OPEN  size         1 of 2 items passed, 53 s
           fail cells: 69873 cells (at most 45000), buffers and ties aside; 30000 planned [open: ...]
   PASS  electrical   13 of 13 items passed, 639 s
   PASS  slack        42 of 42 items passed, 653 s
   PASS  ir           2 of 2 items passed, 1582 s
   PASS  clocks       16 of 16 items passed, 1741 s
   PASS  rtl          7 of 7 items passed, 1876 s
           note: not a full proof: 18 of 70916 compare points rest on 20000 random cycles (...)
   PASS  drc          3 of 3 items passed, 3154 s
           note: the deck ran on 232 of the die's 1156 windows; --seed draws others
   SIGNOFF OPEN eat_top (not signed off): 29 passed; open: size; not applicable: frozen, antenna, rebuilt, faults

Figures from its report:

- setup at SS +10.8 ps at an output (``u_egress/read_pointer`` to ``out_data[48]``) and +16.9 ps between registers (into a clock gate's enable in ``g_ingress[0].u_fifo``); +117.7 ps at TT, +164.9 ps at FF;
- hold +7.3 ps at SS, +9.3 ps at TT, +6.0 ps at FF (``u_ingress/u_port/out_data[42]`` to ``g_ingress[0].u_fifo``), the same in shift; output hold +37.2 ps least;
- no pin over its slew or capacitance limit; the worst slew 0.300 ns at SS (``u_walk_queue/_4853_/Y``) against 0.32 ns;
- port registers of ``clk`` within 23.1 ps of their mean at SS (at most 50 ps), the clock pins' slew 39.5 ps at TT;
- 176.1 mW on the workload at TT, and static IR drop 1.20% on VDD and 1.09% on VSS against 2% (estimates, since the walk-cache SRAMs' power is only what their views state);
- cell area 15,207 um2, 891,840 um of wire.

Project checks
--------------

``make -j4 -k layout-checks`` took 39 minutes beside nothing else, and every check passed.

- ``make flat-timing`` (both netlists, sign-off's extraction read for each slice copy): setup +6.8 ps at SS and +147.0 ps at FF in func; hold +3.2 ps least at FF (``g_ingress[1].u_fifo/cmd_data[71]`` into ``u_slice1``), and into ``u_slice0`` +3.8 ps, ``u_slice2`` +18.0 ps, ``u_slice3`` +12.4 ps; out of the slices +25.3 ps least; hold inside a slice +9.3 ps at SS; shift gives the same hold figures.
- ``make clock-tree``: at SS, taps within 5.7 ps, skew 87.2 ps, insertion 539.5 ps; at FF, taps within 5.5 ps, skew 78.4 ps, insertion 355.2 ps; PASS.
- ``make scan-shift``: 32 chains of 1,543 to 1,545 flops (0.13% apart), 49,399 flops on the chains and as many scan flops in the netlists, each chain flushed; PASS.
- ``make xcheck-layout``: no output unknown at any of 400 edges of ``clk`` after reset on the two netlists; PASS.
- ``make ir-drop-shift``: slice 0.037% on VDD and 0.053% on VSS at 6.66 mW; ``make ir-drop-shift-top``: 0.213% and 0.219% at 40.94 mW (13.50 mW of cells, 27.44 mW of slice and SRAM loads); PASS.
- ``make cell-shares`` on both final databases: slice SLVT 24.5% (9,841 of 40,212), hold-buffer area 4.1%; top SLVT 18.8% (16,923 of 89,815), hold-buffer area 3.6% (7,574 buffers, 552.30 of 15,206.56 um2); PASS. Utilisation, a note of the script: slice 58.0% (54.2% at placement, ``reports/5_place_summary.txt``), top 81.9% with the slices counted as macros.

The clock tree report also gives the parts of the tree, which the specification budgets under Clocking:

.. code-block:: text

   slow: NOTE  u_slice0  tap  217.4, inside  279.3 to  316.8, 6607 sinks
   slow: NOTE  spine      452.3 to  536.9, mean -30.1 against the slices' mean, 22881 sinks
   fast: NOTE  spine      276.8 to  355.2, mean -32.3 against the slices' mean, 22881 sinks

The taps (217 to 223 ps against 250) and the whole tree meet their budgets, but the slice's sinks lie up to 316.8 ps behind its tap against 300 ps, with a spread of 37.5 ps against 40, and the spine's sinks are on average 30.1 ps earlier than the slices' against 20 ps.
The slice's tree came out of its tree builder at a mean of 312.0 ps (``build/eat_slice/reports/6_cts_clock.txt``), where the layout of the RTL before the join change had a mean arrival of 282.9 ps in its sign-off; we have not traced the difference.
The spine's tree is balanced by ``flow/eat_top/balance.tcl`` to the slice's timing views, which count the mean of the shortest and longest clock path; the flat figures above count every sink.
Both misses stand in ``signoff/pending`` (``clock_budgets``); the flat timing passes across every boundary with them.

Views
-----

``make views-files`` wrote the top's LEF (335.34 um square, 1,012 signal pins on M4 to M7, VDD on 26 and VSS on 27 M9 straps) and its three Liberty views, each in a session of its own corner, and the four stand-alone SDCs, each read again in sta on its level's netlist and SS extraction (``HAND-OFF SDC PASS``).
It then stopped at its first copy: ``cp build/eat_top/final.gds build/eat_slice/final.gds build/views/`` gave ``cp: will not overwrite just-created 'build/views/final.gds'``, since both files are named ``final.gds``.
The recipe now copies them as ``eat_top.gds`` and ``eat_slice.gds`` (``344fc46``), and we ran ``make views THREADS=8 SLICE_THREADS=5 SIGNOFF_CORES=10`` again on that commit (63 minutes, beside the top's record run below).
Every stamp stood, so it ran the layout checks again, with the same figures and verdicts, and then ``make views-files``, which found the views and SDCs up to date and copied the rest: ``build/views`` holds ``eat_top.gds`` and ``eat_slice.gds``, the LEF and three Liberty views of each level, both routed netlists, the SS, TT and FF extractions of each level, the four SDCs and ``clock_arrival.txt``.
The top's Liberty views differ by corner as they should (clock to ``out_data[48]`` from 953 ps at SS to 739 ps at TT and 615 ps at FF, first table entry).

The mean clock arrivals at the registers (``build/views/clock_arrival.txt``), which the integration notes give:

.. code-block:: text

   level      clock       SS      TT      FF
   eat_top    clk       470.6   356.4   292.9
   eat_top    pclk      468.9   343.2   269.6
   eat_slice  clk       315.8   237.7   195.3

Recorded figures
----------------

With the sign-off runs on their final layouts, we ran each once more with ``--record`` in folders of their own, so that ``runs/signoff.csv`` holds these layouts' figures: ``signoff run signoff/eat_slice.toml -j 5 --record --out build/signoff/eat_slice_record`` (24 minutes beside the top's checks) ended ``SIGNOFF PASS eat_slice``, and ``signoff run signoff/eat_top.toml -j 6 --record --out build/signoff/eat_top_record`` (87 minutes beside ``make views``, with drc the last to end) ended ``SIGNOFF OPEN eat_top`` on size alone, each with the figures above.
The earlier figures in that file came from the layouts of the RTL before the join change, and the record check had passed on them within its 2%.

Floorplan
---------

The slice's outline is 121.824 x 146.88 um (it was 122.256 um wide before the join change), so the top's die is 335.34 um square.
In ``build/eat_top/5_place.def`` the slices stand at x = 2.16 and 211.356 um and y = 14.856 and 173.568 um, which leaves channels of 11.832 um between the slice pairs and a spine of 87.372 um.
The specification's and the integration notes' outline figures follow these.

Picture
-------

``runs/eat_top_route_signoff.png`` is the final top, drawn in the clone by the two commands of ``make build/eat_top/eat_top_route.png`` (``flow/eat_top/picture.tcl``, then ``convert``), run by hand on ``build/eat_top/final.odb``.
