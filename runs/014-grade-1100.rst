The 1.1 GHz grade: closure at 909 ps
====================================

The grade lays out the RTL of release 1.0 with ``clk`` at 909 ps
(``make GRADE=1100``), in build/ldc-1100, from its own settings
(flow/grade_1100.tcl) and flow-only constraints
(constraints/ldc-1100_flow.sdc). Every attempt below ran at 8 layout threads
from synthesis to the stage named, and each was judged at global route before
any detailed routing. Slacks are the flow's at SS unless a row names the
sign-off command; hold is at FF.

On the routed release-1.0 layout about 130 register endpoints of ``clk`` lay
within 91 ps of failing at SS, which is what 909 ps takes away, so the first
step was synthesis and repair at the new period, before any change of
placement, clock tree or SLVT use.

Attempt 1: synthesis and repair at 909 ps
-----------------------------------------

The working tree just before commit f9c170b, with the shared constraints alone
(the scan enable still at its 500 ps budget on both clocks). Its synthesis
still bounded the clock crossings at 1,000 ps, which f9c170b sets to one
``clk`` period, and gave 54,656 cells, 4.0% of them SLVT. From attempt 2 on,
synthesis at 909 ps gives 53,990 cells, 3.9% SLVT (53,682 and 2.9% at
1.0 GHz).

The clock tree stage read -43.0 ps of setup and -142 ns of total negative
slack, nearly all of it on ``scan_en``. The flow leaves the scan enable free
so that the shift paths get hold repair, and times it into every scan flop:
as a ``clk`` input at 500 ps, and as a ``pclk`` input at 500 ps bounded into
the ``clk`` flops by the crossings' one-period bound. At 909 ps the repair
chased these paths through the whole tree. After global route the worst path
was still the scan enable, at -0.2 ps::

    500.0  649.0 v input external delay          (pclk, 500 ps budget)
    ...    a chain of eleven SLVT inverters, rebuffer8581 to rebuffer9379
    866.9        u_linebuf.g_read[4].read_word[73]$_DFF_P_/SE
    909.0        max_delay (clock crossing bound)
      -0.2       slack

The worst ``clk`` register path was +3.7 ps (``u_coord.set_high[29]``), and
the design took 34,696 um2 at global route. The run was stopped there.

Diagnosis: the test never needs this setup check. The tester changes
``scan_en`` only around shift, at 100 MHz, where the shift mode gives each
input 4,000 ps of a 10 ns period, and the functional mode holds it at 0. The
shared budget exists for sign-off's modes, which hold ``scan_en`` by case
analysis, and the locked port and maximum-delay limits keep it in the shared
file.

Attempt 2: the scan enable's flow budget
----------------------------------------

constraints/ldc-1100_flow.sdc, read by the layout only, puts ``scan_en`` at
each clock's mean arrival (0 ps for setup and hold on both clocks). That still
bounds its tree under one ``clk`` period, far inside what shift needs, and
keeps the 0 ps hold budget for repair. The reason stands in the file.

==================================  ===============  ===============
Flow figure                         Attempt 1        Attempt 2
==================================  ===============  ===============
Setup after the clock tree          -43.0 ps         +21.7 ps
Setup at global route               -0.2 ps          +33.1 ps
  worst register path                +3.7 ps          +33.0 ps
Area at global route                34,696 um2       34,461 um2
Setup after detailed route          not routed       +35.6 ps
Hold after the ECO stage            not routed       +13.8 ps
==================================  ===============  ===============

The worst paths at global route moved to ``u_poly_b.y_sum[3]``,
``u_coord.rho_at3[5]``, the scheduler's ``release_index[3]`` and the writer's
``row_seq[3]``, all at +33 to +38 ps; the scan enable's paths kept +189 ps.

The sign-off command's whole run on this layout (``signoff run
signoff/ldc.toml -D grade=-1100 -j 7``, without ``--record``) passed 29
checks, and failed only ``record``, since runs/signoff.csv had no row for
``ldc-1100`` yet. Setup +42.0 ps at SS (``u_writer.row_seq[0]`` to
``u_writer.head_pixel[9]``), hold +13.5 ps at FF, power 40.55 mW. The project's own checks passed too, except ``make
array-flat GRADE=1100``: the timing bus between copies kept +444.7 ps of setup
and +89.2 ps of hold aligned, but with the receiving copy's ``clk`` 100 ps late
its hold read -10.8 ps flat (views +0.1 ps). Release 1.0 read +18.9 ps there:
the grade's repaired pass-through register path was about 30 ps faster.

Attempt 3: hold delay on the timing bus's input side
----------------------------------------------------

The chip may clock neighbouring copies up to 100 ps apart, so the bus must
keep that much hold across the shared edge. The two sides of the block add
up: the clock-to-output and wire out of one copy, and the wire in of the next.
Setup between copies had 445 ps to spare, so the grade's flow-only
constraints now ask a minimum input delay of -40 ps on ``tbus_in`` (40 ps more
than the shared hold budget of 0 ps), and hold repair adds that delay on the
input side (commit 82a53b9).

====================================  ===============  ===============
Figure                                Attempt 2        Attempt 3
====================================  ===============  ===============
Flow setup at global route            +33.1 ps         +22.1 ps
  worst path                          u_poly_b         ``tbus_in[4]``
Flow setup after routing              +35.6 ps         +27.6 ps
  worst path                          ..               ``u_interp_b.top[13]``
Flow hold after routing and ECO       +13.8 ps         +9.0 ps
Bus setup between copies, flat SS     +444.7 ps        +403.2 ps
Bus hold between copies, flat FF      +89.2 ps         +123.3 ps
  with receiving clk 100 ps late      -10.8 ps         +23.3 ps
  same, with the views                +0.1 ps          +34.8 ps
====================================  ===============  ===============

At global route the bus inputs led the setup list (``tbus_in[4]`` +22.1 ps)
while the hold buffers were estimated, and after routing they left the ten
worst paths. The flat run and the views still differ by 11.5 ps on the bus's
hold (the views read more), against at most 6.6 ps at any single port in
``make compare-views``; doc/integration.rst asks integration to keep the flat
figure.

Attempt 3 is the grade's layout. Its whole sign-off and every own check are
recorded in runs/015-release-1.1.rst.

The further steps that the plan named for closure (SLVT where a path needs it,
placement of the pass-through register, the clock tree and the register
placement of the worst units) were not needed: synthesis at the new period and
the scan enable's flow budget closed setup, and the SLVT share stayed at 2.7%
of the routed cells (``make check-slvt GRADE=1100`` on attempt 3).
