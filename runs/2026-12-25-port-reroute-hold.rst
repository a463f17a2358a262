Port wires routed again, a flavour round and hold buffers on the routed top
==========================================================================

This run follows ``runs/2026-12-24-port-reroute.rst``, whose fourth try was still running when that record was written.
Its aim was the row ``eat_top:electrical``: three west input buffers over the 0.32 ns slew limit on sign-off's extraction of the routed top.
Every stage here ran by its recipe at 8 threads, outside ``make`` because the RTL's changed digest would have started the top again from synthesis; the GDS was streamed by the recipe of ``build/eat_top/final.gds`` in ``flow/top.mk``.
The slice is unchanged.

.. image:: eat_top_route_seventh.png
   :width: 480

The routed top after the three stages below (``build/eat_top/final.odb``).

Port reroute
------------

``make top-final-reroute`` (``flow/eat_top/final_reroute.tcl``, commit ``92fb313``) with ``REROUTE_CLEAR=net11640`` and ``ECO_PARASITICS`` set to the parasitics of the last full sign-off (``build/signoff/eat_top``), started afresh on the database that the earlier record left unchanged.
It cleared the wires of the 13 input port nets within 10% of the slew limit and of ``net11640``, removed the non-default rules of 236 routed nets, and routed from the nets' own guides with every other wire kept.

- The detailed route ended with 0 violations after four iterations (287, 55, 54, 0), 37.8 minutes of routing and 51.4 minutes in all (peak 31.7 GB).
- On the flow's extraction the 13 buffers' input slews fell to 87 to 187 ps (``in_data[243]`` 95.7 ps).
- Shorter wires bring the data to the spine's spare registers earlier: the 13 paths' hold slack, 52 to 110 ps on sign-off's extraction before the route, read -14.2 to +38.9 ps on the flow's extraction after it, and their setup slack +237 to +321 ps.

``signoff run --only parasitics`` on the result (``build/signoff/eat_top_rr``, 8 minutes) gave the extraction for the two rounds below.

Flavour round
-------------

``make top-final-vt`` on that extraction: no setup or slew swap, and 7 hold steps to the R flavour: the input buffers ``input70``, ``input79``, ``input128`` and ``input182`` (``BUFx6f``) and the registers ``spare_data[162]``, ``spare_data[170]`` and ``spare_data[32]`` (``SDFHx1``).
The round's own timing left ``spare_data[162]`` at -2.1 ps of hold with every cell of its path in the slowest flavour.
``signoff run --only slack,electrical`` on it (``build/signoff/eat_top_rr_se``):

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
         fail pending/*: nothing fails under the pending row eat_top:electrical: remove the row
   FAIL  slack        38 of 42 items passed
         fail hold/func/TT: -0.001532 ns, in_data[162] to u_ingress/u_port/spare_data[162]$_DFF_P_/D; 1 of 47498 endpoints miss
         fail hold/func/FF: -0.00381 ns, in_data[162] to u_ingress/u_port/spare_data[162]$_DFF_P_/D; 3 of 47498 endpoints miss, by 0.006495 ns in all
         (the same in shift)
   figures: period_ns=1 setup_slack_ns=0.01105 hold_slack_ns=-0.00381

The three misses at FF are ``spare_data[162]`` (-3.8 ps), ``spare_data[170]`` (-1.8 ps) and ``spare_data[32]`` (-0.9 ps).
Their input delay is taken against the register nearest the mean clock arrival (274.3 ps at FF), while the spare registers' own clock arrives at 308.1 ps.

Hold buffers
------------

New stage ``make top-final-hold`` (``flow/eat_top/final_hold.tcl``, commit ``8e455b3``), on the same extraction, since the flavour swaps change no wire.
It inserts hold buffers on the endpoints below 6 ps, in func and then in shift, keeping 5 ps of setup, legalises only the new cells, routes globally only the changed nets (``eco_global_route_changes``, the top's ECO round's procedure moved to ``flow/common/eco.tcl``), and routes those in detail with every other wire kept.

- Its timer found 31 endpoints below 6 ps at FF, among them the three misses and registers of ``g_merge``, ``u_walk_queue`` and ``g_ingress`` at 4.8 to 6 ps, and inserted 30 ``BUFx2_ASAP7_75t_R``; 60 nets lost their wires.
- The detailed route ended with 0 violations after four iterations (1,278, 75, 42, 0), 44.0 minutes of routing and 62.0 minutes in all (peak 35.9 GB). What the 1,278 violations of the first iteration were was not read: the router writes no report for that iteration.
- On the flow's extraction afterwards: setup +6.70 ps, hold +4.70 ps.

Slew at the port buffers on sign-off's SS extraction of the final result, read in OpenROAD (``get_property slew_max`` on each input buffer's pin, as in the earlier record): the worst input is ``in_data[66]`` at 287.5 ps (``input219/A``), and the 13 rerouted nets read 87.4 to 187.3 ps (``in_data[243]`` 95.7 ps, ``in_data[32]`` 95.9 ps, ``in_data[214]`` 109.1 ps).

Sign-off
--------

``signoff run signoff/eat_top.toml -j 12`` in full on the result (``build/signoff/eat_top``, signoff 1.6d):

.. code-block:: text

   OPEN  size         1 of 2 items passed
         fail cells: 69922 cells (at most 45000), buffers and ties aside; 30000 planned [open: ...]
   FAIL  electrical   13 of 14 items passed
         fail pending/*: nothing fails under the pending row eat_top:electrical: remove the row
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF FAIL eat_top (not signed off): 28 passed; failed: electrical; open: size; not applicable: frozen, antenna, rebuilt, faults

Every other check passed, among them gatesim (24 of 24), rtl, equiv, lvs, routing, ir and power. The rtl check's note says that 16 of its 70,916 compare points (registers of ``u_walk_queue``'s miss FIFOs) rest on 20,000 random cycles rather than a proof.
The electrical check's twelve slew and capacitance items all pass: no pin is over the limit in any mode or corner, the worst slew being 0.3051 ns at SS on ``g_ingress[3].u_fifo/g_entry[4].first_tag[42]$_DFF_P_/D``; the one failing item is the stale pending row.
The row ``eat_top:electrical`` was removed from ``signoff/pending`` after this run, and the run was repeated in full with ``--record`` (``build/signoff/eat_top_final``; below).

.. list-table:: Worst slack (ps) by mode and corner
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +10.0
     - +108.0
     - +137.5
     - +7.0
     - +8.9
     - +4.7
   * - shift
     - +472.5
     - +602.9
     - +674.5
     - +7.0
     - +8.9
     - +4.7

Power 173.8 mW and IR drop 1.36% (9.5 mV) are estimates, resting on the walk-cache SRAMs' Liberty power.
Clock skew 87.8 ps, 0 DRC violations in the judged rules, 899,906 um of wire.

The repeated run, ``signoff run signoff/eat_top.toml -j 12 --record`` (``build/signoff/eat_top_final``), on the same layout with the row removed, gave the same figures:

.. code-block:: text

   OPEN  size         1 of 2 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN eat_top (not signed off): 28 passed; open: size; not applicable: frozen, antenna, rebuilt, faults, record

The top now stays open on its cell count alone (``eat_top:size``). ``runs/signoff.csv`` holds this run's figures for the top; the record check did not compare them, since the run wrote them.

Own checks
----------

Run on ``build/signoff/eat_top`` with the slice's sign-off of ``runs/2026-12-24-flat-walk-port.rst`` (the slice is unchanged):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make flat-timing``
     - PASS in all four runs: setup +11.4 ps (func, SS, ``walk_rsp_data[2]`` into ``u_walk_queue/u_response_port``), +146.1 ps (func, FF); hold least +1.5 ps at FF (``u_ingress/u_port/spare_data[22]`` into ``u_slice2/u_retire``), the same in shift; every boundary's hold passes
   * - ``make clock-tree``
     - PASS: SS taps within 1.5 ps, skew 88.2 ps, insertion 531.9 ps; FF taps within 1.7 ps, skew 75.0 ps, insertion 352.6 ps
   * - ``make scan-shift``
     - PASS: 32 chains of 1,543 to 1,545 flops (0.13% apart), 49,399 flops, each chain flushed
   * - ``make xcheck-layout``
     - PASS: no control output unknown over 400 edges after reset
   * - ``make ir-drop-shift-top``
     - PASS: VDD 0.220%, VSS 0.218% at 40.36 mW in shift (the slice's shift power from its earlier run)
   * - ``make cell-shares`` on the top
     - PASS: SLVT 18.7% of cells, hold buffers 4.0% of cell area; utilisation 81.7% with the slices counted as macros (a note, not the partition's figure)

The slice's own shift-mode IR drop and cell shares were not run again, since the slice is unchanged.

Not done
--------

- ``make signoff`` has still not run end to end. A clean clone of ``92fb313`` started it with 6 threads beside these stages: the slice, synthesised from the current RTL, was routed to 0 violations after 13 iterations (89.5 minutes) and streamed, with setup -13.6 ps and hold -3.7 ps on the flow's extraction before its ECO, and sign-off's extraction for the ECO ran; it was stopped in the slice's ECO because the hold round's router and it together left no free memory. Its figures are not recorded as a result.
- ``make signoff`` runs the port reroute without ``REROUTE_CLEAR``, since a rebuilt top's net names differ; a pin without access point there is left to the stage's retry, which clears that net and routes again, and in the earlier tries that retry kept the first attempt's violations.
- The new stage's refactor of the top's ECO round (``eco_global_route_changes``) has not been run in ``flow/eat_top/final_eco.tcl``.
- The reroute's and the hold round's first iterations take about 20 minutes each at 8 threads for a few dozen nets; why the incremental route is this slow on the top was not found.
