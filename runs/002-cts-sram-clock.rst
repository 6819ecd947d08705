Clock tree and the SRAM clock pins
==================================

The first tree was built with LVT buffers (``BUFx16f`` root, ``BUFx4`` to ``BUFx12f`` branches) and
``-max_skew 50``, with the eight SRAM clock pins taken off ``clk`` before the tree and joined afterwards to
the register leaf nearest to each pin. The read and command registers in the channels are behind clock
gates, so the nearest leaf that drives ungated registers was 40 to 80 um away, and the SRAM pins arrived
about 140 ps after the registers::

    latency 157.71 (FF, early) .. 450.50 ps (SS, late) at u_linebuf.u_bank1.u_ram/clk
    RSZ-0094 Found 3395 endpoints with setup violations.   WNS -149.2 ps

The run was stopped in setup repair. Each SRAM now gets its own buffer 3 um from its clock pin, in the
channel, fed from the net one level above the register leaf whose driver is nearest. The SRAM pins then
came within the register spread, but with LVT buffers the latest SRAM pin was at 363 ps, over the 350 ps
limit. The tree was rebuilt with the SLVT versions of the same buffers (about 1,000 cells, 1.5% of the
standard cells), which took 36 ps off the insertion delay.

========================== ================== ================== ===============
Tree                       Register latency   SRAM pin latency   Skew (all sinks)
========================== ================== ================== ===============
LVT, SRAM on nearest leaf  307 to 346 ps      346 to 450 ps      about 140 ps
LVT, SRAM own buffer       307 to 346 ps      346 to 363 ps      56 ps
SLVT, SRAM own buffer      271 to 302 ps      302 to 318 ps      47 ps
========================== ================== ================== ===============

Latencies are late arrivals at SS with the 5% derate, on placement estimates, as ``flow/clock_report.tcl``
measures them. ``pclk`` has its own tree (838 sinks, 141 to 148 ps).

``make check-clock`` was also run with ``CLOCK_SKEW_LIMIT=40 CLOCK_INSERTION_LIMIT=300`` to see it fail::

    clock_report: FAIL clk insertion delay 318.1 ps over 300.0 ps
    clock_report: FAIL clk skew 47.2 ps over 40.0 ps
    clock_report: 2 failures
    make: *** [Makefile:97: check-clock] Error 1
