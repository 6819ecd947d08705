First whole sign-off of the array
=================================

``ldc_array`` was assembled from run 007's block (``make views array``) and
went through the whole sign-off (``signoff run signoff/ldc_array.toml -j 8``)
with the configuration of commit ce852c4. A first attempt stopped on the
configuration itself (no planned size, reset pins listed with the reset
scheme although they end on the copies' pins); both were mended in
ce852c4 and 47b59c6. The checks that ran::

    PASS  grid, routing, corners, size, structure, clocks, exceptions, equiv,
          constrained, macros, design, sdc, bench, gatesim, power, ir, lvs
    FAIL  parasitics   844 of 940 loaded nets have no or partial parasitics
    FAIL  slack        output_setup/func/SS: -0.10806 ns, u_ldc3/tbus_out[27] to tbus_out[27]
                       hold/func/SS: -0.15443 ns, scan_in_0[10] to u_ldc0/scan_in[10]
    FAIL  electrical   port_buffers: 820 ports meet logic with no buffer or pad between
    ERROR rtl          read_slang: design elaboration failed
    FAIL  crossings    reset/rst_n_*: presetn_0 reaches u_ldc0.presetn, which is no flip-flop
    FAIL  coverage     branches: 89.322 % (at least 90)
    FAIL  mutants      all: 16 of 30 caught; control: 12 of 20 caught

Two of these were mended after the run and checked by themselves
(``--only design,bench,coverage,crossings``, all pass): the reset pins are
now listed as crossings into the copies, and the array bench runs three more
cases (random1, random2, clamp), which covers more than 90% of branches. The
mutants were drawn with the one-case bench and were not run again.

The port nets carry no parasitics because each array port pin sits on its
copy's pin with no wire. The port budgets count from the ideal clock edge at
this level, while the copies' registers see the clock about 220 ps after
their pins, so input hold and the timing bus's output setup at the array's
ports miss by about that delay; the block meets the same budgets from its
own mean arrival (run 007), and the flat timing of the bus between copies
(``make array-flat``) has +479 ps of setup and +127 ps of hold. The port
buffer check and the RTL reader cannot see into or elaborate the copies. The
DRC of the array and the checks after it had not finished when this record
was written. Each open item stands in signoff/pending.
