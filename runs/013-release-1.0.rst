Release 1.0: make signoff and make handoff from a clean checkout
================================================================

Commit 4df4565 was cloned into an empty folder with build/ pointing to an
empty folder under /var/cache, and built and judged by::

    make signoff SIGNOFF_JOBS=10
    make handoff

``make signoff`` laid out ``ldc`` from synthesis to GDS on 8 threads, wrote
its views and assembled ``ldc_array``, then ran the whole sign-off of ``ldc``
(``-j 10 --record``) with the project's own checks beside it on 4 threads,
and then the whole sign-off of ``ldc_array`` (``-j 10 --record``). It took
105 minutes (6,306 s) and exited 0. This commit is both the
closing commit of the layout work and release 1.0.

A first attempt on the commit before (2855e9c) was stopped 16 minutes into
the block's sign-off, which had reported::

    ERROR rebuilt      1 of 2 items passed, 0 s
            error run: rebuilt.built: there is no file build/ldc/views/ldc_*.lib

make had deleted the built views as intermediate files once it had copied
them to views/. Commit 4df4565 keeps them, and the run was started again
from an empty folder. Until it stopped, that attempt had passed lock, size,
design, structure, bench, coverage, crossings, equiv, placement, lvs and
grid, and every own check.

Layout
------

Two changes reached this layout since run 009. The reset pins keep the input
budget of any other pin in place of a maximum delay that ignored clock
latency (runs/012), and the ECO stage now repairs hold wherever the routed
block keeps less than 5 ps. Routing had left +1.8 ps of hold (router's
timer) on the line buffer's SRAM inputs, and the ECO added hold buffers at 18
endpoints, rerouted them with no marker, and left +13.6 ps. The layout step
took 383 s.

Summary
-------

From build/signoff/summary.txt::

    Sign-off summary (6306 s, 8 threads, -j 10)
    layout           PASS                                      383 s
    check-floorplan  PASS                                       18 s
    check-clock      PASS                                       13 s
    check-slvt       PASS                                        7 s
    check-scan       PASS                                       19 s
    compare-views    PASS                                      148 s
    array-flat       PASS                                      197 s
    check-array-rtl  PASS                                        8 s
    reset-xcheck     PASS                                       23 s
    ldc              SIGNOFF PASS ldc: 29 passed; not applicable: frozen, antenna, levels, faults, record  2447 s
    ldc_array        SIGNOFF OPEN ldc_array (not signed off): 25 passed; open: rtl, slack, electrical;
                     not applicable: frozen, antenna, rebuilt, goals, faults, record                       3476 s
    [14:04:33] signoff: every step passed or is open on a row of signoff/pending

The block
---------

``signoff run signoff/ldc.toml -j 10 --record`` took 2,447 s::

    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  crossings    5 of 5 items passed, 309 s
    PASS  lvs          7 of 7 items passed, 1125 s
    PASS  slack        36 of 36 items passed, 1402 s
    PASS  mutants      2 of 2 items passed, 1868 s
            note: survivor 29 (all): rtl/ldc_writer.sv:318: 'tail == 1'(e)' stuck at 1, ...
    PASS  drc          3 of 3 items passed, 2233 s
    PASS  ir           2 of 2 items passed, 2299 s
            pass drop/VDD: 1.9657 % (at most 2.5), 13.8 mV at clkbuf_sram7083 (268.11, 86.13)
            pass drop/VSS: 1.3043 % (at most 2.5), 9.13 mV at _058827_ (54.189, 85.32)
    PASS  clocks       16 of 16 items passed, 2308 s
    PASS  routing      6 of 6 items passed, 2434 s
    SIGNOFF PASS ldc: 29 passed; not applicable: frozen, antenna, levels, faults, record

The worst setup path at SS is ``u_poly_r.y_carry[3]`` to ``u_poly_r.ys[21]``
(+55.1 ps), and the worst hold path at FF is a scan shift path within the
scheduler's queue (+13.2 ps). The static drop on VDD rose from 1.37% to
1.97%, at the clock buffer beside an SRAM clock pin, with the ECO's hold
buffers in the same region; it stays under the 2.5% share of the block.

================================== =================== ===================
Figure                             Run 009             Run 013
================================== =================== ===================
Cells at synthesis                 53,682              53,682
Placed cells, utilization          75,158, 57.2%       75,828, 57.3%
Setup WNS at SS                    +57.2 ps            +55.1 ps
Hold WNS at FF                     +9.6 ps             +13.2 ps
Clock latency, skew, port skew     237, 39, 29 ps      234, 40, 25 ps
Clock slew at registers            29 ps               35 ps (TT)
Router and DRC markers             0, 0                0, 0
Power                              37.2 mW             37.3 mW (24.0 in SRAMs)
Static drop VDD, VSS               1.37%, 1.08%        1.97%, 1.30%
Lines and branches covered         99.4%, 98.8%        99.4%, 98.8%
Mutants caught (all, control)      96.7%, 80.0%        96.7%, 85.0%
================================== =================== ===================

The array
---------

``signoff run signoff/ldc_array.toml -j 10 --record`` took 3,476 s::

    OPEN  slack        29 of 36 items passed, 42 s
            fail output_setup/func/SS: -0.1336 ns (at least 0), u_ldc3/tbus_out[10] to tbus_out[10]; ...
            fail hold/func/SS: -0.16507 ns (at least 0), scan_in_0[13] to u_ldc0/scan_in[13]; ...
            fail hold/func/FF: -0.12298 ns (at least 0), scan_in_0[13] to u_ldc0/scan_in[13]; ...
    OPEN  electrical   12 of 13 items passed, 43 s
            fail port_buffers: 820 ports meet logic with no buffer or pad between: ...
    OPEN  rtl          0 of 1 items passed, 50 s
    PASS  power        10 of 10 items passed, 205 s
            note: each ldc counts with the 37.3 mW of its own run
    PASS  ir           2 of 2 items passed, 956 s
    PASS  lvs          7 of 7 items passed, 1323 s
    PASS  mutants      2 of 2 items passed, 1482 s
    PASS  drc          3 of 3 items passed, 3472 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN ldc_array (not signed off): 25 passed; open: rtl, slack, electrical; not applicable:
    frozen, antenna, rebuilt, goals, faults, record

Power is 149.19 mW for the four copies, the static drop within the array
0.0007% on each rail (limit 0.5%), and the mutants 29 of 30 and 17 of 20
(one control mutant proved equivalent by the command), with the survivors of
runs/011.

The three open checks are the rows of signoff/pending, each tried again on
this run and each a limit of the sign-off command at an array of hardened
copies:

- slack: the port budgets count from the ideal clock edge, since the
  command's mean-arrival reference leaves out macros and sees no register
  outside the copies. The stand-in is ``make array-flat``, which times every
  path of the flat array, port paths included, with the copies' netlists and
  parasitics, where the same budgets count from the copies' mean clock
  arrival. It does not time the array against a chip's clock tree.
- electrical, port buffers: the buffer behind each array port sits inside
  its copy, which the command sees only as a Liberty view. The block's own
  electrical check passes in its run above.
- rtl: the command's reader elaborates the black-boxed block and stops at
  ``rtl/ldc_clock_gate.sv:10:3: error: unknown module 'ICGx1_ASAP7_75t_L'``;
  its second reader stops at ``rtl/ldc_mult.sv:28: ERROR: syntax error,
  unexpected '*'``. The stand-in is ``make check-array-rtl``, which
  compares every pin bit of the four copies and every array port of the
  layout netlist with the RTL (1,036 pin bits). It proves no logic, because
  the array has none outside the copies.

Own checks
----------

=================== ===================================================== ======
Check               Result                                                Time
=================== ===================================================== ======
check-floorplan     utilization 54.6% of the 301.6 x 201.2 um core, the   18 s
                    keep-out empty and blocked, 14 + 2 chains
check-clock         clk 15,280 sinks (8 SRAMs): latency 249.2 ps mean,    13 s
                    282.8 ps at most, skew 45.6 ps; pclk 133.2 ps, 8.0 ps
check-slvt          SLVT 4,395 of 75,828 routed cells (5.8%)              7 s
check-scan          BENCH PASS, every chain shifted in the routed netlist 19 s
compare-views       largest difference 1.70, 1.87, 1.78 ps (SS, TT, FF)   148 s
array-flat          see below                                             197 s
check-array-rtl     4 copies, 1,036 pin bits and 844 port bits compared   8 s
four-state reset    BENCH PASS, and the SRAM wrapper test                 23 s
=================== ===================================================== ======

Flat timing of the whole array (``make array-flat``; every copy gives the
same figures)::

    mode   corner check  class    slack  worst path
    func   SS     setup  inside   49.22  u_ldc0/u_interp_r.stage1_fy[2] -> u_ldc0/u_interp_r.value[4]
    func   SS     setup  between 452.91  u_ldc0/u_tbus.q[25] -> u_ldc1/u_tbus.q[25]
    func   SS     setup  ports    85.23  u_ldc3/u_tbus.q[10] -> tbus_out[10]
    func   FF     hold   inside   13.62  u_ldc0/u_linebuf.g_read[3].read_word[198] -> ...read_word[108]
    func   FF     hold   between 118.91  u_ldc0/u_tbus.q[16] -> u_ldc1/u_tbus.q[16]
    func   FF     hold   ports    16.25  scan_in_0[13] -> u_ldc0/u_poly_g.term_carry[8]
    shift  SS     setup  inside  715.85  u_ldc0/u_regs.g_staged[0].g_word.value[1] -> u_ldc0/u_regs.error_q[1]
    shift  SS     setup  ports   822.77  rst_n_0 -> u_ldc0/u_rst_clk.meta
    shift  FF     hold   inside   13.62  as in the functional mode

The block's own run gives +55.1 ps setup and +13.2 ps hold. The
flat figures come from the router's timer with the sign-off timing setting
(tools/README.rst), so they can differ from the sign-off command's by a few
picoseconds (setup 49.2 ps flat against +55.1 ps in the block's run).
Flat timing adds each copy's own crossing exceptions and SRAM derate
(constraints/ldc_array_flat.sdc); without them each copy read -62.4 ps of
hold on a pclk to clk crossing that its own sign-off leaves unchecked. The
array's own short port stubs carry no parasitics in this timing.

Timing bus with the receiving copy's ``clk`` 100 ps early and late, the same
for each of the three pairs (exit criterion 2)::

    corner check  side      aligned      early       late
    SS     setup  flat       452.91     352.91     552.91
    SS     setup  views      447.95     347.95     547.95
    FF     hold   flat       118.91     218.91      18.91
    FF     hold   views      121.24     221.24      21.24

Hand-off
--------

``make handoff`` took 19 s and exited 0::

    handoff: 15 files in build/handoff, checksums in MANIFEST.sha256

The folder holds ldc.gds, ldc.lef, ldc_ss.lib, ldc_tt.lib, ldc_ff.lib,
ldc.v, ldc_SS.spef, ldc_TT.spef, ldc_FF.spef, ldc_func.sdc, ldc_shift.sdc,
ldc_views_ss.sdc, ldc_views_tt.sdc, ldc_views_ff.sdc and ldc_model.py, with
MANIFEST.sha256. The block's run found the committed views equal to the
ones it rebuilt (``rebuilt``, 4 of 4 items).
