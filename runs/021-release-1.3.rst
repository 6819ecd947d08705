Release 1.3: the compact derivative, and the block's default sign-off
=====================================================================

Release 1.3 is commit fb74ac2, which differs from commit 339c4c3 only in
the lens-circle mask's bench patch and in documents and records. The compact derivative
was built and judged from a clean checkout of 339c4c3 (/work/rel13-compact,
build folder under /var/cache), with 8 layout threads, ``SIGNOFF_JOBS=6``
and 4 threads for the own checks; its hand-off was written from the same
checkout with the run's new rows of runs/signoff.csv set aside, and a clean
checkout of fb74ac2 rebuilt it to the same views, base layers and spare
table (below). The block's default sign-off ran from another clean checkout
of fb74ac2 (its section at the end). The derivative's run::

    make DERIVATIVE=compact signoff SIGNOFF_JOBS=6 && make DERIVATIVE=compact handoff

The run started at 10:35:51. Its layout (synthesis to GDS, views, array)
took 362 s, and its base layers and spare table equal the ones committed
from the development build (check-base-digest and check-spares pass).

Derivative
----------

::

    layout                       PASS                                   362 s
    ldc-compact check-floorplan  PASS                                    12 s
    ldc-compact check-spares     PASS                                     6 s
    ldc-compact check-base-digest PASS                                   11 s
    ldc-compact check-clock      PASS                                    13 s
    ldc-compact check-slvt       PASS                                     7 s
    ldc-compact check-scan       PASS                                    15 s
    ldc-compact compare-views    PASS                                   141 s
    ldc-compact array-flat       PASS                                   205 s
    ldc-compact check-array-rtl  PASS                                     5 s
    ldc-compact reset-xcheck     PASS                                    21 s
    ldc-compact check-power-sources PASS                                  6 s
    ldc-compact                  SIGNOFF PASS ldc-compact: 29 passed; not applicable: frozen, antenna, levels, faults, record   3634 s

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ldc-compact``
     - Source
   * - Die
     - 253.69 x 192.51 um, 48,838 um2 (goal at most 49,500)
     - sign-off ``goals``
   * - Utilization at the first placement
     - 70.5%
     - ``make check-floorplan``
   * - Setup at SS, hold at FF
     - +42.9 ps, +7.5 ps (both modes)
     - sign-off ``slack``
   * - Clock at SS
     - 221.9 ps mean latency, 25.4 ps skew at the registers; port skew
       11.6 ps, clock slew 37.3 ps; with the SRAM clock pins 237.9 ps mean,
       260.0 ps at most, 34.4 ps skew
     - sign-off ``clocks``, ``make check-clock``
   * - Clock root nets
     - ``clknet_0_clk`` 7.38 fF of wire (9.17 to 9.72 fF with pins),
       ``clknet_0_pclk`` 7.65 fF
     - ``make check-clock``
   * - SLVT share
     - 3.1% (2,301 of 74,547 cells)
     - ``make check-slvt``
   * - Static drop
     - VDD 2.10%, VSS 1.62% (limit 2.5%)
     - sign-off ``ir``
   * - Power
     - 37.51 mW (24.0 mW in the SRAMs), worst-case workload at TT
     - sign-off ``power``
   * - Router and DRC markers
     - 0 and 0 (258 rules)
     - sign-off ``routing``, ``drc``
   * - Views against the block's timing
     - 1.42 ps at SS, 1.44 ps at TT, 1.26 ps at FF, all at ``tbus_in[14]``
     - ``make compare-views``
   * - Flat array
     - inside each copy +38.0 ps setup, +6.6 ps hold; array ports +80.0 ps
       setup, +17.4 ps hold; both modes
     - ``make array-flat``
   * - Timing bus between copies
     - setup +368.8 ps, hold +191.8 ps; receiving ``clk`` 100 ps early
       +268.8 ps setup, 100 ps late +91.8 ps hold (views: +268.2, +91.6)
     - ``make array-flat``
   * - Scan
     - all 16 chains shift (1,098 flops on the longest ``clk`` chain, 432 on
       each ``pclk`` chain)
     - ``make check-scan``
   * - Function
     - bench 16 of 16, coverage 99.37% of lines and 98.78% of branches,
       mutants 29 of 30 and 17 of 20 (the survivors of runs/011), worst-row
       rate 0.9968, shared-word rate 1.0
     - sign-off ``bench``, ``coverage``, ``mutants``, ``goals``

Array
-----

``ldc_array-compact`` gives ``SIGNOFF OPEN`` (25 passed; open: rtl, slack,
electrical; 4,493 s), open only on its own three rows of signoff/pending,
each a limit of the sign-off command tried again at this array:

- slack: input hold at the array's ports misses by up to 139.2 ps
  (``scan_in_0[12]`` at SS; 102.2 ps at FF) and the timing bus's output setup
  by up to 124.7 ps (``u_ldc3/tbus_out[27]`` at SS), because the budgets
  count from the ideal edge while each copy's registers see ``clk`` 125 to
  240 ps after its pin. ``make array-flat`` stands in and passes: +80.0 ps
  setup and +17.4 ps hold at the array's ports.
- electrical (port buffers): 820 ports meet the copies' pins, whose buffers
  lie inside the Liberty views. The block's run passes port_buffers.
- rtl: the command's first reader stops at ``unknown module
  'ICGx1_ASAP7_75t_L'`` (reproduced by running its own read script alone),
  the second at ``rtl/ldc_mult.sv:28``. ``make check-array-rtl`` stands in and
  passes (1,036 pin bits of four copies).

Every other check passes: levels reads build/signoff/ldc-compact/report.json
(PASS), the array's power is 150.03 mW on its workload and its static drop
0.001%, drc ran 258 rules with no marker, and bench, gatesim, coverage and
mutants pass (the array's survivors are those of runs/011).

Hand-off
--------

``make DERIVATIVE=compact handoff`` wrote 15 files in 19 s to
build/handoff-compact, each named ``ldc-compact.*`` (libraries
``ldc_compact_ss``, ``ldc_compact_tt``, ``ldc_compact_ff``), with the model
of release 1.2::

    # Paragonite-LDC hand-off: compact derivative at 1000 MHz (ldc-compact), clk period 1000 ps
    # commit 339c4c31ef8f0c8401e5511d232e098074409547 (clean)
    # views written from build/ldc-compact/final/ldc.odb, whose layout was merged into ldc-compact.gds sha256 0953a1bcae9fe673bcceac4bd2b33c2ce5f834f9eff9c39d22f3d4fc8579a9d6

The whole run took 8,508 s and ended at 12:57:39. Its session, sampled
every 10 s, peaked at 17.8 GB (during the own checks beside the block's
sign-off).

Released designs
----------------

The released designs build what they built at release 1.2.1:

- flow/compare_dry_runs.sh df625f2 HEAD: ``make -n`` of ``final views array
  handoff`` at both grades and with ``CHANGE=mask``, of ``ci-released`` and
  of ``GRADE=1100 ci-grade`` print the same. ``make -n signoff`` (default,
  ``GRADE=1100``, ``PARTS=changes``) prints the same command line, and no
  longer runs the script (review item C6), where df625f2's recipe ran it.
- A clean checkout of 339c4c3 rebuilt both grades' bases with 8 threads
  (378 s and 443 s): their base layers match eco/base/ldc.digest and
  eco/base/ldc-1100.digest, their spare tables spares/, and their floorplan
  checks pass.


The lens-circle mask's bench (commit fb74ac2)
---------------------------------------------

At 339c4c3 the mask's bench patch (eco/mask/40-testbench.patch) counted the
SRAM reads inside tb/models/fakeram7_256x256.sv, the model that sign-off also
reads as the macro's function in the patched copy (signoff/ldc_common.toml,
``[[macro]]``). Commit fb74ac2 leaves that model as released: the patch adds
tb/models/fakeram7_256x256_reads.sv, the same model with the read count, and
points the patched design.json's bench at it, so that only the bench runs
the count. A ``bind`` of a counter from the bench was tried first and
refused by sign-off's design check ("the bench reaches inside the design",
tb/ldc_tb.sv:22). The two model files must keep the same function: since
commit 25de222, ``make eco-bench`` runs eco/mask/check_bench_model.py on the
patched copy, which passes when every line of code of the released model
stands in the bench's copy in order and each added line is one of the
count's own (22 lines and 6). It was seen to fail on a copy that drives 0
after an idle cycle, on one that adds a write to word 0, and on a missing
file; ``make eco-bench`` with it passes with the figures below.

``make eco-bench`` at fb74ac2 (6 threads, build/signoff/eco_mask_bench):
design 14 of 14, bench 16 of 16, coverage 99.4% of lines and 98.8% of
branches, mutants 29 of 30 and 17 of 20 (the survivors of runs/011), and the
model's tests and case check pass: the same figures as at 339c4c3. The fetch
check still fails on a bad input: a scheduler mutant that also requests the
top row of a black pixel whose row is present
(``in_need[2*color] = !in_black[color] || row_present[2*color]`` in
rtl/ldc_sched.sv of the patched copy) fails ``backtoback`` with "SRAM reads
(1) while it and the next 23 pixels to leave are masked", and stalls in
``clamp`` (no transfer for 20,000 cycles); the bench's other runs pass.

The derivative at fb74ac2
-------------------------

fb74ac2 differs from 339c4c3 in the mask's bench patch and in documents and
records, none of which the derivative's build reads. A clean checkout of
fb74ac2 rebuilt it with 8 threads (``make DERIVATIVE=compact final``,
205 s) and wrote its hand-off (``make DERIVATIVE=compact handoff``, 242 s
in all): its LEF and its Liberty views at SS, TT and FF equal the committed
views/ldc-compact* byte for byte (the views that run 021 compared and
assembled the array from), its base layers match
eco/base/ldc-compact.digest and its spare table spares/ldc-compact.csv, and
the manifest names commit fb74ac2 and a clean checkout. The GDS checksum
differs from run 021's (d9ae22c1... against 0953a1bc...) because the file
carries the time it was written (its library header), so it names a file,
not a layout.

The block's default sign-off
----------------------------

Commit 339c4c3. A first whole ``make signoff`` (base and change of the
1.0 GHz grade, ``SIGNOFF_JOBS=4``), started from a clean checkout of an
earlier commit, was killed for memory when a dry run started a second
whole run beside it (review item C6); its processes had reached 34.8 GB.
A second, from a clean checkout of 339c4c3 with ``SIGNOFF_JOBS=3``, gave
``ldc`` ``SIGNOFF PASS`` (29 checks, 8,162 s) and every own check of base
and change passing, but ``ldc-mask`` ``SIGNOFF FAIL`` on ``rtl`` alone:
"12 of 16112 registers' next states differ from the RTL"
(``u_coord.xs10`` bits 21, 43 and 65, ``u_regs.error_q[0]``,
``u_regs.rdata_q[0]`` and 7 more), with 30 registers of the change's RTL
(``rho_masked_delay``, ``rho_max_staged`` and more) and 73 spare flops of
the layout left without a partner. Its session peaked at 37.9 GB. It was
cut off with the machine while the arrays were being judged, and its logs
were lost with it. It is a failed run.

The failure was looked into on a layout rebuilt from a clean checkout of
374611c (the tree of 339c4c3 with records added; 8 threads, base and
change in about 5 minutes): ``signoff run signoff/ldc-mask.toml --only
rtl`` in the patched copy passed with 339c4c3's bench patch at ``-j 4``
(468 s) and at ``-j 3`` (483 s), and with fb74ac2's at ``-j 4`` (468 s):
16,185 registers paired, 16,083 proved and 102 resting on 64 random runs
of 20,000 cycles without a difference. The failed run paired 16,112, 73
fewer: none of the spare flops that the change takes was paired with its
register of the RTL, as if it had read a netlist without the change. What
made it do so is not known; the same check passed in the default run of
fb74ac2 below, a whole run of the same shape.

Commit fb74ac2, run from a clean checkout under /var/cache (8 layout
threads, ``SIGNOFF_JOBS=3``, 4 threads for the own checks; its session's
memory sampled every 20 s)::

    make signoff SIGNOFF_JOBS=3

The run started at 13:49:21. The checkout had no locked limits beside it,
so ``lock`` is not applicable in its runs; ``signoff run --only lock`` of
signoff/ldc.toml and signoff/ldc-compact.toml in the project's workspace
passes (3 of 3).

::

    layout                       PASS                                   264 s
    layout ldc-mask              PASS                                   153 s
    ldc check-floorplan          PASS                                     6 s
    ldc check-spares             PASS                                     2 s
    ldc check-base-digest        PASS                                     5 s
    ldc check-clock              PASS                                     5 s
    ldc check-slvt               PASS                                     2 s
    ldc check-scan               PASS                                    13 s
    ldc compare-views            PASS                                    69 s
    ldc array-flat               PASS                                   124 s
    ldc check-array-rtl          PASS                                     2 s
    ldc reset-xcheck             PASS                                    12 s
    ldc-mask check-clock         PASS                                     7 s
    ldc-mask check-slvt          PASS                                     1 s
    ldc-mask check-scan          PASS                                     7 s
    ldc-mask check-spares        PASS                                     1 s
    ldc-mask check-base-digest   PASS                                     4 s
    ldc-mask compare-views       PASS                                    75 s
    ldc-mask array-flat          PASS                                   126 s
    ldc-mask check-array-rtl     PASS                                     1 s
    ldc-mask reset-xcheck        PASS                                    13 s
    ldc-mask                     SIGNOFF PASS ldc-mask: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record   4433 s
    ldc                          SIGNOFF PASS ldc: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record   4565 s

- The rebuilt base matches eco/base/ldc.digest (check-base-digest of base
  and change) and its spare table spares/ldc.csv.
- ``ldc``: setup +29.6 ps at SS, hold +10.7 ps at FF, clock latency 241.1 ps
  and skew 25.9 ps, 37.49 mW, worst static drop 1.28%, 0 DRC markers.
- ``ldc-mask``: setup +29.9 ps, hold +10.7 ps, 0 cells added, removed,
  resized or moved, 310 nets rerouted, 37.46 mW, worst static drop 1.28%.
- ``ldc_array`` (6,174 s) and ``ldc_array-mask`` (6,222 s): ``SIGNOFF
  OPEN``, 24 checks passed (levels, bench, gatesim, mutants, power
  149.96 mW and 149.84 mW, drc with no marker among them), open only on
  their three tool rows, tried again with the causes their rows give: bus
  output setup misses by 147.8 ps and 147.9 ps (``u_ldc3/tbus_out[10]`` at
  SS) and input hold by 173.9 ps and 174.3 ps at SS (``scan_in_0[13]``,
  ``scan_in_0[11]``; 128.6 ps and 128.3 ps at FF) against budgets from the
  ideal edge; 820 ports meet the copies' pins; the RTL check's first reader
  fails to elaborate the black-boxed block and its second stops at
  ``rtl/ldc_mult.sv:28``. ``make array-flat`` of base and change, which
  stands in, passes in the same run.
- The four sign-off runs' ``--record`` wrote the figures already in
  runs/signoff.csv from releases 1.2 and 1.2.1: the checkout's tree was
  unchanged after them.

The whole run took 11,156 s and ended at 16:55:17 with every step passed
or open on a row of signoff/pending. Its session, sampled every 20 s,
peaked at 35.3 GB (two block sign-offs side by side, with their own checks,
at 14:31); the machine has 47 GB.

The 1.1 GHz arrays' tool rows, tried again
------------------------------------------

A clean checkout of d9e2ddc (the tree of fb74ac2 with records) built the
1.1 GHz grade's base and change with their views and arrays (8 threads),
and ``signoff run signoff/ldc_array.toml -D grade=-1100`` (and
``-D grade=-1100-mask`` from the grade's patched copy) ``--only
slack,electrical,rtl`` tried the rows of ``ldc_array-1100`` and
``ldc_array-1100-mask`` again. Each stays open for the reason its row
gives: the bus output setup misses by 196.1 ps and 201.7 ps
(``tbus_out[7]`` at SS) and the input hold by 159.0 ps and 164.8 ps
(``scan_in_0[0]`` at SS; 121.5 ps and 126.1 ps at FF) against budgets from
the ideal edge, 820 ports meet the copies' pins with their buffers inside
the Liberty views, and the RTL check's first reader fails to elaborate the
black-boxed block ("Design elaboration failed") and its second stops at
``rtl/ldc_mult.sv:28``. The figures are those of release 1.2.1 (runs/019).

Continuous integration
----------------------

``.ci/run`` in a clean clone with an empty environment passed on d9e2ddc in
784 s (while the default run judged its arrays), on 16c0534 in 637 s and on
efc133d in 578 s (the two side by side). The commits after efc133d change
only this record and the README.
