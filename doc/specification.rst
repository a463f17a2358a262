Specification
=============

Pickaxen-EAT translates the portal addresses of guest enqueue commands for one PCIe Gen5 x8 root port.
The top level ``eat_top`` holds ingress steering, egress merge, the walk queue with its walk cache and the APB register block in a central spine.
Four copies of one hardened partition ``eat_slice`` (``u_slice0`` to ``u_slice3``) sit in the quadrants around it.
Each slice owns the pages that hash to it and keeps their translations, the commands that wait for a walk and the order of its portal classes.
The core clock ``clk`` runs at 1.0 GHz in mode ``func`` and the APB clock ``pclk`` at 100 MHz.

The ports, the header and walk-port layouts, the hashes, the registers and the behaviour seen at the ports are given in :doc:`interface`.
The slice's ports and its credit channels are given in :doc:`partition`.
This document gives the structure behind them, with its sizes, floorplan and clocking.

Function
--------

A command is two 256-bit ingress beats, the first carrying the 96-bit header.
Ingress steering registers each beat, computes the page key K, the slice, the set and the portal class from the header, and writes the command as four 128-bit quarters into the FIFO of its slice.
The top sends a command to its slice as four quarters on consecutive cycles, with K, set, class, portal offset and epoch alongside the first quarter.

The slice reads the tag and data SRAMs of the set together, registers both rows, and in the next cycle compares four tags and selects the way.
A hit whose class has no older stalled command is rewritten (bits 19:0 of quarter 0 replaced by the host PASID) and sent back at once as four quarters with the 52-bit physical portal address.
Every other command is written into the line buffer and waits in its class's order until its translation is known.

A miss opens or joins a miss-table entry, and an opened entry sends one miss request to the top.
The walk queue looks the page up in the walk cache and answers at once on a hit.
On a walk-cache miss it takes one of eight walk slots and sends a two-beat request to the IOMMU.
The answer fills the walk cache, is sent to the slice that asked, and frees the commands waiting on the entry.

Egress merge turns each slice's quarters back into 256-bit beats and takes one whole command at a time, first from the slices that hold the most commands.

Fields and memories
-------------------

The page key is K = {VPN[35:8], guest PASID, RID} and the hashes are XOR folds of it, as given in the Hashes section of :doc:`interface`.
VPN[7:0] is not stored anywhere, because it follows from K, the slice and the set:

- VPN[1:0] = slice ^ fold_2(K)
- VPN[7:2] = set ^ fold_6(K)
- walk-cache set = VPN[7:0] ^ fold_8(K)

The walk queue receives the slice number with every miss request and recovers the walk-cache set and the full VPN in this way.

A translation is one 64-bit word, the same in every memory, register and port that carries it:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Source
   * - 39:0
     - PPN
     - response bits 47:8
   * - 59:40
     - host PASID
     - response bits 67:48
   * - 63:60
     - permissions
     - response bits 7:4, bit 60 is write permission

Every cached translation has its write permission set, because a response without it is a fault and is never cached.

.. list-table:: Memories
   :header-rows: 1
   :widths: 18 16 12 54

   * - Memory
     - Macro
     - Level
     - Row layout
   * - walk-cache tags
     - ``fakeram_256x128``
     - top
     - row = walk-cache set, bits 64w+63:64w hold K of way w (w = 0, 1)
   * - walk-cache data
     - ``fakeram_256x128``
     - top
     - row = walk-cache set, bits 64w+63:64w hold the translation of way w
   * - translation tags
     - ``fakeram7_64x256``
     - slice
     - row = set, bits 64w+63:64w hold K of way w (w = 0 to 3)
   * - translation data
     - ``fakeram7_64x256``
     - slice
     - row = set, bits 64w+63:64w hold the translation of way w
   * - line buffer
     - ``fakeram_256x128``
     - slice
     - row = {slot[5:0], quarter[1:0]}, one 128-bit quarter a row

Valid bits of both caches are flops (512 in the top, 256 in each slice), so an invalidation clears them in one cycle.
Every SRAM read is registered at the next edge and used only after that, because the macros' read data is valid for one cycle after an enabled access.

The slice keeps the following records in flops:

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Record
     - Count
     - Fields
   * - miss-table entry
     - ``MISS_ENTRIES``
     - K (64), set (6), state (waiting, translated or faulted), joinable (1), translation (64), users (7), cache write pending (1)
   * - line-buffer slot
     - 64
     - busy (1), entry index (5), portal offset (6), next slot in its class (6), epoch (1)
   * - class
     - 64
     - head slot (6), tail slot (6), head entry index (5), not empty (1)
   * - fill queue
     - 8
     - entry index (5), cacheable (1)
   * - replacement pointer
     - 64
     - way (2)

The top keeps a walk slot for each of the eight tags (slice, entry index, K, VPN[7:0], current, busy) and one replacement bit per walk-cache set.

Pipeline and latency
--------------------

The table gives the register that holds the command at each rising edge of ``clk`` for a hit without contention, counted from the edge that takes the header.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Register
   * - 0
     - ingress register takes the header and the first beat
   * - 1
     - per-slice FIFO, quarters 0 and 1 (quarters 2 and 3 at edge 2)
   * - 2
     - top-to-slice register, first quarter
   * - 3
     - slice input register
   * - 4
     - SRAM address taken by both translation macros
   * - 5
     - SRAM outputs registered
   * - 6
     - tag compare and way select registered
   * - 7
     - rewrite, slice output register, first quarter
   * - 8 to 11
     - slice-to-top register, quarters 0 to 3
   * - 11
     - egress register, first beat valid
   * - 12
     - first beat accepted, second beat valid

The merge is cut-through (design review R1).
It starts a command when it holds quarters 0 and 1 and quarter 2 is in the slice-to-top register (after edge 10).
The egress register then takes the first beat at edge 11 and the second beat at edge 12, quarter 3 going straight from the slice-to-top register into it.
A store-and-forward merge would give the first beat at edge 13, which misses the bound of 12 cycles.
The path has no spare cycle. A stage added anywhere on it must be taken out elsewhere.

The payload quarters move from the slice input register into payload flops beside the lookup and reach the output register four edges after they arrived.

Throughput and buffer sizing
----------------------------

Line rate is one command every two cycles, since a command is two 256-bit beats and the ingress takes one beat a cycle.
Every 128-bit channel between top and slice carries one quarter a cycle, so one slice takes at most one command every four cycles.
With portals hashed at random each slice gets one command in four, which is one every eight cycles and loads it to one half.

Credits
~~~~~~~

Each credit channel counts whole commands and starts with two credits (:doc:`partition`).
On the command channel the slice frees an input slot when the command's quarter 3 moves from its input register into the payload flops.
For a command whose first quarter the top sends at edge s, that is at edge s+5, the credit pulse is in the slice's output register at s+5 and in the top's input register at s+6, and the top can start the next-but-one command at s+7.
The link is busy until s+8 with the command in between, so two credits keep it full with one cycle to spare.
The result channel has the same loop and the same margin.
The top frees a merge slot when egress takes the command's second beat, at edge d+5 for a command whose first quarter leaves the slice's output register at edge d.
The pulse is in the slice's input register at d+6 and is spent in the cycle it arrives, so the next-but-one result can leave at d+7, while the output is busy until d+8.
The spare cycle is lost whenever egress takes the command a cycle late, which is why the egress order below matters.

Ingress FIFO depth
~~~~~~~~~~~~~~~~~~

The ingress stream stops whenever the next command's slice FIFO has no room for a whole command, so every cycle lost there is lost for good.
We size the FIFOs as a queue:

- Time is counted in steps of two cycles. In each step one command arrives, for slice j with probability 1/4, and each slice link drains two quarters.
- For one slice the backlog W in quarters grows by two in a step with probability 1/4 (four in, two out) and shrinks by two otherwise. Its tail falls as x^-W, where x is the root above one of (3/4) x^-2 + (1/4) x^2 = 1, which is x^2 = 3.
- A command is four quarters, so each command of FIFO depth divides the chance of a full FIFO by 3^2 = 9.

A cycle count of the ingress under these rules (a first beat enters only if the free count registered at the previous edge has room for four quarters) gives the figures below, each over 600,000 commands.
``python3 model/eat_model.py --ingress`` reproduces them.
The RTL's ingress does slightly better, because a full FIFO takes a new first beat into the head's entry once the head's quarter 1 has left, and the new second beat follows no earlier than the edge that reads quarter 3.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - ``INGRESS_DEPTH``
     - cycles per command
     - FIFO flops (four slices)
   * - 1
     - 2.900
     - 2,380
   * - 2
     - 2.102
     - 4,760
   * - 3
     - 2.011
     - 7,140
   * - 4
     - 2.0011
     - 9,520
   * - 5
     - 2.00012
     - 11,900
   * - 6
     - 2.00002
     - 14,280

The loss falls by about nine for each command of depth, as the argument predicts.
A FIFO entry is one command of 595 bits (four quarters of 128 bits, and K, set, class, offset and epoch), so one command of depth costs 2,380 flops over the four slices.
The slice's input buffer of two commands does not add to this queue, because in the hit stream it drains as fast as the link fills it. Its two slots cover the credit loop.

The argument holds only while a slice with a backlog drains at its link rate, and egress, which also runs at exactly line rate, decides that.
With plain round-robin a slice with a full FIFO received one egress slot in eight cycles whenever the other three had results, its two result credits waited in the merge buffer and its link stood idle.
The workload run then measured 2.017 cycles per command, and 2.010 with the result credit spent in the cycle it arrives.
With the egress order below it measures 2.00 at each of 40 seeds.
The run with 48 guests on one virtual page, 12 in each slice (800 commands), averages 2.0006 over 40 seeds and reaches 2.005 at two of them (at most 2.008), in bursts to one slice that fill its FIFO while its link runs at full rate.
With a depth of 5 the same run averages 2.0001 over 40 seeds, at the cost of 2,380 flops.

We set ``INGRESS_DEPTH`` = 5.
The queue model then loses about 0.006% (one cycle in 9,000 commands). The RTL loses about one cycle in 2,000 commands (2.0005 cycles per command) once backlogs have built up in the ingress FIFOs, and most runs of 2,000 commands from empty FIFOs measure 2.000 or 2.001.
At a depth of 4, 31% of 1,000 such runs lost no cycle, 97% measured below 2.005 and the worst 2.009, so the workload run would sit on its bound.
The extra command of depth costs 2,380 flops and about 7,700 cells at the top, which the size section accounts for.
The workload run measures ``cycles_per_command`` as the cycles from the first accepted header to the last, divided by the commands between them, with ``in_valid`` and ``out_ready`` held high.

Egress
~~~~~~

Egress carries one command every two cycles, exactly line rate, so idle egress cycles are lost as well.
Each slice's merge buffer holds two commands (its two result credits), which absorbs the variation in latency that the ingress queue introduces.
The latency of a hit is 12 cycles plus its waits in the ingress FIFO (about 4 x ``INGRESS_DEPTH`` = 20 cycles at most) and in the merge buffer.

Egress counts for each slice the commands between ingress and egress (entered its FIFO, not yet sent or dropped), and registers which slices hold the highest count.
Among the ready slices it takes those first, round-robin, and the other ready slices after them.
A ready slice that is passed over four times joins the first group, so no slice waits for more than seven grants.

Because ingress and egress both run at line rate, a backlog that one slice builds up, for example behind a long walk (design review R3), never drains by itself.
It can only move to other slices or be shed by ingress stalls.
Taking the fullest slice first spreads it over all four, so a replayed class returns to the latency of the others, and it keeps the slice that fills its ingress FIFO draining at its link rate.

Ordering
--------

Each slice keeps commands of one portal class in the order in which it received them, and a dropped command keeps its place.
The order is kept per slice and class.
Commands to one portal always share both, so the order per portal is kept.
Two portals of one class on different pages may be in different slices, and their commands are not ordered against each other.

Inside a slice:

- A hit whose class has no command in the line buffer leaves at once. While no result credit is free it waits at the compare, and an ``invalidate`` pulse in that time turns it into a miss.
- Any other command is written into the line buffer at the tail of its class.
- The retire scheduler replays a class from its head once the head's entry is translated or faulted, and stops at the first command whose entry is still waiting.
- Commands of other classes, and hits of classes with nothing waiting, overtake waiting commands.

Egress takes whole commands from the slices in the order given under Egress, and never interleaves the beats of two commands.

Miss table, line buffer and retire scheduler
--------------------------------------------

The miss table has one entry for each page that stalled commands need, with ``MISS_ENTRIES`` = 8 entries per slice (accepted 8 to 24), set at the first synthesis as the Sizes section gives.
A stalled command takes an entry as follows:

- A miss joins the joinable entry with its K and set, whether waiting or translated. If there is none, it opens a new entry in state waiting, which queues one miss request.
- A hit whose class has stalled commands joins the joinable entry with its K and set. If there is none, it opens an entry in state translated with the translation it read, and sends no request.
- At most one joinable entry exists for each K and set.

K leaves out VPN[7:2], so two pages of one slice can share K and differ only in their set.

Entries are opened joinable.
An entry stops being joinable when the ``invalidate`` pulse arrives, including an entry opened in that cycle, or when it receives a fault.
It is freed when no slot refers to it, it is not waiting and its cache write has left the fill queue.

A line-buffer slot holds the command's four quarters in rows {slot, 0} to {slot, 3}, written on four consecutive cycles.
Its record holds the entry index, the offset, the epoch and the link to the next slot of its class, so the translation is read from the entry at replay.
The record is written in the cycle after the command is chosen for the line buffer, and no replay starts in that cycle.
Until then a command of the same class at the head of the input sees its class as stalled, and a fill of the record's entry in that cycle is taken into the record.

The retire scheduler picks one class among those whose head entry is no longer waiting, round-robin over the 64 classes.
It reads the head slot's four rows on consecutive cycles, rewrites quarter 0 from the entry's translation and sends the command, or drops it if the entry is faulted.
A replay and a new hit share the slice output, one command each when both are ready.

The single port of the line buffer carries a write and a read of every stalled command, which is all eight port cycles of one command every eight cycles.
A class that replays would then never drain at full rate, so while a class replays, a command of that class at the head of the input waits there instead of being written.

The slice stops taking commands from its input buffer while no line-buffer slot or no miss-table entry is free, counting those reserved by commands in the lookup.
Fills are never refused, so every waiting entry is answered, replay always proceeds and a full slice cannot deadlock.

Fills
-----

The macros have one write enable and no bit mask, so a fill that changes one way of a set is a read-modify-write:

- The slice reads the tag and data rows of the set in a cycle with no lookup, and registers them.
- In the next cycle it chooses the way, merges K and the translation into that way and writes both rows back, in another cycle with no lookup.
- Lookups and fills to that set wait between the read and the write.

The way is the one that already holds K, else the lowest invalid way, else the way under the set's replacement pointer, which then advances by one.
The walk cache fills in the same way with two ways and one pointer bit per set, except that its pointer is set to the way not written on every fill, so it always names the way written less recently.
Every replacement pointer resets to way 0.
Invalidation leaves the pointers as they are.

The slice applies an answer to its miss-table entry at once and queues the cache write in a fill queue of eight.
A write that finds the queue full is skipped, which costs only a later miss.
The valid bit is set by the write itself, and an invalidation in the same cycle wins.
The fill queue holds the entry index, and K and the translation are copied from the entry when the write leaves the queue.
An ``invalidate`` pulse between a fill's read and its write cancels the write, because that fill has already left the fill queue.

Walk queue and walk cache
-------------------------

The walk queue takes miss requests from the four slices in turn (two queued per slice, one for each miss credit).
It starts a request only while a walk slot is free, reserves the lowest free slot and looks the page up in the walk cache.
A hit is sent back to the slice with ``fill_cacheable`` equal to the current bit of its answer, which an invalidation clears while the answer is in flight, and frees the slot again.
A miss keeps the slot and sends its two request beats.
While all eight slots are busy, requests wait in the queue.

A response frees its slot, writes the walk cache if the slot is still current and not faulted, and is sent to the slice on ``fill_*`` with ``fill_cacheable`` equal to the slot's current bit.
Two misses for one page share a walk only inside one slice entry.
A page can therefore have two walks in flight when one of them belongs to a generation that has ended.

The fill registers are replicated, one copy beside each slice's ports, because one 64-bit translation would otherwise fan out across the spine to all four slices in one cycle.

Invalidation
------------

A write of ``INVALIDATE`` with bit 0 or bit 1 set performs one invalidation in the cycle in which the core domain takes the write.
It clears every valid bit of the walk cache, clears every walk slot's current bit, advances ``INV_STATUS.GENERATION`` and sends the ``invalidate`` pulse to every slice.
In the slice the pulse clears every valid bit, makes every miss-table entry not joinable and marks every queued fill not cacheable.
Invalidation by PASID does the same, because the PASIDs sit in the tag SRAMs and a sweep of 256 rows would leave revoked entries visible meanwhile.

The generation is carried as one current bit per walk slot, per walk-cache answer or write in flight and per queued fill, each cleared by the invalidation.
It does the work of a generation comparison and cannot wrap.
The rules that follow from it:

- A cache write from an older generation is refused. Its answer still serves the entry that asked.
- A command joins only a joinable entry, which is one opened in the current generation that has not faulted. Otherwise it opens a new entry and walks.
- A command accepted after the invalidation therefore never uses a translation from before it, whether from a cache, a walk or a translated entry.

The ``invalidate`` pulse and the fills pass through the same register stages from the core register block to each slice, so a fill sent before the pulse is queued before it and is marked by it.
The pulse is in each slice's input register two edges after the write and has cleared the valid bits and the joinable flags by the third.
A command accepted at the edge of the write reaches its tag compare and its miss-table search at edge 6, after the clear.
Two writes of ``INVALIDATE`` are at least one APB access apart, which is longer than the pulse takes to reach every slice.

BUSY
~~~~

Every command carries a one-bit epoch from ingress (``cmd_epoch``, ``res_epoch``, ``drop_epoch``).
The top counts commands in flight for each epoch value in two counters of at least 9 bits, enough for the about 300 commands that fit in the block.
A counter rises when a header is accepted and falls when the command's second egress beat is accepted or when ``drop_valid`` reports it.

An invalidation sets a pending flag.
While the flag is set and the counter of the other epoch is zero, the ingress epoch flips and the flag clears.
``INV_STATUS.BUSY`` is high while the flag is set or the counter of the epoch left behind is not zero.
The flip waits until no command of the other epoch is left, so at the flip every command accepted before the write has the epoch left behind, and ``BUSY`` falls only after all of them have left.
When a second invalidation arrives before the first has drained, the flip waits, and commands accepted between the two are waited for as well.

Faults and protocol errors
--------------------------

A response with the fault bit set or the write permission clear is a fault.
It is never cached.
Its entry becomes faulted and not joinable, and the scheduler drops every command waiting on it in its class order, each adding one to ``FAULT_COUNT`` and pulsing ``drop_valid``.
The walk's RID and guest PASID are logged in ``FAULT_RID`` and ``FAULT_PASID`` when the response is taken.
The next command to the page opens a new entry and walks again.

A response whose tag has no walk in flight is taken, dropped and counted in ``ERROR_COUNT`` bits 15:0.
A beat whose ``in_last`` does not match its position is processed in its position and counted in bits 31:16.

Resets
------

Every asynchronously asserted reset passes through an ``eat_sync`` reset synchroniser (asynchronous clear) and then through two plain flops of its clock before any synchronous use.
The synchroniser's two flops are the only ones with an asynchronous reset, and neither is scanned.
The core reset then reaches every flop through equal stages, one distribution register in the top for each slice and spine region and one local register in each, so every slice and spine region leaves reset on the same edge.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Path
     - Stages after the synchroniser
     - Use
   * - ``rst_n`` into ``clk``
     - 2 flops, distribution register, local register
     - core reset of the top and, through the ``reset`` port, of each slice
   * - ``presetn`` into ``pclk``
     - 2 flops
     - APB side of the bridge
   * - ``rst_n`` into ``pclk``
     - 2 flops
     - the APB side learns of a core reset
   * - ``presetn`` into ``clk``
     - 2 flops, distribution register, local register
     - with the core reset, clears the owed egress beat

After ``rst_n`` falls, the synchroniser output falls at once and core flops take their reset values at edge 5.
After it rises, the synchroniser releases at edge 2 (3 if the edge comes too close), and core flops run from edge 7 (8).
The APB side enters reset at edge 3 of ``pclk`` and leaves it by edge 6.
Both clocks must run while their reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 20 27 27 26

   * - State
     - ``rst_n`` alone
     - ``presetn`` alone
     - both
   * - ingress, walk ports
     - ready and valid low, every command and walk lost
     - unaffected
     - as ``rst_n``
   * - egress
     - ``out_valid`` low, except an owed second beat, which is held until taken
     - unaffected
     - ``out_valid`` low, the owed beat dropped
   * - caches, miss tables, line buffers
     - empty
     - unaffected
     - empty
   * - registers and counters
     - reset values
     - kept
     - reset values
   * - APB
     - accesses complete with ``pslverr``
     - ``pready``, ``pslverr``, ``prdata`` low, access in progress dropped
     - as ``presetn``

The egress stage takes the second beat into its skid buffer at the edge that accepts the first, even in reset, because the merge only starts a command whose second beat is already in the top.
The owed-beat flag has no reset but the AND of both resets, so nothing clears it while the hub's receiver still expects the second beat.

The APB bridge is a four-phase handshake with address, data and read data held stable while the request is high.
Each side, leaving its own reset, waits for the other side's handshake signal to be low before it starts.
The ``pclk`` side sees a core reset within three ``pclk`` edges, answers the access in progress and every new one with ``pslverr``, and never misses a short reset because its synchroniser clears at once.
It holds an answer for one cycle after the acknowledge arrives and turns it into an error if a core reset is seen meanwhile or in the cycle of ``pready``, so a write that the core performed just before a short reset is still reported as failed.
An access whose request reached the core domain before ``presetn`` fell is performed there, and only its completion is dropped.

Port budgets
------------

The budgets that the hub meets outside the block's ports are given in :doc:`integration`.
Every top port is registered at the spine edge nearest its pin, and the north ports right under their pins.
A ready input goes to one flop and nothing else, and each valid/ready output is driven by a two-entry skid buffer, so that no port input fans out to the hundreds of enables behind it.
The walk ports have 350 ps inside the block (1000 ps less the IOMMU's 650 ps), which holds the pin wire and one flop.

Every slice port is registered in the slice next to its pin, and every signal that the top sends to a slice or takes from it is registered in the top as well.
A top-to-slice path is therefore one register on each side with wire between, and the period is split at the slice pin:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Slice SDC, from ``at_mean_arrival clk``
     - ``-max``
     - ``-min``
     - mode
   * - ``set_input_delay`` on every data input
     - 350 ps
     - 0 ps
     - ``func``
   * - ``set_output_delay`` on every data output
     - 350 ps
     - 0 ps
     - ``func``
   * - ``scan_in``, ``scan_en`` / ``scan_out``
     - 4.0 ns
     - 0 ns
     - ``shift``

The slice keeps 650 ps less setup time and the 30 ps setup uncertainty for its side, which holds one buffered wire and a flop.
The top's side has 350 ps for its register's clock-to-output, up to about 60 um of wire across the spine to the slice pin, the skew of the spine against the slices' mean (20 ps) and the OCV on the unshared clock path (up to 40 ps).

The top is timed against each slice's Liberty view, written for each corner in a session of its own from an SDC without ``set_driving_cell``.
The view carries the slice's own pin-to-register and clock-to-output arcs, so the top sees the slice as built and not as budgeted.
Flat timing with both netlists and each slice's SPEF read by instance path then checks every boundary path at SS and FF with 5% OCV in both modes.

For hold, each side covers its own capture registers against data that may change at the mean clock edge at the pin (the ``-min`` of 0).
At SS the worst boundary path sees 40 ps of skew (spine 20 ps early, slice sink 20 ps late), 40 ps of OCV and 10 ps of hold uncertainty.
Its clock-to-output and wire must exceed those 90 ps plus the flop's hold time, and hold buffers on the side that captures make up the rest.

Floorplan
---------

The die is 335.34 um square, as placed by ``flow/eat_top/floorplan.tcl`` from the outline of the routed slice (121.824 x 146.88 um).
Slices sit in the four quadrants and the spine runs north to south between them:

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Region
     - Size (um)
     - Placement
   * - ``u_slice0`` (NW, R0)
     - 121.8 x 146.9
     - origin (2.2, 173.6)
   * - ``u_slice1`` (NE, MY)
     - 121.8 x 146.9
     - origin (211.4, 173.6)
   * - ``u_slice2`` (SW, MX)
     - 121.8 x 146.9
     - origin (2.2, 14.9)
   * - ``u_slice3`` (SE, R180)
     - 121.8 x 146.9
     - origin (211.4, 14.9)
   * - spine
     - 87.4 x 335.3
     - walk port registers, walk queue and walk cache at the north end, ingress and egress at mid height, APB, synchronisers and the clock entry at the south end
   * - channels
     - 121.8 x 11.8, two
     - plain channels between the slice pairs, no cells

The width is two slices, the spine and two edge margins of 2.2 um.
The height is two slices, a channel and a strip of 14.9 um along the north and south edges for the north and south pins and their registers.
The plan's die of 292 um assumed slices of 115 x 140 um, a spine of 62 um and a top of about 15,000 cells.

Slice area
~~~~~~~~~~

The slice's size follows from its macros and its cells at 54% utilisation (cells and macros over the core):

- Two ``fakeram7_64x256`` of 33.25 x 46.8 um (1,556 um² each) and one ``fakeram_256x128`` of 16.72 x 84.0 um (1,404 um²) give 4,517 um² of macros.
- 24,000 cells, of which we first took 5,000 as scan flops (``SDFHx1``, 0.365 um²) and the rest at about 0.12 um² (most logic cells are 0.087 to 0.146 um²), take about 4,100 um².
- The core is then (4,517 + 4,100) / 0.54 = 16,000 um², which is 115 x 139 um.

The first synthesis gives the real cell area, and the outline follows it at 54%.
A square die needs the slice's height to be its width plus 25 um (two slices and a channel against two slices and the spine).
With the flop count estimated under Sizes (about 8,000 flops) the core is about 17,300 um², so the slice becomes about 120 x 145 um. The first pass placed 33,217 cells in a slice of 121.8 x 146.9 um.

Inside the slice (described in the master, as placed for ``u_slice0``, with the spine to the east):

- The translation tag and data macros stand in a column on the west edge, tags in the north-west corner, orientation MY so that their pin edges face east into the logic.
- The line buffer stands against the north edge about 70 um from the west edge, orientation MY, so it is the macro nearest the spine and its pins face the ports.
- Every macro has a 2 um placement halo.
- The 568 data ports sit on the east edge on M4 at about two-track spacing, in the 60 um below the line buffer (y = 1 to 60 um), because the line buffer blocks M1 to M4 and the slice has no horizontal layer above it to cross it.
- The clock pin sits alone at mid height of the east edge (y = 73.4 um in the current outline), where the H-tree's tap for the slice lands.
- Lookup and compare logic sit between the macro column and the line buffer, and the input buffer, payload flops and output registers between the line buffer and the ports.

The data ports sit at the end of the edge nearest the die's centre line in every copy, near ingress and egress at mid height, and leave the north and south ends of the spine to the walk cache and the APB block.

The two walk-cache macros stand back to back on the spine's centre line at its north end (from y = 238.4 um), their pin edges facing the logic on either side, because the slices' data ports take the lower part of every spine-facing edge.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 30 10 48

   * - Edge
     - Interface
     - Pins
     - Placement
   * - west
     - ingress
     - 355
     - middle 50 um, on M6 at 128 nm over the slices (390 places) and on M4 at 96 nm in the channel mouth (125 places)
   * - east
     - egress
     - 311
     - as west
   * - north
     - IOMMU walk request and response
     - 196
     - M5 and M7 over the spine, across its 87.6 um width less 3 um at each end
   * - south
     - APB, scan, ``clk``, ``rst_n``
     - 150
     - M5 and M7 over the spine, across its width less 3 um at each end, ``clk`` on M5 at the spine's centre line

The west and east pins cannot be registered beside them, because only the channel mouth belongs to the top there.
Their wires run on M6 over the slices to registers at the spine edge, about 115 um, which costs about 10 ps of the 550 ps left inside the block for ingress and the 600 ps for egress.

Layers
~~~~~~

- Slices route signals and carry supply on M1 to M5 only.
- The top routes signals on M2 to M7, and only on M6 and M7 over a slice.
- M8 and M9 carry power only.

Clocking
--------

``clk`` enters on the south edge under the spine.
A scripted trunk runs up the spine's centre line to the die centre (167.7, 167.7), and an H-tree on M6 and M7 ends in four taps at the slices' clock pins, at mid height of each slice's spine-facing edge.
Each slice builds its own tree from its clock pin, with the SRAM clock pins on the register tree.
The spine's registers hang on a tree of their own from the die centre, delayed to the slices' mean insertion.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Budget at SS, 0.63 V, 100 C
     - Limit
   * - clock pin to H-tree taps
     - 250 ps, taps within 15 ps of each other
   * - slice clock pin to slice sinks
     - 300 ps, spread within 40 ps
   * - clock pin to any sink, both levels
     - 595 ps
   * - spine sinks against the slices' mean
     - within 20 ps
   * - skew over both levels
     - 75 ps planned, 100 ps limit

The insertion is 250 + 300 = 550 ps, 45 ps inside the limit.
The planned skew is 15 + 40 + 20 = 75 ps.

Skew is the spread of propagated clock arrivals at every register and SRAM clock pin of both levels, at each corner, without derates.
The 5% OCV enters the setup and hold checks instead.
About 400 ps of each clock path is not shared between two slices, or between a slice and the spine, so the derates cost up to 40 ps on paths between them.
The 25 ps held back from the skew limit goes to that cost in the hold checks across the boundary, the rest being covered by hold buffers as given under Port budgets.

``pclk`` drives a small tree in the south end of the spine.
In ``func`` the two clocks are asynchronous, and every crossing goes through an ``eat_sync`` or through the bridge's held data with a bound of one core period (1 ns).
In ``shift`` both clocks come from one tester source at 100 MHz and are timed as one clock.

Power
-----

The top has an M8 and M9 mesh fed from the hub's bumps, taken as 16 um pads at a 50 um pitch for each rail.
M6 and M7 straps stitch it to the slices' M5 straps and to the spine's rails.
In the slice, M1 and M2 rails meet M5 straps, which also cross the macros' M4 supply pins.

The static drop limit of 3% per rail is split into 2% for the top (bumps to slice pins and spine rails) and 1% for a slice (its pins to its cells), because the drops add.
At 0.7 V that is 14 mV and 7 mV.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Load
     - Count
     - Each
     - Total
   * - ``fakeram_256x128``
     - 6
     - 4 mW
     - 24 mW
   * - ``fakeram7_64x256``
     - 8
     - 3 mW
     - 24 mW
   * - logic and clock, sizing assumption
     -
     - 1.6 W/mm²
     - 135 mW

The logic's figure stands until the workload run gives activity, so we size the grid for about 185 mW, 260 mA at 0.7 V.
The drop in ``shift`` is computed by the project's own script from a gate-level shift simulation.

Scan
----

There are 32 chains.
Each slice stitches eight chains of its own flops between ``scan_in[7:0]`` and ``scan_out[7:0]``.
The top cuts its own flops into 32 equal segments and puts segment i ahead of chain i mod 8 of slice i/8.
Every chain is then F_top/32 + F_slice/8 long to within one flop, whatever the ratio of top to slice flops, about 1,600 flops at the estimates under Sizes.

- Clock gates take ``scan_en`` on their test enable.
- The reset synchronisers and the first stage of every data synchroniser are not scanned, and no chain ends on one.
- The ``pclk`` flops of a segment are grouped together, and a lock-up latch sits at every change between ``pclk`` and ``clk``. It is a low-transparent latch (``DLLx1``) clocked by the clock of the flop before it, so a chain tolerates skew of nearly half the shift period (5 ns) either way between the ``clk`` and ``pclk`` pins.
- ASAP7 scan flops have only an inverted output, so each chain's inversion parity is recorded with the scan netlist.

Scan is inserted after synthesis at both levels, as above.
The scan flush (``make scan-shift``) shifts through all 32 chains of the routed netlists and checks that every chain passes its pattern and that the chains' lengths agree.
It drives ``clk`` and ``pclk`` from one pin without delays, so skew between the two pins is not simulated.

Sizes
-----

The plan's estimate of about 111,000 cells (15,000 for the top and 24,000 for each slice) assumed one command of buffering for each slice at the top.
The first synthesis gave the figures below, with the settings of ``flow/eat_top/config.mk`` and ``flow/eat_slice/config.mk`` (records in ``runs/``).
Cell counts are those of the mapped netlist before placement, SRAMs and clock gates included.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Level
     - Cells
     - Flops
     - Macros
   * - top, ``INGRESS_DEPTH`` = 4
     - 67,576
     - 20,670
     - 2 x 256x128
   * - top, ``INGRESS_DEPTH`` = 5
     - 74,481
     - 23,121
     - 2 x 256x128
   * - slice, ``MISS_ENTRIES`` = 16
     - 40,898
     - 7,835
     - 2 x 64x256, 1 x 256x128
   * - slice, ``MISS_ENTRIES`` = 8
     - 33,794
     - 6,580
     - 2 x 64x256, 1 x 256x128
   * - all, as built (5 and 8)
     - 209,657
     - 49,441
     - 14

The top's four ingress FIFOs take about 38,000 cells at a depth of five and its four merge buffers about 13,000, because every command of buffering is 595 flops with its read multiplexers.
In a slice the retire scheduler with its 64 classes and 64 slot records is the largest part (about 14,000 cells), then the cache control and the input stage (about 6,000 each).

Each step of eight miss-table entries moves a slice by about 6,600 cells and the total by about 26,000.
``MISS_ENTRIES`` = 8, the bottom of the accepted range, is therefore nearest 111,000.
The total cannot be brought near 111,000 within the range without cutting buffers that the throughput needs, so the sizes are corrected here and the design is neither padded nor cut.
The top exceeds the size bound of the specification's limits (1.5 times 30,000 cells), which stands as an open item.

Reference model
---------------

``model/eat_model.py`` models the block at transaction level.
It covers the hashes, the rewrite and the physical address, both caches with the way choice above, the walk slots, the miss-table join with its generation rule, the per-class order, faults, invalidation with ``BUSY`` and the core reset.
It replays a trace of commands, responses, invalidations and resets and returns the egress commands, the drops and the walk requests.
Its results are to be compared per slice and class (``compare`` in the model), since the order between classes is free.
The RTL differs from it in timing and in two details seen at the walk port.
Walk slots may be numbered differently when misses of two slices meet, and a skipped cache write adds a walk.
A response in a trace may therefore name its page as well as its tag.

``python3 -m unittest model/test_eat_model.py`` runs the model's tests from the project root.
``tests/cases/model_hash_vectors.txt`` holds hash vectors for the testbench, written by the command named on its first line.

Model checking
--------------

The miss handling, invalidation and reset rules above are model-checked in two Murphi models, one of the messages between slice, walk queue, walk cache and IOMMU, and one of a slice's pipeline cycle by cycle.
Both, with what they found, what had to be decided and what they leave out, are described in :doc:`model_checking`.
