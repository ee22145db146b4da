T6: whole sign-off of the top
=============================

The top of run T4 (trunk taps balanced on global routes, trunk nets
renamed), with the eight instances of the partition of run R4, was judged
by ``signoff run signoff/mdet_top.toml --record`` against the RTL of commit
b149689, with the top's clock and reset crossings listed. It took
2 h 46 min on six cores, most of it in the DRC deck. The verdict is
SIGNOFF FAIL, with 23 checks passed::

    SIGNOFF FAIL mdet_top (not signed off): 23 passed; failed: rtl, routing, ir, drc; open: equiv, slack.

=============  =======  ==================================================
Check          Result   Figure or cause
=============  =======  ==================================================
bench          pass     15 of 15 runs, latency 139 for all eight instances
gatesim        pass     22 of 22, synthesized and final netlists
coverage       pass     lines and branches above 90%
mutants        pass     both bars met
crossings      pass     9 of 9; the partition pins' resets on their reason
lvs            pass     7 of 7; the instances traced to their pins
power          pass     each instance counted at its own 51.12 mW
electrical     pass     13 of 13
slack          open     setup at SS -91.3 ps, 147 of 27,699 endpoints,
                        3,394 ps in all; hold met in both modes
equiv          open     u_part0's nine scan inputs, rewired by the flow
rtl            fail     the same nine inputs, and 7 of 12,066 registers
                        left undecided
ir             fail     VDD 3.76% (26.3 mV) at the centre of ``u_part0``,
                        VSS 4.67% (32.7 mV) at the die's south-west corner
routing        fail     6,996 M4 and 558 M5 end-of-line keep-out markers
                        at the instances' edge pins
drc            fail     82 markers of V4.S.1-2-3 (33 nm V4 spacing) at the
                        instances' west edge pins, in 533 of 2,664
                        windows
=============  =======  ==================================================

The worst setup path runs from ingress stage 0's RE register into
``u_part0/re_valid``::

    fail setup/func/SS: -0.091307 ns (at least 0), u_ingress_spine.g_stage[0].u_re_stage.out_data[280]$_DFFE_PP_/QN
         to u_part0/re_valid; 147 of 27699 endpoints miss, by 3.394 ns in all

The RTL-to-layout proof left seven registers undecided, three of which hold
the group that the RE head computes with a multiplication, and the top's
check compares every macro input, so ``u_part0``'s scan inputs, which come
from the top's last chain flops in the layout and from the ``scan_in``
ports in the RTL, count as differences although the partition reads them
only with ``scan_en`` high.

The IR check reads the whole grid, down to the M1 rails inside each
instance, so its figure is the sum of both levels' drops, which the
requirements bound at 3% per rail, while the top's limit is its own share
of 2.25%. Inside the instances the worst drop of each 110 um of the column
reads 3.5 to 3.8% (VDD) and 3.2 to 3.8% (VSS), and in the bands 1.0 to
2.9%. The worst VSS point is a clock buffer at (6.5, 3.8) um, below the
first bump row at y = 27 um. The partition alone drops less than its 0.75%
from its M6 pins (run S4), so most of the drop is the top's grid between
the bumps and the instances' M6 straps, and even the sum misses 3%. A
denser top grid was laid out as a trial (M7 straps every 5.4 um, M8 and M9
meshes every 20 um) and is described below.

Both layout failures sit at the instances' edge pins, where the top's
wires end on the partition's M4 pins. The partition's abstract keeps its
own metal within 0.5 um of the edges as obstructions, so the router's fresh
check sees same-net metal in the end-of-line zone of every top wire that
ends on a pin (the top's router reported none), and the abstract carries no
cuts, so the top's V4 cuts beside the west pins were placed 33 nm or less
from the partition's own. The abstract has to give the pins their own
metal, or the partition has to keep its vias and wires out of those zones.

The run's figures are in ``runs/signoff.csv``: 36,812 top cells after
synthesis, a 259,900 um2 die, 9,499 um2 of top cells, 1.50 m of top wire,
437 mW on the workload with each instance at its own 51.12 mW, a symbol of
39,463 cycles (the earlier README figure of 39,461 was out of date) and
latency 139 with a spread of 0.

Grid trial
----------

The trial ran the top's flow from the floorplan in a folder of its own,
with the M7 straps every 5.4 um instead of 10.8 and the M8 and M9 meshes
every 20 um instead of 40, and was judged by ``--only ir`` alone::

    FAIL  ir           1 of 2 items passed
          fail drop/VSS: 2.4633 % (at most 2.25), 17.2 mV at rebuffer2246 (3.564, 3.78)

==================================  ==========  ==========
Figure                              T6          Grid trial
==================================  ==========  ==========
IR drop, VDD                        3.76%       1.95%
IR drop, VSS                        4.67%       2.46%
Routed, extracted, setup SS         -80.2 ps    -248.2 ps
Final func setup at SS, WNS         -95.6 ps    -97.8 ps
Final func setup at SS, TNS         -2,275 ps   -13,252 ps
Hold at FF                          +11.4 ps    +11.0 ps
==================================  ==========  ==========

The denser grid brings VDD within the top's share, and VSS misses only at
the die's south-west corner, below the first bump row and west of the
first bump column. The straps take M7 tracks from the signals, which cost
setup before the ECO stage and left four times the total negative slack
after it. The grid change is not in the flow: it needs the corner fed and
the M7 pitch chosen against routing, in a run that is then signed off
whole.
