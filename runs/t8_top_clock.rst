T8 to T15: the top's clock against the partitions' clock
========================================================

Flat run F3 showed the top's tree clocking the partitions' registers about
150 ps before the top's own. That skew, with the 5% derate on two long clock
paths that shared nothing below the root, explained the hold misses at the
egress capture registers and most of the setup misses into the instances.
The clock was redesigned (commit c896468, the top design document, section
Layout): a balanced trunk up the west band with a tap per instance, the
registers that exchange data with an instance hung on its tap, band trees
per zone, and delay buffers that bring each zone's mean arrival to the
partition's register arrival (its clk pin plus the clock tree path of its
view, 254 ps at SS). The own check ``make check-clock-skew`` measures each
exchanging register against its instance at SS and FF, with the bound of
47 ps that the top design document derives.

All these runs use the partition of run S6 (two columns) and the same
synthesis of the top.

T8: zones balanced on global routes
-----------------------------------

The zones were padded at the clock tree stage and again on global routes.
On the final wires the top's registers stood 23 to 54 ps (mean of each
instance) before their instances' registers at SS, and the check failed::

    u_part7 SS: registers clocked more than 47.0 ps before the instance's registers, down to -89.6 ps

FF passed. Flow figures: setup +3.6 ps after the tree, -110.2 ps on global
routes, -7.1 ps at SS after the ECO (TNS -39.2 ps), hold +5.6 ps at SS and
+3.5 ps at FF. A whole sign-off run of this layout was started, and was
lost with the machine before it ended; its first 14 checks had passed. It is
not counted.

T9: zones padded once more on extracted wires
---------------------------------------------

The first ECO round pads the zones again from the extracted wires of the
routed top, at SS (36 delay buffers, commit c896468, with their supplies
joined in 2a8294e). The same layout was built twice, in two sessions, and
came out identical. SS now passed (-40.2 to +40.4 ps), but FF failed::

    FAIL u_part3 FF: 204 of 805 registers clocked more than 47.0 ps after the instance's registers, up to +49.7 ps
    FAIL u_part4 FF: 373 of 805 registers clocked more than 47.0 ps after the instance's registers, up to +56.6 ps

At every instance the mean skew is 9 to 19 ps later at FF than at SS. A
session at FF alone (run T11's first ECO round) shows where: the east band's
zones, whose roots are fed over the column, stood 28 to 42 ps before their
instance's registers at SS and 8 to 21 ps after them at FF, while the west
zones kept the same sign at both corners. The round had also taken a delay
buffer as 20 ps where it measures 27.3 ps at SS, so it put four buffers
where three were due. Setup after the ECO was -24.9 ps at SS (TNS -89.4 ps, 8 endpoints), the
worst a Gram stage-to-stage path across two zones::

    Startpoint: u_ingress_spine.g_stage[1].u_gram_stage.out_data[130]$_DFFE_PP_
    Endpoint: u_ingress_spine.g_stage[2].u_gram_stage.out_data[23]$_DFFE_PP_
      889.5 launch clock (zone 2), 790.2 capture clock (zone 4, early derate)
      five hold buffers on the D input, about 120 ps
                             -24.9   slack (VIOLATED)

Each ECO round had reported setup met after its repair, and each reroute
took it back (the round's summaries, SS)::

    round 1   routed -68.7   repaired  -0.4
    round 2   routed -56.0   repaired -17.1
    round 3   routed -72.4   repaired  +4.4     final -24.9

The repair times its new and changed nets without wires until they are
routed, so its estimate was 29 to 55 ps better than the extracted wires
that followed.

T10: the ECO keeps a setup margin
---------------------------------

Both repairs in each ECO round now keep 25 ps of setup slack (commit
7e77477), so hold repair no longer spends the slack that the reroute will
take. Two builds, one in a folder of its own, wrote the same DEF.

==========================  ==========  ==========  ==========
Figure (flow, ps)           T8          T9          T10
==========================  ==========  ==========  ==========
ECO round 1, routed, SS     not kept    -68.7       -68.7
ECO round 2, routed, SS     not kept    -56.0       -45.2
ECO round 3, routed, SS     not kept    -72.4       -6.7
Final setup SS, WNS         -7.1        -24.9       +10.5
Final setup SS, TNS         -39.2       -89.4       0
Final hold SS               +5.6        +11.2       +6.1
Final hold FF               +3.5        +3.8        +2.4
Skew check SS               fail -89.6  pass        pass
Skew check FF               pass        fail +56.6  fail +53.0
==========================  ==========  ==========  ==========

The skew check on T10 fails at FF at the same two instances as T9 (+50.9 ps
at ``u_part3``, +53.0 ps at ``u_part4``, at the egress capture registers).
A whole sign-off run of T10 was started and stopped after 14 checks had
passed, when T11 replaced it.

T11: zones padded against both corners
--------------------------------------

The first ECO round now reads the arrivals at FF from a session with that
corner alone, measures the delay buffer at both corners from those in the
trunk (27.3 ps at SS, 13.2 ps at FF), and puts ahead of each branch the
number of buffers that leaves the larger of its two gaps smallest (commit
356654a). It put in 23 buffers where T9 put 36. Flow figures: setup
+10.3 ps at SS, hold +5.3 ps at SS and +5.0 ps at FF. The skew check passes
at FF and misses at SS by 0.7 ps::

    FAIL u_part7 SS: 20 of 804 registers clocked more than 47.0 ps before the instance's registers, down to -47.7 ps
    PASS clock skew FF: every register within 47 ps of its instance's registers

===============  =================  =================  =================  =================
Instance         T10 SS min / max   T10 FF min / max   T11 SS min / max   T11 FF min / max
===============  =================  =================  =================  =================
``u_part0``      -9.7 / +14.0       -2.3 / +25.7       -30.9 / -8.4       -13.5 / +15.0
``u_part3``      -39.2 / +38.0      -28.5 / +50.9      -18.6 / -7.7       -16.9 / +26.9
``u_part4``      -23.1 / +35.8      -17.5 / +53.0      -23.5 / +18.8      -17.6 / +45.7
``u_part7``      -4.9 / +13.6       +2.4 / +26.4       -47.7 / +13.5      -4.7 / +12.6
===============  =================  =================  =================  =================

The exchanging registers of one instance spread over up to 61 ps at one
corner, against a window of 94 ps, so the zone means that the round
balances leave little room. A trial that counted the buffers from the
exchanging registers' own skews instead of the zone means chose the same
buffers in the first round. Its prediction for ``u_part7``'s east zone
(28.9 ps at worst) was 19 ps better than what the final wires gave, because
the later rounds move and reroute the trunk's new buffers. A trial (T12)
repeated the pass in the second ECO round, on that round's wires. By then
``u_part4``'s east zone stood 52 ps after its instance at FF, so the pass
padded the partition branches of ``u_part3`` and ``u_part4`` and then 11
buffers ahead of seven taps to align the zones, which lengthens every
clock path by up to 60 ps. It was stopped in that round and is not in the
flow. The skew item stays open with T8, T9 and T11 as its attempts.

T12: the reset wire bounded into the instances (trial, not taken)
-----------------------------------------------------------------

Flat run F5 on the top of T11 misses setup only on ``rst_n`` into
``u_part0`` (-27.7 ps at SS), where the top's own timing had some 150 ps to
spare. The partition's view gives ``rst_n`` a setup time of about -155 ps,
because it folds the partition's clock insertion into the check, and the
top's bound on the pin leaves clock latency out. A trial SDC bounded the
top's part of each reset path by the period less the view's insertion
(254 ps on ``clk``, 128 ps on ``ring_clk``), for the top alone. The router
then buffered ``rst_n`` to ``u_part0`` in 535 ps instead of 833 ps, which
leaves the flat path about 250 ps, but the changed layout missed setup
elsewhere::

    final func SS   setup wns     -6.0 tns      -10.2  hold wns     6.8
    Startpoint: u_core_reset_sync.second_stage_n$_DFF_P_
    Endpoint: u_ingress_spine.g_stage[3].gram_valid_odd$_SDFF_PP0_

The worst path is the top's own synchronous reset, from its synchronizer in
zone 2 through about 700 ps of buffers to a stage register in zone 6, and
the last ECO round could not repair it past +20.8 ps before the reroute. A
last round that kept 35 ps instead of 25 ended at -16.0 ps. Neither was
taken. The reset bound stays the known fix of the flat miss, to be taken
with a layout that also shortens the top's reset net.

T13: a buffer and wide wires for each column crossing
-----------------------------------------------------

The sign-off run of T11 (run record T11 and T13 sign-off) failed on slew at
the inputs of the east zone roots and of the delay buffers ahead of them
(up to 360 ps at SS against 320 ps), and missed hold at FF by 7.9 ps at the
egress capture registers, where the flow had read +5.0 ps. Both come from
the wire that feeds each east zone root from its tap. It can cross the
column only in a channel, where M6 is free, so the router took it up the
west band to the nearest channel and back down the east band, about 330 um
for ``u_part2``'s zone, and at FF the wire took 150 ps of the capture
clock's path. The sign-off's extraction reads such a wire some 9% heavier
than the router's, which is the difference in hold.

Each crossing now has a buffer of its own beside the trunk, at the height
of the channel nearest its tap, with the east root level with it, and the
crossing net has wires of twice the width and spacing (commit 0d76e26). The
ECO's design repair keeps a 15% slew margin. A first trial with the buffer
beside the tap and the wide wires alone (the crossing still ran to the
channel and back) gave setup +25.3 ps and a slew of 321 ps at one crossing;
at the channel's height the crossing is straight.

==========================  ==========  ==========
Figure (flow, ps)           T11         T13
==========================  ==========  ==========
Global route, setup SS      -94.4       -48.9
ECO round 1, routed, SS     -68.7       -16.9
ECO round 2, routed, SS     -30.2       -7.2
ECO round 3, routed, SS     -6.0        +10.5
Final setup SS, WNS         +10.3       +23.8
Final hold SS               +5.3        +5.8
Final hold FF               +5.0        +5.1
Slew over the limit         1 pin       none
Delay buffers, ECO round 1  23          18
Skew check SS               -47.7 fail  -28.3 to +7.0, pass
Skew check FF               pass        -23.4 to +15.2, pass
Instance register arrival   846 to 862  807 to 819 (SS)
==========================  ==========  ==========

The clock skew check now passes at both corners, and the insertion is about
45 ps shorter, because the east zones need fewer delay buffers once their
feed is no longer the slowest branch.

Flat run F6 on T13 met every path but ``rst_n`` into ``u_part0``
(-33.9 ps at SS, 2 ends), and hold at SS and FF.

T14: the reset bound of T12 on the clock of T13
-----------------------------------------------

The reset bound of the T12 trial went into the top's SDC (commit acb2268)
with the clock of T13. This time the ECO converged::

    round 1   routed -97.8   repaired +24.9
    round 2   routed -17.9   repaired +25.3
    round 3   routed  -2.3   repaired +24.9     final +17.0

==========================  ==========  ==========
Figure (flow, ps)           T13         T14
==========================  ==========  ==========
Final setup SS, WNS         +23.8       +17.0
Final hold SS               +5.8        +6.7
Final hold FF               +5.1        +5.1
Slew over the limit         none        none
Delay buffers, ECO round 1  18          15
Skew check SS               pass        -28.3 to +9.1, pass
Skew check FF               pass        -22.9 to +11.6, pass
Flat setup SS (run)         -33.9 (F6)  +12.2 (F7)
Flat hold SS / FF (run)     +5.8 / +5.1 +6.7 / +5.1
==========================  ==========  ==========

In F7 the reset path into ``u_part0`` meets its bound with 142.3 ps, the
worst setup path is inside the instances (+12.2 ps, as in the partition's
own run), and hold is met at SS and FF in both modes. T14 is the top that
goes to sign-off.

T15: hold repaired to 20 ps in the ECO (trial, not taken)
---------------------------------------------------------

The whole sign-off of T14 (run record T11 and T13 sign-off) missed hold at
FF by 11.9 ps at 197 endpoints where the router had read +5.1 ps, and setup
at one RE port register by 4.3 ps where it had read +17.0 ps. A trial
repaired hold in every ECO round to 20 ps instead of 5. The router then
read hold at FF +20.1 ps, but the last round's reroute took setup to
-25.8 ps at SS (TNS -129.4 ps), on paths from a Gram stage's ``in_ready``
to the data enables of the stage before it, across two zones, which had
taken the new hold buffers::

    round 3   routed  -8.4   repaired +24.8     final -25.8
    Startpoint: u_ingress_spine.g_stage[2].u_gram_stage.in_ready$_SDFFE_PP0P_
    Endpoint: u_ingress_spine.g_stage[1].u_gram_stage.out_data[72]$_DFFE_PP_

It was not taken, and T14 stays the final top.
