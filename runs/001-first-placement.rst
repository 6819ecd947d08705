First placement of the full RTL
===============================

The first synthesis of the full RTL (LOOKAHEAD 16) and the flow through
placement with timing repair, at commit 4d8466b.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells at synthesis
     - 52,472 (36,197 logic, 16,110 flops, 165 clock gates)
   * - Cell and SRAM area at synthesis
     - 8,941 um2 and 22,015 um2
   * - Core and die
     - 301.5 x 201.2 um and 305.8 x 205.5 um
   * - Utilization at first placement
     - 54.3%
   * - Cells after placement and repair
     - 63,341 (6,255 of them taps and end caps)
   * - SLVT share after placement
     - 5.4%
   * - Setup at SS, 5% OCV, 30 ps uncertainty, ideal clocks
     - WNS +30.5 ps, TNS 0
   * - Scan
     - 16,106 flops in 16 chains (14 on clk of about 1,090 flops, 2 on pclk
       of 418)

The worst ``clk`` path runs from ``u_coord.src_last_row[5]`` to
``u_coord.set_last_seq[30]`` through 28 cells, with a ripple of ten full
adders. The next is the evaluator's scale sum (``u_poly_g.term_carry[71]`` to
``u_poly_g.scale[17]``, +31.5 ps, 23 cells). ``pclk`` has 2.4 ns of slack.

Two paths needed a decision. The scan swap stage recreates the flops, so an
exception that names registers does not carry over, and that stage no longer
reads the constraints. The asynchronous assertion of ``presetn`` reaches
``apb_pready`` and ``apb_pslverr`` through the synchronizer's clear and the
output gate (about 110 ps), and a 1.0 ns bound cannot hold against the 2.0 ns
outside budget of those outputs (slack -1,110 ps in the first run). The reset
bound now ends at the registers, and that port-to-port path is not timed.

The early sign-off on the stitched global placement passes lock, taps,
exceptions, constrained and sdc in both modes (6.4 minutes).
