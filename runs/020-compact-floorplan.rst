The compact derivative: outline, floorplans compared, power grid and clock
==========================================================================

Release 1.3 adds ``ldc-compact``, the block's RTL on an outline at most
49,500 um2 (``make DERIVATIVE=compact``). The netlist is the block's: the
derivative's synthesis in build/ldc-compact/synth is byte for byte the
released one (``cmp`` of ldc.v). Figures are the flow's at SS (setup) and FF
(hold) unless a row names the sign-off command. Development runs used the
build folders named below, at commit 8e7fb77 and after.

Outline
-------

Release 1.2's first placement (its floorplan check on the stitched global
placement) holds 33,245 um2 of cells, taps, spares and SRAMs: 9,004 um2 of
synthesized cells, 1,175 um2 that the scan flops add, about 200 um2 of taps,
120 um2 of spares and 22,344 um2 of SRAMs, plus what stitching adds. At 70%
that asks for a core of about 47,500 um2. The stacked SRAMs and the keep-out
above the eastern column set the core height to at least 2 x 84 + 20 um,
188.19 um in whole rows, so the core is 249.37 um wide (site-snapped) and the
die 253.69 x 192.51 um, 48,838 um2. That is 22.3% below the block's
62,855 um2 and 662 um2 inside the limit.

``make DERIVATIVE=compact check-floorplan`` on the stitched global placement::

   check_floorplan: ok   utilization 70.5% of a 249.4 x 188.2 um core (target 70% +-2)
   check_floorplan: ok   outline 253.7 x 192.5 um, aspect 1.32, core height at least 188 um
   check_floorplan: ok   die area 48838.2 um2, at most 49500.0

The die-area line fails on a DEF whose die was widened by 10 um (50,763 um2).

Floorplans compared at global route
-----------------------------------

Both arrangements keep the block's data flow: the SRAMs' read pins face a
channel on each side, and 2,048 read bits converge on the selection network
in the centre.

* ``columns``: the block's four columns of two on the shorter, narrower core.
  The strip above the SRAMs keeps 18 um, and the keep-out sits in it above
  the eastern column. The centre loses 48 um of width.
* ``inset``: a core only as tall as the stacked SRAMs (169.29 um), 277.18 um
  wide, with the eastern pair of columns moved 21 um west so that the
  keep-out sits beside them. Nothing passes above the columns.

Each was run through global route (``LDC_ARRANGEMENT=NAME make
DERIVATIVE=compact BUILD=build/ldc-compact-NAME grt`` at 4 threads), then
``make floorplan-figures``, ``make congestion-picture`` and ``make
early-flat`` (the views written from the global route's estimated parasitics,
and the array timed flat from them). Release 1.2's layout is given for
reference.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - columns
     - inset
   * - Die (um)
     - 305.91 x 205.47
     - 253.69 x 192.51
     - 281.50 x 173.61
   * - Die area (um2)
     - 62,855
     - 48,838
     - 48,872
   * - Overflow, first global route (tracks over the adjusted capacity)
     - 134
     - 420
     - 11,684
   * - Overflow after repair
     - 134
     - 353
     - 10,619
   * - Die above 100% of what detailed routing can fill
     - 0.0%
     - 0.0%
     - 1.3%
   * - Global route wire length (um)
     - 878,667
     - 868,205
     - 976,563
   * - Setup after repair at global route (ps)
     - +21.5
     - +31.2
     - +17.8
   * - Hold after repair at global route (ps)
     - +15.0
     - +15.0
     - +15.0
   * - Read data: half-perimeter in all, mean, longest (um)
     - 131,377, 64.1, 237.5
     - 104,937, 51.2, 245.1
     - 105,966, 51.7, 247.0
   * - M6 tracks over each SRAM column
     - 2,627
     - 2,627
     - 2,627
   * - Nets spanning the columns below their top (west to east)
     - 32, 1,054, 1,097, 32
     - 32, 1,157, 1,214, 32
     - 32, 1,498, 1,835, 474
   * - Bus hold between copies, receiving clk 100 ps late (flat)
     - +14.8 (routed, run 019)
     - +109.1
     - +119.4
   * - Bus setup between copies, receiving clk 100 ps early (flat)
     - +327.9 (routed, run 019)
     - +183.0
     - +171.2
   * - Worst hold inside a copy (flat)
     - not timed at global route
     - +14.9
     - +14.5

The congestion pictures (doc/ldc-compact_congestion_columns.png and
doc/ldc-compact_congestion_inset.png) show where the difference comes from.
In the inset arrangement every net between the centre and the channels, and
the north pins' nets into the eastern strip, must cross an SRAM column on M6,
since no strip is left above them: the inner columns carry 1,498 and 1,835
spanning nets on 2,627 tracks, and the two inner columns are covered with
overflow from top to bottom, worst at the die's edges. In the columns
arrangement the strip above the SRAMs takes part of that traffic; its
overflow is one or two tracks on a few gcells along the inner columns' edges,
against 134 tracks in the released layout, all with free tracks.

The columns arrangement is chosen: it has a thirtieth of the inset's
overflow, 11% less wire, 13 ps more setup at global route and no worse read
data. The inset gives 10 ps more bus hold, but both keep over 100 ps with the
budgets below. ``columns`` is the derivative's setting in
flow/compact/settings.tcl, and the outline was fixed there before detailed
routing.

Timing bus hold budgets
-----------------------

constraints/ldc-compact_flow.sdc asks the layout for 80 ps of minimum delay
on the output side and 45 ps on the input side, 125 ps in all against the
copies' 100 ps clock difference and the 8 ps hold uncertainty. Neither the
sign-off modes nor the hand-off read it. On the routed derivative, flat
timing of the array gives +91.8 ps of bus hold with the receiving copy's clk
100 ps late (release 1.2.1: +14.8 ps) and +268.8 ps of bus setup with it
100 ps early (+327.9 ps).

Power grid
----------

The derivative keeps the block's straps: M1 and M2 rails, M5 and M6 straps
10 um apart for each net, M7 straps 20 um apart, and M8 and M9 straps 30 um
apart, M8 from edge to edge (13 straps). The block dropped 1.25% on VDD and
1.28% on VSS at 37.46 mW (run 019). The derivative draws about the same power
on 78% of the area, and each bump feeds the same 30 x 40 um of its strap, so
the current per bump and per strap rises by about 28% and the drop should
reach about 1.6%, inside the 2.5% limit. The bumps follow the block's rule
(every M9 strap of its net, 40 um apart, VDD pads from 30 um and VSS pads
from 45 um up the strap, three feed points 6 um apart): flow/power_sources.py
writes them from the layout's straps into signoff/ldc-compact_power.toml (32
VDD and 36 VSS pads), and reproduces the block's own 240 points exactly when
run on release 1.2's layout. ``make check-power-sources`` compares the
committed table with the final layout's straps.

A sign-off run of the development layout (commit 3b51bc2's layout, ``signoff
run signoff/ldc-compact.toml --only`` placement, grid, macros, electrical,
parasitics, slack, corners, routing, power, ir, clocks and sdc, all passed)
gives 37.51 mW on the worst-case workload and these drops:

.. list-table::
   :header-rows: 1

   * - Rail
     - Block, release 1.2.1 (run 019)
     - Compact derivative (development run)
     - Limit
   * - VDD
     - 1.25%
     - 2.10%, 14.7 mV at clkbuf_leaf_0_clk (90.4, 48.9)
     - 2.5%
   * - VSS
     - 1.28%
     - 1.62%, 11.4 mV at clkbuf_leaf_35_clk (53.7, 21.1)
     - 2.5%

VSS rose by the expected quarter, VDD by two thirds. The straps start from the
core's edge at the block's offsets, so on the 253.7 um die VDD gets 8 M9
straps and 32 pads against VSS's 9 and 36. Its worst point lies 1.7 um east
of the western inner SRAM column (x 55.4 to 88.7 um), in the centre's
densest cells. Both rails pass with 0.4% (VDD) and 0.9% (VSS) in
hand. An offset that gives each net the same number of M9 straps would even
them out; it was not tried in this release.

Clock tree
----------

The root nets take the tree builder's double spacing as in the block.
``make DERIVATIVE=compact CLOCK_STAGE=final check-clock`` reports them::

   clock_report: clk 15372 sinks (8 SRAM), latency mean 237.9 ps, min 225.6, max 260.0, skew 34.4 ps
   clock_report: pclk 864 sinks (0 SRAM), latency mean 128.5 ps, min 125.1, max 131.8, skew 6.6 ps
   clock_report: clk root net clknet_0_clk wire 7.38 fF, with pins 9.17-9.72 fF
   clock_report: pclk root net clknet_0_pclk wire 7.65 fF, with pins 37.53-49.87 fF

In release 1.2.1 the change's wires crossing the 1.1 GHz grade's root on the
neighbouring layers took clknet_0_clk from 10.7 to 15.6 fF and the clock 7.8 ps
later (run 019), about 1.6 ps for each fF. The derivative's root holds
7.38 fF of wire, less than the block's, over a shorter die.

Checks seen to fail
-------------------

Each check added for the derivative was run once on a bad input:

- check-floorplan's die-area line, on a DEF whose die was widened by 10 um:
  ``FAIL die area 50763.3 um2, at most 49500.0``.
- ``make check-power-sources``, with one VDD feed point of the committed table
  moved by 1 um: the table does not match the straps, exit 1.
- The spare table's buffer clusters, with the plan set to 7 clusters:
  ``8 clusters carry the extra buffers, planned 7``; with three more BUFx4 in
  place of two: ``0 clusters carry the extra buffers, planned 8`` and 17
  differences.
- flow/compare_dry_runs.sh reports ``DIFFER`` for ``make -n signoff``
  against df625f2, where the old recipe still ran the script.
