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
read constraints/ldc-1100_flow.sdc, which sets the scan enable's budget to
0 ps after the clocks' mean arrival and asks 20 ps more hold delay on
``tbus_in`` and 75 ps on ``tbus_out``; those lines make the layout stricter
than the budgets and are not part of any hand-off file.


Releases
--------

Each release is a commit that ``make signoff`` and ``make handoff`` (with
``GRADE=1100`` for the faster grade, ``DERIVATIVE=compact`` for the compact
derivative) rebuild from a clean checkout. Release
1.2.1, a change in metal only, is rebuilt by ``make signoff PARTS=changes``
and ``make CHANGE=mask handoff``: the base from the same tree, checked against
release 1.2's committed digest, then the change on it.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - What changed for integration
   * - 1.0
     - 4df4565
     - the released 1.0 GHz grade
   * - 1.1
     - 7ce28d3
     - the 1.1 GHz grade beside it; the released grade unchanged
   * - 1.2
     - a47f268
     - new base layers in both grades: 878 spare cells in 39 clusters
       (spares/), so the placed cells, the clock trees (137 more sinks) and
       the scan chains (1,098 to 1,099 flops on ``clk``, 432 on ``pclk``)
       differ from release 1.1; new views, GDS and hand-off files. Outline,
       pins, keep-out and function are unchanged. The 1.1 GHz grade's bus
       hold delay now sits on both sides.
   * - 1.2.1
     - df625f2
     - the lens-circle mask (``RHO_MAX`` at 0x088, reset 0xFF) in metal and
       vias only on release 1.2's base layers: the base masks, the placed
       cells, ports, pins, outline, clock tree and M8 and M9 stay those of
       release 1.2; new M1 to M7 wires and vias, new views, GDS and hand-off
       files (``ldc-mask.*``, ``ldc-1100-mask.*``) and a new model. With
       ``RHO_MAX`` at its reset value the block behaves as release 1.2.
   * - 1.3
     - fb74ac2
     - a new design beside the released ones: ``ldc-compact``, the block's
       RTL and release 1.2's function (no lens-circle mask) on a
       253.69 x 192.51 um outline with its own pin offsets, layout, views,
       GDS and hand-off files (``ldc-compact.*``). ``ldc`` and ``ldc-1100``
       are unchanged.
   * - 1.4
     - 94c9f95
     - mends of the frame commit, the resets and ``ERROR.MID_FRAME`` in the
       RTL of every design (doc/interface.rst gives the behaviour), so every
       design is laid out again: new base layers, spare tables, views, GDS and
       hand-off files for ``ldc``, ``ldc-1100`` and ``ldc-compact``, and the
       lens-circle mask made again in metal on the new base of ``ldc`` (the
       1.1 GHz grade's change is not released). The outlines, pins and
       keep-outs of ``ldc`` and ``ldc-1100`` and every port budget are
       unchanged; ``ldc-compact`` is 0.11 um narrower and its M5 straps are
       at half the block's pitch. Power and static drop are judged at SS,
       and the SRAM's setup and hold checks take its 10% derate.

Release 1.4 changes the RTL of every design, so a chip takes all the files
of one design from that release together: GDS, views, netlist, parasitics,
constraints and model. Files of release 1.3 or earlier describe logic that
the layouts of release 1.4 do not have.

A chip that takes the lens-circle mask takes its files from build/handoff-mask:
the change made in metal on release 1.4's base
layers, whose views time the same ports and clocks as the base's and whose
model has ``RHO_MAX``. The change keeps every clock buffer, sink and clock
wire, but its new wires add coupling capacitance to clock nets near them:
at the released grade it takes the root net ``clknet_0_clk`` from 10.15 to
16.02 fF of wire and the clock 5.8 ps later (``make check-clock``, mean
with the SRAM clock pins 248.5 ps against 242.7 ps, runs/022). The
1.1 GHz grade's change is not released in 1.4. The views of each design
carry their own insertion, so a chip balances to the views of the design it
takes.


Compact derivative
------------------

``ldc-compact`` (release 1.3, laid out again in release 1.4) is a macro of
253.58 x 192.51 um (48,817 um2, 22.3% smaller than ``ldc``) for a row of four
copies in less room. Its width follows from the synthesized area, so release
1.4 is 0.11 um narrower than release 1.3 and its north and south pins lie
0.048 um further west; place its copies by release 1.4's abstract. It has
the block's RTL, ports, clocks, modes, port budgets and keep-out, and the
block's function without the lens-circle mask, which is a metal-only change
of ``ldc``; its model is model/ldc_model.py. The cell is ``ldc`` in its views,
as in every grade. Build it with ``make DERIVATIVE=compact`` and ``make
DERIVATIVE=compact handoff``; its files stand in build/handoff-compact, named
``ldc-compact.gds``, ``ldc-compact.lef``, ``ldc-compact_ss.lib`` and so on.
Take its GDS, views, netlist and parasitics together: its cells, clock tree
and pins are its own, so no file of ``ldc`` can stand in for one of
``ldc-compact``, and a row holds copies of one of them only.

The pins keep the block's sides, layers and pitches, at offsets that follow
the smaller outline:

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge and layer
     - Offset in ``ldc-compact`` (um)
   * - ``tbus_in[31]`` to ``tbus_in[0]``
     - west, M6
     - y = 88.000 to 103.872, 0.512 apart
   * - ``tbus_out[31]`` to ``tbus_out[0]``
     - east, M6
     - y = 88.000 to 103.872, 0.512 apart
   * - ``s_axis_*``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - north, M5
     - x = 85.872 to 126.192, 0.576 apart
   * - ``clk``
     - north, M5
     - x = 126.768
   * - ``pclk``, ``presetn``, ``apb_*``
     - north, M5
     - x = 127.344 to 176.880, 0.576 apart
   * - ``m_axis_*``
     - south, M5
     - x = 116.400 to 136.560, 0.576 apart
   * - Keep-out for the process monitor
     - northeast corner
     - x = 231.42 to 251.42, y = 170.35 to 190.35, open above M7

The M8 straps run from edge to edge as in the block, so abutted copies join
their rails. The clock arrives earlier than in ``ldc``, by the derivative's
views of release 1.4 (runs/022):

.. list-table:: Compact derivative, register arrival after the pin
   :header-rows: 1

   * - Corner
     - ``clk`` earliest
     - ``clk`` latest
     - ``pclk`` earliest
     - ``pclk`` latest
   * - SS
     - 171.9 ps
     - 222.4 ps
     - 104.9 ps
     - 120.1 ps
   * - TT
     - 134.8 ps
     - 171.6 ps
     - 81.3 ps
     - 92.9 ps
   * - FF
     - 115.5 ps
     - 145.5 ps
     - 68.4 ps
     - 79.4 ps

The derivative's layout asks for more minimum delay on both sides of the
timing bus than the sign-off budgets, so that its shorter pass-through keeps
hold between copies: flat timing of its array gives +88.6 ps of bus hold with
the receiving copy's ``clk`` 100 ps late, and +212.1 ps of bus setup with it
100 ps early (release 1.4, runs/022).

Clock insertion after a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A later change made in metal only keeps every clock buffer and clock wire,
but its new wires can run beside the clock's root nets on the neighbouring
layers and add coupling capacitance to them. In release 1.2.1 that took the
1.1 GHz grade's ``clknet_0_clk`` from 10.7 to 15.6 fF and its clock 7.8 ps
later at every register, about 1.6 ps for each fF (runs/019). In release 1.4
the root net holds 10.15 fF of wire in ``ldc``, 12.80 fF in ``ldc-1100`` and
23.69 fF in ``ldc-compact`` (``make check-clock``), and the lens-circle mask
took ``ldc``'s to 16.02 fF and its clock 5.8 ps later. When
you balance a chip's clock to any release of ``ldc`` or ``ldc-compact``, leave
10 ps of insertion delay in hand on each copy's ``clk`` for a later metal-only
change: a change that adds the 5 fF seen in release 1.2.1 uses 8 ps of it. The
change's own views then give the new insertion, which the chip takes with its
GDS.


Hand-off files
--------------

``make handoff`` builds the files below from a clean checkout into
build/handoff/. ``make handoff GRADE=1100`` builds the same files for the
1.1 GHz grade into build/handoff-1100/, each named with ``ldc-1100`` in place
of ``ldc`` (``ldc-1100_SS.spef``, ``ldc-1100_func.sdc``); ``ldc_model.py`` is
the same in both. ``make CHANGE=mask handoff`` (with ``GRADE=1100``) builds
them for release 1.2.1 into build/handoff-mask/ (build/handoff-1100-mask/),
named ``ldc-mask.*`` (``ldc-1100-mask.*``), from the changed layout, with the
patched copy's ``ldc_model.py``, which has the mask; the timing views' cell
is ``ldc`` in every release and grade.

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
a 0 ps transition at the pin, as the views' clock tree tables state them,
from the views of release 1.4 (runs/022). Each release's layout has its own
trees, so take the figures of the release whose views you time.

.. list-table:: Released grade (1.0 GHz)
   :header-rows: 1

   * - Corner
     - ``clk`` earliest
     - ``clk`` latest
     - ``pclk`` earliest
     - ``pclk`` latest
   * - SS
     - 194.6 ps
     - 252.1 ps
     - 104.4 ps
     - 119.0 ps
   * - TT
     - 152.6 ps
     - 194.9 ps
     - 80.9 ps
     - 91.5 ps
   * - FF
     - 129.0 ps
     - 164.1 ps
     - 68.1 ps
     - 78.7 ps

.. list-table:: 1.1 GHz grade
   :header-rows: 1

   * - Corner
     - ``clk`` earliest
     - ``clk`` latest
     - ``pclk`` earliest
     - ``pclk`` latest
   * - SS
     - 200.8 ps
     - 250.9 ps
     - 104.1 ps
     - 117.6 ps
   * - TT
     - 157.0 ps
     - 192.9 ps
     - 80.2 ps
     - 91.0 ps
   * - FF
     - 133.6 ps
     - 165.7 ps
     - 67.4 ps
     - 76.9 ps

Drive the four ``clk`` pins from one source and balance your tree to the pins,
not to the registers, since the copies have identical trees inside. The
``pclk`` pins need no matching between copies, since no ``pclk`` path runs
from one copy to another.

The arrival at the ``clk`` pins of two abutted copies may differ by at most
100 ps, in either direction, in both grades:

- Released grade: the timing bus spends 550 + 550 ps of the 1,000 ps period
  outside the two copies, so the budgets leave 100 ps for a receiving clock
  that is early. Hold at FF does not depend on the period: the bus keeps
  +109.7 ps of hold with the clocks aligned (flat), so a receiving clock up
  to about 109 ps late still holds.
- 1.1 GHz grade: at 909 ps the same budgets leave 191 ps for a receiving
  clock that is early, but hold at FF is still what bounds the difference.
  The bus keeps +158.0 ps of hold with the clocks aligned (flat), since the
  grade's layout gives both sides of the bus extra hold delay; keep the
  difference to 100 ps, as for the released grade.

``make array-flat`` times the timing bus between copies with the next copy's
``clk`` 100 ps early and 100 ps late. With the receiving clock early the bus
keeps +410.1 ps of setup at SS in the released grade and +278.3 ps in the
1.1 GHz grade; with it late it keeps +9.7 ps and +58.0 ps of hold at FF
(flat, release 1.4, runs/022). Flat timing joins each bus net's two halves,
one in each copy's parasitics, and agrees with the views within 0.5 ps on the
worst bit (+9.5 ps and +57.8 ps with the views). A Liberty pin holds the
``tbus_in`` wire as one lumped load, so single bits can read a little more
hold in the views than flat; keep 2.5 ps of the views' hold per bit in hand
if you time the bus bit by bit.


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

The figures come from release 1.4's runs (runs/022): ``make signoff`` of each
grade's base and of the derivative, and the lens-circle mask's own run.
Figures marked as estimates rest on the SRAM's typical-only view: the SRAMs'
power and the power and drop that include it, and the setup and hold at the
SRAM pins, whose checks take a 10% derate on that view.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ldc`` (1.0 GHz)
     - ``ldc-1100`` (1.1 GHz)
     - ``ldc-compact``
     - Source
   * - Power of one copy at SS, worst-case workload (estimate)
     - 37.35 mW, 24.02 mW of it in the SRAMs
     - 39.87 mW, 26.19 mW in the SRAMs, with ``clk`` at 909 ps
     - 36.93 mW, 23.99 mW in the SRAMs
     - the block's sign-off
   * - Power of the array, four copies (estimate)
     - 149.40 mW
     - 159.47 mW
     - 147.70 mW
     - the array's sign-off
   * - Static drop within a copy at SS (estimate)
     - VDD 1.89%, VSS 1.39% (limit 2.5%)
     - VDD 2.13%, VSS 1.64%
     - VDD 1.30%, VSS 1.34%
     - the block's sign-off
   * - Setup slack inside a copy at SS
     - +63.8 ps
     - +40.6 ps
     - +38.3 ps
     - the block's sign-off
   * - Hold slack inside a copy at FF
     - +13.5 ps (sign-off), +13.6 ps in the flat array
     - +12.6 ps, +12.9 ps
     - +10.4 ps, +10.0 ps
     - the block's sign-off, ``make array-flat``
   * - Setup and hold into the SRAM pins (estimate)
     - +496.5 ps at SS, +18.4 ps at FF
     - +411.4 ps, +22.0 ps
     - +498.2 ps, +12.4 ps
     - ``make sram-timing``
   * - Port times of the views against the block's timing
     - within 6.84 ps at SS, 6.60 ps at TT and 5.60 ps at FF
     - within 9.89 ps at SS (``s_axis_tready``), 5.91 ps at TT, 4.81 ps at
       FF
     - 10.51 ps at SS (``tbus_in[17]``, the view 10.51 ps harder), 9.22 ps
       at TT, 7.45 ps at FF
     - ``make compare-views``
   * - Timing bus, receiving ``clk`` 100 ps late, hold at FF
     - +9.7 ps flat, +9.5 ps with the views
     - +58.0 ps, +57.8 ps
     - +88.6 ps, +87.4 ps
     - ``make array-flat``
   * - Timing bus, receiving ``clk`` 100 ps early, setup at SS
     - +410.1 ps flat, +409.7 ps with the views
     - +278.3 ps, +277.8 ps
     - +212.1 ps, +210.8 ps
     - ``make array-flat``

The lens-circle mask on the released grade (``ldc-mask``) keeps its base's
figures within a few ps: setup +63.8 ps at SS and hold +13.5 ps at FF,
37.33 mW and a drop of VDD 1.88% and VSS 1.39% at SS (estimates), views
within 6.84 ps of its timing, and the timing bus +409.4 ps with the
receiving ``clk`` early and +9.3 ps with it late. Its slowest new net reaches
311.9 ps of the 320 ps slew limit.

These are margins that the chip must not consume:

- Hold inside a copy was signed off at +13.5 ps in the released grade,
  +12.6 ps in the 1.1 GHz grade and +10.4 ps in the derivative, with
  ``BUFx4_ASAP7_75t_L`` driving the clock pins. A slower clock edge at a pin
  spends that margin, and the views cannot show it, because they hold no
  path between the copy's registers.
- The views agree with the block's timing within 6.9 ps (released grade) and
  9.9 ps (1.1 GHz grade) at every port and corner, so keep at least that
  much slack at every port of a copy when you time the chip with them. The
  derivative's view of ``tbus_in[17]`` asks 10.5 ps more setup than its
  block, which is on the safe side.
- With the receiving copy's ``clk`` 100 ps late, hold on the timing bus
  keeps only +9.7 ps at FF in the released grade (flat), +58.0 ps in the
  1.1 GHz grade and +88.6 ps in the derivative, so the 100 ps allowed between
  abutted copies is the limit to keep; the copies' trees themselves are
  identical.
