Runs S10, T22 and CS4: the late-beat window on both levels
==========================================================

Commit 0cdd4b8 mends two faults of the rule that drops late Gram beats (design
review record, section Changes after the freeze): an instance now reads a
beat's count against the markers taken at its pins, and the top holds a
Gram beat while its instance lacks a marker that it needs to read the
beat's count, or after a matrix that a late drop has cut. Both levels were
laid out again on it, and a whole sign-off of both, run CS4, followed. No
ECO script or metal patch was made for the change, so none stays in the
tree.

Bench cases
-----------

Each new case was run on the RTL of commit 35551d2, before the mend, with
the new bench, and failed there:

======================================  ==================================================
Case                                    Failure before the mend
======================================  ==================================================
top ``slot_rules``, ``waiting_marker``  two count-1 results of group 36 missing (hang),
                                        instance 4 ``matrix_count`` 1 for 2
top ``slot_rules``, ``late_cut``        instance 2 ``errors`` 0x4 (beat order)
top ``slot_rules``, ``cut_waiting``     instance 2 ``errors`` 0x4, and beat 15 of group 26
                                        taken 1,809 cycles before instance 2 could take
                                        marker 1
partition ``slots``, ``slice_marker``   the count-1 result missing (hang),
                                        ``matrix_count`` 2 for 3
partition ``slots``, ``left_partial``   ``errors`` 0x4 (beat order)
======================================  ==================================================

On the mended RTL every run of both benches passes. ``cut_waiting`` also
fails with the top's hold after a cut matrix taken out of the RTL (a
scratch copy, not kept), which ``late_cut`` does not notice. The workload
figures are unchanged: symbol 37,794 cycles, correction 12,731, latency 174
at the top and 165 at the partition, RE interval 84.

Partition S10 and S10b
----------------------

The first layout of the partition (S10) took each marker into the late-beat
logic straight from the pins. It met its own timing in the flow (setup
+26.6 ps at SS, hold +8.1 ps at FF), but its SS view asked for
``re_slot`` 347 ps before the clock (``re_sym`` -38 ps), because the pin
fed the subtraction and compare of the partial-matrix rule. The top of
that layout (T22) read -34.2 ps from ``u_ingress_spine.g_stage[0]`` into
``u_part1/re_slot[0]``, and -50.1 ps in all. The marker is now registered
at the pins, so the pins feed only flops (S10b: setup +25.1 ps, hold
+9.7 ps in the flow).

Tops T22b to T22d
-----------------

T22b, the first top on S10b, kept for each instance the count of the last
marker it had taken. Global routing then stopped with 1,156 gcell edges
over capacity (392 on M3, 402 on M5, 297 on M7), at (14.8, 388.7) um in the
west band: the eight counts and their flags ran from the stages beside the
pairs back to the Gram check at the south end, beside the spines' vertical
wires. The ingress now keeps only the count of the marker sent before the
last, which is what an instance with one marker on its way has taken, and
registers each instance's take at its stage, so that eight wires reach the
check.

T22c passed global routing and ended the three ECO rounds at -23.4 ps of
setup at SS::

    Startpoint: u_core_reset_sync.second_stage_n$_DFF_P_
    Endpoint: u_egress_spine.g_stage[3].g_port.u_merge.in_ready$_SDFFE_PP0P_
                             -23.4   slack (VIOLATED)

Global placement had drawn the core reset synchronizer to (16.8, 302.1) um,
233 um south of ``rst_n``, and its reset reached the egress's last stage at
(221.7, 939.9) um through twelve buffers (about 700 ps). Each ECO round
estimated about -5 ps and read 10 to 20 ps worse after its reroute. The
placement stage now sets the synchronizer's three cells at the pin's height,
half way up the column (commit d850cf6).

=================================  ========  ========
Stage (SS setup, ps)               T22c      T22d
=================================  ========  ========
placement                          -71.9     +12.8
global route                       -262.8    -97.4
after repair on global routes      -49.8     -42.2
detailed route, extracted          -51.3     -12.2
final, after the ECO rounds        -23.4     +22.2
=================================  ========  ========

T22d ended with hold +5.2 ps at FF, 81 gcell edges over the adjusted
capacity after global routing, all with free tracks (T21: 7), and no router
violation.

Whole sign-off, CS4
-------------------

The checkout at commit d850cf6 ran ``make signoff FLAT_RUN_NAME=CS4
SIGNOFF_FLAGS=--record``. The layout step found both levels up to date.

The partition ended SIGNOFF PASS in 771 s (29 checks passed; frozen,
antenna, rebuilt, levels and record not applicable): setup +25.5 ps at SS,
hold +9.7 ps at FF, 48.207 mW, drop 0.43% on VSS and 0.42% on VDD, mutants 28 of 30 and 18 of 20 (three more
proved equivalent, one set aside). Its survivors are faults 8 (the loop of
``diag_recip``), 20 (``columns_done``), 97 (``last_pick`` in a release
cycle) and 108 (``core_lambda_ready`` stuck at 1), each listed in the
verification document. The survivor on ``newest_slot`` of CS3 is gone
with that logic.

The top ended SIGNOFF PASS in 4,607 s, 30 checks passed (frozen, antenna,
rebuilt and record not applicable)::

    PASS  ir           2 of 2 items passed, 2933 s
    PASS  mutants      2 of 2 items passed, 3262 s
    PASS  drc          3 of 3 items passed, 3750 s
            note: the deck ran on 497 of the die's 2484 windows; --seed draws others
    PASS  routing      6 of 6 items passed, 4587 s
    SIGNOFF PASS mdet_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

with setup +22.4 ps at SS, hold +5.3 ps at FF, 415.52 mW, and the drop
items (from its ``report.json``)::

    drop/VDD 2.0236 % (at most 2.25), 14.2 mV at u_egress_spine.g_stage[1].g_inner.u_merge.skid_data[13]$_DFFE_PP_ (227.745, 661.23)
    drop/VSS 1.9227 % (at most 2.25), 13.5 mV at u_ingress_spine.u_gram_port.pin_data[49]$_DFF_P_ (7.533, 2.16)

The mutation check caught 26 of 30 and 19 of 20 (one more proved
equivalent). Four survivors are those of CS3. The fifth marked every
partial matrix of ``u_part4`` as left (``held_left`` stuck at 1), which no
run saw because none read an instance's errors after an ordinary abandoned
matrix; the ``drops`` run now does (commit 49104c0), and fails with the
fault planted in a scratch copy. ``runs/signoff.csv`` holds the figures of
both levels from CS4.

Own checks of the same run: floorplan checks of both levels, scan shift
through every chain of both levels (the top's nine chains, 105,819 flops,
in 2,148 s), the four-state reset checks, the SLVT share of the top (0.57%
synthesized, 6.16% placed, 3.99% with its partitions), the clock skew
(every register within 47 ps of its instance's at SS and FF), flat timing
with the budget and instance tables, and the flat run's bad cases, all
passed. The SLVT share of the partition failed without judging the share:
its netlist reader refused the new plain name ``marker_taken$_SDFF_PP0_``
(``cannot read``). The reader was mended (commit 7d2c69d), and the check,
run again on the same layout, passed (2.71% synthesized, 4.28% placed) and
rejected both bad cases. ``make signoff`` itself therefore ended "not signed
off" on that step alone. Flat timing CS4:

=====  ======  =========  ========
Mode   Corner  Setup WNS  Hold WNS
=====  ======  =========  ========
func   SS      +0.8       +10.0
func   FF      +203.8     +5.2
shift  SS      +2,805.5   +10.0
shift  FF      +3,843.8   +5.2
=====  ======  =========  ========

The flat setup margin at SS is the output path from the Gram port's
``in_ready`` register to ``gram_ready`` (+0.8 ps, against the output budget
counted from the mean register arrival); the next are ``re_ready``
(+18.9 ps) and an ingress stage register (+22.2 ps). In CS3 flat setup read
+21.7 ps.

``make handoff HANDOFF_RUN=CS4`` wrote the views of S10b and T22d, and the
integration guide's pin and clock tables were regenerated from them. The
top's mean register arrival of ``clk`` at SS reads 797.9 ps against
611.0 ps in CS3, with a spread of 165.1 ps against 123.7 ps; that of
``ring_clk`` 583.3 ps against 418.3 ps.

CI (``.ci/run`` in a clone of commit 49104c0, empty build folder, empty
HOME) passed 8 of 8 in 2,329 s. Its top function run drew the faults of
CS4 and caught 27 of 30 and 19 of 20: the ``held_left`` fault is now caught
by ``drops``, and the other four survivors are those of CS4.
