Release 1.2.1: the lens-circle mask in metal only, from clean checkouts
=======================================================================

Release 1.2.1 is commit df625f2. It adds the ``RHO_MAX`` register and the
lens-circle mask (runs/018-eco-mask.rst) to both grades in wires and vias
only, on the base layers of release 1.2 (commit a47f268, run 017).

What ran
--------

Commit df625f2 was cloned twice into empty folders, each with build/ pointing
to an empty folder of its own under /var/cache, and the two grades were built
and judged side by side on this machine (15 cores)::

    make signoff PARTS=changes SIGNOFF_JOBS=6 && make CHANGE=mask handoff                          # released grade
    make signoff GRADE=1100 PARTS=changes SIGNOFF_JOBS=6 && make GRADE=1100 CHANGE=mask handoff    # 1.1 GHz grade

Each ``make signoff``:

1. laid out the grade's base from synthesis to GDS on 8 threads, the thread
   count of release 1.2, and checked it: its base layers match the digest
   committed at release 1.2 (``check-base-digest``), its spare table matches
   spares/ (``check-spares``) and its floorplan targets hold
   (``check-floorplan``);
2. copied the tree, applied eco/mask's patches, synthesized the patched RTL,
   ran the ECO stage on the base (eco/mask/netlist.tcl, then only the changed
   nets routed; every held net compared with the base) and wrote the changed
   layout's GDS, views and four-copy array;
3. ran the changed block's whole sign-off from the patched copy
   (``signoff run signoff/ldc-mask.toml``, ``-j 6 --record``) with the own
   checks of the changed layout beside it on 4 threads, and then the changed
   array's whole sign-off from the copy (``signoff run signoff/ldc_array.toml
   -D grade=-mask``, and ``-1100-mask`` at the 1.1 GHz grade).

``PARTS=changes`` leaves out the base's own sign-off runs. The base was
signed off at release 1.2 (run 017) and the rebuilt base layers match that
release's committed digest, so its block and array runs were not repeated
here; a ``make signoff`` with both parts (the default) has not been run
whole. Each changed layout equals, byte for byte in its DEF and netlist, the
development build of attempt 2 in runs/018.

The released grade's run started at 05:08. The 1.1 GHz grade's first run,
started at 04:48, was stopped at 05:21 when a command meant to stop a
development run of the same sign-off also matched this run's block sign-off
(its command line was the same); it was started again at 05:29 from a fresh
clone, and its figures below are from that run.

Before each hand-off the run's rows of runs/signoff.csv were set aside, so
that the tree equalled the commit and each manifest says ``clean``; the rows
were put back afterwards and committed with this record.

Summaries
---------

From the released grade's run (build/signoff/summary.txt, with the run's header)::

    Sign-off summary of ldc ('changes'; 10615 s, 8 threads, -j 6)
    layout                       PASS                                                                        473 s
    layout ldc-mask              PASS                                                                        275 s
    ldc-mask check-clock         PASS                                                                         11 s
    ldc-mask check-slvt          PASS                                                                          5 s
    ldc check-floorplan          PASS                                                                         17 s
    ldc check-spares             PASS                                                                          5 s
    ldc-mask check-scan          PASS                                                                         13 s
    ldc-mask check-spares        PASS                                                                          3 s
    ldc check-base-digest        PASS                                                                         12 s
    ldc-mask check-base-digest   PASS                                                                          9 s
    ldc-mask compare-views       PASS                                                                        134 s
    ldc-mask array-flat          PASS                                                                        250 s
    ldc-mask check-array-rtl     PASS                                                                          4 s
    ldc-mask reset-xcheck        PASS                                                                         20 s
    ldc-mask                     SIGNOFF PASS ldc-mask: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record   4194 s
    ldc_array-mask               SIGNOFF OPEN ldc_array-mask (not signed off): 24 passed; open: rtl, slack, electrical; not applicable: lock, frozen, antenna, rebuilt, goals, faults, record   5673 s
    [08:05:39] signoff: every step passed or is open on a row of signoff/pending

From the 1.1 GHz grade's run (build/signoff/summary-1100.txt)::

    Sign-off summary of ldc-1100 ('changes'; 10623 s, 8 threads, -j 6)
    layout                       PASS                                                                        422 s
    layout ldc-1100-mask         PASS                                                                        328 s
    ldc-1100-mask check-clock    PASS                                                                         13 s
    ldc-1100 check-floorplan     PASS                                                                         17 s
    ldc-1100-mask check-slvt     PASS                                                                          6 s
    ldc-1100 check-spares        PASS                                                                          6 s
    ldc-1100 check-base-digest   PASS                                                                         12 s
    ldc-1100-mask check-scan     PASS                                                                         19 s
    ldc-1100-mask check-spares   PASS                                                                          4 s
    ldc-1100-mask check-base-digest PASS                                                                         10 s
    ldc-1100-mask compare-views  PASS                                                                        167 s
    ldc-1100-mask array-flat     PASS                                                                        336 s
    ldc-1100-mask check-array-rtl PASS                                                                          3 s
    ldc-1100-mask reset-xcheck   PASS                                                                         29 s
    ldc-1100-mask                SIGNOFF PASS ldc-1100-mask: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record   4369 s
    ldc_array-1100-mask          SIGNOFF OPEN ldc_array-1100-mask (not signed off): 24 passed; open: rtl, slack, electrical; not applicable: lock, frozen, antenna, rebuilt, goals, faults, record   5504 s
    [08:26:34] signoff: every step passed or is open on a row of signoff/pending

The changed blocks
------------------

Both changed blocks pass all 28 checks that apply. ``frozen`` compares each
changed layout with its grade's base (build/ldc/final/ldc.def and
build/ldc-1100/final/ldc.def, rebuilt in the same run and matching release
1.2's digest) and finds no change in its base layers, ports, pins, pin order,
outline, clock tree, M8, M9, V7 or V8. Lock does not apply in the
patched copy, whose tree carries no locked limits of its own (the base's run
of release 1.2 passed it), and antenna, rebuilt, levels, faults and record do
not apply to a block run with ``--record``.

=====================================  =======================  =======================
Figure                                 ``ldc-mask``             ``ldc-1100-mask``
=====================================  =======================  =======================
Clock period                           1000 ps                  909 ps
``frozen``                             10 of 10 pass            10 of 10 pass
Cells added, removed, resized, moved   0, 0, 0, 0               0, 0, 0, 0
Nets rerouted (goal: at most)          310 (310)                314 (314)
Setup at SS                            +29.9 ps                 +30.7 ps
  worst path                           ``u_coord``              ``u_writer``
                                       ``probe_dy_square``      ``row_seq[6]``
Hold at FF                             +10.7 ps                 +5.9 ps
Clock latency and skew (registers)     242.0 ps, 25.8 ps        244.5 ps, 23.8 ps
Port skew, clock slew                  10.2 ps, 28.8 ps         6.5 ps, 33.5 ps
Static drop VDD, VSS                   1.25%, 1.28%             1.44%, 1.32%
Power, worst-case workload at TT       37.46 mW                 41.19 mW
Router and drc markers                 0, 0                     0, 0
Utilization (sign-off)                 57.3%                    57.1%
Coverage, lines and branches           99.4%, 98.8%             99.4%, 98.8%
Mutants, all and control               29 of 30, 17 of 20       29 of 30, 17 of 20
``equiv``, ``rtl``, ``crossings``      pass                     pass
=====================================  =======================  =======================

Clock insertion against release 1.2
-----------------------------------

The change holds every clock wire (runs/018: 0 held nets differ from the
base), and ``frozen`` finds the clock tree unchanged, yet the 1.1 GHz grade's
clock arrives later than in release 1.2: 244.5 ps against 236.7 ps mean at
the registers (sign-off), and 258.5 ps mean, 283.7 ps at most against
252.7 ps and 275.8 ps with the SRAM clock pins (``make check-clock``). At the
released grade the change is under 1 ps (242.0 against 241.1 ps; 258.0 and
282.3 against 257.4 and 282.1 ps).

The cause is coupling: each clock-report run extracts the layout with its
coupling capacitance, and the clock nets' total capacitance in those
extractions rose from 5.891 pF to 5.970 pF at the 1.1 GHz grade and from
5.855 pF to 5.929 pF at the released grade. At the 1.1 GHz grade the root
net ``clknet_0_clk`` gained the most, 10.7 fF to 15.6 fF, since the change's
wires cross it above the SRAMs; a later root edge delays every sink. At the
released grade the largest gain is 2.3 fF on a gated branch's root. Hold and
setup keep their margins (+5.9 ps hold against +5.6 ps in release 1.2), and
the views of release 1.2.1 carry the later insertion; doc/integration.rst
says so. The capacitances are from ``python3 flow/spef_clock_caps.py``
on build/ldc-1100/final/clock_report.spef of run 017 and
build/ldc-1100-mask/final/clock_report.spef of this run (and the same at the
released grade), which sums the nets named ``clk``, ``pclk``, ``clknet*`` and
``clkbuf*`` that both files hold (1,033 and 1,040 nets, none in one file
only); it stops on a file with no clock net.

Own checks of the changed layouts
---------------------------------

=====================================  =======================  =======================
Check                                  ``ldc-mask``             ``ldc-1100-mask``
=====================================  =======================  =======================
check-clock (clk with 8 SRAM pins)     258.0 ps mean, 282.3     258.5 ps mean, 283.7
                                       max, 44.1 ps skew        max, 40.0 ps skew
check-slvt                             3.6% of 75,733 cells     2.6% of 73,862 cells
check-scan                             all 16 chains shift      all 16 chains shift
check-spares                           every base spare in      every base spare in
                                       place                    place
check-base-digest                      base layers match        base layers match
                                       eco/base/ldc.digest      eco/base/ldc-1100.digest
compare-views (largest difference)     2.32 ps (``tbus_in``)    6.44 ps (``tbus_in``)
array-flat, bus hold, receiving clk    +14.8 ps flat,           +51.3 ps flat,
100 ps late                            +14.6 ps views           +52.1 ps views
array-flat, bus setup, receiving clk   +327.9 ps flat,          +273.4 ps flat,
100 ps early                           +327.6 ps views          +269.2 ps views
array-flat, inside the copies          +24.9 ps setup,          +26.6 ps setup,
                                       +10.0 ps hold            +7.1 ps hold
array-flat, array ports                +76.2 ps setup,          +21.9 ps setup,
                                       +15.9 ps hold            +19.1 ps hold
check-array-rtl                        1,036 pin bits pass      1,036 pin bits pass
four-state reset check (patched RTL)   pass                     pass
=====================================  =======================  =======================

``check-spares`` on a changed layout compares its spare table, all but the
line that names the layout, with the base's committed table: the change takes
its spares where they stand and renames none. ``check-base-digest`` on a
changed layout reads its DEF: the change leaves every placed cell, fill and
tap of release 1.2 as it was. Both are the release 1.2 scripts, each seen
to fail on a bad input then; the changed layout's spare check was also seen
to fail on a committed table with one coordinate altered.

The changed arrays
------------------

Both arrays give ``SIGNOFF OPEN``: 24 checks pass (lock does not apply in
the patched copy), and the three that fail are the rows of signoff/pending,
tried again here with the same causes as for the arrays of release 1.2. The
``rtl`` reader's message was read by running the first line of the check's
own read script in the copy: ``rtl/ldc_clock_gate.sv:10:3: error: unknown
module 'ICGx1_ASAP7_75t_L'``.

=====================================  =======================  =======================
Item                                   ``ldc_array-mask``       ``ldc_array-1100-mask``
=====================================  =======================  =======================
slack, input hold at the array ports   -174.3 ps                -164.8 ps
                                       (``scan_in_0[11]``, SS)  (``scan_in_0[0]``, SS)
slack, bus output setup                -147.9 ps                -201.7 ps
                                       (``tbus_out[10]``, SS)   (``tbus_out[7]``, SS)
electrical                             port_buffers: 820 ports  the same
                                       meet a copy's pin
rtl                                    the reader stops at      the same
                                       ``ICGx1_ASAP7_75t_L``
Power, four copies                     149.84 mW                164.78 mW
Static drop in the array               0.0007%                  0.0009%
=====================================  =======================  =======================

The stand-ins pass (the own checks above): make array-flat (array ports
+76.2 ps setup and +15.9 ps hold at the released grade, +21.9 ps and +19.1 ps
at the grade), the changed block's own electrical check, and make
check-array-rtl. At the 1.1 GHz grade the bus output setup from the ideal
edge reads 5.6 ps lower than on release 1.2 (-196.1 ps), since the copies'
clock arrives later (see above); flat timing from the copies' mean clock
arrival keeps +21.9 ps there (+24.3 ps on release 1.2).

Hand-off
--------

``make CHANGE=mask handoff`` wrote 15 files for each grade (14 s and 13 s)
into build/handoff-mask and build/handoff-1100-mask, each named after its
design (``ldc-mask.gds``, ``ldc-1100-mask_ss.lib``) with the patched copy's
``ldc_model.py``. Both manifests read ``clean``::

    # Paragonite-LDC hand-off: 1000 MHz grade, as released with the change of eco/mask (ldc-mask), clk period 1000 ps
    # commit df625f2150af020ddbc245bcfcf4f27707c174b2 (clean)
    # Paragonite-LDC hand-off: 1100 MHz grade with the change of eco/mask (ldc-1100-mask), clk period 909 ps
    # commit df625f2150af020ddbc245bcfcf4f27707c174b2 (clean)

and the runs' rows of runs/signoff.csv, set aside for the hand-off, are the
ones committed with this record.

Not run
-------

The base's own sign-off runs (block and array) and its views, compare-views
and array-flat were not run in this release (``PARTS=changes``); they are
release 1.2's (run 017), whose base layers these rebuilt bases match. The
arrays' three open rows were tried again and fail as before, each with its
stand-in passing. Nothing else was skipped.

Spares and wires
----------------

The changed layouts are those of attempt 2 in runs/018: 214 spares taken at
the released grade and 216 at the 1.1 GHz grade (22 ``clk`` and 8 ``pclk``
flops, 35 AOI22, 28 OAI22, 35 NAND2, 16 NOR2, 7 XOR2, 33 to 35 inverters and
30 buffers), 586 and 584 left of 800, the longest ECO wire 341.9 um and
284.9 um. doc/ldc-mask_eco.png and doc/ldc-1100-mask_eco.png (``make
eco-picture``, from these layouts) draw the rerouted nets by layer and the
spares taken over the outline and the SRAMs: the change sits in the strip
above the SRAMs and the centre gap, between the register file and
``u_coord``.

Weaknesses
----------

- The worst slews on the changed nets are 318.6 ps and 317.8 ps against the
  320 ps limit (runs/018): every spare buffer within 50 um of those nets is
  taken.
- The patched bench checks that a masked pixel fetches nothing only through
  ``ERROR.SLOT``.
- The 1.1 GHz grade keeps +5.9 ps of hold at FF (base SRAM write data, not
  the change).
- ``make signoff`` with both parts has not been run whole; the release used
  ``PARTS=changes`` on a base rebuilt and checked against release 1.2's
  digest.
