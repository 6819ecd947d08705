First whole sign-off
====================

Run 004's layout went through the whole sign-off (``--out build/signoff/ldc_full_1``, 55 minutes on
``-j 8``, with at most about 15 GB of the machine in use). Every layout check passed: placement, macros, grid, routing, drc,
lvs, slack, electrical and clocks. The run failed on ``structure``, ``crossings``, ``ir`` and ``record``::

    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed      (131 of 651 windows; 46306 markers in stock rules)
    PASS  lvs          7 of 7 items passed
    PASS  clocks       16 of 16 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 4.4033 % (at most 2.5), 30.8 mV at rebuffer482 (54.189, 86.13)
            fail drop/VSS: 4.9673 % (at most 2.5), 34.8 mV at u_linebuf.u_bank6.u_ram (287.125, 44.064)

=========================== ==================== ==============================
Figure                      Flow (run 004)       Sign-off
=========================== ==================== ==============================
Setup WNS at SS             +24.2 ps             +30.2 ps
Hold WNS at FF              +7.5 ps              +6.8 ps
Clock latency, clk          243 ps mean, 269 max 229 ps
Clock skew, clk             38 ps (all sinks)    25 ps
Port skew                                        15 ps
Clock slew at registers                          30 ps
Router markers, DRC markers 0                    0, 0
Placed cells, utilization   72,493               72,493, 56.8%
Power                                            59.9 mW (46.8 mW in the SRAMs)
Worst static drop                                VDD 4.40%, VSS 4.97%
=========================== ==================== ==============================

The flow's clock figures are from ``make check-clock CLOCK_STAGE=final`` (late arrivals at SS, all sinks
with the SRAM pins). The sign-off's latency and skew are its own measures over the registers.

The drop is not local. On a 20 um map of the VDD drop, the centre of the block lies at 13 to 22 mV and
the SRAM columns and channels at 25 to 31 mV, against a limit of 17.5 mV. The SRAMs draw 78% of the power,
because the 3 mW of ``macro_mw`` comes on top of their Liberty power (about 2.9 mW each in this workload).
The bumps are modelled as one point each on the nearest M9 strap of their net, on a 40 um grid, and the
M9 straps are 30 um apart for each net, so a bump can sit up to 20 um from its strap.

The ``structure`` and ``crossings`` failures are in the RTL and its listed exceptions (constant outputs
``m_axis_tdata[31:30]``, unread inputs, ``presetn`` reaching clock gate enables, synchronizer first
stages with a second load). ``record`` needs a row in ``runs/signoff.csv`` from a run with ``--record``.
