Design review
=============

The plan was reviewed before any design work by working concrete cases through it: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards.
Only faults that could be shown with a failing case were kept.
Each row gives that case, its severity, the fix now in :doc:`specification` and the testbench run or flow run that covers it.
Testbench runs are named by their plusargs.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Quarters reach the slice-to-top register at edges 8 to 11, so a store-and-forward merge registers the first beat at edge 13 and it is taken at 14. Sending the first beat early leaves a bubble before the second, which gives one command every three cycles.
     - high
     - The slice sends its quarters on consecutive cycles. The merge starts a command with two quarters held and the third in the slice-to-top register, and takes the fourth straight into the egress register. Beats leave at edges 11 and 12.
     - ``+test=latency`` (``hit_latency_cycles`` at most 12), ``+test=workload`` (``cycles_per_command`` at most 2.0)
   * - R2
     - A fill of way 2 into a set holding three pages writes all 256 bits of the row and loses the other ways, so a slice keeps 64 pages instead of 256.
     - high
     - Every fill is a read-modify-write in two free port cycles, and lookups and fills to that set wait in between.
     - ``+test=ways``
   * - R3
     - One hot class per slice at one command every eight cycles: after a miss every command is written and read, which takes all eight port cycles, so the backlog of 13 never shrinks.
     - high
     - While a class replays, its new commands wait at the slice input instead of being written. Because ingress and egress both run at line rate, what is left of the backlog then sits in the ingress FIFOs, and egress serves the slices with the most commands first so that it spreads evenly.
     - ``+test=hot_class``, which holds the hot class to the latency of the classes that only hit under the same traffic
   * - R4
     - A hit in class 9 queued behind a miss on another page has no miss-table entry, and its slot holds only payload, so its translation and offset are lost. A translation in every slot would cost 4,480 flops.
     - medium
     - A stalled hit takes or joins a miss-table entry marked translated, and the slot keeps the entry index and the offset.
     - ``+test=stalled``, checked for address and PASID
   * - R5
     - The hashes folded only the VPN, so four guests at one virtual page ran at half rate on one slice, and eight thrashed one set.
     - medium
     - The slice, set and walk-cache hashes fold the RID and guest PASID as well.
     - ``+test=stalled``, many guests at one virtual page, 12 in each slice, at full rate, one command every two cycles
   * - R6
     - A response writes the walk cache and is queued in a slice at cycle t, an invalidation clears everything at t+1, and the slice writes the revoked page at t+2.
     - high
     - A generation, carried as a current bit by walks, walk-cache answers and queued fills and cleared by each invalidation. A cache write from an older generation is refused.
     - ``+test=invalidate``, an invalidation in every cycle of the fill window, then a walk on the next command to the page
   * - R7
     - PASIDs are held in the tag SRAMs, so invalidating by PASID is a sweep of 256 cycles, during which a lookup hits a revoked entry.
     - high
     - Invalidation by PASID is carried out as invalidation of everything.
     - ``+test=invalidate``, no command of the PASID uses an old translation afterwards
   * - R8
     - Slot 0 walks page A, the core resets, the new walk for page B takes slot 0, and the old response for A fills B's tag.
     - high
     - The hub resets the IOMMU's walk port for this block with ``rst_n`` (:doc:`integration`), and the testbench's IOMMU model does the same.
     - ``+test=core_reset``, no stale response reaches a cache
   * - R9
     - The receiver takes the first egress beat, a core reset drops ``out_valid``, and the next command makes three beats with one ``out_last``.
     - high
     - An egress stage that has sent a first beat keeps ``out_valid`` and the second beat until it is taken, even in reset.
     - ``+test=core_reset`` with ``out_ready`` low at the reset, checked for framing
   * - R10
     - A core reset of 4 ns idles the core side, the ``pclk`` side answers with ``pslverr``, and the core leaves reset still seeing the request high and performs the write.
     - medium
     - The ``pclk`` side learns of a core reset through a synchroniser that asserts at once, and the core side, leaving reset, waits for the request to go low.
     - ``+test=apb_reset``, ``pslverr`` seen and the register unchanged
   * - R11
     - Only the 12 um channel mouth belongs to the top at the west and east edges, and 355 ingress ports at two-track spacing need about 45 um.
     - high
     - The pins are spread on M4 and M6 over the middle 50 um of the edge and registered at the spine edge after about 115 um of M6 (about 10 ps).
     - Floorplan check in CI (pin sides and layers), placed timing of the ingress and egress ports
   * - R12
     - Counted on its own, the merge that waits for a whole command registers the first beat in the 13th cycle.
     - high
     - As R1.
     - ``+test=latency``
   * - R13
     - The ingress FIFOs, merge buffers and walk-cache valid bits alone are 4,608 flops, and port registers bring 5,900, against 3,500 planned for the top.
     - medium
     - The top was restated at about 6,000 flops and 15,000 to 20,000 cells, and ``MISS_ENTRIES`` brings the total nearest 111,000 at the first synthesis. With the deeper ingress FIFOs of case 2 below, the estimate is now about 20,400 flops and 28,000 cells.
     - Cell count of the first synthesis, recorded in runs/
   * - R14
     - Seen from the macros' pins, as R2: one write enable and no bit mask.
     - medium
     - As R2.
     - ``+test=ways``
   * - R15
     - About 400 ps of each 550 ps clock path is not shared between slices, and 5% derates on it cost up to 40 ps. With 50 ps allowed between spine and slices, 2.5 ps was left for a slice's own spread.
     - medium
     - Skew is measured without derates, as the spread of arrivals at every register and SRAM clock pin, and the parts are tightened to taps 15 ps, spine against slices 20 ps and slice spread 40 ps, 75 ps planned.
     - The project's clock script on the routed design at SS and FF, and flat hold at both corners across every boundary

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 26 12 16

   * - Case
     - Failing case
     - Severity
     - Fix
     - Outcome
     - Covered by
   * - 1
     - Command A misses on page P and walks in generation 4, the mapping changes and an invalidation follows. Command B to P misses in the cleared cache, joins A's entry and leaves with the old answer, the revoked portal and the revoked PASID. Entries marked translated do the same while commands keep joining them, and software cannot tell when older commands have left.
     - high
     - A command joins only an entry opened in the current generation that has not faulted, and otherwise opens a new entry and walks. The ``invalidate`` pulse and a fault close entries. ``INV_STATUS.BUSY`` counts commands in flight per one-bit epoch carried from ingress.
     - already handled, and now tested
     - ``+test=invalidate``
   * - 2
     - Ingress FIFOs of one command each: two commands for one slice back to back lose at least two cycles, one command in four with random portals, so at least 2.5 cycles per command against 2.0.
     - high
     - ``INGRESS_DEPTH`` = 5 commands per slice FIFO, sized by a queue argument for random portals, two commands in each slice's input buffer, and egress that serves the slices with the most commands in the block first. The top rises to about 23,000 flops.
     - fixed (the workload measured 2.017 at a depth of four with round-robin egress)
     - ``+test=workload`` with random portals, ``cycles_per_command`` at most 2.0
   * - 3
     - The flag for an owed second egress beat survives ``rst_n``, so at power-on it can come up set with ``out_valid`` high and random data, and after a hub-wide reset between two beats the receiver gets an orphan second beat.
     - high
     - The flag is cleared only when ``rst_n`` and ``presetn`` (synchronised into ``clk``) are asserted together. The hub asserts both at power-on and whenever it resets the egress receiver.
     - already handled, and now tested
     - ``+test=core_reset`` with both resets and ``out_ready`` low, and the four-state simulation after reset
   * - 4
     - A chain passes from a ``pclk`` flop to a ``clk`` flop. With ``clk`` 300 ps later than ``pclk`` at the pins, the ``clk`` flop takes the new value and the chain loses a bit, and the opposite skew breaks crossings the other way. Static timing and the shift simulation assume aligned pins.
     - medium
     - Flops of each clock are grouped within a chain segment, with a lock-up latch at every change between ``pclk`` and ``clk``.
     - rule in the specification; scan is built at both levels and the top's segments carry the latches
     - the scan flush through all 32 chains of the routed netlists, with both clocks from one pin and no delays, so the 300 ps skew of this case is not simulated; shift-mode static timing at aligned pins
   * - 5
     - The synchroniser output falls at any point in the cycle, and the reset registers of slices and spine regions sample it near an edge. If the slice-to-top register is reset at edge 11 and egress at edge 12, the promised second beat is corrupt or missing.
     - high
     - Every asynchronously asserted reset passes through two more plain flops of its clock after the synchroniser, and the core reset is distributed through equal register stages to every slice and spine region.
     - already handled, and now tested
     - ``+test=core_reset``, ``+test=apb_reset`` and the sign-off crossing check
