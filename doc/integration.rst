Integration notes
=================

``ldc`` is a hard macro for the display subsystem, which places four copies
in a row as ``ldc_array``. This page tells you what the macro needs from the
chip and what its views assume. The ports and their behaviour are in
doc/interface.rst.


Views
-----

``make views`` writes the views from the final layout of the block.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Abstract
     - views/ldc.lef
     - signal pins on their layers, obstructions over the whole block, VDD
       and VSS pins along every M8 and M9 strap
   * - Timing
     - views/ldc_ss.lib, views/ldc_tt.lib, views/ldc_ff.lib
     - one corner per file, each written in a session with only that corner
       loaded, from constraints/ldc_views.sdc, with propagated clocks and
       extracted parasitics, so every arc carries the clock insertion delay
   * - Layout
     - build/ldc/final/ldc.gds
     - the kit's cell layouts and the SRAM abstracts merged in
   * - Netlist, parasitics, constraints
     - build/ldc/handoff/
     - ``ldc.v``, ``ldc_SS.spef``, ``ldc_TT.spef``, ``ldc_FF.spef`` and the
       constraints per corner

The timing views leave out on-chip variation. Apply the derates of the
chip's own constraints at the top, as constraints/ldc_array.sdc does. The
constraints used for the views have no driving cell on the clock ports,
because it would add about 25 ps to every arc and move the views away from
the signed-off timing of the block.


Placement in the array
----------------------

Place the copies side by side in R0 with no channel, copy 0 at the west.
The timing-bus pins sit on M6 at identical offsets on the west and east
edges, so each copy's ``tbus_out`` meets the next copy's ``tbus_in`` at the
shared edge. Every other signal pin is on the north or south edge and
becomes a port of the array at the same place, with the copy index as a
suffix (``s_axis_tdata_2``). flow/array.tcl builds the array this way from
the abstract and the layout.

The M8 straps run from edge to edge, so abutted copies join their supply
rails. Feed the grid from the chip's bump points on M9. The static drop
budget of 3% per rail is shared: 2.5% within the block and 0.5% within the
array.


Clocks and timing
-----------------

Each copy has its own ``clk``, ``pclk``, ``rst_n`` and ``presetn`` pins.
Drive the four ``clk`` pins from one source with matched arrival, because a
pair of abutted copies leaves 100 ps of the 1,000 ps period for the
difference between their clocks. The block's own tree adds its insertion
delay behind the pin, and the timing views carry it.

The timing views model the timing bus between copies within their 10 ps
agreement, but flat timing of the array, with each copy's netlist and
parasitics, is the judge for hold between copies. ``make array-flat``
compares the two.

The resets are asynchronous. Each is released through a two-stage
synchronizer inside the block, so you only need to bound its delay to the
pin. ``apb_pready`` and ``apb_pslverr`` fall with ``presetn``, and
``s_axis_tready`` and ``m_axis_tvalid`` with ``rst_n``, through the
synchronizer's asynchronous clear. That path from the reset pin to the
output pin is not timed.


Test
----

Each copy has 16 scan chains, ``scan_in[i]`` to ``scan_out[i]``: chains 0 to
13 on ``clk`` and chains 14 and 15 on ``pclk``. Hold ``scan_en`` and
``test_mode`` at 0 in functional mode. For shift, set both to 1 and run both
clocks at 10 ns or slower. ``test_mode`` holds both domains out of reset,
so the reset pins then reach only the synchronizers.
