Interface
=========

This note gives everything that is seen at the ports and registers of ``eat_top``.
A bench can be written from it alone.
All ports are synchronous to ``clk`` except the APB ports, which are synchronous to ``pclk``, and the two resets.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 60

   * - Edge
     - Port
     - Dir
     - Meaning
   * - south
     - ``clk``
     - in
     - core clock, 1.0 GHz in ``func``, 100 MHz in ``shift``
   * - south
     - ``rst_n``
     - in
     - core reset, active low, asynchronous to both clocks at the pin
   * - west
     - ``in_valid``, ``in_ready``
     - in, out
     - ingress handshake, one beat is taken when both are high at a rising edge of ``clk``
   * - west
     - ``in_last``
     - in
     - low on the first beat of a command, high on the second
   * - west
     - ``in_data[255:0]``
     - in
     - payload beat
   * - west
     - ``in_hdr[95:0]``
     - in
     - command header, read on the first beat only
   * - east
     - ``out_valid``, ``out_ready``
     - out, in
     - egress handshake
   * - east
     - ``out_last``
     - out
     - low on the first beat of a command, high on the second
   * - east
     - ``out_data[255:0]``
     - out
     - rewritten payload beat
   * - east
     - ``out_addr[51:0]``
     - out
     - physical portal address, the same on both beats
   * - north
     - ``walk_req_valid``, ``walk_req_ready``
     - out, in
     - walk request handshake, two beats a request
   * - north
     - ``walk_req_data[63:0]``
     - out
     - walk request beat
   * - north
     - ``walk_rsp_valid``, ``walk_rsp_ready``
     - in, out
     - walk response handshake, one beat a response
   * - north
     - ``walk_rsp_data[127:0]``
     - in
     - walk response
   * - south
     - ``pclk``, ``presetn``
     - in
     - APB clock (100 MHz) and APB reset, active low, asynchronous at the pin
   * - south
     - ``psel``, ``penable``, ``pwrite``, ``paddr[11:0]``, ``pwdata[31:0]``
     - in
     - APB requester signals
   * - south
     - ``prdata[31:0]``, ``pready``, ``pslverr``
     - out
     - APB completer signals
   * - south
     - ``scan_en``, ``scan_in[31:0]``
     - in
     - scan shift enable and chain inputs, held low in ``func``
   * - south
     - ``scan_out[31:0]``
     - out
     - chain outputs, low in the RTL until the chains are stitched

Every valid/ready pair follows the usual stream rules.
A sender never withdraws ``valid`` or changes its data until the beat is taken, and a receiver may hold ``ready`` low for any number of cycles.

Command header
--------------

.. list-table::
   :header-rows: 1

   * - ``in_hdr`` bits
     - Field
   * - 15:0
     - requester ID (RID)
   * - 35:16
     - guest PASID
   * - 77:36
     - portal virtual address VA[47:6]
   * - 95:78
     - reserved, ignored

The virtual page number is VPN = VA[47:12] (36 bits) and the portal offset is VA[11:6] (6 bits).
VA[5:0] is zero because portals are 64-byte aligned.

Hashes
------

Let ``fold_n(x)`` be the XOR of the consecutive n-bit slices of ``x``, taken from bit 0 upwards, with the last slice padded with zeros.
Let the page key be K = {VPN[35:8], guest PASID, RID}, 64 bits with RID in bits 15:0.

.. list-table::
   :header-rows: 1

   * - Value
     - Formula
   * - slice
     - VPN[1:0] ^ fold_2(K)
   * - set in the slice
     - VPN[7:2] ^ fold_6(K)
   * - walk-cache set
     - VPN[7:0] ^ fold_8(K)
   * - portal class
     - fold_6({VA[47:6], guest PASID, RID}), 78 bits, RID in bits 15:0

K is the tag of both caches.
VPN[7:0] follows from K, the slice and the set, so no tag stores it.
Every command to one portal has the same slice and class.

Commands
--------

A command is two ingress beats.
The first beat carries ``in_last`` low, the header and payload bytes 0 to 31 in ``in_data``.
The second beat carries ``in_last`` high and payload bytes 32 to 63.
The block takes beats alternately as first and second, starting with a first beat after reset.
A beat whose ``in_last`` differs from that position is still processed in that position, and adds one to the framing error count.

For each command the block sends two egress beats:

.. list-table::
   :header-rows: 1

   * - Beat
     - ``out_last``
     - ``out_data``
   * - first
     - 0
     - the first ingress beat with bits 19:0 replaced by the host PASID
   * - second
     - 1
     - the second ingress beat unchanged

``out_addr`` = {PPN[39:0], VA[11:6], 6'b0} on both beats.
Beats of different commands never interleave.

Walk port
---------

A walk request is two beats on ``walk_req_data``:

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - first
     - 15:0
     - RID
   * - first
     - 35:16
     - guest PASID
   * - first
     - 38:36
     - walk slot tag, 0 to 7
   * - first
     - 63:39
     - zero
   * - second
     - 35:0
     - VPN
   * - second
     - 63:36
     - zero

The two beats of a request may have idle cycles between them.

A walk response is one beat on ``walk_rsp_data``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 2:0
     - walk slot tag
   * - 3
     - fault
   * - 7:4
     - permissions, bit 4 is write permission
   * - 47:8
     - physical page number (PPN)
   * - 67:48
     - host PASID
   * - 127:68
     - ignored

At most eight walks are in flight, one for each slot tag, and responses may return in any order.
A slot is used again only after its response has been taken.
A response with the fault bit set, or with the write permission clear, is a fault.
A response whose tag has no walk in flight is taken, dropped and counted in ``ERROR_COUNT``.

The hub must reset the IOMMU's walk port for this block whenever ``rst_n`` is asserted.
The block drops every walk in flight at a core reset and never answers a response issued before it.

Translation and ordering
------------------------

A command whose page is cached leaves with the cached translation.
A command whose page is not cached waits for a walk, and leaves with the response's translation, or is dropped when the response is a fault.
A dropped command adds one to ``FAULT_COUNT``, and the walk's RID and guest PASID are logged in ``FAULT_RID`` and ``FAULT_PASID``.

Commands with the same slice and the same portal class leave in the order in which they were accepted, with a dropped command keeping its place.
Every command to one portal therefore keeps its order.
The order between commands that differ in slice or class is free, so a hit may overtake a command that waits for a walk.

Two or more commands to one page that miss together share one walk.
A miss joins a walk in flight for its page unless an invalidation was written after the walk's first command was accepted.
A walk-cache hit answers a miss without a walk.
Faults are never cached, so a command to a faulted page accepted 20 or more cycles after the fault response was taken walks again.

Without contention a hit's first egress beat is taken 12 cycles after its header, with ``out_ready`` high.
Hits spread evenly over the four slices are taken at one command every two cycles.

Invalidation
------------

A write of 1 to ``INVALIDATE`` bit 0 (all) or bit 1 (by PASID) clears every cached translation at once, in the walk cache and in every slice, and advances ``INV_STATUS.GENERATION`` by one.
Invalidation by PASID clears everything, because it must take effect at once.
A command accepted after the write never uses a translation from before it.
A walk started before the write still answers the commands that waited for it before the write, but its translation is not cached.
``INV_STATUS.BUSY`` is 1 from the write until every command accepted before the write has left egress or been dropped.
Software may reuse a revoked portal once ``BUSY`` reads 0.
``BUSY`` may stay high longer than that, for example while commands accepted after the write are still in flight when a second invalidation arrives.

Registers
---------

The APB port takes accesses of 32 bits at word addresses.
Every access is passed to the core domain and back, so ``pready`` stays low for several ``pclk`` cycles (about five at the specified clocks).
An access to an unmapped address completes with ``pslverr`` high, reads zero and has no effect.
An address whose bits 1:0 are not zero is unmapped.
A write to a read-only register is ignored without an error.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 64

   * - Address
     - Register
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x45415401
   * - 0x004
     - ``INVALIDATE``
     - WO
     - bit 0 invalidate all, bit 1 invalidate by PASID, reads 0
   * - 0x008
     - ``INV_PASID``
     - RW
     - bits 19:0 the PASID for invalidation by PASID, reset 0
   * - 0x00C
     - ``INV_STATUS``
     - RO
     - bit 0 ``BUSY``, bits 15:8 ``GENERATION``, reset 0
   * - 0x010
     - ``FAULT_COUNT``
     - RO
     - commands dropped after a fault, wraps at 2^32, reset 0
   * - 0x014
     - ``FAULT_RID``
     - RO
     - bits 15:0 RID of the last faulted walk, bit 31 set once a fault was logged, reset 0
   * - 0x018
     - ``FAULT_PASID``
     - RO
     - bits 19:0 guest PASID of the last faulted walk, reset 0
   * - 0x01C
     - ``ERROR_COUNT``
     - RO
     - bits 15:0 responses with an unknown tag, bits 31:16 framing errors, each saturating, reset 0

Bits not named in the table read as zero.
Every register and counter is in the core domain and is reset by ``rst_n``.
A read returns the registers as they stand when the core domain takes the access, which includes every response and beat taken at the ports at least 30 core cycles before the access started.

Resets
------

Both resets are asynchronous at the pins and are synchronised inside the block.
The block enters reset within five rising edges of its clock after the reset pin falls, and leaves it within eight rising edges after the pin rises.
Hold ``rst_n`` low for at least eight rising edges of ``clk`` and three of ``pclk``, and ``presetn`` for at least three rising edges of ``pclk``.

``rst_n`` alone:

- ``in_ready``, ``walk_req_valid`` and ``walk_rsp_ready`` are low during reset.
- ``out_valid`` is low during reset, except that a second egress beat owed for a first beat already taken stays valid, with its data, until it is taken.
- Every command inside the block is lost, every walk in flight is dropped, the caches are empty and the registers return to their reset values.
- The APB side treats the core as in reset from the third rising edge of ``pclk`` after ``rst_n`` falls until the fifth or sixth after it rises. An APB access in progress or started in that time completes with ``pslverr`` high and no effect.
- An APB access held across a short core reset is never performed after it.

``presetn`` alone:

- ``pready``, ``pslverr`` and ``prdata`` are low during reset, and an access in progress is not completed on the APB side.
- An access that had already been passed to the core domain is still performed there.
- Translation goes on, and the registers keep their values otherwise.

Both together, as at power-on: everything above, and the owed second egress beat is dropped too, so the receiver sees no beat until a new command starts. An APB access that starts while the APB side is in its own reset is taken when that reset ends, and fails only if the APB side then treats the core as in reset.

In the first cycle in which ``in_ready`` or ``walk_rsp_ready`` is high after a reset, a transfer is taken normally, and the first APB access after ``presetn`` rises is performed normally, unless the APB side then treats the core as in reset.
