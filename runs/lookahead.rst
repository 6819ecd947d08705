Lookahead choice
================

The lookahead sets the depth of the scheduler's queue and the number of sample
entries per color-row (``LOOKAHEAD/8 + 3``), and it is the design's sizing
parameter. It was set from the first synthesis of the full RTL to come nearest
50,000 cells, provided the worst-case rate holds with margin.

Each row below is one synthesis at SS (the synthesis script of the flow, 4
threads) and the block testbench's ``worst`` and ``shared`` runs in Verilator,
on a copy of the RTL at commit 7a502e9 with only ``LOOKAHEAD`` in
``rtl/ldc_pkg.sv`` changed.

.. list-table::
   :header-rows: 1

   * - LOOKAHEAD
     - Cells
     - Flops
     - ``worst_row_pixels_per_cycle``
     - ``shared_pixels_per_cycle``
     - Shared run
   * - 8
     - 50,277
     - 14,816
     - 0.9746
     - 0.9979
     - fails: ``m_axis_tvalid`` drops once within a row
   * - 16
     - 52,472
     - 16,110
     - 0.9968
     - 1.0000
     - passes
   * - 32
     - 57,723
     - 18,550
     - 0.9968
     - 1.0000
     - passes

At 8 the count is nearest 50,000, but the block no longer delivers one pixel
per cycle when the colors share words. Two entries of slack over the
allocate-to-fill latency do not cover a straddle followed by a row change, so
one bubble appears in some rows. At 16 both rates hold, the worst-case rate
with a margin of almost a factor of two over its 0.5 target, and the count is
4.9% over the estimate. At 32 the rates do not improve and 5,251 cells are
added. The lookahead is 16.
