Release 1.4: commit and reset mends, power at SS, SRAM check derates
=====================================================================

Release 1.4 mends five faults of the register file and the source writer,
judges power and static drop at the SS corner, and derates the SRAM's setup
and hold checks with its arcs. Every released design was laid out again: the
bases of ``ldc``, ``ldc-1100`` and ``ldc-compact`` from synthesis, and the
lens-circle mask as a metal-only change of each new base.

Faults and mends
----------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend (commit f0701a3)
   * - A frame took a commit written after its first pixel was accepted
     - the register file took the commit at the writer's capture, which a
       frame start waiting in the input register reaches up to a whole
       output frame later
     - the writer marks a frame-start beat that is accepted while a commit
       is offered, and capture takes the commit only with that mark
   * - The first frame start after ``rst_n`` missed a pending commit
     - the commit request synchronizer was cleared by ``rst_n``
     - the synchronizer is out of ``rst_n``
   * - A ``COMMIT`` written during ``rst_n`` just after a take was lost
     - the write merged into the request that ``clk`` had already taken,
       whose configuration the reset then cleared
     - a write while a commit is pending is queued and raised as a repeat;
       ``clk`` takes a repeat only if ``rst_n`` has cleared the slots since
       its last take and otherwise answers it at once
   * - A frame start inside the last row set no ``ERROR`` bit
     - ``MID_FRAME`` came from the resolve step alone, which a cut in the
       last row never reaches
     - ``MID_FRAME`` is also set with the black fill of a cut row
   * - After a short ``rst_n`` the status words could change while ``pclk``
       copied them
     - the reset cleared the status acknowledge and the request
       synchronizer, and the request that ``pclk`` still held reloaded the
       words while ``pclk``'s synchronizer carried the old acknowledge
     - the status request synchronizer is out of ``rst_n``, and the
       acknowledge answers only out of reset and holds through it until
       ``pclk`` withdraws the request

The SRAM's 10% derate now reaches its setup and hold checks (commit
2e8805c): ``set_timing_derate -late 1.10 -cell_check`` and ``-early 1.10
-cell_check`` on ``fakeram7_256x256``. A timer run on a flop driving an SRAM
pin showed the late value moves the setup check (50 to 55 ps) and the early
value the hold check (50 to 55 ps). The locked limits set ``[power] corner =
"SS"`` for the block, the derivative and the array (commit 39900ea).

Tests
-----

The new tests are a second bench of the block, tb/ldc_directed_tb.sv, run
at the ports and named in the sign-off configuration as an extra bench, and
tests/regs_tb.sv on the register file alone. Each was run on the design
before its mend (commit 1c258b0) and after it::

    tests/run_bench.sh     (BENCH_BUILD under /var/cache)

.. list-table::
   :header-rows: 1

   * - Run
     - Before the mends
     - After
   * - ``commit_accept``
     - fails: frame 3, accepted at 588.5 ns, came out with the configuration
       whose ``COMMIT`` was written at 20,958.8 ns (96 x 4 for 128 x 6)
     - pass, 15 checks
   * - ``reset_commit`` (16 cases)
     - fails in the 8 cases accepted in the first allowed cycle: no output
       frame, ``COMMIT_PENDING`` still 1
     - pass, 129 checks
   * - ``reset_recommit`` (24 clock phases)
     - fails in 16 of 24 tries: ``COMMIT_PENDING`` 0 and no output after the
       reset
     - pass, 0 of 24 tries fail
   * - ``midframe_last``
     - fails: cuts in the last row after 1, 13 and 31 pixels read
       ``ERROR`` 0x00
     - pass, 55 checks (0x20 for a cut in the last row, 0x22 before it)
   * - regs_tb (216 tries)
     - fails: 48 copies taken less than 2 ns after the hold words changed,
       the closest 0.004 ns after
     - pass: the closest copy 12.0 ns after a change

With the mends the bench's twelve runs, the array bench and the SRAM
wrapper test pass unchanged (19 of 19 in tests/run_bench.sh).
``COMMIT_PENDING`` was measured on the register file alone over 400 phases
(a scratch bench, not kept): it falls 4 or 5 ``pclk`` edges after the
capture edge, and 10 or 11 when ``COMMIT`` was written again while pending.

Coverage and mutants with the new bench (``signoff run signoff/ldc.toml
--only lock,design,bench,coverage,mutants,crossings``, commit 878b1e9 with
its sign-off configuration): lines 99.53% and branches 99.00% (99.4% and
98.8% by the design's own bench alone), mutants 29 of 30 and 17 of 20 with
the survivors of runs/011. ``make eco-bench`` on the lens-circle mask's
patched copy: design 14 of 14, bench 16 of 16, lines 99.54%, branches
99.04%, mutants 29 of 30 and 17 of 20, model tests and the bench model's
check pass.

Layouts
-------

Each base was laid out from synthesis with the mended RTL (``make final
views``, 5 threads; the results repeat at 4 threads). Timing-driven
placement of the 1.1 GHz grade left two nets of the scan enable tree with 67
loads, over the stitch's limit of 64, and the stitch stopped; it now splits
such a net with a copy of its driver on the same input (commit 25cd432), and
the tree's largest fanout is 64. The base layers, spare tables and views
were committed at 3744981 (``make RELEASE=1.4 base-digest spare-table``).

The lens-circle mask on the new bases
-------------------------------------

The released change (eco/mask/netlist.tcl) could not be routed as it stood
on the new bases: at the released grade nine nets kept slews up to 393.8 ps
against the limit of 320 ps, and at the 1.1 GHz grade the script stopped,
because synthesis now ends ``u_regs.rdata_q[3]``'s input in an OR4 rather
than an inverter and shapes the ``~rst_n`` gate differently. The change's
take of the slots also had to follow the mended commit (the frame start's
mark, an offered request, no repeat unless the slots were cleared).

Runs 1 to 11 were judged on the routed slews and on the first path group of
the flow's setup report (build/NAME/final/paths.rpt), which is the bound
between ``pclk`` and ``clk``, and not on the worst group; their setup column
gives that first group. This was a fault of the judging: the reports held
the ``clk`` group below it.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - ``ldc-mask``: slew over 320 ps, setup of the first group
     - ``ldc-1100-mask``
   * - 1
     - the released script
     - 9 nets (up to 393.8 ps), +56.6 ps
     - stops at ``rdata_q[3]``
   * - 2
     - the new take (three NOR2, a NAND2 and an inverter), an inverter for
       a read data bit that ends in another gate, the change's own
       ``rst_n``
     - the take's buffered net of 17 loads over 250 um: 478.3 ps
     - stops at ``~rst_n``, then 22 nets over the repair's target
   * - 3
     - a take, keep and load buffer for each slot
     - estimate -1,112 ps: the take's gates chose spares left over after
       the slots, far from the handshake registers
     - -703 ps estimated
   * - 4
     - the take's cone chooses its spares before the slots
     - 24 pins (431.9 ps), +58.6 ps
     - 12 pins (343.0 ps), +57.6 ps
   * - 5
     - the repair reaches 70 um (the diagonal clusters) instead of 50 um
     - 5 pins of one net (353.0 ps), +60.0 ps
     - 6 pins of one net (377.2 ps), +35.2 ps
   * - 6
     - reach 100 um for every net
     - 5 pins (334.0 ps), -151.7 ps
     - 0, -563.9 ps
   * - 7
     - reach 70 um, then 100 um for the nets still over 300 ps
     - 0, +60.4 ps
     - 6 pins (377.2 ps), +35.2 ps
   * - 8
     - spare hold buffers as the last choice
     - 45 pins (531.9 ps): chains of weak hold buffers
     - 18 pins, -466.3 ps
   * - 9
     - as 7, with joined NAND2 and NOR2 gates as inverter pairs in every
       round
     - 3 pins (329.0 ps), +10.5 ps
     - 4 pins (561.2 ps), -251.8 ps
   * - 10
     - as 7, with the gate pairs only in the far rounds, from 280 ps
     - 2 pins (322.9 ps), +45.5 ps
     - 0, +45.4 ps
   * - 11
     - as 10, from 300 ps
     - 0, +29.3 ps
     - 0, -96.9 ps
   * - 12
     - a buffer on the reset synchronizer's output for the change's
       ``rst_n``
     - 10 pins; ``clk`` -347.8 ps
     - ``clk`` -456.7 ps

Runs 11 (released grade) and 10 (1.1 GHz grade) were committed (03e7165)
and judged in a clean checkout. There the same reports showed ``clk`` itself
missing setup by 119.8 ps (``ldc-mask``) and 297.4 ps (``ldc-1100-mask``) at
SS, and ``make array-flat CHANGE=mask`` by 110.14 ps inside each copy of the
released grade: the paths run from the writer's capture through the slot
clock gates' enable into the change's slot flops, and repair buffers up to
100 um off had lengthened them (one ran through spares in clusters 34, 20,
26, 10 and 29, from x = 137 um to 260 um). The release run's sign-offs of
both changed blocks were also ended by the machine's memory (below). Runs 13
and 14 were judged on every path group:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - ``ldc-mask``: slew over 320 ps, worst setup
     - ``ldc-1100-mask``
   * - 13
     - reach 50 um, no far rounds
     - 24 pins (432.0 ps), ``clk`` +56.3 ps
     - 12 pins, ``clk`` -188.2 ps
   * - 14
     - reach 50 um, and far rounds (100 um, gate pairs) only for nets over
       300 ps with at least 150 ps of setup slack
     - 0, +55.6 ps
     - 8 pins, ``clk`` -180.1 ps

Run 14's settings are the release's (commit 900e714). ``ldc-1100-mask``
still misses: the base's own path from the writer's capture to the slot clock
gates' enable arrives at 794 ps of the 909 ps period, which leaves the
change's load buffer, select gates and wires too little time. Making that
enable earlier in the base, or having the change's slot registers take it a
cycle later, was not attempted in this release. Runs 7 and 9 to 14 were made
side by side in copies of the tree under /var/cache; runs 11 and 10, and 14,
were repeated in clean checkouts.

Static drop of the compact derivative at SS
--------------------------------------------

The first whole run of ``ldc-compact`` (commit 3744981, in a clean checkout)
failed ``ir`` alone: VSS 2.53% (16 mV at
``clkbuf_leaf_20_clk``, 53.7 um, 54.0 um) against its 2.5% limit, VDD 2.32%.
The worst points lie at the row ends beside the SRAMs in the 20 um channel
between the two western columns, where the macros' halos take one of the
two VSS M5 straps at the block's 10 um pitch, so those rows fed VSS over
10 um of thin rails (the M5 straps in the channel: VDD at 39.66 and 49.66 um,
VSS at 44.66 um only). With M5 straps at 5 um for each net (commit edc70eb)
``signoff run signoff/ldc-compact.toml --only power,ir`` on the rebuilt
layout gives VDD 1.30% and VSS 1.34% at SS, 36.93 mW. The derivative's
release run below is of that layout.

Release runs
------------

Each run below is from a clean clone of the named commit into an empty
folder under /var/cache, with build/ pointing to an empty folder of its own,
5 layout threads and 4 threads for the own checks. Several ran side by side
on this machine (15 cores, 47 GB)::

    make signoff PARTS=base SIGNOFF_JOBS=3                 # 3744981: ldc, ldc_array
    make signoff GRADE=1100 PARTS=base SIGNOFF_JOBS=2      # 3744981: ldc-1100, ldc_array-1100
    make DERIVATIVE=compact signoff SIGNOFF_JOBS=2         # edc70eb: ldc-compact, ldc_array-compact

The lens-circle mask's release run (``make signoff PARTS=changes`` at both
grades, commit 03e7165) lost both changed blocks' sign-off runs to the
machine's memory after 736 s and 326 s (the kernel ended each run's largest
process while five sign-off runs and ECO studies shared the machine). Before
it ended, the 1.1 GHz run's ``gatesim`` could not build the patched bench:
the gate-level runs replace the bench's SRAM model, which then held the read
count's package (R7, fixed at 3eeb581). Its layouts missed ``clk`` setup
(above), its ``array-flat`` failed at both grades (-110.14 ps inside each
copy of ``ldc-mask``), and its array runs were stopped. The mask was then
judged from a clean clone of 900e714, by the steps of the change part of
``make signoff`` (the base's layout and digest
check, ``make eco-synth eco-layout``, ``make CHANGE=mask final views``, the
change's own checks and ``make eco-signoff SIGNOFF_JOBS=3``, then ``make
CHANGE=mask array`` and ``make eco-array-signoff``), run by a script outside
the tree. The array's run was started by hand about 90 s before the block's
run wrote its report, which the array's ``levels``, ``power`` and ``ir``
checks read, so they failed there and were run again alone afterwards. At the 1.1 GHz grade only the layout and ``signoff run
signoff/ldc-mask.toml -D grade=-1100 --only slack,electrical,clocks`` ran.
A script paused the derivative's run (SIGSTOP) whenever the machine's memory
passed 42 GB and let it go on below 32 GB.

Summaries (build/signoff/summary*.txt of each checkout, trimmed)::

    layout                       PASS                                           249 s
    ldc check-floorplan          PASS        (utilization 54.7%)                  7 s
    ldc check-spares             PASS                                             2 s
    ldc check-base-digest        PASS                                             4 s
    ldc check-clock              PASS                                             6 s
    ldc check-slvt               PASS                                             2 s
    ldc check-scan               PASS                                            10 s
    ldc compare-views            PASS                                            66 s
    ldc array-flat               PASS                                           143 s
    ldc check-array-rtl          PASS                                             2 s
    ldc reset-xcheck             PASS                                            13 s
    ldc                          SIGNOFF PASS ldc: 28 passed                   3504 s
    ldc_array                    SIGNOFF OPEN ldc_array: 24 passed; open: rtl, slack, electrical   5429 s

    layout                       PASS                                           270 s
    ldc-1100 (every own check)   PASS
    ldc-1100                     SIGNOFF PASS ldc-1100: 28 passed              5520 s
    ldc_array-1100               SIGNOFF OPEN ldc_array-1100: 24 passed; open: rtl, slack, electrical   7329 s

    layout                       PASS                                           540 s
    ldc-compact compare-views    FAIL                                           146 s
    ldc-compact (the other own checks, check-power-sources included)   PASS
    ldc-compact                  SIGNOFF PASS ldc-compact: 28 passed           5282 s
    ldc_array-compact            SIGNOFF OPEN ldc_array-compact: 24 passed; open: rtl, slack, electrical   5588 s

    layout (base and change)     PASS                                           437 s
    ldc-mask (every own check)   PASS
    ldc-mask                     SIGNOFF PASS ldc-mask: 28 passed              3785 s
    ldc_array-mask               SIGNOFF FAIL ldc_array-mask: 21 passed; failed: power, ir, levels; open: rtl, slack, electrical
    ldc_array-mask --only levels,power,ir   SIGNOFF PARTIAL: 3 passed (149.32 mW)

``lock`` does not apply in a clean clone, which has no locked limits beside
it; it passes in the project's workspace. Each base's layers and spare table
matched the committed digest and table (check-base-digest, check-spares).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ldc``
     - ``ldc-1100``
     - ``ldc-mask``
     - ``ldc-compact``
     - Source
   * - Setup at SS, hold at FF
     - +63.8 ps, +13.5 ps
     - +40.6 ps, +12.6 ps
     - +63.8 ps, +13.5 ps
     - +38.3 ps, +10.4 ps
     - sign-off ``slack``
   * - Into the SRAM pins (estimates)
     - +496.5 ps, +18.4 ps
     - +411.4 ps, +22.0 ps
     - +495.4 ps, +19.2 ps
     - +498.2 ps, +12.4 ps
     - ``make sram-timing`` (in the tree for the bases, which equal the
       release's by digest; in the checkout of 900e714 for ``ldc-mask``)
   * - Clock at SS (port registers; with the SRAM pins)
     - 227.2 ps, 33.2 ps skew; 242.7 ps mean, 273.9 ps most, 48.8 ps skew
     - 230.8 ps, 25.1 ps; 246.1 ps, 271.6 ps, 42.0 ps
     - 236.2 ps, 33.2 ps; 248.5 ps, 280.3 ps, 50.1 ps
     - 220.0 ps, 27.8 ps; 234.4 ps, 256.7 ps, 39.9 ps
     - sign-off ``clocks``, ``make check-clock``
   * - Root net ``clknet_0_clk``
     - 10.15 fF of wire
     - 12.80 fF
     - 16.02 fF
     - 23.69 fF
     - ``make check-clock``
   * - SLVT share
     - 7.0%
     - 2.2%
     - 7.0%
     - 6.0%
     - ``make check-slvt``
   * - Static drop at SS (estimates)
     - VDD 1.89%, VSS 1.39%
     - VDD 2.13%, VSS 1.64%
     - VDD 1.88%, VSS 1.39%
     - VDD 1.30%, VSS 1.34%
     - sign-off ``ir``
   * - Power at SS (estimates)
     - 37.35 mW (24.02 mW SRAMs)
     - 39.87 mW (26.19 mW)
     - 37.33 mW (24.02 mW)
     - 36.93 mW (23.99 mW)
     - sign-off ``power``
   * - Worst slew
     - 274.7 ps
     - 280.4 ps
     - 311.9 ps
     - 260.8 ps
     - sign-off ``electrical``
   * - Views against timing
     - 6.84 ps
     - 9.89 ps
     - 6.84 ps
     - 10.51 ps (fails)
     - ``make compare-views``
   * - Flat array: inside, ports (setup; hold)
     - +57.8, +106.2 ps; +13.6, +18.0 ps
     - +24.5, +24.5 ps; +12.9, +19.3 ps
     - +57.8, +104.7 ps; +13.6, +19.1 ps
     - +33.7, +41.0 ps; +10.0, +13.7 ps
     - ``make array-flat``
   * - Bus, receiving ``clk`` 100 ps early and late
     - +410.1 ps, +9.7 ps
     - +278.3 ps, +58.0 ps
     - +409.4 ps, +9.3 ps
     - +212.1 ps, +88.6 ps
     - ``make array-flat``

The 1.1 GHz grade's change at 900e714: ``signoff run signoff/ldc-mask.toml
-D grade=-1100 --only slack,electrical,clocks`` fails ``slack`` (setup at SS
-180.9 ps, 5 endpoints, from ``u_writer.rows_left[0]`` to
``spare_c25_SDFHx1_clk_1``) and ``electrical`` (8 pins over 320 ps, worst
421.4 ps at ``spare_c29_BUFx2_0/A``); 337 changed nets. Its picture,
doc/ldc-1100-mask_eco.png (``make GRADE=1100 eco-picture``), shows this
layout, which is not released.

Machine and memory: the runs shared 15 cores and 47 GB with ECO studies
and CI; memory peaked at 46.1 GB (at 02:16), when two sign-off runs were
ended. CI (``.ci/run`` in a clean clone with an empty environment) passed in
881 s on edc70eb beside the release runs, and in 573 s on 28fb1d2.
