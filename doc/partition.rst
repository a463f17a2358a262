Slice partition
===============

``eat_slice`` is hardened once and placed four times in ``eat_top`` as ``u_slice0`` to ``u_slice3``.
It is instantiated without parameter overrides, so its parameter ``MISS_ENTRIES`` is set by its own default.
Every port is registered inside the slice, and every signal that the top sends to it or takes from it is registered in the top as well.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 6 70

   * - Port
     - Dir
     - Meaning
   * - ``clk``
     - in
     - core clock, from the H-tree tap
   * - ``reset``
     - in
     - synchronous core reset, active high, registered in the top
   * - ``scan_en``
     - in
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in[7:0]``
     - in
     - chain inputs
   * - ``scan_out[7:0]``
     - out
     - chain outputs, tied low in the RTL
   * - ``cmd_valid``
     - in
     - a command quarter is present
   * - ``cmd_first``
     - in
     - the quarter is the first of its command
   * - ``cmd_data[127:0]``
     - in
     - quarter payload
   * - ``cmd_tag[63:0]``
     - in
     - page key K, with the first quarter
   * - ``cmd_set[5:0]``
     - in
     - translation-cache set, with the first quarter
   * - ``cmd_class[5:0]``
     - in
     - portal class, with the first quarter
   * - ``cmd_offset[5:0]``
     - in
     - portal offset VA[11:6], with the first quarter
   * - ``cmd_epoch``
     - in
     - invalidation epoch of the command, with the first quarter
   * - ``cmd_credit``
     - out
     - pulse, one command slot of the slice's input buffer is free again
   * - ``res_valid``
     - out
     - a result quarter is present
   * - ``res_first``
     - out
     - the quarter is the first of its command
   * - ``res_data[127:0]``
     - out
     - quarter payload, rewritten
   * - ``res_addr[51:0]``
     - out
     - physical portal address, with the first quarter
   * - ``res_epoch``
     - out
     - the command's epoch, with the first quarter
   * - ``res_credit``
     - in
     - pulse, one command slot of this slice's merge buffer in the top is free again
   * - ``drop_valid``
     - out
     - pulse, a command was dropped after a fault
   * - ``drop_epoch``
     - out
     - the dropped command's epoch
   * - ``miss_valid``
     - out
     - a miss request is present
   * - ``miss_entry[4:0]``
     - out
     - miss-table entry that waits for the answer
   * - ``miss_tag[63:0]``
     - out
     - page key K
   * - ``miss_set[5:0]``
     - out
     - translation-cache set, from which the top recovers VPN[7:2]
   * - ``miss_credit``
     - in
     - pulse, the top took one miss request
   * - ``fill_valid``
     - in
     - an answer for this slice is present
   * - ``fill_entry[4:0]``
     - in
     - the miss-table entry that it answers
   * - ``fill_fault``
     - in
     - the answer is a fault
   * - ``fill_cacheable``
     - in
     - the answer's generation is current, so the slice may cache it
   * - ``fill_translation[63:0]``
     - in
     - {permissions[3:0], host PASID[19:0], PPN[39:0]}
   * - ``invalidate``
     - in
     - pulse, clear every valid bit, close every miss-table entry to new commands and mark every queued fill as not cacheable

Channels
--------

Commands and results move as four 128-bit quarters on consecutive cycles, the first quarter carrying the side fields.
Quarter 0 holds payload bytes 0 to 15, so the guest PASID is in bits 19:0 of quarter 0.

Each channel is flow-controlled by credits that count whole commands.
After reset the top holds two command credits for each slice, and each slice holds two result credits and two miss credits.
A sender starts a command or a miss request only while it holds a credit, and spends it at the start.
The receiver returns a credit with a one-cycle pulse when it has freed the room.
Fills need no credit, because a slice never refuses one.

A fill answers exactly the entry that asked, so answers from two generations for one page never mix.
The slice updates the miss-table entry at once and queues the cache write, up to eight deep.
A cache write that finds the queue full is skipped, which costs only a later miss.

Timing
------

Within the top, ``invalidate`` reaches a slice in fewer cycles than a command takes from ingress to its lookup, so a command accepted after an invalidation always looks up after it.
A command whose first quarter arrives with the ``invalidate`` pulse may use either side of it, and a fill that arrives with the pulse is marked by it.
