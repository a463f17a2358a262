make signoff from an empty build folder, with the slice's second ECO round
==========================================================================

The build folder of ``runs/2026-12-26-make-signoff.rst`` was lost with the machine, so we ran ``make signoff`` again from an empty folder in a clean clone (``/var/cache/ms20``, build folder ``/var/cache/ms20-build``), with ``THREADS=10 SLICE_THREADS=5 SIGNOFF_CORES=10``.
The clone started at ``6221bbe`` and took the flow changes below before the stages that they touch.

That run's slice had failed its sign-off on slew alone, on one net of ``u_input`` that its ECO had buffered (``net7325``, 12 pins up to 0.360 ns against 0.32 ns at SS).
The ECO buffers on estimates of the new wires, and the router then laid them longer.
The reroute of the nets that the ECO's router left in violation had also taken the slice's hold from +6.0 to +2.7 ps.
We added a second slice round (``make slice-eco2``, ``flow/eat_slice/eco2.tcl``) on sign-off's extraction of the rerouted slice:

- the driver of each net over its slew limit is resized, on the extracted wires, to the smallest size of its function and flavour that brings every pin within 10% of the limit;
- a net that no size mends has its farther half of loads split behind a buffer at their centre;
- endpoints below the ECO's hold margin (7 ps) get hold buffers, with 5 ps of setup kept;
- only the changed nets are routed again.

A trial of the script on the routed slice before its ECO (flow's extraction) found 32 pins on five nets, resized three drivers (two ``u_input`` tag registers from SDFHx1 to SDFHx2, one buffer), split two scan-enable nets of 71 and 95 loads, and added 11 hold buffers (hold +2.0 to +7.1 ps before the route); it was stopped in its route to keep memory for the build.

The slice's ECO now also drops the routed nets' non-default rules before its route, as the top's rounds do.
That did not help: its router again stopped at the 20-iteration limit, with 1,041 violations.
These are mostly end-of-line keep-out (435), metal spacing (258) and shorts (200) of signal nets against the VDD and VSS rails, not clock nets as we had read the earlier report, and the reroute again mended them.

Slice
-----

Every stage up to the reroute gave the same figures as the earlier run, and the route the same violation counts, at 5 threads in place of 6.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - detailed route
     -
     -
     - 0 violations after 14 iterations (18,659 to 0, as before), 88.8 min at 5 threads, mostly alone
   * - fill and extraction (flow)
     - -15.3
     - +2.0
     - 10,223 um2
   * - ECO on sign-off's extraction
     - +8.7
     - +2.9
     - 1,171 SLVT cells to LVT (24.5%), 3,103 nets routed again, the route started again once for a pin without access (FLW-0061), 1,041 violations at its limit; 84.7 min at 5 threads
   * - reroute of the nets in violation
     - +10.8
     - +1.5
     - 0 violations after nine iterations (5,705, 724, 506, 44, 14, 13, 13, 7, 0), 35.6 min; 10 pins of ``u_input/net7325`` over the slew limit, up to 344.4 ps
   * - second round (eco2)
     - +10.8
     - +6.5
     - 0 violations after seven iterations (1,095, 82, 53, 17, 17, 6, 0), 31.8 min; no pin over its slew limit on the flow's extraction, the worst of ``net7325`` at 90% of it; 10,230 um2

In the second round no size of the wire buffer ``u_input/wire7325`` (BUFx6f) mends its net, since the wire dominates: BUFx24 still leaves 103% of the limit.
The round therefore split 6 of its 12 loads behind ``slew_split_0``, and added 41 hold buffers (hold +1.5 to +7.1 ps before the route).

Top
---

The top's stages gave the same figures as in the earlier run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - placement (early views)
     - +29.9
     - -48.5
     - 88,041 um2, 80%; 11.8 min at 10 threads beside the slice's route
   * - clock tree (routed views)
     -
     -
     - taps 234.2 to 234.8 ps, slices' mean 513.1 ps, spine mean 520.3 ps, 346 clock delay buffers; 10.3 min
   * - global route, after repair
     - -1.7
     - +9.0
     - 89,692 um2, 82%; 36.5 min
   * - detailed route
     -
     -
     - 0 violations after seven iterations (28,649, 3,239, 2,072, 85, 6, 6, 0), 146.3 min at 10 threads
   * - fill and extraction (flow)
     - +40.4
     - -49.1
     - 89,692 um2

The top's detailed route held 25 to 31 GB and the slice's ECO, reroute and second round 15 to 18 GB each, against 47 GB on the machine.
With 2 GB left during the top's second iteration, we held the slice's side (``kill -STOP`` on its make) from the end of its reroute until the top's route had ended, 77 minutes.

Top ECO rounds
--------------

The recipe went on at the top's GDS and ECO rounds in a new session, with the build folder kept (the log of its first start ends at the first extraction of the top).
Each round timed the top on a ``signoff run --only parasitics`` extraction of the database in front of it (``build/signoff/eat_top_eco`` to ``eat_top_eco5``, about 7 minutes each at 10 cores).

- First ECO round: from setup -24.4 ps and hold -7.9 ps on sign-off's extraction, 15 delay buffers ahead of the APB tree (its mean from 103.2 to 488.7 ps against 500.3 ps at the core registers beside the bridge), 6 delay buffers ahead of early spine registers, 86 cells resized for slew, 69 for setup (60 of them flavour swaps), 157 hold buffers in func and 68 in shift; 428 cells added, resized or moved and 863 nets routed again, 0 violations after seven iterations (6,062, 299, 129, 3, 1, 1, 0). The flow's extraction then gave setup -8.9 ps and hold +5.2 ps.
- Second ECO round: its first two starts stopped with a segmentation fault in the global router's callback (``grt::GlobalRouter::addDirtyNet`` from ``odb::dbInst::swapMaster``) at the setup repair's first flavour swap. That round inserted no clock buffers, where the first had inserted 21 with ``insert_buffer``; we take it that those calls had loaded the router's netlist, which the callback needs, but did not trace it in the source. A placement estimate before the repairs did not help; opening and closing incremental global routing before them did, in a trial on the same database (setup from -8.5 to +12.1 ps), and ``flow/eat_top/final_eco.tcl`` now does so (``18e332a``). With it, the round resized 2 cells for slew, swapped 10 flavours for setup and added 12 hold buffers; 24 cells and 53 nets, 0 violations after four iterations (377, 29, 6, 0); setup +11.6 ps and hold +6.1 ps on the flow's extraction.
- Flavour round: 56 flavour swaps for setup, from -7.9 ps on sign-off's extraction to +5.0 ps, hold +6.1 ps; no driver swapped for slew, since the two input pins over the limit (``input150/A``, ``input181/A``) are driven by ports.
- Port reroute: 11 input port wires routed again on M6 from guides of their own, 0 violations after two iterations (22, 0); their slew fell from 288.7 to 333.7 ps to 86.4 to 97.8 ps on the flow's extraction, and the top's hold to -17.3 ps, with setup +9.4 ps.
- Second flavour round: 13 steps to slower flavours for hold (six input port buffers from L to R, the registers behind them, two AO21 from SL to R), taking hold on sign-off's extraction from -15.7 ps to -5.9 ps; no wire changed.
- Hold round: 5 hold buffers on the 7 endpoints below 6 ps, 10 nets routed again, 0 violations after three iterations (161, 4, 0), 55 minutes in all at 10 threads; setup +11.6 ps and hold +6.0 ps on the flow's extraction, 89,720 um2 (82%).

Slice checks run beside the top's rounds
----------------------------------------

With the slice signed off, its own project checks and hand-off SDCs ran by hand in the clone while the top's rounds went on:

- ``make cell-shares CELL_SHARES_DB=build/eat_slice/final.odb``: PASS, SLVT 24.5% (9,841 of 40,212 cells, at most 25%), hold-buffer area 4.1% (3,180 buffers, 231.82 of 5,641.18 um2, below 10%); utilisation 58.0% against the 54% target (a note, not a limit of the script).
- ``make ir-drop-shift``: PASS, 0.037% on VDD and 0.053% on VSS at 6.66 mW in shift (5.66 mW of cells, 1.00 mW of SRAM loads), against 1%; 8.1 minutes.
- ``make build/views/eat_slice.sdc build/views/eat_slice_shift.sdc``: both stand-alone SDCs read in sta on the layout's netlist and SS extraction (``HAND-OFF SDC PASS``); the mean arrival of ``clk`` at the slice's registers is 315.8 ps at SS, 237.7 ps at TT and 195.3 ps at FF; 6.1 minutes.

The recipe runs all of these again after the top's sign-off, side by side with the flat timing (``make layout-checks``, from ``07cdee5``).

Where the run stands
--------------------

The slice's sign-off run on the second round's layout (``make build/signoff_steps/signoff_slice`` in the recipe, 21 min at 5 cores) passed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 275 s
   PASS  slack        36 of 36 items passed, 276 s
   PASS  drc          3 of 3 items passed, 1200 s
   PASS  mutants      2 of 2 items passed, 1270 s
   SIGNOFF PASS eat_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Its timing reports give setup +10.8 ps at SS and hold +6.3 ps at FF (+9.3 ps at SS, +9.9 ps at TT), and the worst slew 0.301 ns at SS (``u_input/_5262_/A``) against 0.32 ns.
The picture of this slice (``runs/eat_slice_route_eco2.png``) was made with ``make build/eat_slice/eat_slice_route.png`` in the clone.

The flat hold flavour ECO (``make top-final-flat-vt`` on the extraction in ``build/signoff/eat_top_eco6``) stepped 6 launching registers to a slower flavour, with no wire changed; the worst hold into a slice in the flat timing was then 3.2 ps at FF in func and in shift, and its setup check passed (``FLAT VT CHECK PASS: 6 stepped registers meet setup in func at slow``).
When this record was last written, the recipe's sign-off run of the top (``build/signoff/eat_top``) had begun, with design and bench passed, and the session's stop was about to end it.
The top's sign-off, the flat timing, the project checks that need the top and ``make views`` have not run on these layouts.
With the build folder kept, ``make signoff`` goes on from its stamps; without it, it starts again from the slice.
