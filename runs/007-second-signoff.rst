Second whole sign-off, after RTL freeze
=======================================

The RTL and sign-off settings of commit 5686fae and ba9277f (reset
synchronizer gated by test mode, crossings listed by name, unused port bits
listed, 3 mW per SRAM, bumps on the M9 straps) went through the whole flow
again (``make final``, 6 minutes on 8 threads) and the whole sign-off
(``signoff run signoff/ldc.toml -j 8 --record``, 57 minutes). 28 checks pass
and only the static drop on VDD fails::

    PASS  structure    7 of 7 items passed
    PASS  crossings    6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    FAIL  ir           1 of 2 items passed
            fail drop/VDD: 2.9271 % (at most 2.5), 20.5 mV at clkbuf_leaf_14_clk (215.622, 107.73)
    SIGNOFF FAIL ldc (not signed off): 28 passed; failed: ir

================================== =================== ===================
Figure                             Run 005             Run 007
================================== =================== ===================
Cells at synthesis                 52,791              52,646
Placed cells, utilization          72,493, 56.8%       72,756, 56.9%
Setup WNS at SS                    +30.2 ps            +37.5 ps
Hold WNS at FF                     +6.8 ps             +8.5 ps
Clock latency, skew, port skew     229, 25, 15 ps      220, 39, 16 ps
Clock slew at registers            30 ps               30 ps
Router and DRC markers             0, 0                0, 0
Power                              59.9 mW             37.2 mW (24.0 in SRAMs)
Static drop VDD, VSS               4.40%, 4.97%        2.93%, pass
Lines and branches covered                             99.4%, 98.8%
Mutants caught (all, control)                          96.7%, 80.0%
================================== =================== ===================

The drop sits in the centre of the block, 11 um from a VDD strap on M9 and
next to a bump, so the remaining drop is in the lower grid, not in the bump
model. The next change is a denser M5 to M7 mesh; it was not made, because
its layout would need another whole run.

The mutant check passed with five survivors. Three of them change nothing at
the ports: the writer's early write into a full buffer lands in the entry
that is being written out in the same cycle (``ldc_writer.sv:187``); the
generator's ``dx_last`` reloads only from a configuration slot that is never
written while the generator uses it (``ldc_coord.sv:274``); and slot 10's
clock gate without its reset term only holds a sequence number that is read
together with a complete flag that the reset clears (``ldc_writer.sv:393``).
Two need stimulus the bench does not reach yet: a writer word that waits at
least seven cycles at full source rate (``ldc_writer.sv:319``), and blue's
two rows waiting in one bank at once (``ldc_sched.sv:536``). The bench's
``lateral`` run makes reads of different colors meet in one bank 660 times
and catches the same mutant on another pair of color-rows.
