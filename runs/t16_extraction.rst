T16 and F8: the flow's extraction read as the sign-off's
========================================================

Run T14 ended its whole sign-off with setup -4.3 ps at SS and hold -11.9 ps
at FF, where the flow's final report had read +17.0 and +5.1 ps. The record
of T11 and T14 put the gap down to the sign-off's extraction reading the long
clock and port wires heavier. This record finds the cause, fixes it in the
flow, and gives the top that the fixed flow built (T16), with its partition
(S7) and the flat run of both (F8).

Diagnosis on T14
----------------

T14's final database was timed in one session of the router (both corners
loaded, the top's SDC, the partition's views) with five sets of parasitics.
Worst slacks in ps, function mode:

==========================================================  ============  ==========
Parasitics                                                  Setup at SS   Hold at FF
==========================================================  ============  ==========
router's extraction, read once (the flow as it was)         +17.0         +5.1
router's extraction, read once for each corner              +17.0         +5.1
router's extraction with the cut layers' resistance set     +17.0         +5.1
open extractor, same rules, vias without resistance         +8.8          -8.0
open extractor, platform's via resistances                  -6.7          -11.9
the sign-off's own SPEF of T14                              -6.7          -11.9
==========================================================  ============  ==========

The router's SPEF was byte for byte the same with and without the cut layers'
resistance, so its extractor gives vias none. The open extractor (OpenROAD's,
run from the router's DEF with the same rules file) reads vias at the
resistances that the platform's RC settings give (17.2 ohm a cut on V1 to V3,
11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8), and with them its SPEF had
the size of the sign-off's to the byte and gave the same slacks. On the first
3,000 nets the router's SPEF had 11% more capacitance and 1.8% less
resistance than the open extractor's.

The ECO stage had been closing against the lighter figures, so each margin
that it kept (25 ps of setup, 5 ps of hold) was partly spent before sign-off.

Fix (commit 2acd5bf)
--------------------

Every extraction of the flow (route, ECO and final stages of both levels,
and the hand-off SPEF) writes a DEF of the database and runs
``flow/extract.tcl`` in the open tool with the LEFs that the session read, the
platform's rules file and the via resistances read from the platform's RC
settings. A session with two corners reads the SPEF once for each corner.
The flow's repairs, margins and stages are unchanged. The bad cases of two
own checks that edit a SPEF were rewritten for the open extractor's format
(commit 7169e4d): its resistor lines end in a space, and its name map numbers
the ports first.

S7: the partition
-----------------

The partition has no repair after its first extraction, so its layout is that
of S6. Its final report now reads setup +18.6 ps at SS and hold +7.0 ps at FF
(S6: +12.2 and +8.9 by the router's extraction, +22.7 and +7.0 at sign-off).
Its timing views, written from the new SPEF, changed, and so the top was
rebuilt from its floorplan. A sign-off run of the partition's timing checks
alone (``--only slack,clocks,electrical``) passed slack (36 of 36) and
electrical (13 of 13); the clocks check was stopped unfinished, since the
release run judges it on this layout.

T16: the top
------------

``make final-top`` took 19.6 minutes. The ECO stage's three rounds now saw
what the sign-off sees (flow reports, worst slack in ps, function mode):

=====  =====================  ======================  ===========================
Round  Routed (SS setup, FF   Repaired (SS setup, FF  Changed cells, touched nets
       hold)                  hold)
=====  =====================  ======================  ===========================
1      -34.9, -46.6           +25.2, +5.2             4,060, 6,063 (17 zone pads)
2      -8.0, -3.4             +24.6, +5.1             138, 295
3      -6.2, +3.2             +15.0, +5.1             64, 171
=====  =====================  ======================  ===========================

Each reroute still took 20 to 30 ps of setup from the worst input path
(``re_data[121]`` into ``u_ingress_spine.u_re_port.pin_data[121]``), whose
register is not at its pin (pending row ``spine_bands``). The final report:

=====  ======  =========  ========
Mode   Corner  Setup ps   Hold ps
=====  ======  =========  ========
func   SS      +8.3       +10.2
func   FF      +167.8     +5.1
shift  SS      +3464.8    +10.2
shift  FF      +4175.7    +5.1
=====  ======  =========  ========

The router left no violation. The sign-off's timing checks alone
(``signoff run signoff/mdet_top.toml --only slack,electrical -j 6``, 14
minutes) then read::

    PASS  electrical   13 of 13 items passed
    FAIL  slack        36 of 37 items passed, 858 s
          fail pending/*: nothing fails under the pending row mdet_top:slack: remove the row
    figures: period_ns=0.904 setup_slack_ns=0.012262 hold_slack_ns=0.00514

that is setup +12.3 ps and hold +5.1 ps at sign-off, against +8.3 and +5.1 by
the flow: the two now agree within 4 ps. The row ``mdet_top:slack`` was
removed (commit f8ef725).

The own clock-skew check on T16 passes at both corners (skew of the spine
registers against their instance's registers: -34.6 to +12.8 ps at SS, -27.9
to +20.5 ps at FF, bound 47 ps) and rejects its bad case at both.

F8: flat timing of T16 with S7
------------------------------

``make flat-timing FLAT_DIR=build/flat_f8`` (both netlists, both SPEFs from
the open extractor) met every path at SS and FF in both modes:

=====  ======  =========  ========
Mode   Corner  Setup ps   Hold ps
=====  ======  =========  ========
func   SS      +8.3       +10.2
func   FF      +167.4     +5.1
shift  SS      +3464.8    +10.2
shift  FF      +4175.7    +5.1
=====  ======  =========  ========

Inside the instances the worst slacks are +18.6 ps (setup, SS) and +7.0 ps
(hold, FF), as the partition alone reads; entering and leaving them the
worst are +24.6 and +12.3 ps (setup, ``u_part0``) and +14.1 and +11.9 ps
(hold). ``make flat-bad`` rejected all four of its cases. The budget table
of F8 proposes input budgets of 585 ps (Gram) and 675 ps (RE) against
220 ps, which would leave the partition's side of those paths -182 to
-293 ps; the rebudget stays untaken (pending row ``rebudget``).
