Runs S11, T23 and CS5: the slot window read at the pins
=======================================================

Commit 379fca1 mends the reading of a Gram beat's 2-bit slot count (design
review record, section Changes after the freeze). An instance read a beat
against its current count, the last marker it had released, while the
window of four slots is counted at its pins. With markers of two counts
waiting in its RE input, a matrix two counts ahead of the pins had the
bits of the current count, went into the current slot's bank, and was
freed with that slot by the next release, so its REs waited for ever.

An instance now keeps the count at its pins and its current count as
9-bit sums of the markers' spans, and each beat takes along the pins' count
from its transfer. A beat four or more counts past the current count waits
until releases bring it within three, and a beat of a slot before the
current count is dropped. That reading holds only if no marker passes a
beat on its way to the instance, so the top's ingress now holds a marker
while a Gram beat that the marker would leave two or more counts behind is
at the Gram check or on its way to its pair. Both levels were laid out
again on it, and a whole sign-off of both, run CS5, followed. No ECO script
or metal patch was made for the change, so none stays in the tree.

Bench cases
-----------

Each new case was run on the RTL of commit ecfb85e, before the mend, with
the new bench:

==========================================  ==================================================
Case                                        Before the mend
==========================================  ==================================================
top ``slot_rules``, ``lagging_pins``        the two count-3 results of group 16 missing
                                            (hang), instance 0 ``re_count`` 24 for 26
partition ``slots``, ``lagging_pins``       the count-3 result of group 39 missing (hang)
partition ``slots``, ``late_bank``          ``errors`` 0x4 (beat order): the late beat took
                                            bank 1 under count 1 once it was freed
==========================================  ==================================================

The first version of the partition's mend read the beat against the pins'
count when the beat left its holding register, not at its transfer. A
probe (not kept) then hung with every beat inside the window: a beat that
waited for its bank was read against two markers taken after it. The
pins' count now travels with the beat through the input slice.

The partition's ``slots`` and ``backpressure`` runs sent Gram beats two
counts behind a marker at the pins, outside the window that the
specification gives, and the old reading, against the current count,
accepted them. With the new reading both runs hung (``slots``: 114 Gram
beats not taken, a slot-2 beat sent after marker 0 read as two counts ahead
of it; ``backpressure``: 180 Gram beats not taken). Their markers now wait until the beats that they would leave two
counts behind are taken, and both pass. On the mended RTL every run of both
benches passes.

Top T23 and T23b
----------------

The first top on the mended RTL (T23) counted the Gram beats on their way
by slot count, with each pair's stage sending back a take flag and the
taken beat's count, twelve wires from the pairs to the check at the south
end. Global routing ended with 49 gcell edges over capacity beyond the
reserved tracks, and the ingress's paths read -224.9 ps at SS after repair
on the global routes (placement -107.4 ps). The ingress now keeps, for each
pair, the counts of its beats on their way in the order they passed the
check and retires the oldest on each take, so one wire a pair comes back,
registered at the pair's stage.

=================================  ========  ========  ========
Stage (SS setup, ps)               T22d      T23       T23b
=================================  ========  ========  ========
placement                          +12.8     -107.4    -40.7
after repair on global routes      -42.2     -224.9    -86.3
detailed route, extracted          -12.2     not run   -12.7
final, after the ECO rounds        +22.2     not run   +7.8
=================================  ========  ========  ========

T23b ended with hold +5.2 ps at FF, 69 gcell edges over the adjusted
capacity after global routing, all with free tracks (T22d: 81), and no
router violation. The partition S11 ended at +36.7 ps of setup at SS and
+8.5 ps of hold at FF in the flow (S10b: +25.1 and +9.7 ps). Synthesis
gave 50,209 cells for the partition and 38,327 for the top (CS4: 49,940
and 37,138).

Whole sign-off, CS5
-------------------

A clone of commit 379fca1, whose build folder was the one that held S11
and T23b, ran ``make signoff FLAT_RUN_NAME=CS5 SIGNOFF_FLAGS=--record``.
The layout step found both levels up to date (it streamed the GDS and drew
the pictures again, 206 s). In the clone the lock check had no locked
limits beside it to compare and reads not applicable at both levels; the
limits in ``signoff/`` are unchanged since CS4, whose lock check passed.

The partition ended SIGNOFF PASS in 746 s (28 checks passed): setup
+37.6 ps at SS, hold +8.5 ps at FF, 48.558 mW, drop 0.43% on VDD and 0.38%
on VSS, mutants 29 of 30 and 17 of 20. Its survivors are faults 8
(``diag_recip``'s ``done``), 97 (``last_pick`` in a release cycle), 107
(``core_lambda_ready`` stuck at 1) and 113 (``v_write`` of
``group_correction`` set in place of cleared at line 650), the last a new
draw that no bench case reaches yet.

The top ended SIGNOFF PASS in 4,730 s::

    PASS  mutants      2 of 2 items passed, 3196 s
    PASS  ir           2 of 2 items passed, 3889 s
    PASS  drc          3 of 3 items passed, 3936 s
            note: the deck ran on 497 of the die's 2484 windows; --seed draws others
    PASS  routing      6 of 6 items passed, 4710 s

with setup +7.9 ps at SS, hold +5.2 ps at FF, 418.72 mW, and the drop
items::

    drop/VDD 1.9264 % (at most 2.25), 13.5 mV at clkbuf_0_clock_zone_3_east_out (211.032, 465.21)
    drop/VSS 1.844 % (at most 2.25), 12.9 mV at clkbuf_leaf_97_clock_zone_0_west_out (6.804, 1.08)

The mutation check caught 27 of 30 and 19 of 20; its survivors are four
of CS4's (``series_ctrl``'s owner compare, ``diag_recip`` bit 13, the ring
reset's ``scan_mode_n`` in ``u_part0`` and ``FINAL_SINR_WAIT``).

Every own check of the run passed: floorplan checks, scan shift through
every chain of both levels (the top's nine chains, 106,431 flops), the
four-state reset checks, the SLVT share (partition 2.62% synthesized and
4.17% placed, top 0.64%, 3.88% with its partitions, 6.04% placed), clock
skew within 47 ps at SS and FF, flat timing with the budget and instance
tables, and the flat run's bad cases. ``make signoff`` ended "both levels
SIGNOFF PASS and every own check passed". Flat timing CS5:

=====  ======  =========  ========
Mode   Corner  Setup WNS  Hold WNS
=====  ======  =========  ========
func   SS      +7.6       +12.5
func   FF      +204.9     +5.2
shift  SS      +3,167.9   +12.5
shift  FF      +4,090.8   +5.2
=====  ======  =========  ========

The case ``overtaken_beat`` (commit bad7f67) came after the clone was
made, so the sign-off's bench ran without it. CI (``.ci/run`` in a clone
of commit bad7f67, empty build folder, empty HOME) passed 8 of 8, its top
function step (bench with that case, and the mutation check) in 3,100 s.
