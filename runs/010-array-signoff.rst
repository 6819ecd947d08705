Whole sign-off of the array on the signed-off block
===================================================

``ldc_array`` was assembled again from the views and GDS of run 009's block
(``make views array``). Each array port now stands 1 um outside its copy's
pin, on the edge of a narrow band round the copies, and a stub of the pin's
layer joins the two, so that extraction annotates the port nets; in run 008
those 844 nets carried no parasitics. The array bench drives the timing bus
with random data (it stayed at 0 before), checks every register of each
copy, and runs six cases.

The whole run (``signoff run signoff/ldc_array.toml -j 14 --record``, commit
119ffcc, 52 minutes, after the block's whole run on the same RTL and GDS had
passed) gave::

    PASS  parasitics   3 of 3 items passed
    OPEN  slack        29 of 36 items passed
            fail output_setup/func/SS: -0.10245 ns (at least 0), u_ldc3/tbus_out[14] to tbus_out[14] [open: tool: ...]
            fail hold/func/SS: -0.17504 ns (at least 0), tbus_in[2] to u_ldc0/tbus_in[2] [open: tool: ...]
    OPEN  electrical   12 of 13 items passed
            fail port_buffers: 820 ports meet logic with no buffer or pad between [open: tool: ...]
    OPEN  rtl          0 of 1 items passed
            error run: read_slang: yosys exited with 1: ERROR: Design elaboration failed [open: tool: ...]
    PASS  gatesim      12 of 12 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed, 3002 s
    PASS  levels       1 of 1 items passed
    SIGNOFF OPEN ldc_array (not signed off): 25 passed; open: rtl, slack, electrical

================================== =================== ===================
Figure                             Run 008             Run 010
================================== =================== ===================
Port nets with parasitics          96 of 940           all
Output setup at the array's ports  -108 ps             -102 ps (tool row)
Input hold at the array's ports    -154 ps             -175 ps (tool row)
Timing bus between copies, SS/FF   +474 / +134 ps      +454 / +114 ps (views)
Power (four copies)                passed              148.7 mW
Mutants caught (all, control)      16/30, 12/20        27/30, 16/20
DRC                                not finished        pass (517 windows)
Levels                             not run             pass
================================== =================== ===================

The port budgets at this level count from the ideal clock edge, because the
command's mean-arrival reference leaves out macros and so finds no register
at the array, while each copy's registers see the clock 150 to 240 ps after
its pin, by corner. Input hold and the timing bus's output setup at the
array's ports therefore miss by about that delay, in both modes; the block
meets the same budgets from its own mean arrival, and ``make array-flat``
times the bus between copies at +458.8 ps setup and +111.0 ps hold flat
(+454.0 and +113.6 by the views). The port buffer check cannot see the
buffers inside the copies' Liberty views, and the RTL reader, with the block
as a black box, still elaborates the block's RTL and stops at the kit's clock
gate cell. ``make check-array-rtl`` stands in for that check and passes: all
1,036 pin bits of the four copies meet the same ports and pins as in the RTL.
These three stay open as tool rows in signoff/pending.

The seven mutants that survive, within the bars: the staging clear one
``pclk`` cycle early (``ldc_regs.sv:157``) and a synchronizer stage's reset
inverted (``ldc_sync.sv:13``) do not show at the ports at the nominal
clocks, since the ``clk`` synchronizer withdraws a commit within about two
``clk`` cycles and a status answer may lag 16 ``pclk`` cycles; a partial
product bit of a multiplier (``ldc_mult.sv:101``) is mostly truncated away;
two of the scheduler's row bookkeeping conditions (``ldc_sched.sv:369`` and
``:381``), the generator's ``last_column`` reload (``ldc_coord.sv:274``,
which matters only if a configuration changed while a frame is generated)
and the writer's row start (``ldc_writer.sv:381``) were not reached by any
of the six runs.

A first whole run of this array, started while the block's run was being
repeated for a change to the scheduler's assertions, failed gatesim (the
assertions fired on the random start, before the reset acted) and levels
(no passing block run at that moment), and passed DRC in 77 minutes; both
were mended before the run above.
