Sustained throughput of the workload run
========================================

The workload run measures cycles per command over 2,400 hits after 64 commands of warm-up, with the ingress FIFOs empty at its start.
The ingress FIFOs' backlogs build up over the first thousands of commands, and egress also runs at exactly line rate, so a backlog can only move to another slice or be shed by an ingress stall.
A run from empty FIFOs therefore loses fewer cycles than the block does once the backlogs have built up, and the queue model, which counts the ingress alone with each slice draining at its link rate, loses fewer still.

To measure the sustained rate, the workload run takes ``+commands=N`` for the length of its measured part (default 2,400), with the drain's limit and the watchdog lengthened to match; ``make bench-sustained`` runs it with 120,000 commands.
Below 2 commands the run gives no rate and fails, which ``+commands=1`` showed (``ERROR: a workload of 1 commands gives no rate``, ``BENCH FAIL``).
A first try of 120,000 commands failed with the drain's limit of 30,000 cycles, which counts from the end of queueing rather than from the last command sent, so only about 15,000 commands had left; the limit now grows by four cycles a command above 2,400.

``make bench-sustained`` on the current RTL (seed 1, 3.1 minutes with the model's build):

.. code-block:: text

   FIGURE cycles_per_command 2.00
   NOTE 120000 commands at 2.00050 cycles per command
   NOTE workload: 120128 commands accepted, 120128 left, 0 dropped, 0 lost in resets, 64 walks, 241294 cycles
   BENCH PASS

That is one lost cycle in about 2,000 commands, against one in about 9,000 for the queue model at the same depth, and 2.0000 for the 2,400-command run from empty FIFOs (``make bench``).
Only seed 1 was run at this length.
The design and ``INGRESS_DEPTH`` stay as they are: the target of one command every two cycles is met to its two decimals, and no command is lost.
