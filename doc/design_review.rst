Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it: ordinary operation, limits, errors and mode
changes, and the budgets. Each finding below gave a fix that is now part of
the specification (doc/plan.rst). The last column names the run or test that
covers it. Runs named ``test=...`` are runs of the block testbench
(``tb/ldc_tb.sv``), and ``model:`` names a test of ``model/test_model.py``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Frames back to back with no source blanking, 1,920 source rows. The
       next frame's rows 0 to 15 pass a frame-relative guard and overwrite
       rows 1904 to 1919 while the last output rows still read them.
     - high
     - Source rows carry a 16-bit sequence number that continues across
       frames. Each slot holds its row's number and a complete flag, and
       every guard and fetch compares sequence numbers, so the new frame
       waits for the old frame's last output rows. A frame start in
       mid-frame gives up the missing rows, and fetches of them give black.
     - ``test=backtoback`` (no blanking, sink ready 30%), ``test=midframe``
       (frame start after half the rows), every pixel against the model
   * - R2
     - One color-row receives two fills in one cycle when its reads to two
       banks are granted together, so one word is dropped and the head
       waits forever.
     - high
     - A read carries the mask of the color-rows it fills, and a color-row
       posts its next read only after its previous read is granted, so
       fills arrive one per cycle and in order.
     - Assertions in the scheduler (one fill per color-row per cycle, every
       entry filled within a bound), active in every run; ``test=worst``
       and ``test=random``
   * - R3
     - The last output row fetches source row ``SRC_H`` with weight 0, waits
       for a row that is never written, and the frame stops short. Column
       ``SRC_W`` is unknown in simulation.
     - high
     - A row or column past the last is never fetched, its sample is 0, and
       a coordinate that needs it with a nonzero weight is outside the
       window.
     - ``test=identity`` (exact beat count after the source goes idle, last
       row and column equal to the source); ``model: identity``
   * - R4
     - Three probe points do not bound the rows of a row: truncation
       (K1 = 1200, K2 = -600) and a scale with a minimum inside the panel
       (K1 = -0.125, K2 = 0.25) both fetch rows beyond the probed bounds.
     - high
     - Probes also cover each color's stationary radii in the row's radius
       range, and each color's row is clamped to the probed bounds in RTL
       and model alike. A large clamp sets ``ERROR.CLAMP``, and a fetch of
       a row that its slot does not hold gives black.
     - ``test=clamp`` (both coefficient sets, ``ERROR`` = 0);
       ``model: bounds sweep`` over random monotone and non-monotone cubics
   * - R5
     - A stage that computes ``acc + k * rho`` misses 1 ns at SS, and making
       seventeen of them SLVT breaks the 25% SLVT limit.
     - high
     - Every product takes two stages: a registered carry-save pair, then
       the carry-propagate add with the addend. SLVT is kept for the paths
       that need it.
     - Synthesis and placement at SS with scan, OCV and uncertainty
       (runs/), then the sign-off setup check
   * - R6
     - Probes and pixels of a new frame run with the old configuration, so
       a commit that moves a centre blacks out part of row 0.
     - medium
     - Every slot of the coordinate pipeline carries its frame's
       configuration select, and a frame takes its configuration when its
       first source pixel is accepted.
     - ``test=backtoback`` (a commit that moves a centre by 4 rows and
       changes K1 between back-to-back frames); ``test=reset_clk`` (first
       frame after a reset)
   * - R7
     - A reset that falls just after an edge lets a handshake complete while
       the skid buffer is cleared, so a pixel or an APB write is lost.
     - medium
     - The registered ready and valid outputs are gated by the domain's
       reset synchronizer output, which falls asynchronously.
     - ``test=reset_clk`` and ``test=reset_apb`` (resets at several phases
       of the period in traffic, no handshake while in reset, an access in
       the first cycle after release)
   * - R8
     - The kit's SRAM simulation model ORs a write into the old word, so no
       run can match the model.
     - medium
     - The project's own model of the macro replaces the word on a write,
       and is named as the macro's model for sign-off.
     - ``tests/sram_tb.sv`` (a pattern, then its complement, read back);
       every bench run writes more than 16 rows over two frames
   * - R9
     - Choosing the lookahead for size alone picks 8 or 32 on a count that
       is off by a few thousand cells.
     - medium
     - The lookahead is set within 8 to 32 to come nearest 50,000 cells,
       provided the worst-case rate holds with margin, and the rate at 8,
       16 and 32 is recorded.
     - ``test=worst`` at each lookahead (runs/lookahead.rst)
   * - R10
     - Liberty views written with the clock's driving cell add about 25 ps
       to every arc, beyond the 10 ps agreement with signed-off timing.
     - medium
     - Views are written one corner per session from a constraint file
       without the clock's driving cell.
     - The comparison of each view with the signed-off timing at every port
       and corner
   * - R11
     - Probe slots cost a few cycles per row, so a frame averages just below
       one pixel per cycle.
     - low
     - None to the datapath. Probe slots fall between rows, and the rate is
       measured within rows.
     - ``test=shared`` (``m_axis_tvalid`` continuous within every row)
   * - R12
     - Read data cannot cross the SRAM columns on M5 or M7, which run
       north-south, and M4 is blocked over the macros.
     - low
     - The crossing uses M6, which has about 2,600 tracks over the column
       against about 775 wires a side.
     - Global route of the first placed design with no overflow over the
       SRAM columns
