The lens-circle mask in metal only: ECO netlist and attempts
============================================================

Release 1.2.1 adds the ``RHO_MAX`` register and the lens-circle mask to both
grades without a new base layer. The change is a set of patches in eco/mask
(specification, model, RTL and bench) that ``make eco-copy`` applies to a
copy of the tree, and a netlist script, eco/mask/netlist.tcl, that the ECO
stage (flow/eco_metal.tcl) runs on each grade's routed layout of release 1.2.
Figures below are the flow's at SS (setup) and FF (hold) unless a row names
the sign-off command.

Function
--------

``make eco-bench`` runs the sign-off command's design, bench, coverage and
mutant checks on the patched copy, and the model's tests: design 14 of 14,
bench 16 of 16, coverage and mutants pass (29 of 30 and 17 of 20 caught, the
survivors the same four as in the released bench, none in the new logic), 62
model tests pass and the generated cases match. The bench keeps its twelve
runs. Each new check was seen to fail on a bad copy of the RTL patch: a
compare off by one (8 of 12 runs fail), the slots swapped (8 of 12), the mask
taken from the newest slot (backtoback, at a frame whose rows leave after the
next frame's start), the flag one stage early (9 of 12), a staging reset of
0xFE, a reserved bit read as 1, a byte strobe ignored and a write accepted
while a commit is pending (12 of 12 each), a slot loaded without a commit
(random1, clamp, reset_apb), and ``ERROR.CLAMP`` not suppressed (clamp).

ECO netlist
-----------

The patched RTL was written in the form of the ECO netlist: free-running
flops with explicit hold and reset gating, since spare flops take the clocks
directly. The compare reads the registered ``rho`` of stage 4 and the pixel's
own slot bit, and feeds only registers (at least 670 ps of slack on the
released 1.1 GHz layout); the flag runs beside the tags to stage 9, where it
sets the sign bit of ``xs10`` for all three colors, so the existing window
test blacks the pixel and clears its fetches. The clamp error is dropped
after its register.

eco/mask/netlist.tcl finds every existing net from a register pin, a port's
input buffer or a clock-gate enable, checks the structure it assumes, and
takes the spares by a written rule: each gate the nearest free spare of its
kind to the centroid of its cone's anchor and its already-placed neighbours,
the ``clk`` cones first. It is the same script at both grades.

The change script connects 188 spares at each grade: 22 ``clk`` and 8
``pclk`` flops, 35 AOI22, 28 OAI22, 35 NAND2, 16 NOR2, 7 XOR2, about 31
inverters and 6 buffers (the counts per kind after the repair of attempt 2
are below). In all, 188 spares are connected, 158 nets created and 13 existing pins moved. The
edited netlists of both grades prove equal to the patched RTL with the
project's equivalence recipe (exit 0, 69 s and 761 s); a netlist with one
compare wire moved is not proved (exit 2).

Attempt 1: the netlist as designed
----------------------------------

Commit e82f861, routed by ``make eco-layout`` and ``make eco-layout
GRADE=1100``:

==================================  ===============  ===============
Figure                              ``ldc-mask``     ``ldc-1100-mask``
==================================  ===============  ===============
Changed nets                        283              283
Rerouted nets                       273              273
Held nets whose wiring changed      0 of 79,960      0 of 78,015
Longest rerouted net                344.1 um         287.0 um
Router violations                   0                0
Setup at SS                         +24.7 ps         -34.2 ps
Hold at FF                          +10.0 ps         +7.7 ps
Max-slew violations                 63               61
==================================  ===============  ===============

The 1.1 GHz grade misses setup at ``u_regs.rho_max1[3]`` to
``u_coord.rho_masked5``, behind a 504 ps slew at the flop's output, and both
grades break the 320 ps slew limit on the new nets that fan out over several
clusters (the read-back's ``read_n`` from one NAND2x1 to eight OAI22 over
344 um, the slot loads, the staging and slot flops' outputs).

The sign-off command's logic checks on this layout (from the patched copy,
``--only frozen,equiv,rtl,structure,crossings,goals,size``): size,
structure, crossings (the new staging word as a qualified crossing) and
equiv pass at both grades, and rtl at the released grade (not run at the
grade).
``frozen`` failed on the clock tree alone: the script had renamed the 30 used
spare flops after their registers, and the check counted 30 sinks removed and
30 added. With the names put back in a copy of the DEF, ``frozen`` passes
10 of 10 (0 cells added, removed, resized or moved; base layers, ports, pins,
pin order, outline, clock tree and M8, M9, V7 and V8 unchanged; 283 nets
rerouted) and ``equiv`` still passes, so the renaming was dropped. The goal
on ``nets_rerouted`` is 283, the number of nets the change touches (the 273
routed and 10 that lost all their pins or keep one).

Attempt 2: spare buffers near the far loads
-------------------------------------------

The slow edges came from single spare gates and flops driving loads several
clusters apart, so the fix is buffering, with spares only. A generic step,
flow/eco_spare_repair.tcl (commit 0c25b2a), runs after the change script and
before routing, on placement wires: each changed net whose worst pin slew is
over 250 ps (150 ps where its driver misses setup) has its loads farther
than 15 um from a gate driver moved onto a spare buffer beside the driver, or,
behind a buffer that is still slow, the loads within 35 um of the farthest
load onto a spare buffer halfway to them. It takes the nearest free spare
within 50 um (a BUFx4 first, a BUFx2 as if 10 um farther, a pair of
inverters as if 20 um farther), for up to 15 rounds. The change script's own
spares are untouched; the spare flops keep their names (commit 247ea03).

==================================  ===============  ===============
Figure (routed flow)                ``ldc-mask``     ``ldc-1100-mask``
==================================  ===============  ===============
Changed nets                        310              314
Rerouted nets                       300              304
Held nets whose wiring changed      0 of 79,959      0 of 78,012
Longest rerouted net                341.9 um         284.9 um
Router violations                   0                0
Setup at SS                         +24.4 ps         +26.1 ps
Hold at FF                          +10.0 ps         +7.1 ps
Max-slew violations                 0                0
Spares added by the repair          10 BUFx4,        12 BUFx4,
                                    14 BUFx2,        12 BUFx2,
                                    one pair of      two pairs of
                                    inverters        inverters
==================================  ===============  ===============

Spares used by the change and the repair together, and those left:

===========  ================  ================
Kind         ``ldc-mask``      ``ldc-1100-mask``
             used, left        used, left
===========  ================  ================
clk flops    22, 91            22, 91
pclk flops   8, 16             8, 16
AOI22        35, 82            35, 82
OAI22        28, 50            28, 50
NAND2        35, 43            35, 43
NOR2         16, 62            16, 62
XOR2         7, 32             7, 32
INVx1        21, 57            23, 55
INVx2        12, 27            12, 27
BUFx2        14, 25            13, 26
BUFx4        16, 23            17, 22
HB1xp67      0, 39             0, 39
HB3xp67      0, 39             0, 39
All          214, 586          216, 584
===========  ================  ================

The longest ECO wires are 341.9 um (``eco_buffer_24``, the read-back's
buffered ``read_n``, at the released grade) and 284.9 um (``mask_load_1``,
the slot 1 load, at the 1.1 GHz grade), routed; the staging word's bit 7
spans 215.9 um between its farthest pins at the released grade, because the
slot bits that read it sit up to eight clusters away.

The sign-off command's ``slack``, ``electrical`` and ``clocks`` checks
passed on both layouts (from the patched copy, ``-j 4``): setup +29.9 ps
and hold +10.7 ps at the released grade, +30.7 ps and +5.9 ps at the
1.1 GHz grade (its worst hold is the base's SRAM write data, as in release
1.2). The new path into ``u_coord.rho_masked5`` keeps +38.0 ps at 909 ps.
The worst slews are 318.6 ps (``spare_c33_OAI22x1_1/B2``) and 317.8 ps
(``u_regs.rdata_q[4]/D``) against the 320 ps limit: 15 and 21 nets were
left over the step's estimate targets because every spare buffer within
50 um was taken, around clusters 25 to 28, and they pass once routed. A wider
reach, or spares chosen closer together by the change script, would give
more margin; neither was tried.

Whole sign-off
--------------

``make eco-signoff`` and ``make eco-signoff GRADE=1100`` (``signoff run
signoff/ldc-mask.toml`` from the patched copy, ``--record``) were started on
attempt 2's layouts at commit 9982724.

At the released grade the whole run took about 4,200 s (its last check ended at 4,174 s) and ended ``SIGNOFF FAIL
ldc-mask: 27 passed; failed: crossings``. Every other check passed:

=====================================  ==========================================
Check                                  ``ldc-mask``
=====================================  ==========================================
frozen                                 10 of 10: 0 cells added, removed, resized
                                       or moved; base layers, ports, pins, pin
                                       order, outline, clock tree and M8, M9,
                                       V7, V8 unchanged; 310 nets rerouted
goals                                  nets_rerouted 310 (at most 310), and the
                                       bench and outline goals
equiv, rtl                             pass (against the resynthesized patched
                                       RTL, 54,059 cells, and the patched RTL)
bench, coverage, mutants, gatesim      pass; 99.4% lines, 98.8% branches,
                                       29 of 30 and 17 of 20 mutants
setup at SS, hold at FF                +29.9 ps, +10.7 ps
clocks                                 241.9 ps latency, 25.8 ps skew, 10.2 ps
                                       port skew, 28.8 ps slew
electrical                             worst slew 318.6 ps (limit 320 ps)
power, drop                            37.46 mW; VDD 1.25%, VSS 1.28%
drc, lvs, routing, grid, placement     pass; 0 DRC and 0 router violations
=====================================  ==========================================

``crossings`` failed because the configuration named the new staging word by
its RTL name, while the layout keeps the spare flops' names: the check found
16 unlisted crossings from ``spare_c26_SDFHx1_pclk_*`` and
``spare_c27_SDFHx1_pclk_*`` to the slot flops, and an entry that matched
nothing. Commit e586a33 names each grade's eight spare flops in its own
configuration file; ``signoff run signoff/ldc-mask.toml --only crossings``
then passed 6 of 6 at both grades. The whole run was not repeated with it.

The 1.1 GHz grade's first whole run was stopped by the machine's memory
limit (the kernel ended it while both runs and other work were running),
after size, structure, design, bench and coverage had passed and crossings
had failed as above. It was started again at 02:50 with commit e586a33's
configuration and ``-j 4``; when this record was written (03:50) it had
passed size, structure, design, bench, crossings, grid, frozen, coverage, lvs, placement, macros, power, electrical, parasitics, corners, slack, equiv, rtl, ir, exceptions, constrained, clocks, sdc, routing,
with no check failed, and gatesim, mutants, drc and goals had not finished. The same layout had passed
``slack``, ``electrical`` and ``clocks`` in attempt 2 (setup +30.7 ps, hold
+5.9 ps, worst slew 317.8 ps).

Not done for release 1.2.1: a whole run of either configuration with
``SIGNOFF PASS``, a release run from a clean checkout, the changed designs'
views, arrays, own checks and hand-off, and a whole ``make signoff`` with the
change's steps (flow/signoff_all.sh runs them after the base since commit
2ef9063, but no whole run has used them yet).
