Gate-level simulation, own checks and the walk port's flat timing on the routed top
===================================================================================

This run follows ``runs/2026-12-24-top-eco-signoff.rst``: the routed top after its ECO round and first flavour ECO (``build/signoff/eat_top`` of that record), whose sign-off failed on the gate-level simulation of the routed netlist.

Gate-level simulation
---------------------

Sign-off's simulation of the routed top (the top's netlist, the slices as RTL) failed every test started with registers at ones or from the third seed, on the miss table's assertion at line 311 of ``rtl/eat_slice_miss_table.sv``, 15 ns into the run.
The cause was found in a build of sign-off's own flattened netlist (``gatesim/final/flat.sv``) with a value dump of the first 40 ns, under ``+test=apb_reset`` with registers at ones:

- The bench holds ``rst_n`` low from time 0 and raises ``scan_en`` from 10 ns to 13 ns with ``scan_in`` at ones, inside the power-on reset.
- In the scan netlist that shifts every chain, the registered reset tree among them (``u_reset/g_region[3].stage[0]``, which drives every slice's ``reset``). The slice's ``reset`` port falls at 11.5 ns with ``rst_n`` still low, and the slice's own reset register releases at 12.5 ns.
- Each block's checks start after eight cycles of reset and never stopped afterwards, so with the slice out of reset for those edges they read a state that the shift had loaded, and the miss table saw a fill for an entry that was not waiting.

The synthesised netlist has no chains, so ``scan_en`` shifts nothing there and it passed.
The design behaves as a scan design must (the reset comes back five edges after ``scan_en`` falls, as the bench's own reset count already allows); the checks did not.
Commit ``a7b0c18`` makes each block's check counter restart on ``scan_en``, in the eleven blocks that have the port, and gives the slice's retire block ``scan_en`` for the same purpose.
This is an RTL change after the freeze; its reason is the failing gate-level test.
The routed netlists hold no ``checking`` or ``reset_cycles`` register, and sign-off's ``rtl`` check on both levels below proves the routed netlists equal to the changed RTL.
The check code still shapes the synthesised logic: ``make slice-synth`` on clean clones gives 34,796 cells for the changed RTL and 34,823 for the RTL before it (the layouts' netlist), and the 27 cells are all in ``u_cache``, whose only change is its checks'.
The commit message of ``a7b0c18`` says that no synthesised logic changes; that is wrong in this sense, though the function is the same.

Checks of the change:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - the same debug build with the changed RTL, all 12 tests with registers at ones and from the third seed
     - 24 of 24 pass (``BENCH PASS``)
   * - ``signoff run signoff/eat_top.toml --only gatesim -j 6 --out build/signoff/eat_top_gatesim``
     - 24 of 25 items passed; the one failure was the pending row eat_top:gatesim with nothing under it, so the row was removed
   * - ``make signoff-function``
     - lock, design, bench, coverage and mutants pass at both levels (top mutants as before: survivor 29 in ``rtl/eat_slice_retire.sv:159``)
   * - ``signoff run signoff/eat_slice.toml -j 6`` in full on the slice's unchanged GDS
     - ``SIGNOFF PASS eat_slice: 28 passed``; setup +13.458 ps, hold +5.195 ps, so the slice is signed off on this RTL

Own checks on the routed top
----------------------------

The project's checks ran on ``build/signoff/eat_top`` of the earlier record (its layout netlists and extraction) and on the slice's sign-off folder:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make flat-timing``
     - FAIL in func at SS: setup -5.8 ps, 24 walk response inputs into ``u_walk_queue/u_response_port`` below 0 (TNS -70.9 ps); every other figure of the four runs passes (hold least +1.8 ps at FF into ``u_slice2``)
   * - ``make clock-tree``
     - PASS: SS taps within 1.5 ps, skew 88.1 ps, insertion 531.6 ps; FF taps within 1.7 ps, skew 75.1 ps, insertion 352.6 ps
   * - ``make scan-shift``
     - PASS: 32 chains of 1,543 to 1,545 flops (0.13% apart), 49,399 flops, each chain flushed
   * - ``make xcheck-layout``
     - PASS: no control output unknown over 400 edges after reset
   * - ``make ir-drop-shift``, ``make ir-drop-shift-top``
     - PASS: slice 0.028%, top 0.220% (40.36 mW in shift)
   * - ``make cell-shares`` on both final databases
     - PASS: top SLVT 18.6%, hold buffers 3.9% of cell area; slice SLVT 24.5%, hold buffers 3.9%, utilisation 57.3% (well taps counted)

The walk port's flat timing
---------------------------

The SDC takes every port's budget against the register nearest the mean clock arrival (``at_mean_arrival``).
The top alone leaves the slices out of that mean, as it leaves out every macro; the flat timing of both levels counts the slices' registers too.
At SS the flat timing therefore launched ``walk_rsp_data[43]`` from a register at 522.8 ps where the top alone used one at 506.9 ps, and the path's 5.8 ps miss in the flat timing is the top alone's +10.1 ps less that 16 ps.
The failing inputs each pass five hold buffers before the response register.

``flow/eat_top/final_vt.tcl`` now adds, in its own session only, a budget 20 ps above the SDC's 650 ps to the walk port's inputs, which its setup swaps then answer; the SDC and the sign-off are unchanged.
It ran by its recipe on sign-off's extraction of the current top (``build/signoff/eat_top/parasitics``), outside ``make`` because the changed RTL would have started the flow again from synthesis:

.. code-block:: text

   ECO_PARASITICS=build/signoff/eat_top/parasitics BUILD_DIR=build/eat_top CORNERS="slow fast" \
     openroad -threads 4 -exit flow/eat_top/final_vt.tcl
   BUILD_DIR=build/eat_top CORNERS="slow fast" openroad -threads 4 -exit flow/eat_top/final_vt_apply.tcl
   (final.* to pre_vt.*, eco.* to final.*, then the GDS merge of the final.gds recipe)
   signoff run signoff/eat_top.toml --only parasitics -j 6 --out build/signoff/eat_top_vt2

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - ECO session, on the SDC
     - +6.7
     - +4.7
     - as the earlier record's flavour ECO left it
   * - with the walk budget at 670 ps
     - -6.8
     - 
     - 56 endpoints, TNS -97.5 ps
   * - after the setup swaps
     - +5.1
     - +4.7
     - 56 hold buffers from ``BUFx2_ASAP7_75t_R`` to ``BUFx2_ASAP7_75t_SL``; no hold or slew step; no wire changed (checked by ``final_vt_apply.tcl``)

Flat timing on ``build/signoff/eat_top_vt2`` (``scripts/flat_timing.tcl`` with ``TOP_SIGNOFF=build/signoff/eat_top_vt2``, each mode and corner in its own session) passes all four runs:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
     - Least hold across a slice's edge (ps)
   * - func, SS
     - +6.1 (``walk_rsp_data[2]``)
     - +12.6
     - +58.8, out of ``u_slice0``
   * - func, FF
     - +146.1
     - +1.8
     - +1.8, into ``u_slice2``
   * - shift, SS
     - +456.9
     - +12.6
     - +58.8, out of ``u_slice0``
   * - shift, FF
     - +656.8
     - +1.8
     - +1.8, into ``u_slice2``

The row flat_timing, added to ``signoff/pending`` for the miss, was removed.
The other checks were run again on the same extraction and the new final database, with the same results as above except for one figure: clock tree (SS taps 1.5 ps, skew 88.1 ps, insertion 531.6 ps), scan flush of all 32 chains, four-state reset, shift-mode IR drop of the top (0.220%), and cell shares with the top's SLVT share at 18.7% (16,988 of 90,808 cells; 18.6% before the swaps).

Sign-off
--------

``signoff run signoff/eat_top.toml -j 8 --out build/signoff/eat_top`` on the result (signoff 1.6d, 4,000 s, of which drc 3,528 s on 232 of 1,156 windows) ended:

.. code-block:: text

   PASS lock placement design bench structure grid crossings coverage equiv parasitics slack
        corners macros power lvs gatesim ir exceptions constrained clocks sdc routing rtl mutants
        drc levels goals record
   OPEN size electrical
   SIGNOFF OPEN eat_top (not signed off): 28 passed; open: size, electrical;
        not applicable: frozen, antenna, rebuilt, faults

Worst slack from its reports (``timing/<mode>/<corner>/setup.rpt`` and ``hold.rpt``), in ps; the swapped paths were not the worst, and only setup at TT moved (+107.7 ps in the earlier record):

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
     - +108.2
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

Power 173.8 mW and IR drop 1.36% (VSS, 9.5 mV) are estimates, resting on the walk-cache SRAMs' Liberty power.
The gate-level simulation passed all 24 items, ``rtl`` proved the routed netlist equal to the changed RTL, and ``levels`` passed on the slice's run above.
The slew check stays open under eat_top:electrical on the same three west input buffers (``input160/A`` 0.384 ns at SS, 0.341 ns at TT, 0.322 ns at FF; ``input182/A`` 0.352 ns and ``input128/A`` 0.346 ns at SS).
Each of these port wires runs from the die's west edge across the west slice on M6 to its buffer at the spine's edge (``input160`` at x = 128.2 um), and then detours on M5 and M3 in the spine.
``runs/signoff.csv`` now holds this run's figures and the slice's.

Not done
--------

- The three west input buffers stay over the slew limit (eat_top:electrical); no ECO round with a new route was started.
- ``make signoff`` has still not run end to end. The layouts are those built from the RTL before the check-only change, whose fresh synthesis differs by 27 cells in ``u_cache``; the synthesis was only seen in the CI rehearsal (slice placement and ``signoff run --early``), not taken to GDS.
