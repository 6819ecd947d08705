Static drop: SRAM power and the bump model
==========================================

The first whole sign-off (run 005) read a static drop of 4.40% on VDD and
4.97% on VSS against the block's 2.5%. Two causes lay in the configuration
rather than the grid. The 3 mW per SRAM was added on top of the SRAMs' own
Liberty power (about 2.85 mW each at the worst-case workload), so each SRAM
counted about 5.9 mW and the SRAMs drew 78% of the power. And each bump was
one point on the nearest M9 strap of its net, on a 40 um grid that did not
follow the 30 um strap pitch, so a bump could feed its strap up to 20 um away
from where it stood.

The configuration now adds 0.15 mW to each SRAM, so each counts about 3 mW,
and puts the bumps on the M9 straps themselves, 40 um apart along each strap
and staggered between VDD and VSS, each as three points 6 um apart under its
16 um pad. The power and drop checks were run again on run 004's layout
(``--only power,ir``, 34 minutes)::

    PASS  power        4 of 4 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 3.2841 % (at most 2.5), 23 mV at u_coord.square_multiplicand[14]$_DFF... (214.407, 169.29)
            fail drop/VSS: 2.5493 % (at most 2.5), 17.8 mV at hold8427 (90.315, 91.8)

========================= =============== =============== ===============
Run                       Power           Drop VDD        Drop VSS
========================= =============== =============== ===============
005                       59.9 mW         4.40%           4.97%
006 (power,ir only)       37.1 mW         3.28%           2.55%
========================= =============== =============== ===============

The worst VDD point now lies in the northern strip above the last row of VDD
bumps (y = 156 um), where the M9 straps end at y = 175 um, and the worst VSS
point in the centre of the logic. What is left is the grid itself: M5 to M7
straps on a 20 um pitch and M8 and M9 on 30 um. A denser M5 to M7 mesh, or
M9 straps that reach the north edge, is the next change; it was not made in
this round, and the drop stays open.
