Paragonite-LDC specification
============================

Paragonite-LDC predistorts video for a VR headset lens. For every output pixel
it computes one source coordinate per color, so that the lens's radial
distortion and its lateral chromatic aberration are cancelled, and resamples
each color bilinearly from a 16-row line buffer. The block is hardened once as
the macro ``ldc`` on ASAP7 at 1.0 GHz, and the display subsystem places four
copies in a row (``ldc_array``), each serving one half of a 1920 x 1920 panel at
144 Hz, about 0.3 pixels per cycle.

The mapping follows the radial backward model of "Barrel distortion correction
jointly with color demosaicking" (section III) and the per-color distortion
centres of "Non-linear spatial warping of endoscopic images" (section 2).


Data flow
---------

Source pixels arrive on the source stream and are packed eight to a word into
the line buffer. The raster coordinate generator walks the output frame in
raster order and feeds every output pixel, and a few probe points per row,
through three polynomial evaluators. The bounds stage turns the probes into
the range of source rows that each output row may read, clamps each pixel's
rows to that range and decides which colors are black. The conflict scheduler
turns each pixel into row fetches, merges fetches of one word, and issues at
most one access per bank per cycle. The selection network writes the returned
words into per-color sample entries, and the bilinear interpolators read the
2 x 2 neighbourhood of each color at the head of the lookahead queue.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Job
   * - register file
     - ``u_regs``
     - APB4 slave on ``pclk``, staging registers, commit and status crossings,
       the two frame configuration slots on ``clk``
   * - source writer
     - ``u_writer``
     - source stream, row and frame tracking, packing, bank writes, row slot
       table
   * - raster coordinate generator
     - ``u_coord``
     - output raster, probes, offsets, squared radius, ``rho``, ``rho^2``,
       ``rho^3``, row bounds, clamping and window test
   * - polynomial evaluators
     - ``u_poly_r``, ``u_poly_g``, ``u_poly_b``
     - scale and source coordinates for one color
   * - conflict scheduler
     - ``u_sched``
     - tag compares, merging, sample entry allocation, read posting and grant,
       lookahead queue
   * - line buffer
     - ``u_linebuf``
     - eight banks ``u_bank0`` to ``u_bank7``, bank command and read data
       registers
   * - selection network
     - ``u_select``
     - sample entries and the 2 x 2 neighbourhood at the head
   * - bilinear interpolators
     - ``u_interp_r``, ``u_interp_g``, ``u_interp_b``
     - weighting, rounding, saturation, black
   * - output stage
     - ``u_out``
     - output queue and skid buffer
   * - timing bus register
     - ``u_tbus``
     - the single pass-through register of the display timing bus


Number formats
--------------

All arithmetic below is exact integer arithmetic. ``>>>`` is an arithmetic
(flooring) right shift of a signed value, ``>>`` a logical shift, and
``floor`` rounds towards minus infinity.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - panel coordinates ``px``, ``py``
     - unsigned 12-bit integers
   * - lens centre ``CX``, ``CY``, window offset ``WX``, ``WY``
     - unsigned 11-bit integers
   * - offsets ``dx``, ``dy``
     - signed 12-bit integers
   * - squared radius ``r2``
     - unsigned 23-bit integer
   * - ``rho``, ``rho2``, ``rho3``
     - unsigned 16-bit fractions (value / 65536)
   * - coefficients ``K1``, ``K2``, ``K3``
     - signed 16-bit, 15 fraction bits (Q1.15)
   * - scale ``s``
     - signed, 16 fraction bits (at most 19 bits)
   * - per-color centre ``CXc``, ``CYc``
     - unsigned integers in source coordinates (11 and 12 bits)
   * - source coordinates ``xs``, ``ys``
     - signed, 6 fraction bits
   * - samples and outputs
     - unsigned 10-bit


Mapping
-------

The output frame is ``OUT_W`` x ``OUT_H`` pixels and its pixel ``(ox, oy)``
sits at panel coordinates ``px = WX + ox``, ``py = WY + oy``.

1. Offsets: ``dx = px - CX`` and ``dy = py - CY``.
2. Squared radius: ``r2 = dx*dx + dy*dy``. In raster order it is computed
   incrementally, ``r2(x+1) = r2(x) + 2*dx + 1``, and a row's start from the
   previous row's, ``r2(0, y+1) = r2(0, y) + 2*dy + 1``, so no multiplier is
   needed.
3. Radius term: with ``n = RSQ_SHIFT``, ``rho = (r2 + h) >> n`` where
   ``h = 2**(n-1)`` for ``n > 0`` and ``h = 0`` for ``n = 0`` (round to
   nearest, halves up), saturated at 65535.
4. Powers: ``rho2 = (rho * rho) >> 16`` and ``rho3 = (rho2 * rho) >> 16``.
5. Scale, per color: ``s = 65536 + ((K1*rho) >>> 15) + ((K2*rho2) >>> 15) +
   ((K3*rho3) >>> 15)``. Each product truncates on its own.
6. Source coordinates, per color: ``xs = 64*CXc + ((dx*s) >>> 10)`` and
   ``ys = 64*CYc + ((dy*s) >>> 10)``.

The integer parts are ``x0 = floor(xs/64)`` and ``y0 = floor(ys/64)``, and
the fractions ``fx = xs & 63`` and ``fy = ys & 63``.


Row bounds and clamping
-----------------------

Before output row ``y`` is read, the generator evaluates probe points of that
row through the same pipeline, so they carry exactly the truncations of the
pixels.

.. list-table::
   :header-rows: 1

   * - Probe
     - ``rho`` used
     - Colors it bounds
   * - left end
     - that of ``(0, y)``
     - all three
   * - right end
     - that of ``(OUT_W-1, y)``
     - all three
   * - lens-centre column
     - that of ``dx = 0``, only where ``WX <= CX <= WX + OUT_W - 1``
     - all three
   * - stationary radius ``i`` of color ``c`` (``i`` = 0, 1)
     - ``STAT_RHOi_c``, only where enabled and where it lies within the
       row's range of ``rho`` (from its least value, at the lens-centre
       column or the nearer end, to the larger of the two ends)
     - color ``c`` only

A probe's row offset is the ``dy`` of row ``y``, and for the centre and
stationary probes ``dx`` is taken as 0, since only ``ys`` is used. The row
bounds are ``lo(y)``, the least, and ``hi(y)``, the greatest ``floor(ys/64)``
over the probes. Each color's ``ys`` is then clamped to
``[64*lo(y), 64*hi(y) + 63]`` before anything else uses it, in the RTL and
the model alike. A clamp that moves ``ys`` by more than 16 (a quarter row)
sets ``ERROR.CLAMP``.

The whole coordinate is clamped, fraction included, before it is split into
row and fraction. A pixel whose ``ys`` lies at ``9 + 63/64`` under a bound
``lo(y) = 10`` is therefore sampled at ``10 + 0/64``, and one above ``hi(y)``
at ``hi(y) + 63/64``.

The rows that output row ``y`` may read are ``first(y) = clip(lo(y))`` to
``last(y) = min(clip(hi(y) + 1), first(y) + 15)``, where ``clip`` limits a
row to ``[0, SRC_H - 1]``. Both are rows of the output row's own source
frame, so a bound below or above the source window never names a row of the
frame before or after it. The 15-row cap matters only for a map that breaks
the span rule: a row beyond ``first(y) + 15`` is never held for output row
``y``, so its fetches give black and set ``ERROR.SLOT``.


Window, black and fetches
-------------------------

A color of a pixel is black (0) when its clamped coordinate lies outside the
source window: ``xs < 0``, ``ys < 0``, ``x0 > SRC_W - 1``, ``y0 > SRC_H - 1``,
``x0 = SRC_W - 1`` with ``fx != 0``, or ``y0 = SRC_H - 1`` with ``fy != 0``.
A black color fetches nothing.

Otherwise the color reads the samples ``p00 = S(x0, y0)``,
``p01 = S(x0+1, y0)``, ``p10 = S(x0, y0+1)`` and ``p11 = S(x0+1, y0+1)``.
Column ``x0 + 1`` is fetched only if it is at most ``SRC_W - 1``, and row
``y0 + 1`` only if it is at most ``SRC_H - 1``. A sample that is not fetched
is 0, and its weight is then 0 by the window rule.

A fetched row that the line buffer does not hold (its slot holds another row,
or the row was never written) makes that color black and sets
``ERROR.SLOT``. With a map that keeps the programming rules this happens only
for rows that a frame start in mid-frame left unwritten.


Interpolation
-------------

For each color that is not black::

    top = p00*(64 - fx) + p01*fx
    bot = p10*(64 - fx) + p11*fx
    sum = top*(64 - fy) + bot*fy
    out = min((sum + 2048) >> 12, 1023)

The output word is ``{2'b00, red, green, blue}`` with red in bits 29:20, green
in 19:10 and blue in 9:0, the same layout as a source word.


Line buffer
-----------

The buffer holds 16 rows of up to 1,024 pixels in eight single-port 256 x 256
SRAMs. Source rows are numbered by a 16-bit sequence number that counts every
written row and continues across frames. Row ``q`` lives in slot ``q mod 16``,
which is bank ``q mod 8``, half ``(q >> 3) & 1``. Pixel ``x`` of the row is in
word ``128*half + (x >> 3)``, at bits ``30*(x & 7) + 29`` to ``30*(x & 7)``.
Bits 255:240 are written as 0. Each slot records the sequence number of its
row and whether the row is complete.

A word that spans pixels ``x0`` and ``x0 + 1`` (``x0 & 7 = 7``) is a
straddle: that color and row needs two words of one bank.

Sequence numbers compare modulo 2**16, as signed differences, so a frame of
up to 2,048 rows never meets the wrap.


Rows and frames
---------------

A source frame begins with the pixel that has ``s_axis_tuser`` set. Its row
``r`` (0 to ``SRC_H - 1``) gets sequence number ``B + r``, where ``B`` is the
frame's base, the next free sequence number. A row ends with the pixel that
has ``s_axis_tlast`` set.

The writer starts row ``q`` only when ``q - 16`` is below every row that the
reader may still read. The reader keeps these rows: from the rows of the
oldest output row that has a pixel between the generator's probes and the
head of the lookahead queue, and from the probed next row, the least
``B + first(y)``. An output row's probed bounds stop counting once its last
pixel has left the coordinate pipeline, where the pixels' own rows take
over, except for the frame's last row. The next row's kept rows are never
below the current row's. Before the first probes of a frame the reader keeps
every row of that frame. The new row's slot is marked incomplete at its first word
and complete at its last word.

The generator starts output row ``y`` only once row ``B + last(y)`` is
complete, or the writer has given up that frame's rows (see below). Under the
programming rules an output row reads at most 14 rows, one more is being
written, and one is spare. A map whose bounds fall from one row to the next
breaks the rules. Its next row keeps no row below the current row's first
row, so the writer still reaches ``B + last(y)``, and which of the next row's
fetches give black then depends on timing.

The last output row of a frame waits for no probe of the next frame. The
generator takes the next frame, and probes its first rows, only after the
last pixel of the frame has left the generator. Until then the writer keeps
the rows of the frame's last output row and stops at ``first(y) + 15``, so
source rows below them wait, and the next frame's first rows follow once the
last output row has been read.

Frame configurations: the staged registers become a frame's configuration
when that frame's first source pixel is accepted, if a commit has crossed to
``clk`` by then and is still pending.
Otherwise the frame keeps the configuration of the frame before it. Two
configuration slots are kept, so the writer can start frame ``N + 1`` while
output frame ``N`` is still being produced. A third frame start is taken, with
at most one beat after it, and then waits (with ``s_axis_tready`` low) until
output frame ``N`` has left the generator. Every slot of the coordinate
pipeline carries its frame's configuration select, so pixels of two frames
never mix coefficients.

The output frame is ``OUT_W`` x ``OUT_H`` pixels. ``m_axis_tuser`` marks its
first pixel and ``m_axis_tlast`` the last pixel of each row. A frame whose
configuration has ``CTRL.ENABLE`` at 0 is written into the line buffer and
produces no output.


Malformed source streams
------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - What happens
     - Status bit
   * - a row ends early (``s_axis_tlast`` before ``SRC_W`` pixels)
     - the rest of the row is written as black
     - ``ERROR.SHORT_ROW``
   * - a row longer than ``SRC_W``
     - pixels beyond the width are dropped until ``s_axis_tlast``, and a
       frame start also ends a long row
     - ``ERROR.LONG_ROW``
   * - rows beyond ``SRC_H``, or pixels before the first frame start
     - dropped until the next frame start
     - ``ERROR.OUTSIDE``
   * - a frame start in mid-frame
     - a partial row is completed with black, the frame's remaining rows are
       never written, and fetches of them give black; the new frame starts
       with this pixel
     - ``ERROR.MID_FRAME``

A row that ends early holds ``s_axis_tready`` low while the writer fills the
rest of the row, one word per cycle at most. Nothing waits forever: the
generator counts rows that a frame start in mid-frame gave up as resolved.


Register file
-------------

The APB4 port on ``pclk`` has zero wait states. ``apb_pready`` and
``apb_prdata`` are registered. Addresses are byte addresses and every
register is one 32-bit word. An address whose bits 1:0 are not 0 is
unmapped. ``apb_pstrb`` selects the bytes of a write. A write to an unmapped
address or to a read-only register, or a write to a staging register while a
commit is pending, is refused with ``apb_pslverr`` and changes nothing. A read
of an unmapped address returns 0 without ``apb_pslverr``. Reads of write-only
bits return 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - ``CTRL``
     - staged
     - [0] ``ENABLE``, [1] ``CLEAR_ERRORS``
     - 0
   * - 0x004
     - ``STATUS``
     - read
     - [0] ``COMMIT_PENDING``, [1] ``CLK_READY`` (``clk`` out of reset,
       undefined while ``clk`` is stopped)
     - 0
   * - 0x008
     - ``COMMIT``
     - write
     - [0] 1 requests a commit
     - 0
   * - 0x00C
     - ``OUT_SIZE``
     - staged
     - [10:0] ``OUT_W`` (1 to 1,024), [27:16] ``OUT_H`` (1 to 2,048)
     - 0
   * - 0x010
     - ``SRC_SIZE``
     - staged
     - [10:0] ``SRC_W`` (1 to 1,024), [27:16] ``SRC_H`` (1 to 2,048)
     - 0
   * - 0x014
     - ``WIN_OFFSET``
     - staged
     - [10:0] ``WX``, [26:16] ``WY``
     - 0
   * - 0x018
     - ``LENS_CENTER``
     - staged
     - [10:0] ``CX``, [26:16] ``CY``
     - 0
   * - 0x01C
     - ``RSQ_SHIFT``
     - staged
     - [3:0] ``n``
     - 0
   * - 0x020 + 0x20*c
     - ``K1_c``
     - staged
     - [15:0] ``K1`` of color ``c`` (0 red, 1 green, 2 blue)
     - 0
   * - 0x024 + 0x20*c
     - ``K2_c``
     - staged
     - [15:0] ``K2``
     - 0
   * - 0x028 + 0x20*c
     - ``K3_c``
     - staged
     - [15:0] ``K3``
     - 0
   * - 0x02C + 0x20*c
     - ``CENTER_c``
     - staged
     - [10:0] ``CXc``, [27:16] ``CYc``
     - 0
   * - 0x030 + 0x20*c
     - ``STAT_RHO0_c``
     - staged
     - [15:0] stationary ``rho``, [16] enable
     - 0
   * - 0x034 + 0x20*c
     - ``STAT_RHO1_c``
     - staged
     - [15:0] stationary ``rho``, [16] enable
     - 0
   * - 0x080
     - ``ERROR``
     - read
     - sticky: [0] ``CLAMP``, [1] ``SLOT``, [2] ``SHORT_ROW``, [3]
       ``LONG_ROW``, [4] ``OUTSIDE``, [5] ``MID_FRAME``
     - 0
   * - 0x084
     - ``FRAME_COUNT``
     - read
     - [15:0] output frames completed (last pixel transferred)
     - 0

Staged registers read back their fields as written and other bits as 0. A
commit is requested by writing 1 to ``COMMIT``. The request is made at the end
of the write's setup phase and reaches ``clk`` two or three ``clk`` edges
later. It is taken by the first frame whose first source pixel is accepted
after the request has crossed, which is at most four ``clk`` cycles after the
write completes. ``COMMIT_PENDING`` is 1 from the write until that frame
starts, and falls at most five ``pclk`` cycles after the block starts the
frame: two ``clk`` cycles after its first pixel is accepted, once the black
fill of the row before it ends (a short row, or the row that the frame start
cuts), or, for a third frame start that waits, once output frame ``N`` has
left the generator. A ``COMMIT`` written while a commit is pending is taken
again by the next frame start only if ``rst_n`` has cleared the configuration
slots since the pending commit was taken. Otherwise it changes nothing, and
``COMMIT_PENDING`` then falls at most 11 ``pclk`` cycles after the block
starts the frame. A commit whose ``CTRL.CLEAR_ERRORS`` is 1 clears ``ERROR``
when it is taken. ``ERROR``, ``FRAME_COUNT`` and ``CLK_READY`` are copies that
the register file refreshes continuously through the same request and
acknowledge scheme, so a read can lag the ``clk`` side by at most 16 ``pclk``
cycles.


Programming rules
-----------------

- ``OUT_W`` is at least 32. ``dx`` and ``dy`` stay within 12 bits signed.
- ``RSQ_SHIFT`` is large enough that ``rho`` does not saturate in the window.
- The scale ``s`` is positive everywhere in the window.
- Along every output column, ``ys`` increases with the output row, so
  ``lo(y)`` and ``hi(y)`` never decrease within a frame.
- ``hi(y) - lo(y)`` is at most 12 (a vertical span of 12 source rows, 14 with
  the row below). The span counts every probe, including row ends whose
  pixels are black because they fall outside the source window.
- Each stationary radius enabled in ``STAT_RHOi_c`` is a root of the
  derivative of color ``c``'s scale in ``rho``, rounded to the nearest
  integer.

A map that breaks a rule still never stalls the block. Pixels may then be
black, with ``ERROR.SLOT`` or ``ERROR.CLAMP`` set.


Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain.
Each is sampled by a two-stage synchronizer in its own domain, for assertion
as well as release, and that registered reset drives both the functional
flip-flops (synchronously) and the gates of the handshake outputs. Every
output therefore changes only just after a clock edge. The clock must run
while its reset is asserted: a reset takes effect at the second or third
rising edge after it is asserted, and is released likewise. Hold a reset for
at least four cycles of its clock. ``pclk`` may stop between APB accesses,
and ``clk`` carries on with the configuration in use.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - ``s_axis_tready`` and ``m_axis_tvalid`` fall just after the edge where
       the synchronized reset falls. The line buffer, both configuration
       slots (``ENABLE`` = 0), the pipeline, ``ERROR`` and ``FRAME_COUNT``
       are cleared at the next edge. The register file keeps its staging
       registers and accepts accesses, and a pending commit stays pending
       until ``clk`` leaves reset and a frame start takes it. Frames that
       arrive after the reset and before a commit is taken are dropped, and
       every pixel sets ``ERROR.OUTSIDE``, since the cleared slots have no
       rows.
   * - ``presetn`` alone
     - ``apb_pready`` falls just after the edge where the synchronized reset
       falls, and the commit request is withdrawn at the next edge. The
       staging registers hold their values for two more ``pclk`` cycles and
       then return to their reset values, so a frame start that meets the
       withdrawn request in the ``clk`` synchronizer takes the staged values
       whole. ``clk`` keeps running with its last configuration, or with the
       withdrawn commit if a frame start took it in that window.

A transfer that completes on the edge where the synchronized reset falls is
taken by the block and then cleared with the rest of the domain. No transfer
completes after that edge. An APB write whose setup phase ends on that edge
still takes effect, although its access never completes, so a write in
flight when ``presetn`` is asserted, a commit included, must be treated as
uncertain. The timing bus register has no reset and keeps
passing the bus during either reset.


Throughput
----------

Each output pixel needs six row fetches, three colors at rows ``y0`` and
``y0 + 1``. In raster order a color's row changes word about once in eight
pixels, so sample entries fetched ahead of the head keep the rate at about one
pixel per cycle (at least 0.99, below) when the colors share words.
``LOOKAHEAD`` pixels sit between allocation and the interpolator head, and
each color-row has ``LOOKAHEAD/8 + 3`` sample entries. The rates below are
measured within rows, from the first to the last output transfer of each row,
with the sink always ready.

.. list-table::
   :header-rows: 1

   * - Figure
     - Workload
     - Target
   * - ``worst_row_pixels_per_cycle``
     - worst-case map (960 x 20 output pixels at about unit scale, the
       colors about three rows apart, every row spanning 11 or 12 source
       rows)
     - at least 0.5
   * - ``shared_pixels_per_cycle``
     - the three colors share words
     - at least 0.99


Clocks and timing budget
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period (func)
     - Period (shift)
     - Domain
   * - ``clk``
     - ``clk``
     - 1.0 ns
     - 10 ns
     - everything but the register file's APB side
   * - ``pclk``
     - ``pclk``
     - 5.0 ns, asynchronous to ``clk``
     - 10 ns
     - APB slave and staging registers

Timing holds at SS (0.63 V, 100 C) with 5% on-chip variation, early and late,
on cells and nets, and 10% on the SRAM, whose view is typical only. Hold is also
met at FF. Setup uncertainty is 30 ps and hold uncertainty 8 ps in both modes.

A ``clk`` stage has about 800 to 840 ps for logic: the period less the
uncertainty, a scan flop's clock-to-output and setup, and the derate. The SRAM's
218 ps access is timed as about 240 ps, followed by about 60 um of channel wire
to its read register, so the read data are registered in the channel before
they cross to the centre. Every 16-bit product takes two stages, a registered
carry-save pair and then the carry-propagate add with its addend, because one
product and a 32-bit add in one stage misses the period in LVT. The scheduler's
grant is a one-cycle loop by design: the tag compares are made a cycle ahead,
so the loop holds only the per-bank oldest-first pick, the write arbitration
and the list update.

Port budgets count from the mean clock arrival at the registers. A pair of
abutted copies spends 550 + 550 ps of the period on the timing bus outside each
block, which leaves 100 ps for the difference between the copies' clocks. The
clock tree's insertion delay is at most 350 ps and its skew at most 80 ps at
SS, counting the SRAM clock pins, so that the copies match.

The two clocks meet only in the register file. The commit and status
requests and acknowledges cross through two-stage synchronizers, and the
staging words and the status copy are held stable while their qualifier is
high. Each crossing is bounded by a 1.0 ns maximum delay with no hold check.
Both resets enter only the first stage of their synchronizer. They keep the
budget of any other input (500 ps after the mean clock arrival) with their
hold check, so that the timing views carry the check as the block times it.


Floorplan
---------

The outline is fixed from the first synthesis. The standard cells take
8,941 um2 and the eight SRAMs 22,344 um2 (8 x 33.25 x 84 um), so a
utilization of 54% at the first placement needs a core of about 57,900 um2.
At an aspect ratio of 3:2 that is about 295 x 197 um, and the core height must
be at least 2 x 84 + 20 um so that the eastern SRAM column clears the
keep-out. Snapped to the rows and sites, the core is 301.5 x 201.2 um and the
die 305.8 x 205.5 um.

::

   north: s_axis_*  clk rst_n pclk presetn scan_* test_mode  apb_*       [20 x 20 keep-out]
   +--------+------+--------+-----------------------------+--------+------+--------+
   | bank 1 |  W   | bank 3 | register file, writer       | bank 5 |  E   | bank 7 |
   |  (MY)  | chan |  (R0)  | coordinate generator        |  (MY)  | chan |  (R0)  |
   +--------+      +--------+ evaluators, scheduler       +--------+      +--------+
   | bank 0 |      | bank 2 | selection, interpolators    | bank 4 |      | bank 6 |
   |  (MY)  |      |  (R0)  | output stage                |  (MY)  |      |  (R0)  |
   +--------+------+--------+-----------------------------+--------+------+--------+
   west: tbus_in (M6, mid-height)      south: m_axis_*       east: tbus_out (same offsets)

The SRAMs stand in four columns of two, flush with the south edge. Their pins,
all on one long edge on M4, face a 20 um channel shared by a pair of columns.
Each channel holds its four banks' command and read data registers, so the
first level of the selection sits beside the macros, and 480 read bits per
side, with the write data and commands, cross the SRAM column to the centre on
M6. M6 is the only east-west layer free over the macros: M4 is obstructed
there, and M5 and M7 run north-south. It has about 2,600 tracks over the
168 um column against about 775 wires a side.

A 20 x 20 um keep-out in the northeast corner holds the process monitor. The
timing-bus pins sit on M6 at identical offsets on the west and east edges, the
source stream, clocks, resets, test ports and the register port on the north
edge, and the output stream on the south edge. Signals route on M1 to M7.


Spare cells
-----------

From release 1.2 the base layers carry spare cells, so that a small logic
change after tape-out needs new metal and via masks only. They are sized
against a generic change: one staged APB field of up to 16 bits, taken
through the frame commit into any unit of ``clk``, with a flag pipelined up
to eight stages, and about 60 gates of logic anywhere. Spare flops take the
free-running clocks, so every staged, slot or pipeline bit needs a hold mux
(an AOI22 or OAI22, whose inversion the flop's QN output undoes) and a gate
for its synchronous reset (NAND2 or NOR2).

.. list-table::
   :header-rows: 1

   * - Part of the change
     - pclk flops
     - clk flops
     - AOI22 or OAI22
     - NAND2 or NOR2
   * - Staging word, 16 bits, with write decode
     - 16
     -
     - 16
     - 20
   * - Read-back into the read data mux
     -
     -
     - 16
     -
   * - Two configuration slots of 16 bits
     -
     - 32
     - 32
     - 32
   * - Slot select at the unit
     -
     -
     - 16
     -
   * - Flag pipeline, 8 stages
     -
     - 8
     - 8
     - 8
   * - Total
     - 16
     - 40
     - 88
     - 60

The 60 further gates may be of any kind. The clusters stand on a lattice over
the standard-cell area: the gaps between SRAM columns and the strip above
them are each cut into equal cells at most 36 um wide, and each cell gets a
cluster at its centre, 39 in all. A point that falls into the keep-out moves
west out of it. Every cluster holds three ``clk`` flops (SDFHx1, the kind of
the configuration registers), two NAND2, two NOR2, three AOI22, two OAI22, one
XOR2, two INVx1, one INVx2, one BUFx2, one BUFx4 and the hold buffers HB1xp67
and HB3xp67, all in LVT. The four clusters nearest the staging registers hold
six ``pclk`` flops and two ``clk`` flops in place of the three. Tie cells
(TIELOx1, one for each 24 inputs) hold every data input low, and outputs are
open. Each spare flop is a sink of its clock tree and a link of a scan chain,
with its scan enable taken from the nearest functional scan flop's, so a
metal-only change moves no clock sink and breaks no chain.

All spare instances are named ``spare_cNN_CELL[_CLOCK]_N``. The layout flow
adds them to the first global placement ahead of scan stitching (the
cells of a cluster in rows around its point), legalizes them with the other
cells and fixes them in place. The gates and ties are marked dont_touch, so
no repair changes them; the flops are left free for the tree builder, and
their fixed place keeps them from moving. The spare table in spares/ lists
every spare instance and every cluster, and ``python3 flow/spare_query.py
DEF --instance NAME`` (or ``--point X Y``) gives the nearest free spares of
each kind.

.. list-table::
   :header-rows: 1

   * - Kind
     - Supply
     - Generic change
     - Margin
   * - pclk flops
     - 24
     - 16
     - 8
   * - clk flops
     - 113
     - 40
     - 73
   * - AOI22 and OAI22
     - 195
     - 88
     - 107
   * - NAND2 and NOR2
     - 156
     - 60
     - 96
   * - All gates (XOR2, inverters, buffers and hold buffers included)
     - 663
     - 208
     - 455

The pclk flops have the least margin: a staged field wider than 24 bits
would have to take ``clk`` flops further from the register file, with a
crossing of its own.

Power grid
----------

The grid uses M1 and M2 rails, M5 and M6 straps 10 um apart for each net, M7
straps 20 um apart (M5 also across each SRAM's M4 supply rows), and M8 and M9
straps 30 um apart over the whole block. At a 20 um pitch the thin M5 straps
and the rails between them gave most of the drop at the worst cells. The M8
straps run edge to edge, so abutted copies join their rails, and the chip feeds
the grid from its bump points on M9. The static drop limit of 3% per rail is
shared between the levels: 2.5% within ``ldc`` and 0.5% within ``ldc_array``.
The analysis takes 3 mW for each SRAM. The SRAM's own view gives about
2.85 mW at the worst-case workload, and the sign-off configuration adds
0.15 mW to each instance (``macro_mw``). The analysis feeds the grid from
bumps on every M9 strap, 40 um apart along it and staggered between VDD and
VSS straps, each modelled as three points 6 um apart under its pad.


Compact derivative
------------------

``ldc-compact`` is the block's RTL, function and targets on a smaller
outline, for a chip with less room for its row of four copies. It carries
release 1.2's function: the lens-circle mask of release 1.2.1 is a metal-only
change of release 1.2's masks and is not part of the derivative. You build it
with ``make DERIVATIVE=compact``; its settings, floorplan and power grid
scripts are in flow/compact, its flow-only constraints in
constraints/ldc-compact_flow.sdc, and it is judged through
signoff/ldc-compact.toml and signoff/ldc_array-compact.toml.

The outline is sized for about 70% utilization at the first placement, from
release 1.2's cells (9,004 um2 at synthesis, 1,175 um2 more for the scan
flops, about 200 um2 of taps), its 120 um2 of spares and the 22,344 um2 of
SRAMs. The SRAM stack and the keep-out above the eastern column set the core
height to 188.19 um, and the width follows from the area of the cells that
each build synthesizes: 253.69 um with release 1.3's RTL, and 253.58 um with
release 1.4's, whose figures the table gives.

.. list-table::
   :header-rows: 1

   * - 
     - Block
     - Compact derivative
   * - Die (um)
     - 305.91 x 205.47
     - 253.58 x 192.51
   * - Die area (um2)
     - 62,855
     - 48,817
   * - Core (um)
     - 301.59 x 201.15
     - 249.26 x 188.19
   * - Utilization at the first placement
     - 54.7%
     - 70.7%
   * - Western SRAM columns at x (um)
     - 2.16, 55.41
     - 2.16, 55.41
   * - Eastern SRAM columns at x (um)
     - 217.25, 270.50
     - 164.92, 218.17
   * - Centre between the inner columns (um)
     - 128.5
     - 76.2

The SRAMs keep the block's four columns of two, flush with the south edge,
and the narrower core takes its room out of the centre and the strip above
the SRAMs, which keeps 18 um. A core only as tall as the SRAMs, with the
eastern columns moved clear of the keep-out, overflowed global routing thirty
times as much, since every net between the centre and the channels then
crosses a column on M6 (runs/020-compact-floorplan.rst).

The pins keep the block's rules and pitches, placed from the outline in the
same way: the timing bus on M6 at the same heights on both edges, 16 pitches
of 0.512 um each side of mid-height, the north groups on M5 around ``clk`` at
the centre of the north edge, and the output stream on M5 centred on the
south edge.

.. list-table::
   :header-rows: 1

   * - Pins
     - Block (um)
     - Compact derivative (um)
   * - ``tbus_in[31]`` to ``tbus_in[0]``, west edge, and ``tbus_out``, east edge, at y
     - 94.528 to 110.400
     - 88.000 to 103.872
   * - ``s_axis_tdata[31]`` to ``scan_out[0]``, north edge, at x
     - 112.032 to 152.352
     - 85.872 to 126.192
   * - ``clk``, north edge, at x
     - 152.928
     - 126.768
   * - ``pclk`` to ``apb_pslverr``, north edge, at x
     - 153.504 to 203.040
     - 127.344 to 176.880
   * - ``m_axis_tdata[31]`` to ``m_axis_tlast``, south edge, at x
     - 142.560 to 162.720
     - 116.400 to 136.560

The timing bus's pass-through is shorter on the narrower die, so the layout
asks for 80 ps of minimum delay on the output side and 45 ps on the input
side (constraints/ldc-compact_flow.sdc), which together cover the copies'
100 ps clock difference and the 8 ps hold uncertainty with 17 ps to spare
before any wire. The sign-off modes keep the block's budgets of 0 ps.

The power grid is the block's, with M5 straps at half the block's pitch (5 um
for each net): M8 from edge to edge, and bumps by the same rule on the
derivative's own M9 straps (32 VDD and 36 VSS pads,
signoff/ldc-compact_power.toml, written by ``make DERIVATIVE=compact
power-sources``). The derivative draws about the block's power on 78% of its
area. At the block's M5 pitch a 20 um channel between two SRAM columns keeps
a single VSS strap once the macros' halos take the other, and the row ends
beside the macros drew VSS over about 10 um of rails (2.53% at SS, against
the limit of 2.5%). At 5 um each supply keeps a strap within 5 um of those
row ends.

Spare cells follow the block's rule on the derivative's lattice: 32 clusters
(the four nearest the staging registers with ``pclk`` flops) and 748 cells.
The eight clusters nearest the register file carry one more BUFx2 and two
more BUFx4 each, because release 1.2.1's change took every spare buffer within
50 um of its slowest nets beside the register file; they hold five buffers
each, 40 within reach of the register file against 8 in release 1.2. The
derivative's table is spares/ldc-compact.csv, and the digest of its base
layers eco/base/ldc-compact.digest.

.. list-table::
   :header-rows: 1

   * - Kind
     - Supply
     - Generic change
     - Margin
   * - pclk flops
     - 24
     - 16
     - 8
   * - clk flops
     - 92
     - 40
     - 52
   * - AOI22 and OAI22
     - 160
     - 88
     - 72
   * - NAND2 and NOR2
     - 128
     - 60
     - 68
   * - All gates (XOR2, inverters, buffers and hold buffers included)
     - 568
     - 208
     - 360


RTL freeze
----------

The RTL is frozen at commit 5686fae, after the first whole sign-off run
called for its last change (the reset synchronizer's test-mode gate). The
outline is frozen with it: the die is 305.91 x 205.47 um and the core
301.59 x 201.15 um, at 54.7% utilization at the first placement (52,646
cells at synthesis). A later change of the RTL needs a reason from a report,
a review or a failing test.

One such change followed, at commit cf5f11a, for items R15 to R17 of the
second review (doc/design_review.rst): the resets are sampled for assertion
too, the staging words outlast a withdrawn commit, and an output row waits
for at most 16 rows. The outline stayed as frozen, since the floorplan keeps
the frozen core. At commit 119ffcc the scheduler's assertions were armed only
once a reset has acted, because the registered reset can start at 1 in a
simulation from a random start; the netlist did not change.


Test
----

Every flip-flop takes its reset synchronously, or has none, so each one
becomes a mux-D scan flop (ASAP7 has no scan flop with an asynchronous clear),
the stages of the reset synchronizers included. Scan uses 16
chains, 14 on ``clk`` and 2 on ``pclk``, stitched by location after the first
global placement. No chain mixes clocks or ends on a synchronizer's first
stage. In shift mode ``scan_en`` and ``test_mode`` are 1, both clocks run at
10 ns, and ``test_mode`` holds both domains out of reset. Clock gates take
``scan_en`` as their test enable.
