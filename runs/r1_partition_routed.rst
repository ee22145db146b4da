R1: partition routed to GDS
===========================

The netlist of run P2 (RTL commit e9eeee1, 56,816 cells) went through the
clock tree, global and detailed routing, an ECO round, filler, GDS and the
timing views, in 8 min 55 s on four threads. A second run gave identical
databases.

The tree first left setup at -154.5 ps and hold at -47.0 ps (SS) and
-29.6 ps (FF), because the placement had ideal clocks and the SRAMs' 50 ps
input hold. Re-reading the SDC after the tree, so that the port budgets
follow it, and repairing at both corners in both modes closed them with 1,722
hold buffers, and global route added 2,047 more. Hold in shift mode first
failed by 16 ps, because the shift SDC gives inputs a minimum delay of 0
where function mode gives 40 ps. Each repair stage now also runs a hold
pass under the shift constraints.

Global routing had no overflow. The congestion map showed the crowding at
the SRAMs' pin edges (bank 0's edge at 119% of capacity), with every layer
10 to 21% used, so the adjustments were set once to M2 0.30, M3 0.25, M4 and
M5 0.15 and M6 0.10, which took the share of the die above 100% from 1.0% to
0.6%. The first detailed route left one M6 short in front of the RE
buffer, which brings 523 pins out on one 47 um edge. Soft keep-outs of 5 um
in front of every macro's pin edge cleared it.

==========================  =========  ==========  ===========
Stage (SS setup, ps)        Setup      Hold SS     Hold FF
==========================  =========  ==========  ===========
Placement, ideal clocks     -18.0      18.5        1.9
Tree, before repair         -154.5     -47.0       -29.6
Tree, repaired              +18.9      28.1        7.7
Global route, repaired      +15.2      32.2        10.4
Routed, extracted           +21.3      28.5        8.9
==========================  =========  ==========  ===========

A sign-off run of the timing and layout groups that do not need the GDS
decks (``--only slack,electrical,clocks,placement,routing``) passed all
five::

    setup +26.5 ps (SS), +246 ps (TT), +330 ps (FF)
    hold  +25.5 ps (SS), +18.0 ps (TT), +8.1 ps (FF)
    clock skew 21.7 ps, latency 314 ps, clock-pin slew 25.6 ps at TT (limit 60)
    port skew 12.6 ps (limit 30)

Not run in this record: DRC, LVS, antenna, grid, IR drop, power and the
function groups on the routed netlist.
