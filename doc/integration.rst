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

A chip that takes release 1.2 must take its views and GDS together; the views
of release 1.1 do not hold the spare flops' clock loads.

A chip that takes release 1.2.1 takes its GDS, views, netlist, parasitics and
model together from build/handoff-mask (build/handoff-1100-mask): the views
of release 1.2 time the same ports and clocks, but not the mask's logic, and
release 1.2's model has no ``RHO_MAX``. The change keeps every clock buffer,
sink and clock wire, but its new wires add coupling capacitance to clock nets
near them. At the released grade the clock insertion stays within 1 ps of
release 1.2's below (sign-off mean latency at the registers 242.0 ps against
241.1 ps). At the 1.1 GHz grade, where the change's wires pass the clock's
root net (``clknet_0_clk``, 10.7 fF in release 1.2, 15.6 fF with the
change), it is 7.8 ps later: 244.5 ps against 236.7 ps at the registers, and
258.5 ps mean, 283.7 ps at most with the SRAM clock pins against 252.7 ps and
275.8 ps (runs/019). The views of each release carry their own insertion, so a
chip balances to the views of the release it takes.


Compact derivative
------------------

``ldc-compact`` (release 1.3) is a macro of 253.69 x 192.51 um (48,838 um2,
22.3% smaller than ``ldc``) for a row of four copies in less room. It has the
block's RTL, ports, clocks, modes, port budgets and keep-out, and release
1.2's function: the lens-circle mask of release 1.2.1 was made in metal on
release 1.2's masks and is not part of the derivative, whose model is
model/ldc_model.py as released with 1.2. The cell is ``ldc`` in its views,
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
     - x = 85.920 to 126.240, 0.576 apart
   * - ``clk``
     - north, M5
     - x = 126.816
   * - ``pclk``, ``presetn``, ``apb_*``
     - north, M5
     - x = 127.392 to 176.928, 0.576 apart
   * - ``m_axis_*``
     - south, M5
     - x = 116.448 to 136.608, 0.576 apart
   * - Keep-out for the process monitor
     - northeast corner
     - x = 231.53 to 251.53, y = 170.35 to 190.35, open above M7

The M8 straps run from edge to edge as in the block, so abutted copies join
their rails. The clock arrives earlier than in ``ldc``, by the derivative's
views of release 1.3 (judged at commit 339c4c3 and rebuilt equal at fb74ac2, runs/021), which equal those of the
development build (runs/020):

.. list-table:: Compact derivative, register arrival after the pin
   :header-rows: 1

   * - Corner
     - ``clk`` earliest
     - ``clk`` latest
     - ``pclk`` earliest
     - ``pclk`` latest
   * - SS
     - 195.3 ps
     - 239.6 ps
     - 94.9 ps
     - 112.2 ps
   * - TT
     - 150.8 ps
     - 182.8 ps
     - 72.8 ps
     - 85.6 ps
   * - FF
     - 126.7 ps
     - 151.7 ps
     - 60.9 ps
     - 72.0 ps

The derivative's layout asks for more minimum delay on both sides of the
timing bus than the sign-off budgets, so that its shorter pass-through keeps
hold between copies: flat timing of its array gives +91.8 ps of bus hold with
the receiving copy's ``clk`` 100 ps late, and +268.8 ps of bus setup with it
100 ps early (release 1.3, runs/021).

Clock insertion after a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A later change made in metal only keeps every clock buffer and clock wire,
but its new wires can run beside the clock's root nets on the neighbouring
layers and add coupling capacitance to them. In release 1.2.1 that took the
1.1 GHz grade's ``clknet_0_clk`` from 10.7 to 15.6 fF and its clock 7.8 ps
later at every register, about 1.6 ps for each fF (runs/019). The derivative's
root net holds 7.38 fF of wire (``make DERIVATIVE=compact check-clock``). When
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
from the views of release 1.2 (commit a47f268, runs/017). The spare flops
joined the trees in release 1.2, so these differ from release 1.1's by up to
16 ps.

.. list-table:: Released grade (1.0 GHz)
   :header-rows: 1

   * - Corner
     - ``clk`` earliest
     - ``clk`` latest
     - ``pclk`` earliest
     - ``pclk`` latest
   * - SS
     - 211.7 ps
     - 260.9 ps
     - 102.1 ps
     - 116.1 ps
   * - TT
     - 164.3 ps
     - 201.8 ps
     - 78.9 ps
     - 89.1 ps
   * - FF
     - 138.9 ps
     - 170.6 ps
     - 66.7 ps
     - 75.3 ps

.. list-table:: 1.1 GHz grade
   :header-rows: 1

   * - Corner
     - ``clk`` earliest
     - ``clk`` latest
     - ``pclk`` earliest
     - ``pclk`` latest
   * - SS
     - 204.7 ps
     - 253.3 ps
     - 89.9 ps
     - 107.5 ps
   * - TT
     - 159.7 ps
     - 196.6 ps
     - 69.5 ps
     - 82.9 ps
   * - FF
     - 136.1 ps
     - 166.4 ps
     - 58.5 ps
     - 70.0 ps

Drive the four ``clk`` pins from one source and balance your tree to the pins,
not to the registers, since the copies have identical trees inside. The
``pclk`` pins need no matching between copies, since no ``pclk`` path runs
from one copy to another.

The arrival at the ``clk`` pins of two abutted copies may differ by at most
100 ps, in either direction, in both grades:

- Released grade: the timing bus spends 550 + 550 ps of the 1,000 ps period
  outside the two copies, so the budgets leave 100 ps for a receiving clock
  that is early. Hold at FF does not depend on the period: the bus keeps
  +114.7 ps of hold with the clocks aligned (flat), so a receiving clock up
  to about 114 ps late still holds.
- 1.1 GHz grade: at 909 ps the same budgets leave 191 ps for a receiving
  clock that is early, but hold at FF is still what bounds the difference.
  The bus keeps +151.7 ps of hold with the clocks aligned (flat), since the
  grade's layout gives both sides of the bus extra hold delay; keep the
  difference to 100 ps, as for the released grade.

``make array-flat`` times the timing bus between copies with the next copy's
``clk`` 100 ps early and 100 ps late. With the receiving clock early the bus
keeps +327.9 ps of setup at SS in the released grade and +273.9 ps in the
1.1 GHz grade; with it late it keeps +14.7 ps and +51.7 ps of hold at FF
(flat, runs/017). Flat timing joins each bus net's two halves, one in each
copy's parasitics, and agrees with the views within 1 ps on the worst bit
(+14.5 ps and +52.5 ps with the views). Single bits of the 1.1 GHz grade read
up to 2.4 ps more hold in the views than flat, since a Liberty pin holds the
``tbus_in`` wire as one lumped load, so keep 2.5 ps of the views' hold per
bit in hand if you time the bus bit by bit.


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

Both grades' figures come from release 1.2 (``make signoff`` and ``make
signoff GRADE=1100`` on clean checkouts of commit a47f268, runs/017).

.. list-table::
   :header-rows: 1

   * - Figure
     - Released grade (1.0 GHz)
     - 1.1 GHz grade
     - Source
   * - Power of one copy, worst-case workload
     - 37.49 mW, 24.0 mW of it in the SRAMs
     - 41.23 mW, 26.2 mW of it in the SRAMs, with ``clk`` at 909 ps
     - the block's sign-off
   * - Power of the array, four copies
     - 149.96 mW (each copy counted with its own 37.49 mW)
     - 164.90 mW (each copy counted with its own 41.23 mW)
     - the array's sign-off
   * - Static drop within a copy
     - VDD 1.25%, VSS 1.28% (limit 2.5%)
     - VDD 1.44%, VSS 1.32%
     - the block's sign-off
   * - Setup slack inside a copy at SS
     - +29.6 ps
     - +30.4 ps
     - the block's sign-off
   * - Hold slack inside a copy at FF
     - +10.7 ps (sign-off), +9.9 ps in the flat array
     - +5.6 ps (sign-off), +6.9 ps in the flat array
     - the block's sign-off, ``make array-flat``
   * - Port times of the views against the block's timing
     - within 2.13 ps at SS, 2.32 ps at TT and 2.12 ps at FF
     - within 6.41 ps at SS, 6.24 ps at TT and 5.37 ps at FF, the largest
       at the ``tbus_in`` pins
     - ``make compare-views``
   * - Timing bus, receiving ``clk`` 100 ps late, hold at FF
     - +14.7 ps flat, +14.5 ps with the views
     - +51.7 ps flat, +52.5 ps with the views
     - ``make array-flat``
   * - Timing bus, receiving ``clk`` 100 ps early, setup at SS
     - +327.9 ps flat, +327.6 ps with the views
     - +273.9 ps flat, +269.7 ps with the views
     - ``make array-flat``

These are margins that the chip must not consume:

- Hold inside a copy was signed off at +10.7 ps in the released grade and
  +5.6 ps in the 1.1 GHz grade, with ``BUFx4_ASAP7_75t_L`` driving the clock
  pins. A slower clock edge at a pin spends that margin, and the views cannot
  show it, because they hold no path between the copy's registers.
- The views agree with the block's timing within 2.4 ps (released grade) and
  6.5 ps (1.1 GHz grade) at every port and corner, so keep at least that
  much slack at every port of a copy when you time the chip with them. In
  the 1.1 GHz grade the largest differences are at the ``tbus_in`` pins,
  where the comparison drives the view's pin as a lumped load.
- With the receiving copy's ``clk`` 100 ps late, hold on the timing bus keeps
  +14.7 ps (released grade) and +51.7 ps (1.1 GHz grade) at FF in flat
  timing, so the 100 ps allowed between abutted copies is the limit to keep
  in both grades; the copies' trees themselves are identical.
