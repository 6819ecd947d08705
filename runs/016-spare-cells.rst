Spare cells in the base layers of both grades
=============================================

Release 1.2 adds spare cells to both grades, so that a later logic change
needs new metal and via masks only. The RTL is unchanged. This record covers
the spare plan and its margin, the first layouts with spares (commit 138f6c8
and the constraint change 1bb8d8a, built in the working tree at 8 layout
threads), and the closure of both grades on the frozen outline. The whole
sign-off of the release commit is runs/017-release-1.2.rst.

Spare plan
----------

The spares are sized against a generic change written down before any change
was designed: one staged APB field of up to 16 bits, through the frame
commit into a unit of ``clk``, with a flag pipelined up to eight stages, and
about 60 gates anywhere. doc/plan.rst (Spare cells) gives the demand by part
and the supply. flow/spares.tcl cuts the two channels between SRAM columns,
the centre gap and the strip above the macros into equal cells at most 36 um
wide and puts a cluster at each centre: 39 clusters, 878 cells. Each
cluster's nearest neighbour stands 27.3 to 33.7 um away. The four clusters nearest the staging
registers (the centroid of ``u_regs.g_staged*`` at the first global
placement, (164.6, 168.3) um) are 26, 27, 34 and 35.

==================  ======  =======  ======
Kind                Supply  Generic  Margin
==================  ======  =======  ======
pclk flops              24       16       8
clk flops              113       40      73
AOI22 and OAI22        195       88     107
NAND2 and NOR2         156       60      96
All gates              663      208     455
==================  ======  =======  ======

The pclk flops keep the least margin. The change of release 1.2.1 (a
staging byte and two slot bytes, eco/mask) needs 8 pclk and 22 clk flops.

How the spares enter
--------------------

The spares are created on the first global placement, ahead of scan
stitching, with each cluster's cells in rows around its point. The legalizer
settles them with the other cells (the clusters' centroids stay within
about 1 um of the lattice points, spares/ldc_clusters.csv) and they are then fixed. The spare flops take
``clk`` or ``pclk`` from the port net, so the tree builder makes them sinks,
their scan enable from the nearest scan flop's enable net, and a chain link
from the stitcher. Gates and ties are marked dont_touch. ``make check-spares``
compares the table of the final layout with the committed one, and
flow/spare_table.py fails on any spare missing, renamed or of another cell
(shown once on a copy of the DEF with one NOR2x1 renamed to NOR2x2:
``spare_table: 1 differences from the plan``).

The chains grew by the spare flops: 14 ``clk`` chains of 1,098 or 1,099
flops (1,090 in release 1.1) and 2 ``pclk`` chains of 432 (420).

First layouts with spares
-------------------------

Utilization at the first legal placement rose from 54.6% to 54.8% (``make
check-floorplan``), and the equivalence proof of the stitched placement
(``make ci-equivalence``) still gives EQUIVALENT. The sign-off's ``size``,
``structure``, ``placement``, ``equiv`` and ``crossings`` checks pass on the
released grade's final layout with the spares, with no allow or inserted row
added for them.

=====================================  =================  =================
Figure (flow, SS setup and FF hold)    ``ldc``            ``ldc-1100``
=====================================  =================  =================
Setup after placement                  +30.0 ps           +59.9 ps
Setup after the clock tree             +4.4 ps            +8.7 ps
Setup at global route                  +21.5 ps           +11.4 ps
Setup after routing                    +24.8 ps           +25.8 ps
Hold after routing and ECO             +9.9 ps            +6.9 ps
Global route overflow                  none               none
Router violations                      0                  0
Area at global route                   34,772 um2         34,615 um2
=====================================  =================  =================

The sign-off command's timing checks (``--only slack,electrical,clocks``,
both modes, SS, TT and FF) passed on both layouts:

=====================================  =====================  =====================
Sign-off figure                        ``ldc``                ``ldc-1100``
=====================================  =====================  =====================
Setup at SS                            +29.6 ps               +30.4 ps
  worst path                           ``u_coord``            ``u_writer``
                                       ``probe_dy_square``    ``row_seq[6]``
Hold at FF                             +10.6 ps               +5.6 ps
  worst path                           SRAM write data        SRAM write data
=====================================  =====================  =====================

The released grade kept less setup margin than release 1.1 (+55.1 ps): its
placement moved around the clusters in the centre gap, and the worst paths
are now in the coordinate generator and the polynomial evaluators. Hold at
FF fell by 2.6 ps at the released grade and 1.7 ps at the grade, at the
writes into the SRAMs, which the ECO stage keeps above 5 ps.

The timing bus of the 1.1 GHz grade
-----------------------------------

Release 1.1 put all the extra bus hold delay on ``tbus_in`` (40 ps more
minimum delay in the grade's flow-only constraints), which made that side the
grade's worst path (+34.1 ps) while ``tbus_out`` kept +117.1 ps. Commit
1bb8d8a asks 20 ps on the input side and 75 ps on the output side, whose own
clock-to-output path gave 58 ps at FF. Timed with the sign-off's layout and
parasitics and constraints/ldc_func.sdc:

===========================  ===============  ===============
Bus side                     Release 1.1      Release 1.2
===========================  ===============  ===============
``tbus_in`` setup at SS      +34.1 ps         +77.3 ps
``tbus_out`` setup at SS     +117.1 ps        +64.8 ps
``tbus_in`` hold at FF       +65.3 ps         +67.0 ps
``tbus_out`` hold at FF      +58.0 ps         +94.1 ps
===========================  ===============  ===============

Neither side is the grade's worst path now. The sides' hold adds up to
161 ps in place of 123 ps, more than the 100 ps by which the chip may clock
neighbours apart.

Views against flat timing
-------------------------

Release 1.1's flat timing of the array read the bus hold between copies
11.5 ps below the views. The views were not at fault: flat timing read each
copy's parasitics on its own, so each bus net's two halves met at no
resistor, the timer dropped the wire between copies (STA-3192 on 253 nets a
copy) and lost 3 to 22 ps of hold a bit at the grade. Commit 646b3c0 joins
the halves (flow/join_bus_spef.py, 0.1 ohm across the shared edge). On
release 1.1's layouts, flat timing then reads the grade's bus hold with the
receiving ``clk`` 100 ps late as +34.9 ps against +34.8 ps from the views,
and the released grade's as +22.1 ps against +21.2 ps. A single bus bit can
still read up to 2.4 ps more hold in the views than flat (bit 14 at the
grade), because a Liberty pin holds the ``tbus_in`` wire as one lumped load;
the worst bit agrees.

Not run here
------------

The bench, coverage, mutants, gate simulation, power, drop, DRC and LVS
checks of the layouts with spares ran only in the whole release runs
(runs/017-release-1.2.rst).
