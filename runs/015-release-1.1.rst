Release 1.1: both grades from clean checkouts
=============================================

Commit 7ce28d3 was cloned twice into empty folders, each with build/ pointing
to an empty folder of its own under /var/cache, and the two grades were built
and judged side by side on this machine (15 cores)::

    make signoff SIGNOFF_JOBS=7 && make handoff                         # released grade
    make signoff GRADE=1100 SIGNOFF_JOBS=7 && make handoff GRADE=1100   # 1.1 GHz grade

Each ``make signoff`` laid out its grade from synthesis to GDS on 8 threads,
wrote its views and assembled its array, ran the block's whole sign-off
(``-j 7 --record``) with the project's own checks beside it on 4 threads,
and then the array's whole sign-off (``-j 7 --record``). Both started at
18:46. Running the two together slowed each sign-off run: the released
block's took 3,490 s, against 2,447 s alone in run 013.

The released grade's layout is the DEF of release 1.0 byte for byte (the same
SHA-256 as the release 1.0 build), its views and runs/signoff.csv were left
unchanged by the run, and every figure below equals run 013's. The grade's
layout is the DEF of attempt 3 in runs/014, byte for byte.

Summaries
---------

From build/signoff/summary.txt of the released grade::

    Sign-off summary of ldc and ldc_array (9333 s, 8 threads, -j 7)
    layout           PASS                                                                        383 s
    check-floorplan  PASS                                                                         18 s
    check-clock      PASS                                                                         14 s
    check-slvt       PASS                                                                          8 s
    check-scan       PASS                                                                         20 s
    compare-views    PASS                                                                        182 s
    array-flat       PASS                                                                        263 s
    check-array-rtl  PASS                                                                          9 s
    reset-xcheck     PASS                                                                         32 s
    ldc              SIGNOFF PASS ldc: 29 passed;
                     not applicable: frozen, antenna, levels, faults, record   3490 s
    ldc_array        SIGNOFF OPEN ldc_array (not signed off): 25 passed; open: rtl, slack, electrical;
                     not applicable: frozen, antenna, rebuilt, goals, faults, record   5460 s
    [21:22:04] signoff: every step passed or is open on a row of signoff/pending

From build/signoff/summary-1100.txt of the 1.1 GHz grade::

    Sign-off summary of ldc-1100 and ldc_array-1100 (9446 s, 8 threads, -j 7)
    layout           PASS                                                                        385 s
    check-floorplan  PASS                                                                         17 s
    check-clock      PASS                                                                         14 s
    check-slvt       PASS                                                                          7 s
    check-scan       PASS                                                                         21 s
    compare-views    PASS                                                                        190 s
    array-flat       PASS                                                                        261 s
    check-array-rtl  PASS                                                                          8 s
    reset-xcheck     PASS                                                                         30 s
    ldc-1100         SIGNOFF PASS ldc-1100: 29 passed;
                     not applicable: frozen, antenna, levels, faults, record   3554 s
    ldc_array-1100   SIGNOFF OPEN ldc_array-1100 (not signed off): 25 passed; open: rtl, slack, electrical;
                     not applicable: frozen, antenna, rebuilt, goals, faults, record   5507 s
    [21:23:51] signoff: every step passed or is open on a row of signoff/pending

The 1.1 GHz block
-----------------

``signoff run signoff/ldc.toml -D grade=-1100 -j 7 --record`` took 3,554 s::

    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  crossings    5 of 5 items passed, 406 s
    PASS  lvs          7 of 7 items passed, 863 s
    PASS  slack        36 of 36 items passed, 1565 s
    PASS  power        4 of 4 items passed, 1948 s
            pass total: 40.52 mW on the run test=worst, mode func, corner TT
            pass period/clk: the workload test=worst runs clk at 0.91 ns, and the mode func signs it off at 0.909 ns
    PASS  clocks       16 of 16 items passed, 2676 s
    PASS  ir           2 of 2 items passed, 2760 s
            pass drop/VDD: 1.9546 % (at most 2.5), 13.7 mV at clkbuf_leaf_53_clk (90.396, 99.09)
            pass drop/VSS: 1.3697 % (at most 2.5), 9.59 mV at rebuffer472 (54.189, 85.86)
    PASS  routing      6 of 6 items passed, 3035 s
    PASS  mutants      2 of 2 items passed, 3292 s
    PASS  drc          3 of 3 items passed, 3539 s
    SIGNOFF PASS ldc-1100: 29 passed; not applicable: frozen, antenna, levels, faults, record

Figures: setup +34.1 ps at SS, hold +7.3 ps at FF (both modes), clock
latency 226.4 ps and skew 25.9 ps at the registers, port skew 15.6 ps,
clock slew 29.0 ps, 53,990 cells at synthesis, 73,072 placed cells with
fill and taps, 56.9% utilization routed, 754,696 um of wire, coverage 99.4%
of lines and 98.8% of branches, mutants 29 of 30 and 17 of 20, power
40.52 mW (26.2 mW in the SRAMs, 4.1 mW in the clock tree).

The worst setup path at SS is a timing-bus input::

     0.2457   mean clk arrival (reference of the port budgets)
     0.7957 v input external delay (550 ps)
     0.8334 v input6673/Y (BUFx2_ASAP7_75t_L)
     0.8583 ... 1.0006  five hold buffers hold7178 to hold16174, two rebuffer inverters
     1.0424 v u_tbus.q[4]$_DFF_P_/D (SDFHx4_ASAP7_75t_SL)
     +34.1 ps slack

The hold buffers are the 40 ps of extra minimum delay that the grade's flow
asks on ``tbus_in`` (runs/014, attempt 3). The output side of the same bus
keeps +117.1 ps of setup (``u_tbus.q[25]`` to ``tbus_out[25]``), so the two
sides do not share evenly what the budgets leave: putting part of the hold
delay on the output side would give each about +75 ps. This was not done in
release 1.1 and is listed in the README.

The worst hold path at FF is a scan path in the line buffer,
``u_linebuf.bank_address[49]`` to the scan input of
``u_linebuf.g_read[6].read_word[146]`` (+7.3 ps), in both modes.

The released block
------------------

``signoff run signoff/ldc.toml -j 7 --record`` took 3,490 s and gave
``SIGNOFF PASS ldc: 29 passed``, with setup +55.1 ps, hold +13.2 ps, power
37.30 mW and the other figures of run 013; ``--record`` left
runs/signoff.csv unchanged.

The arrays
----------

Both arrays were assembled from their grade's abstract and GDS, and their
whole runs gave ``SIGNOFF OPEN``, with 25 checks passed and only the three
rows of signoff/pending open (``rtl``, ``slack``, ``electrical``), each
judged under its own grade's rows::

    ldc_array       SIGNOFF OPEN ldc_array (not signed off): 25 passed; open: rtl, slack, electrical   5460 s
    ldc_array-1100  SIGNOFF OPEN ldc_array-1100 (not signed off): 25 passed; open: rtl, slack, electrical   5507 s

The three rows were tried again on both grades and fail as before: the array's
port budgets count from the ideal clock edge (at 909 ps input hold misses by
up to 152.7 ps at ``scan_in_0[9]`` and output setup by up to 126.1 ps at
``tbus_out[25]``, both at SS), the port buffers sit inside the copies' Liberty
views, and the RTL reader stops at ``unknown module 'ICGx1_ASAP7_75t_L'``.
Power on the worst-case workload: 149.19 mW for ``ldc_array`` (as in release
1.0) and 162.06 mW for ``ldc_array-1100``, each copy counted with its own
block run; static drop 0.0007% and 0.0009% at the array level. The grade's
``levels`` check found its block run through signoff/grade/ldc_array-1100.toml
(build/signoff/ldc-1100) on the same GDS.

Own checks
----------

============================  ===============================  ===============================
Check                         Released grade                   1.1 GHz grade
============================  ===============================  ===============================
check-floorplan               54.6% at first placement         54.6% at first placement
check-clock (SS)              249.2 ps mean, 282.8 ps at       241.0 ps mean, 270.5 ps at
                              most, skew 45.6 ps               most, skew 46.4 ps
check-slvt                    5.8% of routed cells             2.7% of routed cells
check-scan                    16 chains shift                  16 chains shift
compare-views                 1.70, 1.87, 1.78 ps              6.85, 6.42, 5.63 ps
                              (SS, TT, FF)                     (SS, TT, FF), at tbus_in
array-flat, inside copies     setup +49.2, hold +13.6 ps       setup +27.9, hold +9.0 ps
array-flat, between copies    setup +452.9, hold +118.9 ps     setup +403.2, hold +123.3 ps
bus, receiving clk -100 ps    setup +352.9 (views +348.0)      setup +303.2 (views +298.0)
bus, receiving clk +100 ps    hold +18.9 (views +21.2)         hold +23.3 (views +34.8)
array ports                   setup +85.2, hold +16.3 ps       setup +36.0, hold +14.1 ps
check-array-rtl               1,036 pin bits                   1,036 pin bits
reset check, SRAM wrapper     pass                             pass
============================  ===============================  ===============================

array-flat's slacks are the router's timer's on each copy's netlist and
parasitics (sign-off does not time the flat array). In the grade the views
read the ``tbus_in`` setup times up to 6.9 ps higher and their hold times up
to 6.1 ps lower than the block, at the hold buffers on those inputs; every
other port agrees within 3 ps at SS.

Hand-off
--------

``make handoff`` took 20 s and ``make handoff GRADE=1100`` 19 s; each wrote
15 files and its manifest. The heads of the two manifests::

    # Paragonite-LDC hand-off: 1000 MHz grade, as released (ldc), clk period 1000 ps
    # commit 7ce28d38a3f0056e11f9609b416ceb306857c12d (clean)
    # views written from build/ldc/final/ldc.odb, whose layout was merged into ldc.gds sha256 d2c64f98...

    # Paragonite-LDC hand-off: 1100 MHz grade (ldc-1100), clk period 909 ps
    # commit 7ce28d38a3f0056e11f9609b416ceb306857c12d (with uncommitted changes)
    # views written from build/ldc-1100/final/ldc.odb, whose layout was merged into ldc-1100.gds sha256 4f3ea969...

The grade's checkout counts as changed because its sign-off had just added
the grade's rows to runs/signoff.csv (``--record``); they are committed with
this record. Two merges of the same DEF gave different GDS checksums (the released
grade's here against the release 1.0 build), so each manifest names the GDS
in its own folder; the layouts (DEF) are those named above.
