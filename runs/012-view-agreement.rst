Views within 10 ps of the block at every port
=============================================

``make compare-views`` times each port of the block from its netlist and
parasitics and from its Liberty view, at SS, TT and FF, with the constraints
the views are written from. On the layout of run 009 (rebuilt unchanged at
commit 3da7c59) 18 of the 996 port times per corner set differed by more than
10 ps.

Reset pins
----------

``rst_n`` and ``presetn`` were bounded by ``set_max_delay 1000
-ignore_clock_latency`` into their synchronizer's first stage. The view writer
keeps the bound but counts the clock insertion delay into the arc, as every
Liberty setup arc does, so the view read the setup 66 to 195 ps lower than the
block, by the insertion delay at each corner. The maximum delay is gone: both
pins keep the input budget of any other pin (500 ps after the mean clock
arrival, 0 ps for hold), which is an ordinary setup and hold check that the
view carries unchanged. The crossings check still finds each pin behind its
two-stage synchronizer (``signoff run signoff/ldc.toml --only crossings``,
5 of 5 items pass), and the constraint keeps its reason in
constraints/ldc.sdc.

The other six times
-------------------

Set side by side, the block and the view of ``apb_paddr[2]`` differ by a
constant 13.7 ps at every input slew from 0 to 80 ps, so neither the table's
index points nor the driving cell were the cause. The paths are the same up
to two gates::

    block (sign-off timer)   58.91  _059129_/Y (OA331x1_ASAP7_75t_L)
                             67.64  _060111_/Y (OA332x1_ASAP7_75t_L)
    view writer's timer      63.73  _059129_/Y (OA331x1_ASAP7_75t_L)
                             75.71  _060111_/Y (OA332x1_ASAP7_75t_L)

Both timers compute the same arc delays (``report_dcalc``), but the router's
timer takes the inputs of a gate that carry one signal as switching together,
and these gates receive one address bit on two inputs. The view script now
sources a timing setting that times such inputs one by one, as the sign-off
timer does (tools/README.rst). Without the derates the difference stayed
(13.0 ps), and views written by the stand-alone open timer were off by up to
37 ps at the outputs, so neither was the fix.

Result
------

The block was laid out again with the new reset constraints (commit 713faf0)
and the views rewritten at commit 6cbdeff.

=============================== ================== ==================
Port times over 10 ps apart     Before (3da7c59)   After (6cbdeff)
=============================== ================== ==================
``rst_n`` setup (SS, TT, FF)    195.0, 153.2,      within 0.2
                                131.1 ps
``presetn`` setup               98.0, 77.2,        within 0.2
                                66.3 ps
``apb_paddr[2]``, [4], [5]      13.7, 13.2, 13.6   within 1.9
setup at SS                     ps
``apb_pwdata[24]`` hold         14.2 (SS), 10.4    within 1.9
                                (TT) ps
``m_axis_tready`` hold at SS    14.1 ps            within 1.9
Worst difference SS, TT, FF     195.0, 153.2,      1.70, 1.87, 1.77 ps
                                131.1 ps           (``tbus_in[8]`` setup)
Times over 10 ps                9, 5, 4            0, 0, 0
=============================== ================== ==================

``make compare-views`` on commit 6cbdeff::

    corner  times worst diff  at
    SS        996       1.70  tbus_in[8] setup fall clk
    TT        996       1.87  tbus_in[8] setup fall clk
    FF        996       1.77  tbus_in[8] setup fall clk
    compare: PASS, every port time of the views is within 10 ps of the block

The same commit opens the process monitor keep-out in the abstract (M1 to M7
and the implant layers, from the keep-out to the north and east edges), after
a scan of the final DEF finds no shape of the block there. The scan was seen
to fail on a region across the north pins (80,596 shapes found).
