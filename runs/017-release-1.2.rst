Release 1.2: both grades with spare cells, from clean checkouts
===============================================================

Commit a47f268 was cloned twice into empty folders, each with build/ pointing
to an empty folder of its own under /var/cache, and the two grades were built
and judged side by side on this machine (15 cores), while other work used
about 8 more cores::

    make signoff SIGNOFF_JOBS=6 && make handoff                         # released grade
    make signoff GRADE=1100 SIGNOFF_JOBS=6 && make handoff GRADE=1100   # 1.1 GHz grade

Each ``make signoff`` laid out its grade from synthesis to GDS on 8 threads,
wrote its views and assembled its array, ran the block's whole sign-off
(``-j 6 --record``) with the project's own checks beside it on 4 threads, and
then the array's whole sign-off (``-j 6 --record``). Both started at 22:55.
Each layout equals the development build of runs/016 byte for byte: its
base layers match the digest committed in eco/base (``check-base-digest``),
its spare table matches spares/ (``check-spares``), and its views match the
committed ones (the sign-off's ``rebuilt`` check).

Before each ``make handoff`` the run's new rows of runs/signoff.csv were set
aside (``git diff`` into a file, then ``git checkout``), so that the tree
equalled the commit and each manifest says ``clean``; the rows were put back
afterwards and committed with this record.

Summaries
---------

From the released grade's run (build/signoff/summary.txt, with the run's header)::

    Sign-off summary of ldc and ldc_array (12325 s, 8 threads, -j 6)
    layout           PASS                                                                        493 s
    check-floorplan  PASS                                                                         17 s
    check-clock      PASS                                                                         16 s
    check-slvt       PASS                                                                          9 s
    check-scan       PASS                                                                         28 s
    check-spares     PASS                                                                          7 s
    check-base-digest PASS                                                                         16 s
    compare-views    PASS                                                                        299 s
    array-flat       PASS                                                                        782 s
    check-array-rtl  PASS                                                                          9 s
    reset-xcheck     PASS                                                                         26 s
    ldc              SIGNOFF PASS ldc: 29 passed; not applicable: frozen, antenna, levels, faults, record   5418 s
    ldc_array        SIGNOFF OPEN ldc_array (not signed off): 25 passed; open: rtl, slack, electrical; not applicable: frozen, antenna, rebuilt, goals, faults, record   6414 s
    [02:21:07] signoff: every step passed or is open on a row of signoff/pending

From the 1.1 GHz grade's run (build/signoff/summary-1100.txt)::

    Sign-off summary of ldc-1100 and ldc_array-1100 (12356 s, 8 threads, -j 6)
    layout           PASS                                                                        518 s
    check-floorplan  PASS                                                                         19 s
    check-clock      PASS                                                                         24 s
    check-slvt       PASS                                                                          8 s
    check-scan       PASS                                                                         46 s
    check-spares     PASS                                                                         12 s
    check-base-digest PASS                                                                         23 s
    compare-views    PASS                                                                        319 s
    array-flat       PASS                                                                        727 s
    check-array-rtl  PASS                                                                          7 s
    reset-xcheck     PASS                                                                         21 s
    ldc-1100         SIGNOFF PASS ldc-1100: 29 passed; not applicable: frozen, antenna, levels, faults, record   5438 s
    ldc_array-1100   SIGNOFF OPEN ldc_array-1100 (not signed off): 25 passed; open: rtl, slack, electrical; not applicable: frozen, antenna, rebuilt, goals, faults, record   6400 s
    [02:21:40] signoff: every step passed or is open on a row of signoff/pending

The blocks
----------

Both blocks pass all 29 checks that apply (frozen, antenna, levels, faults
and record do not apply to a block run with ``--record``).

=====================================  =======================  =======================
Figure                                 ``ldc``                  ``ldc-1100``
=====================================  =======================  =======================
Setup at SS                            +29.6 ps                 +30.4 ps
  worst path                           ``u_coord``              ``u_writer``
                                       ``probe_dy_square``      ``row_seq[6]``
Hold at FF                             +10.7 ps                 +5.6 ps
Clock latency and skew (registers)     241.1 ps, 25.9 ps        236.7 ps, 22.8 ps
Port skew, clock slew                  10.6 ps, 28.8 ps         6.2 ps, 33.5 ps
Static drop VDD, VSS                   1.25%, 1.28%             1.44%, 1.32%
Power, worst-case workload at TT       37.49 mW                 41.23 mW
  of it in the SRAMs                   24.04 mW                 26.18 mW
Placed cells, utilization routed       75,733, 57.3%            73,862, 57.1%
Wire length                            734,774 um               747,480 um
Coverage, lines and branches           99.4%, 98.8%             99.4%, 98.8%
Mutants, all and control               29 of 30, 17 of 20       29 of 30, 17 of 20
Router violations, DRC violations      0, 0                     0, 0
=====================================  =======================  =======================

The own checks:

=====================================  =======================  =======================
Check                                  ``ldc``                  ``ldc-1100``
=====================================  =======================  =======================
check-floorplan, utilization           54.8%                    54.8%
check-clock, ``clk`` with SRAM pins    257.4 ps mean, 282.1     252.7 ps mean, 275.8
                                       ps at most, 44.2 ps      ps at most, 37.5 ps
                                       skew                     skew
check-slvt, routed cells               3.6%                     2.6%
compare-views, largest difference      2.32 ps (``tbus_in``)    6.41 ps (``tbus_in``)
array-flat, bus hold, receiving clk    +14.7 ps flat,           +51.7 ps flat,
100 ps late                            +14.5 ps views           +52.5 ps views
array-flat, bus setup, receiving clk   +327.9 ps flat,          +273.9 ps flat,
100 ps early                           +327.6 ps views          +269.7 ps views
array-flat, inside the copies          +25.3 ps setup,          +26.4 ps setup,
                                       +9.9 ps hold             +6.9 ps hold
array-flat, array ports                +75.7 ps setup,          +24.3 ps setup,
                                       +15.2 ps hold            +18.5 ps hold
=====================================  =======================  =======================

check-scan, check-spares, check-base-digest, check-array-rtl and the
four-state reset check pass at both grades. With the bus nets between copies
joined (commit 646b3c0), flat timing and the views agree on the bus within
0.2 ps at the released grade and 0.8 ps at the grade.

The arrays
----------

Both arrays give ``SIGNOFF OPEN``: 25 checks pass, and the three that fail
are the rows of signoff/pending, tried again here with the same causes as in
releases 1.0 and 1.1 (their figures in the rows were updated to this run's):

=====================================  =======================  =======================
Item                                   ``ldc_array``            ``ldc_array-1100``
=====================================  =======================  =======================
slack, input hold at the array ports   -173.9 ps                -159.0 ps
                                       (``scan_in_0[13]``, SS)  (``scan_in_0[0]``, SS)
slack, bus output setup                -147.8 ps                -196.1 ps
                                       (``tbus_out[10]``, SS)   (``tbus_out[7]``, SS)
electrical                             port_buffers: 820 ports  the same
                                       meet a copy's pin
rtl                                    the reader stops at      the same
                                       ``ICGx1_ASAP7_75t_L``
Power, four copies                     149.96 mW                164.90 mW
Static drop in the array               0.0007%                  0.0009%
=====================================  =======================  =======================

The stand-ins pass: make array-flat (array ports +75.7 ps setup and +15.2 ps
hold at the released grade, +24.3 ps and +18.5 ps at the grade), the block's
own electrical check, and make check-array-rtl. The grade's bus output now
carries 75 ps of hold delay in the copies, which is why its output setup
from the ideal edge reads lower than in release 1.1 (-126.1 ps); flat timing
from the copies' mean clock arrival keeps +24.3 ps there.

Hand-off
--------

``make handoff`` wrote 15 files for each grade (28 s and 22 s). Both
manifests read ``clean``::

    # Paragonite-LDC hand-off: 1000 MHz grade, as released (ldc), clk period 1000 ps
    # commit a47f268f1ee175fec179c80b051f923a24dcded0 (clean)

and the run's rows of runs/signoff.csv, set aside for the hand-off, are the
ones committed with this record.

Not run
-------

The arrays' three open rows were tried again and fail as before, each with
its stand-in passing. Nothing else was skipped.
