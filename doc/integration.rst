Integration notes
=================

``eat_top`` is a hard block of 335.34 um square for one PCIe Gen5 x8 root port of the hub, and the hub places four of them.
It has one core clock, one APB clock, two active-low resets and four interfaces, one on each edge.
What the block does at its ports is given in :doc:`interface`, and how it is built in :doc:`specification`.
This note gives what the hub must provide.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - Clock
     - ``func``
     - ``shift``
     - Notes
   * - ``clk``
     - 1.000 ns
     - 10 ns
     - south edge under the spine, insertion at most 595 ps at SS to any sink of the block
   * - ``pclk``
     - 10 ns
     - 10 ns
     - south edge, asynchronous to ``clk`` in ``func``

In ``shift`` both clocks must come from one tester source, and their pins must stay within 4 ns of each other, which the lock-up latches between the two clocks' flops tolerate.
The port budgets below count from the mean clock arrival at the block's registers, so the hub balances its clock to that arrival.
``clock_arrival.txt`` among the hand-off views gives that arrival for ``clk`` and ``pclk`` at each corner, measured on the signed-off layout.
On the layouts of ``runs/2026-12-27-make-views.rst``, it is, in ps, with the SDC's clock driver counted and no derates:

.. list-table::
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - Level
     - Clock
     - SS
     - TT
     - FF
   * - ``eat_top``
     - ``clk``
     - 470.6
     - 356.4
     - 292.9
   * - ``eat_top``
     - ``pclk``
     - 468.9
     - 343.2
     - 269.6
   * - ``eat_slice``
     - ``clk``
     - 315.8
     - 237.7
     - 195.3

The slice's figures count from its own clock pin; they serve only a user of the slice alone, since in ``eat_top`` the H-tree drives it.

Resets
------

``rst_n`` (core) and ``presetn`` (APB) are active low and may be asserted and released at any time relative to either clock.
Each enters a synchroniser inside the block.

- The edges at which the block enters and leaves reset are given in the Resets section of :doc:`interface`. Both clocks must run while their resets are asserted, because every flop but the synchronisers is reset synchronously.
- Assert ``rst_n`` and ``presetn`` together at power-on, and hold both low together for at least eight rising edges of ``clk`` and eight of ``pclk``.
- Assert both together whenever the egress receiver is reset. Only the two resets together drop an owed second egress beat. ``rst_n`` alone keeps it valid until the receiver takes it, so that a receiver that stays out of reset never sees a cut command.
- Whenever both resets are low at once, in either order, the owed beat is dropped, so overlap them only when the egress receiver is reset too.
- Reset the IOMMU's walk port for this block whenever ``rst_n`` is asserted. The block drops every walk in flight at a core reset and must never see a response to a walk issued before it, because a new walk may reuse the same tag.
- Reset the ingress sender with ``rst_n`` as well. A sender that finishes a command across a core reset sends its second beat as the block's first beat after reset, which the block processes as a first beat and counts as a framing error.

``presetn`` alone leaves translation running. ``rst_n`` alone makes an APB access complete with ``pslverr`` when it is in progress or starts between the third rising edge of ``pclk`` after ``rst_n`` falls and the fifth or sixth after it rises.

Port budgets
------------

Every port is registered inside the block near its pin.
The hub's side of each interface may use the budget below, counted from the mean clock arrival, and the block meets the rest of the period.

.. list-table::
   :header-rows: 1
   :widths: 10 28 46 16

   * - Edge
     - Interface
     - Ports
     - Budget outside the block
   * - west
     - ingress
     - ``in_valid``, ``in_ready``, ``in_last``, ``in_data[255:0]``, ``in_hdr[95:0]``
     - 450 ps, both directions
   * - east
     - egress
     - ``out_valid``, ``out_ready``, ``out_last``, ``out_data[255:0]``, ``out_addr[51:0]``
     - 400 ps, both directions
   * - north
     - IOMMU walk request
     - ``walk_req_valid``, ``walk_req_ready``, ``walk_req_data[63:0]``
     - 650 ps
   * - north
     - IOMMU walk response
     - ``walk_rsp_valid``, ``walk_rsp_ready``, ``walk_rsp_data[127:0]``
     - 650 ps
   * - south
     - APB
     - ``psel``, ``penable``, ``pwrite``, ``paddr[11:0]``, ``pwdata[31:0]``, ``prdata[31:0]``, ``pready``, ``pslverr``
     - 5 ns on ``pclk``
   * - south
     - scan
     - ``scan_en``, ``scan_in[31:0]``, ``scan_out[31:0]``
     - 4 ns on the 10 ns shift clock
   * - south
     - clock and reset
     - ``clk``, ``rst_n``, ``pclk``, ``presetn``
     - none

Every port is timed with a ``BUFx4`` driver and a 5 fF load, and has no hold requirement outside the block beyond a ``-min`` delay of 0.
A ready input goes to one flop inside the block, and every valid/ready output comes from a two-entry skid buffer, so the hub may drive ready from a register of its own.

Walk port
---------

The walk port's fields are given in the Walk port section of :doc:`interface`.
The IOMMU side must keep these rules:

- Answer every request exactly once, with the slot tag of its first beat. Answers may come in any order.
- Send no response for a tag that has no request outstanding. The block counts such a response in ``ERROR_COUNT`` and drops it.
- Set the fault bit, or clear the write permission, for any translation that must not be used. The block drops every command waiting on a fault and caches no fault.
- Read the mapping after the request is seen. The block caches an answer only if no invalidation came between the request and the answer, so a walk that starts after an invalidation must see the remapping that preceded it.
- Take the two request beats in order. At most eight requests are outstanding.

Scan
----

There are 32 chains from ``scan_in[i]`` to ``scan_out[i]``, of 1,543 to 1,545 flops each in the layouts of ``runs/2026-12-27-make-views.rst`` (49,399 in all); the limit is 10% between chains.
The exact lengths and each chain's inversion parity come with the scan netlist.

- Hold ``scan_en`` low in ``func``. It also enables every clock gate during shift.
- Hold ``rst_n`` and ``presetn`` high during shift. The reset synchronisers are not in the chains.
- Drive ``clk`` and ``pclk`` from one 100 MHz source during shift.

Power
-----

The block has an M8 and M9 mesh, and its supply pins are its M9 straps, one set for ``VDD`` and one for ``VSS``.
We assume the hub's bumps are 16 um pads at a 50 um pitch for each rail, placed on those straps.
The static drop limit of 3% per rail is shared as 2% inside the top and 1% inside each slice, so the hub's own drop up to the bumps is not part of it.
The block's SRAMs are taken at 4 mW per ``fakeram_256x128`` (six of them) and 3 mW per ``fakeram7_64x256`` (eight), and the grid is sized for about 185 mW at 0.7 V until the workload figure replaces it.
M8 and M9 over the block belong to the block's mesh, and the hub routes no signals on them there.

Hand-off views
--------------

``make views`` signs off both levels and builds each view from their routed databases.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Contents
   * - GDS
     - ``eat_top.gds``, ``eat_top`` with the four slices and all 14 SRAM abstracts merged, as routed; ``eat_slice.gds``, the slice alone
   * - LEF
     - abstract of ``eat_top``: outline, signal pins on their edges on M4 to M7, obstructions on M1 to M9, supply pins on the M9 straps (with short M8 and M9 pins where the straps meet the die edge); the slice's abstract as well
   * - Liberty
     - one view of ``eat_top`` and one of ``eat_slice`` for each corner (SS, TT, FF), each written in a session with that corner alone, from an SDC without ``set_driving_cell``, on the extraction of that corner; the walk cache's ``fakeram_256x128`` has only a typical view, so any timing through it is an estimate
   * - netlist
     - Verilog of ``eat_top`` and ``eat_slice`` after routing, with scan
   * - SPEF
     - one for each corner, of the top and of ``eat_slice`` (read for each copy by instance path)
   * - SDC
     - one for each mode (``func``, ``shift``) and level, with the clocks, port budgets and exceptions of this note, and with the reference register of the port budgets picked on the signed-off layout written out, so that it reads without the sign-off tool's procedures
   * - clock arrival
     - ``clock_arrival.txt``, the mean arrival of ``clk`` and ``pclk`` at the registers for each corner

The SRAM views are the kit's own and are not part of the hand-off. A view that rests on the SRAMs' typical-only timing is marked as an estimate.
The Liberty views carry no timing derates, because OpenSTA's ``write_timing_model`` leaves them out, so the hub applies its own.
