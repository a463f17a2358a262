make signoff from a clean clone, second start
============================================

``runs/2026-12-25-make-signoff.rst`` left ``make signoff`` in the top's first ECO round.
Its build folder did not survive to this run, so the recipe began again from an empty build folder, in a new clean clone of ``32b9add``.
It ran with ``THREADS=12 SIGNOFF_CORES=12`` up to the top's synthesis, and was then stopped and started again with ``THREADS=14`` so that the top's stages would end sooner; the stamps and digests kept every finished step.
The clone was moved to ``16cc712`` and then to ``d923b69`` before the top's ECO rounds, whose scripts those commits change; no stage digest covers those files, so nothing that had run was started again.

Slice
-----

The slice came out as in the first start, figure for figure, although the detailed route ran at 12 threads where the first start's ran at 6:

- detailed route: 0 violations after 13 iterations (17,214, 3,851, 3,427, 441, 97, 66, 60, 21, 18, 18, 6, 6, 0), 48.4 min at 12 threads;
- flow's extraction: setup -13.6 ps, hold -3.7 ps;
- ECO on sign-off's extraction: 41 hold buffers, 696 SLVT cells to LVT (SLVT 9,623 of 39,281 cells, 24.5%), 5,036 nets routed again, 0 violations after eight iterations (14,622, 1,709, 1,178, 139, 45, 14, 14, 0), 35.1 min for the whole round at 12 threads; no net left in violation, so no reroute.

The recipe's own sign-off step for the slice (``make build/signoff_steps/signoff_slice SIGNOFF_CORES=3``) was run beside the top's global route, since it needs only the slice's ECO stamp:

.. code-block:: text

   SIGNOFF PASS eat_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Setup +3.4 ps at SS and hold +5.3 ps at FF (``build/signoff/eat_slice``), power 32.3 mW; the lock check passed.
The step left its stamp, so the rest of the recipe will not run it again.

Top
---

The top came out as in the first start at every stage that both ran, with the same figures:
74,951 cells synthesised; placement +2.4/-32.0 ps (14.1 min); clock tree (10.2 min); global route after repair +3.9 ps setup, +5.5 ps hold, 90,028 um2 at 82% (57.4 min, against 39.0 min at 12 threads, partly beside the slice's sign-off run); detailed route 0 violations after eight iterations (29,529, 3,566, 2,275, 55, 9, 7, 7, 0) in 136.2 min at 14 threads, against 135.1 min at 12, so the two extra threads gained nothing; fill and the flow's extraction +41.3 ps setup and -49.3 ps hold, and the GDS streamed.

Two changes to the top's ECO rounds went into the clone before they ran (commits ``16cc712`` and ``d923b69``):

- The port reroute and the hold round stopped ``make signoff`` with an error when they found nothing to do. They now write nothing and keep the final database, and their recipes remove any stale ``eco.*`` files first. The recipes' shell was run on stand-in files in both cases; neither no-op path has run on a routed top.
- The first ECO round removed every wire and routed every net again from its guides (about 135 minutes). It now keeps every wire that it did not change, as the port reroute and the hold round do, and first drops the routed nets' non-default rules, in a procedure now shared with the port reroute. The kept-wire tries that stopped on DRT-1231 in 2026-12-23 ran before both the shared global route of the changes and the dropped rules. This is untried on a routed top.

Where the run stands
--------------------

The run was stopped by hand at the start of the top's first ECO round, in sign-off's extraction for that round, to end the session between runs; no ECO round has a stamp.
Not run: the top's ECO rounds (first, second, flavour, port reroute, second flavour, hold), the recipe's sign-off run of the top and the project's checks on the new layouts.
With the slice's stamps kept, the recipe goes on at the top's first ECO round; if the build folder is lost, it starts again from the slice.
The recorded results in the README still come from the layouts of ``runs/2026-12-25-port-reroute-hold.rst``.
