Reviewed RTL, denser grid: the block signs off
===============================================

Two changes went into this layout. The cases of the second review of the
plan (doc/design_review.rst, R13 to R18) changed the RTL at commit cf5f11a:
both resets are sampled for assertion too, the staging words outlast a
withdrawn commit, and an output row waits for at most 16 rows. And the static
drop of run 007 (VDD 2.93%) came mostly from the thin M5 straps and the rails
between them, with about 10 mV of background across the centre and 20.5 mV
at the worst clock buffer, so the M5 and M6 straps now stand 10 um apart for
each net instead of 20. The floorplan keeps the frozen core (301.59 x
201.15 um); the new netlist asked for 301.70 x 201.15 um.

``make final`` took about 6 minutes on 8 threads with no overflow and no
router marker. The whole sign-off (``signoff run signoff/ldc.toml -j 8
--record``, commit ff2088a, 51 minutes) passes::

    PASS  slack        36 of 36 items passed, 1485 s
    PASS  ir           2 of 2 items passed
            pass drop/VDD: 1.3703 % (at most 2.5), 9.59 mV at clkbuf_sram6545 (267.84, 86.13)
            pass drop/VSS: 1.0754 % (at most 2.5), 7.53 mV at u_linebuf.u_bank6.u_ram (287.125, 44.064)
    PASS  drc          3 of 3 items passed, 2638 s
    PASS  mutants      2 of 2 items passed, 2533 s
    SIGNOFF PASS ldc: 29 passed; not applicable: frozen, antenna, levels, faults, record

================================== =================== ===================
Figure                             Run 007             Run 009
================================== =================== ===================
Cells at synthesis                 52,646              53,682
Placed cells, utilization          72,756, 56.9%       75,158, 57.2%
Setup WNS at SS                    +37.5 ps            +57.2 ps
Hold WNS at FF                     +8.5 ps             +9.6 ps
Clock latency, skew, port skew     220, 39, 16 ps      237, 39, 29 ps
Clock slew at registers            30 ps               29 ps
Router and DRC markers             0, 0                0, 0
Power                              37.2 mW             37.2 mW (24.0 in SRAMs)
Static drop VDD, VSS               2.93%, 2.47%        1.37%, 1.08%
Lines and branches covered         99.4%, 98.8%        99.4%, 98.8%
Mutants caught (all, control)      96.7%, 80.0%        96.7%, 80.0%
================================== =================== ===================

The project's own checks on the same layout: ``make check-clock`` gives an
insertion delay of 275 ps mean and 325 ps at most, with 62 ps of skew, over
the 15,280 ``clk`` sinks including the SRAM clock pins (limits 350 and 80);
``make check-slvt`` gives 7.2% SLVT cells (limit 25%); ``make check-scan``
shifts all 16 chains; and ``make compare-views`` finds all but 9 port times
at SS, 5 at TT and 4 at FF within 10 ps of the block's timing. Twelve of
those are the reset ports' setup (66 to 195 ps), which the block bounds by a
maximum delay that ignores clock latency and a Liberty view cannot carry, and
six differ by 10.4 to 14.2 ps at APB and ``m_axis_tready`` ports, for a cause
not found. Both stay in signoff/pending.

A first whole run on this layout, with the shift mode's tester budget of
4.0 ns on the reset pins, missed setup in shift mode by 3.4 ns, since that
budget cannot stand beside the 1.0 ns bound on a reset that now enters a
synchronizer's data pin. The shift mode now holds both reset pins inactive,
as the tester does while test mode holds the domains out of reset; that run
was stopped before its drop and DRC results were written, and the run above
followed.

Five mutants survive, within the bars: the same writer and generator
survivors as in run 007 (``ldc_writer.sv:186``, ``:318`` and ``:392``,
``ldc_coord.sv:274``) and the scheduler's grant order
(``ldc_sched.sv:536``); one control mutant was set aside by the check's rule
for a RAM's idle pins. 102 of 50,574 compare points of the RTL check rest on
random cycles, not a proof.
