Interface of the ldc block
==========================

This page gives what you see at the ports and registers of ``ldc``. The
function behind them (mapping, bounds, interpolation, line buffer) is in the
specification, doc/plan.rst, which also holds the register map.


Ports
-----

Every input is timed as driven by ``BUFx4_ASAP7_75t_L`` and every output as
loaded with 10 fF. Budgets are the delay outside the block, counted from the
mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Edge
     - Budget outside (func)
     - Meaning
   * - ``clk``
     - in
     - 
     - north
     - 
     - main clock, 1.0 GHz
   * - ``rst_n``
     - in
     - async
     - north
     - 
     - ``clk`` domain reset, active low, sampled by ``clk`` (which must
       run during the reset)
   * - ``pclk``
     - in
     - 
     - north
     - 
     - register file clock, 200 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - async
     - north
     - 
     - ``pclk`` domain reset, active low, sampled by ``pclk`` (which must
       run during the reset)
   * - ``s_axis_tdata[31:0]``
     - in
     - ``clk``
     - north
     - 400 ps
     - source pixel, red [29:20], green [19:10], blue [9:0]; [31:30] ignored
   * - ``s_axis_tvalid``, ``s_axis_tuser``, ``s_axis_tlast``
     - in
     - ``clk``
     - north
     - 400 ps
     - valid, frame start, row end
   * - ``s_axis_tready``
     - out
     - ``clk``
     - north
     - 400 ps
     - registered ready, held at 0 by the synchronized ``rst_n``
   * - ``m_axis_tdata[31:0]``
     - out
     - ``clk``
     - south
     - 500 ps
     - output pixel, same layout, [31:30] driven 0
   * - ``m_axis_tvalid``, ``m_axis_tuser``, ``m_axis_tlast``
     - out
     - ``clk``
     - south
     - 500 ps
     - registered valid (held at 0 by the synchronized ``rst_n``), first
       pixel of the frame, last pixel of the row
   * - ``m_axis_tready``
     - in
     - ``clk``
     - south
     - 500 ps
     - sink ready
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
       ``apb_pwdata[31:0]``, ``apb_pstrb[3:0]``
     - in
     - ``pclk``
     - north
     - 2.0 ns
     - APB4 request
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - ``pclk``
     - north
     - 2.0 ns
     - APB4 response, registered. ``apb_pready`` and ``apb_pslverr`` are
       held at 0 by the synchronized ``presetn``
   * - ``tbus_in[31:0]``
     - in
     - ``clk``
     - west, M6
     - 550 ps
     - display timing bus from the copy to the west
   * - ``tbus_out[31:0]``
     - out
     - ``clk``
     - east, M6
     - 550 ps
     - ``tbus_in`` delayed by exactly one ``clk`` cycle
   * - ``scan_en``, ``test_mode``
     - in
     - 
     - north
     - 4.0 ns (shift)
     - 0 in functional mode. 1 during scan shift, where ``test_mode`` holds
       both domains out of reset
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - ``clk``, ``pclk``
     - north
     - 4.0 ns (shift)
     - 16 scan chains, 14 on ``clk`` (0 to 13) and 2 on ``pclk`` (14, 15)

The timing-bus pins sit at identical layers and offsets on the west and east
edges, so abutted copies connect without routing, and the register has no
reset. A pair of abutted copies spends 550 + 550 ps of the 1,000 ps period
outside each block, which leaves 100 ps for the clock difference between
copies.


Source stream
-------------

The source stream is an AXI4-Stream slave. A transfer happens on a rising
``clk`` edge where ``s_axis_tvalid`` and ``s_axis_tready`` are both 1. A frame
is ``SRC_H`` rows of ``SRC_W`` pixels, the first pixel with ``s_axis_tuser``
and the last pixel of each row with ``s_axis_tlast``. The block takes one
pixel per cycle while the line buffer has room, and drops ``s_axis_tready``
when the writer must wait for the reader (by the rule in the specification,
Rows and frames, which after a frame start in mid-frame also waits for the
cut frame's output to pass its rows that were never written), for two cycles
after each frame start, while it completes a short row, or, after a third
frame start and at most one beat after it, until the first frame has left the
coordinate generator.


Output stream
-------------

The output stream is an AXI4-Stream master. A frame is ``OUT_H`` rows of
``OUT_W`` pixels in raster order, ``m_axis_tuser`` on its first pixel and
``m_axis_tlast`` on the last pixel of each row. ``m_axis_tvalid`` is never
dropped without a transfer, and the data are held while ``m_axis_tready`` is
0. With ``m_axis_tready`` held at 1 and the colors sharing words, the block
delivers at least 0.99 pixel per cycle within a row. Between rows it spends a
few cycles on the next row's probes.


Register port
-------------

The APB4 slave answers in the access phase (zero wait states) with registered
``apb_pready``, ``apb_prdata`` and ``apb_pslverr``. Registers are 32-bit words
at byte addresses, and ``apb_pstrb`` selects the bytes of a write. The map is
in the specification.


Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A read and the writer on one bank in one cycle
     - The read goes first, unless the writer's two-word buffer is full, in
       which case the write goes first. Either order gives the same output,
       because the writer never writes a slot that a pending read still
       needs.
   * - One word wanted by several colors or rows of one pixel
     - One read serves all of them. The output is the same as with separate
       reads.
   * - Reads of one pixel to different words of one bank
     - One per cycle, oldest first. The order is not visible at the ports.
   * - A commit while a frame is in progress
     - The frame keeps its configuration. The commit is taken by the first
       frame whose first pixel is accepted after the request has crossed to
       ``clk``, at most four ``clk`` cycles after the write completes. A
       frame start that was accepted earlier and waits in the block keeps the
       configuration before it.
   * - A write to a staging register while a commit is pending
     - Refused with ``apb_pslverr``, and the register keeps its value.
   * - A write to ``COMMIT`` while a commit is pending
     - Accepted, with no further effect. ``COMMIT_PENDING`` stays 1 for one
       more handshake (the specification, Register file).
   * - A write to an unmapped address or a read-only register
     - Refused with ``apb_pslverr``, no effect.
   * - ``ERROR`` set and cleared in one cycle
     - The set wins.
   * - ``rst_n`` during traffic
     - ``s_axis_tready`` and ``m_axis_tvalid`` fall just after the second or
       third ``clk`` edge after the reset is asserted, and no transfer
       completes after that until the reset is released. Pixels in the block
       are lost, including one taken on the edge where the outputs fall. The configuration slots return to
       ``ENABLE`` = 0, so the next output needs a commit. Until a commit is
       taken, every frame is dropped and every pixel sets ``ERROR.OUTSIDE``,
       since the cleared slots have no rows. The register port
       keeps working, and a commit written during the reset is taken by the
       first frame start after it.
   * - ``presetn`` during traffic
     - ``apb_pready`` falls just after the second or third ``pclk`` edge
       after the reset is asserted, and no APB transfer completes after
       that. The streams carry on with the configuration in use. A commit
       that ``clk`` has not yet taken is withdrawn, and the staging registers
       return to 0 two ``pclk`` cycles later, so a frame start that still
       takes the withdrawn commit takes its staged values whole.
   * - A frame start in mid-frame
     - The frame ends. Rows not yet received are never written, and output
       pixels that need them are black (``ERROR.SLOT``, ``ERROR.MID_FRAME``).
