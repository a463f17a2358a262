make signoff from a clean clone, the top's ECO rounds and sign-off
==================================================================

.. image:: eat_top_route_signoff.png
   :width: 320

The routed top after every ECO round of ``make signoff`` and the flat hold flavour ECO.

.. image:: eat_slice_route_signoff.png
   :width: 240

The routed slice after its ECO, from the same build.

``runs/2026-12-25-make-signoff-second.rst`` left ``make signoff`` at the start of the top's first ECO round, with the slice's ECO and sign-off stamps kept.
Its build folder survived, so the clone was moved to ``93fab7a`` (the same flow) and the recipe went on with ``THREADS=12 SIGNOFF_CORES=12``; it started no earlier stage again.

Top ECO rounds
--------------

Each round timed the routed top on a ``signoff run --only parasitics`` extraction of the database in front of it (``build/signoff/eat_top_eco`` to ``eat_top_eco5``, about 7 minutes each).
Slacks below are the flow's own figures: before a round on sign-off's extraction, and after it on the flow's extraction, unless said otherwise.

- First ECO round: on setup -29.0 ps and hold -6.2 ps, it resized 87 cells and added 37 buffers for slew, resized 70 cells for setup, and added 349 hold buffers; 601 cells changed and 1,153 nets went to the router.
  Every other wire was kept (the change of ``d923b69``, its first run on a routed top): 0 violations after seven iterations (7,434, 215, 82, 1, 1, 1, 0), 28.4 minutes of routing at 12 threads, peak 35.8 GB, with no DRT-1231 stop.
  The same round had taken about 135 minutes when it routed every net again.
- Second ECO round: on setup -26.0 ps and hold -0.1 ps, 227 cells changed (45 hold buffers among them) and 314 nets routed again; 0 violations after four iterations (2,371, 97, 47, 0), 31.1 minutes.
- First flavour ECO: on sign-off's extraction, setup -16.3 ps and hold +3.6 ps; 68 cells swapped to faster flavours, which the round's own timer put at setup +5.4 ps.
- Port reroute: 13 input port wires routed again on M6 with every other wire kept; 0 violations after four iterations (147, 27, 25, 0), 25.5 minutes. Their slew fell from 288 to 354 ps to 86 to 155 ps on the flow's extraction, and their hold slack from 86 to 140 ps to 22 to 71 ps.
- Second flavour ECO: on sign-off's extraction, setup +13.8 ps and hold -27.1 ps; 11 steps to slower flavours for hold.
- Hold round: 21 hold buffers and 41 nets routed again; 0 violations after four iterations (563, 39, 30, 0), 25.5 minutes; setup +13.8 ps and hold +5.2 ps on the flow's extraction.

Sign-off of the top
-------------------

The recipe's sign-off step of the top (``build/signoff/eat_top``, 37 minutes at 12 cores):

.. code-block:: text

   SIGNOFF OPEN eat_top (not signed off): 29 passed; open: size; not applicable: frozen, antenna, rebuilt, faults
   figures: ... synth_cells=74945 ... wire_length_um=9.1015e+05 power_mw=174.74 period_ns=1 setup_slack_ns=0.009937 hold_slack_ns=0.005222

- setup: +9.9 ps at SS (``u_slice0/scan_out[2]`` to the output), +16.5 ps on registers; hold: +5.2 ps at FF, +9.8 ps at TT, +11.0 ps at SS, the same in shift;
- no pin over the slew or capacitance limits (worst slew 0.316 ns at SS against 0.32);
- DRC: 0 violations in the judged rules (the deck ran on 232 of 1,156 windows); LVS by tracing passed;
- power 174.7 mW and IR drop 1.45% on VDD (estimates: the walk-cache SRAMs' power is only what their views state);
- size fails under its pending row: 69,873 cells counted against 45,000.

Project checks on that layout
-----------------------------

The recipe then ran ``make flat-timing``, which failed and stopped it:

.. code-block:: text

   func slow: PASS  setup                       3.4 ps  u_slice3/invalidate_now$_SDFF_PP0_/QN to u_slice3/u_miss_table/miss_tag[42]$_DFF_P_/D
   func fast: FAIL  hold                       -2.9 ps  g_ingress[1].u_fifo/cmd_offset[1]$_DFF_P_/QN to u_slice1/u_input/input_offset[1]$_DFF_P_/D
   func fast: FAIL  hold into u_slice0         -0.8 ps  g_ingress[0].u_fifo/cmd_data[68]$_DFF_P_/QN to u_slice0/u_input/input_data[68]$_DFF_P_/D
   func fast: FAIL  hold into u_slice1         -2.9 ps  g_ingress[1].u_fifo/cmd_offset[1]$_DFF_P_/QN to u_slice1/u_input/input_offset[1]$_DFF_P_/D

Shift at FF gave the same three misses; both modes passed at SS.
The top's own timing on the slice's FF view, with the same netlist, extraction and SDC, gives that first path +7.4 ps (an OpenSTA session run by hand on ``build/signoff/eat_top``).
In the flat timing the capture clock runs 181 ps and the data 58 ps inside the slice, and the SDC's 5% derates on those come to about 12 ps; the view's hold time at the pin (117.0 ps) is about 10 ps below what the flat path implies.
OpenSTA's ``write_timing_model`` leaves ``set_timing_derate`` out of the model by design (OpenROAD pull request 2701), so the slice's views carry none of the slice's derates, and every ECO round of the top, timed on those views, sees paths into a slice as about 10 ps better at hold than they are.
The slice's views are also written on the flow's extraction, not sign-off's; how much of the gap that adds was not measured.

The other checks were run by hand on the same layout, since the recipe had stopped:

- ``make clock-tree``: taps within 6.4 ps, skew 90.8 ps and insertion 557.2 ps at SS; taps within 5.6 ps and skew 78.7 ps at FF; PASS.
- ``make xcheck-layout``: PASS, 2 netlists, 400 edges of clk after reset.
- ``make ir-drop-shift``: slice 0.031% on VDD and 0.029% on VSS at 6.54 mW; PASS.
- ``make cell-shares``: slice SLVT 24.5% (9,623 of 39,281), hold buffers 3.6% of cell area, utilisation 57.4%; top SLVT 18.6% (16,929 of 91,148), hold buffers 4.1%, utilisation 81.7% with the slices counted as macros; PASS.
- ``make scan-shift`` and ``make ir-drop-shift-top`` were started and then stopped, since the layout changed under them (below).

Flat hold flavour ECO
---------------------

New stage ``make top-final-flat-vt`` (``flow/eat_top/final_flat_vt.tcl``), now a step of ``make signoff`` between the hold round and the top's sign-off run.
It loads both levels flat as ``scripts/flat_timing.tcl`` does, on sign-off's extraction, and for each path into a slice below 3 ps of hold at FF steps its launching top register to the next slower flavour, keeping a step only if the register's own hold paths still meet 3 ps; it does so in func and in shift, then makes every step at SS and fails if any path from or to a stepped register misses setup.
The swaps are made on the routed database by ``final_vt_apply.tcl``, which checks that no wire and no place changed.

It was run by hand in the clone, on the layout and extraction of the full sign-off run above (the recipe's step takes a ``--only parasitics`` run of the same database, ``eat_top_eco6``); its stamp was then set by hand so that the recipe would go on from the sign-off run.

.. code-block:: text

   STEP  g_ingress[1].u_fifo/cmd_offset[1]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R for u_slice1/u_input/input_offset[1]$_DFF_P_/D at -2.9 ps, now 4.2 ps
   ...
   FLAT VT: 16 registers stepped in all; worst hold into a slice 3.1 ps in func at fast
   FLAT VT: 16 registers stepped in all; worst hold into a slice 3.1 ps in shift at fast
   FLAT VT CHECK PASS: 16 stepped registers meet setup in func at slow

All 16 are ``SDFHx1`` registers of ``g_ingress[0]`` (1) and ``g_ingress[1]`` (15) feeding ``u_slice0`` and ``u_slice1``; each step gave 7 ps.
Its setup check was seen to fail on a bad input: ``make top-final-flat-vt-case`` steps ``u_slice3/invalidate_now$_SDFF_PP0_``, the launch of the flat timing's worst setup path at SS, from SL to R (``tests/cases/flat_vt_bad_swaps.txt``), and the check refused it with ``FAIL  setup -from u_slice3/invalidate_now$_SDFF_PP0_: -66.1 ps``. That case ran on the sign-off folder of the layout with the 16 swaps, while the recipe's sign-off run was writing it, after its extraction had been written.
The first two tries of the stage failed and were mended before this run: the timer's path objects were read after a later search had freed them (a crash), and the swap list named registers without the database's escaped brackets (``final_vt_apply.tcl`` stopped with FLW-0087).

Where the run stands
--------------------

With the stamp set, the recipe ran the top's sign-off step again on the layout with the 16 swaps (``build/signoff/eat_top``, 43 minutes at 10 cores, beside a CI rehearsal):

.. code-block:: text

   SIGNOFF OPEN eat_top (not signed off): 29 passed; open: size; not applicable: frozen, antenna, rebuilt, faults
   figures: ... power_mw=174.74 period_ns=1 setup_slack_ns=0.013459 hold_slack_ns=0.005222 ...

- setup +13.5 ps at SS (``u_slice0/scan_out[2]`` to the output), +16.5 ps on registers; hold +7.5 ps at SS, +9.8 ps at TT, +5.2 ps at FF, the same in shift;
- worst slew 0.316 ns at SS, no pin over; 0 DRC in the judged rules; IR drop 1.45% at 174.7 mW (estimates); size open under its row.

The recipe was then stopped as its project checks began, and the same make targets were run by hand on that sign-off folder, with ``BUILD`` set to a side folder, from 23:28 UTC, beside the sign-off run's last checks (they need only its layout and extraction, written at 23:05):

- ``make flat-timing``: PASS in both modes at SS and FF; setup +3.4 ps (func, SS, inside ``u_slice3``), hold +3.1 ps least (FF, ``g_ingress[1].u_fifo/cmd_tag[4]`` into ``u_slice1``); into ``u_slice0`` +3.3 ps, ``u_slice2`` +4.1 ps, ``u_slice3`` +11.3 ps.
- ``make clock-tree``: the same figures as before the swaps; PASS.
- ``make xcheck-layout``: PASS.
- ``make cell-shares`` on the top: the same figures as before the swaps (the 16 swaps are L to R, which the SLVT share does not count); PASS.
- ``make scan-shift``: PASS, all 32 chains flushed through the routed netlists, 1,543 to 1,545 flops (0.13% apart), 49,399 scan flops (27.8 minutes).
- ``make ir-drop-shift-top``: PASS, 0.231% on VDD and 0.220% on VSS at 40.66 mW in shift (32.3 minutes).

Not run: ``signoff run --record``, so ``runs/signoff.csv`` still holds the figures of the earlier layout (the record check of this run passed against them); ``make views``.
