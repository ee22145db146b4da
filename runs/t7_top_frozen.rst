T7: the top on its frozen RTL, whole sign-off
=============================================

Run T6 failed on the partitions' edge pins (router check and V4 spacing),
the static drop, the RTL-to-layout proof and the stitch order, and missed
setup at SS by 91.3 ps. Seven changes went in before the top was laid out
again and judged whole:

===========================================  ================================  =====================================================
Change                                       Commit                            What it gained, where it was measured
===========================================  ================================  =====================================================
Abstract gives edge pins their own metal,    dbb4729                           router markers 6,996 + 558 to 0; top V4 cuts within
cuts shown as obstructions                                                     33 nm of a partition V4: 179 to 0 (trial layout)
Hold repair mends only the missing ends      0f007db, eeb5fc9                  on T6's routed top: 429 hold buffers for 5,142, TNS
(ECO), ECO in rounds                                                           -2,275 to -667 ps; a second round -106.8 to -78.2 ps
Valid and ready pins from flops of their     b3c20be (top RTL freeze)          see below; flat spine paths -95.5 (F2) to -3.2 ps (F3)
own
Tree stage repairs setup only                6d82566                           pin registers had kept 67 to 91 ps of hold slack
                                                                               at FF; top: -68.9 to -16.5 ps (two ECO rounds)
Third ECO round                              6c9c39a                           -16.5 to -7.2 ps on the same top
M8 and M9 meshes every 8 um                  be7b0d8                           static drop 3.76% (VDD) and 4.67% (VSS) in T6,
                                                                               1.55% at worst in this run
Scan chains through the instances first      4b7f839                           equivalence proves all 3,600 macro inputs
===========================================  ================================  =====================================================

The layout of this run was made at commit 11dbb7c by ``make final-top`` in
13 minutes on four threads, and a second run from an empty folder wrote the
same DEF (sha256 933029093ef2...). The flow read, at each stage:

=========  =========  ==========  ===============
Stage      Setup SS   TNS         Hold FF
=========  =========  ==========  ===============
cts        -9.9       -9.9        -47.4 (left to the ECO)
grt        -94.3      -5,588      -88.6
eco 1      -66.6      -749        +5.3 after repair
eco 2      -84.1      -399        +5.2
eco 3      -42.8      -235        +5.2
final      -42.7      -119        +5.2 (+5.6 at SS)
=========  =========  ==========  ===============

Two placement trials were not taken. Holding the 418 Gram and RE port
registers within 30 um of the column's south end left 65 violations after
detailed routing, and within 120 um global routing failed, because 1,917
nets then had to leave the band's south end across 1,606 tracks (GRT-1285).

Sign-off
--------

``signoff run signoff/mdet_top.toml --record -j 10`` judged the layout
against the RTL of b3c20be, with the partition of R4. It took 2 h 15 min on ten cores, most of it in the DRC deck and the router's check.
The verdict::

    SIGNOFF OPEN mdet_top (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

=============  =======  ==================================================
Check          Result   Figure or cause
=============  =======  ==================================================
bench          pass     15 of 15 runs, latency 139 for all eight instances
gatesim        pass     22 of 22, synthesized and final netlists
coverage       pass     lines 99.25%, branches 98.40%
mutants        pass     both bars met
equiv          pass     6 of 6, all 3,600 macro inputs proved
rtl            pass     6 of 6
crossings      pass     9 of 9
lvs            pass     7 of 7
grid           pass     7 of 7
power          pass     436.6 mW on the workload, each instance at 51.12 mW
ir             pass     worst drop 1.55% of the supply (10.9 mV)
drc            pass     no judged marker in 533 of the die's 2,664 windows
routing        pass     6 of 6, no marker in the router's fresh check
electrical     pass     13 of 13
slack          open     setup at SS -40.2 ps (60 of 27,747 endpoints,
                        602 ps in all), hold -21.0 ps at FF, -19.5 ps at TT
                        and -13.4 ps at SS
=============  =======  ==================================================

The worst setup path is an RE input port into its port register, which sits
362 um north of its pin::

    fail setup/func/SS: -0.040156 ns (at least 0), re_data[244] to
         u_ingress_spine.u_re_port.pin_data[244]$_DFF_P_/D; 60 of 27747
         endpoints miss, by 0.6024 ns in all

Of the 60 setup misses, 46 are Gram and RE input ports, 13 are paths from
the ingress stages into the instances' RE pins (within 12.3 ps) and one is
``det_ready`` into ``u_part0`` (32.3 ps). The spine paths that T6 missed by
91.3 ps now lie within these figures.

Hold misses almost only where the partitions' results enter the egress
capture registers (1,282 of the 1,311 ends at FF)::

    fail hold/func/FF: -0.021008 ns (at least 0), u_part1/det_sinr[80] to
         u_egress_spine.g_part[1].u_capture.out_data[336]$_DFFE_PP_/D;
         1311 of 27727 endpoints miss, by 10.81 ns in all

The flow read this path at +5.7 ps. Its capture clock arrives at 441.0 ps
in the flow and at 472.8 ps at sign-off, and each buffer of the east tree
is 8 to 16% slower there: the router's timer takes the early derate on both
clock paths of a hold check, as its own message says, where the sign-off
takes the late one on the capture side, and this capture clock parts from
the partitions' clock at the root. The parasitics of the trunk net agree
within 6% between the two extractions.

Trials after the run
--------------------

The ECO stage was run again on the same routed top with the hold
uncertainty raised by 35 ps at the registers of the east tree, and judged
by ``--only slack,electrical``:

==========================  ============  ============  =============
Figure                      T7            East tree     Capture regs
==========================  ============  ============  =============
hold buffers, first round   4,543         14,796        10,438
flow setup at SS            -42.7         -27.2         -177.5
sign-off setup at SS        -40.2         -33.5         not run
sign-off hold at FF         -21.0         -0.8          not run
==========================  ============  ============  =============

Raised at every register of the east tree, hold closed but for 0.8 ps on a
path of the west tree, at the cost of 14,796 buffers and 7 ps more setup
miss (72 endpoints, 745 ps in all). Raised only at the capture registers
and the ring node, the reroute left a path at -177.5 ps in the flow. Neither
is in the flow.

After the run, one of the four mutants that survived in the top's draw got
a new stimulus at the end of the bench's ``drops`` run (slot-0 REs held at
the instances' heads once slot 2 takes their bank). With it,
``--only design,bench,gatesim,coverage,mutants`` passed on the same layout:
bench 15 of 15, gate-level 22 of 22, and 28 of 30 mutants caught over all
modules (27 in the run above), 19 of 20 in control logic. The other three
survivors change nothing at the ports, as the verification document
explains.
