Integration notes
=================

``ldc`` is a hard macro of 305.91 x 205.47 um on ASAP7. Its pixel pipeline
runs at 1.0 GHz on ``clk`` and its register port at 200 MHz on ``pclk``. The
display subsystem places four copies in a row as ``ldc_array``, and the
display timing bus passes from each copy to the next across their shared
edge. The ports and their behaviour are described in "Interface of the ldc
block".

The macro comes in two grades of the same RTL, function, outline, pins and
keep-out. The released grade runs ``clk`` at 1.0 GHz. The 1.1 GHz grade,
``ldc-1100``, is closed with ``clk`` at 909 ps, so that at 1.0 GHz it keeps
about a tenth of the period in hand, which the chip's voltage-scaling loop can
trade for supply voltage. Each grade has its own layout, views and hand-off
folder, and the cell is named ``ldc`` in both.


Grades
------

Time and merge the files of one grade only. A chip that times the views of
one grade and merges the GDS of the other has timing that no sign-off run
has seen.

.. list-table::
   :header-rows: 1

   * - Item
     - Released grade (1.0 GHz)
     - 1.1 GHz grade
   * - Built by
     - ``make``, ``make handoff``
     - ``make GRADE=1100``, ``make handoff GRADE=1100``
   * - ``clk`` period in the constraints
     - 1,000 ps
     - 909 ps
   * - Hand-off folder
     - build/handoff/
     - build/handoff-1100/
   * - File names
     - ``ldc.gds``, ``ldc.lef``, ``ldc_ss.lib`` and so on
     - ``ldc-1100.gds``, ``ldc-1100.lef``, ``ldc-1100_ss.lib`` and so on
   * - Liberty library names
     - ``ldc_ss``, ``ldc_tt``, ``ldc_ff``
     - ``ldc_1100_ss``, ``ldc_1100_tt``, ``ldc_1100_ff``
   * - Committed views
     - views/ldc.lef, views/ldc_*.lib
     - views/ldc-1100.lef, views/ldc-1100_*.lib
   * - Sign-off names
     - ``ldc``, ``ldc_array``
     - ``ldc-1100``, ``ldc_array-1100``

The first lines of each folder's MANIFEST.sha256 name the grade and its clock
period, the commit it was built from (and whether the checkout was clean),
and the SHA-256 of the GDS, which was merged from the same routed layout that
the views were written from. ``make handoff`` first checks that the committed
views equal the ones built from that layout. ``sha256sum -c MANIFEST.sha256``
in the folder checks every file, and skips the comment lines.

The grade's hand-off constraints keep the shared budgets. Its layout also
read constraints/ldc-1100_flow.sdc, which sets the scan enable's budget to 0 ps after
the clocks' mean arrival and asks 40 ps more hold delay on ``tbus_in``; those
lines make the layout stricter than the budgets and are not part of any
hand-off file.


Hand-off files
--------------

``make handoff`` builds the files below from a clean checkout into
build/handoff/. ``make handoff GRADE=1100`` builds the same files for the
1.1 GHz grade into build/handoff-1100/, each named with ``ldc-1100`` in place
of ``ldc`` (``ldc-1100_SS.spef``, ``ldc-1100_func.sdc``); ``ldc_model.py`` is
the same in both.

.. list-table::
   :header-rows: 1

   * - File
     - Made by
     - Contents
   * - ``ldc.gds``
     - ``make final`` (flow/gds.py)
     - routed layout with the kit's cell layouts and the SRAM abstracts
       merged in
   * - ``ldc.lef``
     - ``make views`` (flow/views.tcl)
     - abstract: signal pins, obstructions over the whole block but the
       process monitor keep-out, and VDD and VSS pins along each M8 and M9
       strap
   * - ``ldc_ss.lib``, ``ldc_tt.lib``, ``ldc_ff.lib``
     - ``make views`` (flow/views.tcl)
     - timing views, one corner each, written with propagated clocks and
       extracted parasitics, so each arc includes the clock insertion delay
   * - ``ldc.v``
     - ``make views`` (flow/views.tcl)
     - final netlist of the routed block
   * - ``ldc_SS.spef``, ``ldc_TT.spef``, ``ldc_FF.spef``
     - ``make views`` (flow/views.tcl)
     - parasitics of the routed block
   * - ``ldc_func.sdc``, ``ldc_shift.sdc``
     - ``make handoff`` (flow/handoff.tcl), from constraints/ldc_func.sdc
       and constraints/ldc_shift.sdc with constraints/ldc.sdc
     - the block's constraints in functional and shift mode, as signed off,
       written out by the timer on the final layout so that they need no
       other file
   * - ``ldc_views_ss.sdc``, ``ldc_views_tt.sdc``, ``ldc_views_ff.sdc``
     - ``make views`` (flow/views.tcl), from constraints/ldc_views.sdc
     - the constraints that each timing view was written from, as the timer
       read them
   * - ``ldc_model.py``
     - model/ldc_model.py
     - bit-exact reference model of the streams, which needs only Python 3
   * - ``MANIFEST.sha256``
     - ``make handoff``
     - the grade, commit and GDS checksum in comment lines, then the
       SHA-256 checksum of every other file in the folder

The views and constraints rest on these assumptions:

- Each input except the clocks is driven by ``BUFx4_ASAP7_75t_L`` and each
  output is loaded with 10 fF.
- The clock pins have no driving cell in the views' constraints, because
  the driver's delay (about 25 ps) would be added to all arcs of the views.
  The signed-off constraints drive ``clk`` and ``pclk`` with the same buffer
  as the other inputs.
- The timing views carry the block's on-chip variation. They were written
  with its 5% derates (10% on the SRAMs), and a view written without them
  gives ``apb_paddr[4]`` a setup time 40.8 ps lower (runs/012). Do not derate
  the copies' arcs again at the top.
- Port budgets count from the mean clock arrival at the copy's registers,
  not from its clock pin. The views' arcs already include the insertion
  delay, so you can time the copies from their clock pins.
- The kit has a single set of extraction rules, so the three SPEF files carry
  the same nominal wire RC. Each file is named after the cell corner it is
  used with. Scale the RC at the chip if your corners need it.


Placement
---------

Place the copies side by side in R0 with no channel, copy 0 at the west.
flow/array.tcl builds ``ldc_array`` this way from the abstract and the GDS,
and checks that the timing-bus pins meet across each shared edge.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Position (from the block's origin)
   * - ``tbus_in[31:0]``
     - west
     - M6
     - ``tbus_in[31]`` at y = 94.528 um up to ``tbus_in[0]`` at
       y = 110.400 um, 0.512 um pitch, each pin 0.070 um deep and 0.032 um
       wide
   * - ``tbus_out[31:0]``
     - east
     - M6
     - the same y offsets as ``tbus_in``, bit for bit
   * - source stream, clocks, resets, test ports, register port
     - north
     - M5
     - x = 112.032 to 203.040 um, 0.576 um pitch
   * - output stream
     - south
     - M5
     - x = 142.560 to 162.720 um, 0.576 um pitch

Each copy's ``tbus_out`` meets the next copy's ``tbus_in`` at the shared edge,
so the bus needs no routing. The north and south pins become ports of the
array at the same places, with the copy index as a suffix
(``s_axis_tdata_2``). In ``ldc_array`` each such port stands 1 um outside
its copy's pin, joined to it by a stub of the pin's layer.

A 20 x 20 um keep-out for the process monitor sits in the northeast corner of
the core, from (283.75, 183.31) to (303.75, 203.31) um. It holds no cell and
no wire on M1 to M7. The abstract leaves M1 to M7 and the implant layers open
from the keep-out to the north and east edges of the block, so you can place
the monitor there and reach it from outside the copy. The VSS strap on M8 at
y = 188.86 to 190.46 um crosses it, and the M8 and M9 obstructions stay.
``make views`` checks that no wire, via or pin of the block lies in the
opening before it writes the abstract.


Clocks
------

Each copy has separate ``clk`` and ``pclk`` pins. The copy's clock tree adds
its insertion delay behind each pin, and the views carry it. The tables give
the earliest and latest register arrival after the pin for a rising edge with
a 0 ps transition at the pin, as the views' clock tree tables state them. The
released grade's come from the views of release 1.0 (commit 4df4565), which
release 1.1 rebuilt unchanged; the 1.1 GHz grade's from its views of release
1.1 (runs/015).

.. list-table:: Released grade (1.0 GHz)
   :header-rows: 1

   * - Corner
     - ``clk`` earliest
     - ``clk`` latest
     - ``pclk`` earliest
     - ``pclk`` latest
   * - SS
     - 196.3 ps
     - 251.0 ps
     - 96.9 ps
     - 115.7 ps
   * - TT
     - 152.4 ps
     - 199.1 ps
     - 74.5 ps
     - 88.8 ps
   * - FF
     - 129.8 ps
     - 171.7 ps
     - 62.4 ps
     - 74.8 ps

.. list-table:: 1.1 GHz grade
   :header-rows: 1

   * - Corner
     - ``clk`` earliest
     - ``clk`` latest
     - ``pclk`` earliest
     - ``pclk`` latest
   * - SS
     - 196.0 ps
     - 249.8 ps
     - 106.1 ps
     - 121.6 ps
   * - TT
     - 151.8 ps
     - 192.6 ps
     - 82.1 ps
     - 93.7 ps
   * - FF
     - 128.1 ps
     - 162.1 ps
     - 68.7 ps
     - 79.4 ps

Drive the four ``clk`` pins from one source and balance your tree to the pins,
not to the registers, since the copies have identical trees inside. The
``pclk`` pins need no matching between copies, since no ``pclk`` path runs
from one copy to another.

The arrival at the ``clk`` pins of two abutted copies may differ by at most
100 ps, in either direction, in both grades:

- Released grade: the timing bus spends 550 + 550 ps of the 1,000 ps period
  outside the two copies, so the budgets leave 100 ps for a receiving clock
  that is early. Hold at FF does not depend on the period: the bus keeps
  +118.9 ps of hold with the clocks aligned (flat), so a receiving clock up
  to about 118 ps late still holds.
- 1.1 GHz grade: at 909 ps the same budgets leave 191 ps for a receiving
  clock that is early, but hold at FF is still what bounds the difference.
  The bus keeps +123.3 ps of hold with the clocks aligned (flat), so keep
  the difference to 100 ps, as for the released grade, and do not spend the
  extra setup room on it.

``make array-flat`` times the timing bus between copies with the next copy's
``clk`` 100 ps early and 100 ps late. With the receiving clock early the bus
keeps +352.9 ps of setup at SS in the released grade (runs/013) and
+303.2 ps in the 1.1 GHz grade; with it late it keeps +18.9 ps and +23.3 ps
of hold at FF (flat, runs/015). The views read the grade's bus hold 11.5 ps
higher than flat timing (+34.8 ps with the clock late), so judge the
difference between copies by the flat figure.


Resets
------

Each copy has an ``rst_n`` for the ``clk`` domain and ``presetn`` for the
``pclk`` domain, both active low. You can assert and release them at any
time, but the clock of the domain must run while its reset is asserted. Each
pin is sampled by a plain two-flop synchronizer in its own domain, for
assertion as well as release, and the synchronizer has no asynchronous
clear.

The synchronized reset resets the domain's flip-flops synchronously. It also
holds ``s_axis_tready`` and ``m_axis_tvalid`` (``rst_n``) and ``apb_pready``
and ``apb_pslverr`` (``presetn``) at 0, so these outputs change only just
after a clock edge and are timed like the other registered outputs. A reset
takes effect at the second or third rising edge of its clock after the pin
falls, and is released the same way. Hold each reset for at least four
cycles of its clock. While ``test_mode`` is 1 both domains are held out of
reset, whatever the pins do. The full behaviour is given in "Paragonite-LDC
specification", section Resets.

In the block's constraints each reset pin keeps the budget of any other
input, 500 ps after the mean clock arrival, with its hold check, into the
first stage of its synchronizer (section Resets of constraints/ldc.sdc). The
views carry this check unchanged. ``ldc_array`` bounds each reset port by a
maximum delay of one ``clk`` period (1.0 ns, or 909 ps in the 1.1 GHz grade)
into its copy instead, with no hold check, since the
reset is asynchronous to the copy's clock.


Scan
----

Each copy has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``. No
chain mixes the two clocks. The lengths below come from the chains stitched
at global placement in release 1.0 (commit 4df4565); the 1.1 GHz grade's
chains have the same lengths.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops per chain
   * - 0 and 7
     - ``clk``
     - 1,090
   * - 1 to 6 and 8 to 13
     - ``clk``
     - 1,091
   * - 14 and 15
     - ``pclk``
     - 420

.. list-table::
   :header-rows: 1

   * - Pin
     - Functional mode
     - Shift
   * - ``scan_en``
     - 0
     - 1
   * - ``test_mode``
     - 0
     - 1
   * - ``rst_n``, ``presetn``
     - as the system needs
     - 1
   * - ``clk``, ``pclk``
     - 1.0 ns (909 ps in the 1.1 GHz grade) and 5.0 ns
     - 10 ns or slower

The shift constraints (``ldc_shift.sdc``) time every port with the tester's
4.0 ns budget and hold both reset pins inactive, because ``test_mode`` holds
both domains out of reset while the tester shifts.


Power
-----

The grid of each copy uses these layers:

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch for each net
   * - M1, M2
     - rails along the rows
     - 0.018 um
     - every row
   * - M5
     - north-south, also across each SRAM's M4 supply rows
     - 0.12 um
     - 10 um
   * - M6
     - east-west
     - 0.288 um
     - 10.08 um
   * - M7
     - north-south
     - 0.544 um
     - 20 um
   * - M8
     - east-west, from edge to edge
     - 1.6 um
     - 30 um
   * - M9
     - north-south
     - 1.6 um
     - 30 um

The M8 straps of abutted copies join, so the copies share their supply rails.
Feed the grid from your bumps on the M9 straps, where the abstract gives the
VDD and VSS pins. The block's drop analysis assumes a bump on each M9 strap
at 40 um intervals along it, staggered between VDD and VSS straps, each modelled as
three points 6 um apart. Seen from the block's origin, the VDD straps lie at
x = 24.66 um and at 30 um intervals east of it, with bumps at y = 30, 70, 110 and
150 um. The VSS straps lie at x = 9.66 um and at 30 um intervals east of it, with
bumps at y = 45, 85, 125 and 165 um. Fewer bumps will raise the drop inside
the copy.

The static drop limit of 3% per rail is shared between the levels: 2.5%
within each copy and 0.5% within ``ldc_array``.


Figures and margins
-------------------

The released grade's figures come from release 1.0 (``make signoff`` on a
clean checkout of commit 4df4565, runs/013), which release 1.1 rebuilt and
judged again with the same results. The 1.1 GHz grade's come from ``make
signoff GRADE=1100`` on a clean checkout of commit 7ce28d3 (runs/015).

.. list-table::
   :header-rows: 1

   * - Figure
     - Released grade (1.0 GHz)
     - 1.1 GHz grade
     - Source
   * - Power of one copy, worst-case workload
     - 37.30 mW, 24.0 mW of it in the SRAMs
     - 40.52 mW, 26.2 mW of it in the SRAMs, with ``clk`` at 909 ps
     - the block's sign-off
   * - Power of the array, four copies
     - 149.19 mW (each copy counted with its own 37.30 mW)
     - 162.06 mW (each copy counted with its own 40.52 mW)
     - the array's sign-off
   * - Static drop within a copy
     - VDD 1.97%, VSS 1.30% (limit 2.5%)
     - VDD 1.95%, VSS 1.37%
     - the block's sign-off
   * - Setup slack inside a copy at SS
     - +55.1 ps
     - +34.1 ps
     - the block's sign-off
   * - Hold slack inside a copy at FF
     - +13.2 ps (sign-off), +13.6 ps in the flat array
     - +7.3 ps (sign-off), +9.0 ps in the flat array
     - the block's sign-off, ``make array-flat``
   * - Port times of the views against the block's timing
     - within 1.70 ps at SS, 1.87 ps at TT and 1.78 ps at FF
     - within 6.85 ps at SS, 6.42 ps at TT and 5.63 ps at FF, the largest
       at the ``tbus_in`` pins
     - ``make compare-views``
   * - Timing bus, receiving ``clk`` 100 ps late, hold at FF
     - +18.9 ps flat, +21.2 ps with the views
     - +23.3 ps flat, +34.8 ps with the views
     - ``make array-flat``
   * - Timing bus, receiving ``clk`` 100 ps early, setup at SS
     - +352.9 ps flat, +348.0 ps with the views
     - +303.2 ps flat, +298.0 ps with the views
     - ``make array-flat``

These are margins that the chip must not consume:

- Hold inside a copy was signed off at +13.2 ps in the released grade and
  +7.3 ps in the 1.1 GHz grade, with ``BUFx4_ASAP7_75t_L`` driving the clock
  pins. A slower clock edge at a pin spends that margin, and the views cannot
  show it, because they hold no path between the copy's registers.
- The views agree with the block's timing within 1.9 ps (released grade) and
  6.9 ps (1.1 GHz grade) at every port and corner, so keep at least that
  much slack at every port of a copy when you time the chip with them. In
  the 1.1 GHz grade the views read the ``tbus_in`` setup times up to 6.9 ps
  higher than the block and their hold times up to 6.1 ps lower, at the hold
  delay cells on those inputs.
- With the receiving copy's ``clk`` 100 ps late, hold on the timing bus keeps
  +18.9 ps (released grade) and +23.3 ps (1.1 GHz grade) at FF in flat
  timing, so the 100 ps allowed between abutted copies is the limit to keep
  in both grades; the copies' trees themselves are identical.
