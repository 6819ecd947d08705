Port buffers and routed hold margin
===================================

The first layout with no router marker (run 003) went through the sign-off's timing checks
(``--only slack,electrical,clocks``). Setup and hold passed at every corner, with the thinnest hold at FF
on the SRAM address pins::

    Endpoint: u_linebuf.u_bank7.u_ram   (addr_in[3], fakeram7_256x256)
    0.0500    0.2216   library hold time
              0.0023   slack (MET)

    FAIL  electrical   12 of 13 items passed, 1154 s
            fail port_buffers: 55 ports meet logic with no buffer or pad between: apb_paddr[0], ...
    PASS  slack        42 of 42 items passed, 1157 s

Placement buffers only the ports whose nets break a limit, so 55 register-file and stream ports drove or
were driven by logic directly. The clock tree stage now buffers every port first (122 input and 116
output buffers), before the tree is built. The clocks check of that run was stopped after 29 minutes, once
the new layout was ready, and was left to the whole sign-off.

The flow's own hold at FF after routing was +1.3 ps, 9 ps below the global route's +10.0 ps. Hold repair
at global route now keeps 15 ps in hand (``grt_hold_margin``), so that the routed design keeps a few
picoseconds for the flat timing of the array.

===================== ============== ============== ============= ============== =========
Run                   Setup WNS, SS  Hold WNS, FF   Port buffers  Router markers Area (um2)
===================== ============== ============== ============= ============== =========
003 (before)          +34.7 ps       +1.3 ps        55 missing    0              34,362
004 (after)           +24.2 ps       +7.5 ps        all ports     0              34,472
===================== ============== ============== ============= ============== =========

Slacks are the flow's, on the router's extraction with both corners loaded. Area counts standard cells
and SRAMs, without fill.
