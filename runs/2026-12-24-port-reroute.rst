Port wires routed again on the routed top (stopped)
===================================================

This run follows ``runs/2026-12-24-flat-walk-port.rst``. Its aim was the row ``eat_top:electrical``: three west input buffers over the 0.32 ns slew limit on sign-off's extraction of the routed top (``build/signoff/eat_top``).
The final database, netlist, extraction and GDS are unchanged by it, so every sign-off and own-check figure of that record still stands.

The port wires
--------------

Read from ``build/eat_top/final.def`` (the database after the second flavour ECO):

- The three failing nets leave their M6 pins at the west edge, run down the 2.16 um strip between the die edge and the slice on M5 and M3 to the channel between the west slices, cross the slice's width on M4 in the channel, and reach their buffers at the spine's edge along M3, M4 and M5 in the spine: ``in_data[243]`` runs 192.8 um to a buffer 128.0 um away, ``in_data[214]`` 187.9 um for 128.7, ``in_data[32]`` 178.3 um for 129.9.
  The global router's guides kept in the database take these paths for ``in_data[243]`` and ``in_data[32]`` (those of ``in_data[214]`` were not read); the detailed router followed them.
- Of the 919 nets between a port and one cell, 346 are more than 10 um longer than the straight line, up to 131.5 um (``in_data[223]``). Length alone does not decide the slew: ``in_data[223]`` reads 286 ps.
- Most M6 tracks over the slices are free: 135 signal wires cross x = 60 um on M6 between y = 140 and 200 um, out of about 940 tracks less the power straps.
- Two of the three failing pins lie in a routing cell row that an M6 power strap crosses (``in_data[243]`` at y = 191.312 um beside the VDD strap at 191.241; ``in_data[32]`` at 146.192 beside the one at 145.929); ``in_data[214]`` does not. Why the global router leaves M6 for these nets was not found.

Slew at the port buffers on sign-off's SS extraction, read in OpenROAD on the final database (``get_property slew_max`` on the buffer's input):

.. code-block:: text

   in_data[243]  input160/A  384.1 ps
   in_data[32]   input182/A  352.1 ps
   in_data[214]  input128/A  346.5 ps
   in_data[45]   input196/A  306.0 ps
   in_data[71]   input225/A  304.8 ps
   in_data[164]  input72/A   296.8 ps
   ... 13 nets above 288 ps (10% below the limit)

The stage
---------

``flow/eat_top/final_reroute.tcl`` (``make top-final-reroute``) takes every input port net whose slew on sign-off's extraction comes within 10% of the limit (13 nets; their setup slack 146 to 239 ps and hold slack 52 to 110 ps at the start), removes its wire, and gives it guides of its own: a band of three routing-cell rows on M6 and M7 from the pin straight to the buffer, and M1 to M7 in three columns at the buffer.
Every other wire is kept and the router routes the nets that have none. Nothing is placed or resized.
It ran by its recipe at 8 threads, outside ``make`` because the RTL's changed digest would have started the top again from synthesis.

.. list-table::
   :header-rows: 1

   * - Try
     - Result
   * - 1, fillers in place
     - the router's first iteration stopped 35 minutes in on a pin without access point (DRT-1231), ``g_ingress[0].u_fifo/g_entry[1].first_data[110]$_DFF_P_/SE``, on the untouched scan enable net ``net11640``, with 483 violations counted at 60%; stopped to take the fillers out
   * - 2, fillers removed for the route
     - the same violations at the same points and the same DRT-1231; the retry cleared ``net11640``'s wire and started again in the same session, which kept the first attempt's 483 violations; iteration 0 ended with 1,247 violations after 42 minutes and iteration 1 stood at 1,131 after 17 more; stopped, since at that rate it would not end in this session
   * - 3, commit ``23bca35``: ``REROUTE_CLEAR=net11640`` clears that net before the first attempt, with a violation report after each iteration
     - no DRT-1231; iteration 0 ended with 764 violations after 39 minutes (no report is written for it), iteration 1 with 532 after 35 more. Its report (``build/eat_top/reports/12_reroute_drc.rpt-1.rpt``): 477 metal spacing on M1 and M2 and 55 cut spacing on V6; 416 of the 532 name a clock net against a neighbour or a rail, spread over the whole die (x from 3 to 198 um, y from 4 to 334 um); 55 name the cleared nets ``in_hdr[23]`` and ``in_data[32]``. Stopped
   * - 4, as 3, and every routed net's non-default rule removed before the route (236 nets carry the tree builder's double-spacing rules; the global router had disabled them on nine nets to ease congestion, GRT-0273)
     - 90 violations at 20% of iteration 0 where tries 1 to 3 had 267, and 130 at 60% where they had 483 to 489; still running when this record was written, and it cannot reach a routed top, its sign-off and the own checks in this session

Open
----

- ``eat_top:electrical`` stays open with the figures of the earlier record.
- The incremental route is slow on this top: each iteration takes 30 to 40 minutes at 8 threads for 13 nets. Most of the violations that it met came from the clock nets' double-spacing rules judged on kept wires; try 4 removes those rules, and how many violations remain at its end is not known.
- The next step: ``make top-final-reroute`` with ``REROUTE_CLEAR=net11640`` to its end (by its recipe while the RTL digest would restart the flow), then the GDS, ``signoff run`` in full and the own checks.
- A pin without access point on an untouched net stopped the router once more (``g_ingress[0].u_fifo/g_entry[1].first_data[110]$_DFF_P_/SE``, a scan enable pin reached on M2). Its net, ``net11640``, had only two M1-to-M2 vias for 23 scan enable pins, which reach their M2 pin shapes directly. Why that pin lost its access point was not found.
- The full route from guides (``make top-final-eco``'s way) took 137 minutes at 12 threads and changes every wire, so it was not started in this session.

Follow-up
---------

Try 4's settings were run again from the start and ended with 0 violations; that run, its hold repair and its sign-off are recorded in ``runs/2026-12-25-port-reroute-hold.rst``.
