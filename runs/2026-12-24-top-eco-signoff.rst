Top: ECO round, flavour ECO and sign-off of the changed placement
=================================================================

The routed top of ``runs/2026-12-24-top-route.rst`` (placement of commit ``9017a81``) was repaired by one ECO round with ``flow/eat_top/final_eco.tcl`` of commit ``37ad1f9`` (incremental global routing opened only after repair), extracted by sign-off, given the flavour ECO, and run through ``signoff run`` in full.
The commands, in order:

.. code-block:: text

   make top-final-eco THREADS=12 TOP_ECO_PARASITICS=build/signoff/eat_top_eco/parasitics
   signoff run signoff/eat_top.toml --only parasitics -j 8 --out build/signoff/eat_top_eco2
   make top-final-vt THREADS=12 TOP_ECO_PARASITICS=build/signoff/eat_top_eco2/parasitics
   signoff run signoff/eat_top.toml -j 8 --out build/signoff/eat_top

``make signoff`` runs a second ECO round between the first and the flavour ECO; it was left out here for time, so this is not a run of ``make signoff``.

ECO round
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - start, on sign-off's extraction ``build/signoff/eat_top_eco``
     - -7.9
     - -6.5
     - 49 slew pins
   * - after repair, before routing (placement estimates for new wires)
     - +12.0
     - +6.0
     - 132 slew violations (75 resized, 41 buffers), 79 setup endpoints, 257 + 64 hold buffers, 138 early-sink and 15 APB clock delay buffers; 520 nets and 2,258 cells handed to incremental global routing
   * - detailed route, every net again
     -
     -
     - 0 violations after 7 iterations (29,539, 3,385, 2,247, 40, 1, 1, 0), 137 min at 12 threads, peak 36.6 GB; 900,245 um of wire, 1,005,446 vias
   * - after fill, on the flow's extraction
     - -0.6
     - +4.7
     - 90,051 um2; only the three west input buffers over the slew limit
   * - flavour ECO on sign-off's extraction ``build/signoff/eat_top_eco2``
     - +6.7
     - +4.7
     - 2 cells to SL (``u_egress/read_pointer`` register and ``u_egress/place9782``); no wire changed

The whole ECO took 9,229 s (``build/eat_top/logs/10_final_eco.time``); the GDS was streamed after each ECO.

.. image:: eat_top_route_sixth.png
   :width: 400

The routed top after the ECO round (``build/eat_top/final.odb`` before the flavour swaps), drawn by ``flow/eat_top/picture.tcl``.

Sign-off
--------

``signoff run signoff/eat_top.toml -j 8 --out build/signoff/eat_top`` on the result (signoff 1.6d).
It ended ``SIGNOFF FAIL eat_top (not signed off): 26 passed; failed: gatesim, slack; open: size, electrical; not applicable: frozen, antenna, rebuilt, faults`` after 3,562 s of drc (232 of 1,156 windows):

.. code-block:: text

   PASS lock placement structure bench design grid crossings coverage equiv macros parasitics corners
        power ir lvs exceptions constrained clocks sdc rtl routing mutants drc levels goals record
   OPEN size electrical
   FAIL slack      42 of 43: nothing fails under the pending row eat_top:slack: remove the row
   FAIL gatesim    12 of 24: every test of the final netlist from seed3 (ones):
                   eat_slice_miss_table.sv:311 assertion failed in eat_tb.dut.u_u_slice0.u_miss_table

Worst slack from its reports (``timing/<mode>/<corner>/setup.rpt`` and ``hold.rpt``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +9.8
     - +107.7
     - +137.7
     - +7.2
     - +8.7
     - +4.7
   * - shift
     - +472.8
     - +602.8
     - +674.5
     - +7.2
     - +8.7
     - +4.7

Slack passes, and the row eat_top:slack was removed from ``signoff/pending``.
The slew check fails only under the row eat_top:electrical, on the three west input buffers (``input160/A`` 0.384 ns at SS, 0.341 ns at TT, 0.322 ns at FF; ``input182/A`` 0.352 ns and ``input128/A`` 0.346 ns at SS).

The gate-level simulation of the routed netlist fails every test from its third seed, with registers started at ones, on the slice's miss-table assertion at line 311 (a fill for an entry that is not waiting), 15 ns into the run in ``u_slice0``; the synthesised netlist passes all 12.
The assertion's ``checking`` flag has no reset and starts at one under that seed; why the routed netlist and not the synthesised one reaches the assertion with a fill was not looked into, and the item stands in ``signoff/pending`` as eat_top:gatesim.

Not done
--------

- The second ECO round of ``make signoff`` was not run, so ``make signoff`` has still not run end to end.
- ``runs/signoff.csv`` still holds the figures of the earlier placement's sign-off run; it was not brought up to this run's figures.
- The project's own checks (flat timing, clock tree, scan flush, four-state reset, shift-mode IR drop, cell shares) were not run on this routing; the README's figures for them come from the earlier placement.
- The port buffers' slews stay open.
