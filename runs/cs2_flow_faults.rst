Runs S9, T20 and CS2: the flow-control and lambda mend laid out and judged
==========================================================================

Four faults of the frozen RTL were shown at the top's ports: a marker freed
the bank that already held the next slot's matrices, the top passed an RE on
a mask bit left by the slot that had used its count four slots earlier, late
matrices of an ended slot took back the bank that the next marker had freed,
and a ring reset alone made the queued corrections run with lambda 0. The
mend is commit c3b9a3e (rules in the specification, section Flow control,
and Settings and the enable; cases in the design review record, section
Changes after the freeze). Both levels were laid out again from it.

Bench cases before and after
----------------------------

Each case runs in the top bench (run ``slot_rules``, cases ``marker_keep``,
``stale_mask`` and ``late_matrix``; run ``ring_reset``, case
``ring_lambda``). On the RTL of commit 840049a each failed:

==============  ==========================================================
Case            Failure on the RTL before the mend
==============  ==========================================================
marker_keep     92 results missing after 20,000 cycles, the oldest slot 1
                sym 1 sc 5 of instance 0
stale_mask      re_count 0xb9 where 0xb8 was expected (the RE passed at
                once), then 5 results of instance 4 missing
late_matrix     matrix_count 0x8a where 0x5d was expected, then slot 3's
                Gram stream not in after 2,273 cycles (8 of 736 beats)
ring_lambda     det_sinr and det_data wrong for the groups whose correction
                started before lambda was written again (sc 864 to 3,168)
==============  ==========================================================

On the mended RTL the partition bench passes 15 of 15 items and the top
bench 16 of 16 (12 runs, the most that the design check allows). The end of
run ``drops`` changed with the rule: the slot-0 REs sent after slot 1's
marker are now dropped at the top's head (drop_count 11, errors bit 1).
The stale_mask and late_matrix cases were seen to fail on the old RTL when
run alone (``+case=``); in the merged run the first case's failure ends the
run, so their failure after a reset between cases was not seen.

Partition S9
------------

Synthesis of the mended partition gave 49,904 cells (49,901 standard
cells, 137 more than S7), and the frozen outline was laid out unchanged.
The flow's final report read setup +21.7 ps at SS and hold +9.1 ps at FF.

Top T20
-------

On the first top of the mended RTL, global placement drew the RE port
registers up to 395 um north of their pins, and the flow ended at -47.0 ps
on ``re_data[110]`` into its pin register: the weakness that the pending row
``spine_bands`` names. Setting the pin registers at their pins after global
placement took those paths out, but the stage registers, 100 to 250 um south
of the pairs that they feed, then missed by 73.0 ps (stage 1 into
``u_part0``). Each ingress stage's registers are now spread over 140 um
centred on its pair's channel, the pin registers are set at their ports,
and both are held while global placement runs again (commit 709ef45).
Pressing each stage into a quarter of its spread instead had left 2,989
router violations after the first ECO round.

=====================  ======  ========  ========  ========  ======
Stage (SS setup, ps)   T18     T20a      T20p      T20q      T20
=====================  ======  ========  ========  ========  ======
placement              -365.6  not kept  -197.2    -141.2    -56.9
after the tree         +1.1    not kept  +16.3     +26.3     -1.8
global route           -13.2   not kept  -65.1     -24.3     -88.4
detailed route         -34.9   -42.6     -13.4     +44.9     -27.1
final, after the ECO   +6.4    -47.0     -73.0     stopped   +21.9
=====================  ======  ========  ========  ========  ======

T20a is the first top of the mended RTL, whose early reports were
overwritten. T20p set the pin registers at their ports without a second
global placement. T20q held the pin registers and each stage pressed into a
quarter of its spread through a second global placement, and stopped with
router violations in its first ECO round. T20's global route
had 39 gcell edges over the adjusted capacity, all with free tracks, and
its ECO left no router violation. Hold at FF after the flow: +5.1 ps.

Whole sign-off, CS2
-------------------

A worktree at commit 709ef45, with a build folder of its own that held S9 and
T20, ran ``make signoff FLAT_RUN_NAME=CS2 SIGNOFF_FLAGS=--record``. The
layout step found the partition up to date but rebuilt the top from its
floorplan stamp, as in run REL1; the final top was the same (setup +21.9 ps,
hold +5.1 ps in the flow). The lock check is not applicable in a worktree
outside the project's checkout; ``signoff lock`` passes in the checkout.

The partition ended SIGNOFF PASS in 811 s (28 checks passed; lock, frozen,
antenna, rebuilt, levels and record not applicable, the figures written to
``runs/signoff.csv``): setup +22.7 ps at SS, hold +9.1 ps at FF, static
drop 0.57% on VSS and 0.38% on VDD, 48.39 mW. Its mutant check caught 28 of
30 and 17 of 20 (three more proved equivalent). Three survivors are new: a
group started in a release cycle (already listed), the newest-marker
register loaded from every RE, and a correction started within the 63
cycles after a core reset; the verification document lists them.

The top's run took 4,669 s and ended SIGNOFF FAIL on the static drop
alone: 28 checks passed (design, bench 16 of 16, coverage, mutants 26 of 30
and 19 of 20, gatesim, equiv, rtl, crossings 9 of 9, placement, grid, lvs,
macros, electrical, parasitics, corners, slack 36 of 36, power, exceptions,
clocks, constrained, sdc, drc sampled, routing, levels, goals and faults),
with setup +21.8 ps at SS, hold +5.1 ps at FF and 417.12 mW::

    FAIL  ir           1 of 2 items passed, 3939 s
            fail drop/VSS: 2.3486 % (at most 2.25), 16.4 mV at clock_crossing_4 (17.766, 666.9)
    SIGNOFF FAIL mdet_top (not signed off): 28 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, record

``clock_crossing_4`` is the clock trunk's buffer into the west band at the
channel between ``u_part4`` and ``u_part5``, the height around which ingress
stage 3's registers are now spread. T18's drop was 2.13% with the stages
further south. The miss is listed as ``mdet_top:ir``. One attempt followed
(T20s, a worktree of commit 79a1bb2 with ``stage_spread`` at 200 um): the
flow ended at -6.0 ps of setup at SS (hold +5.1 ps at FF), and the drop
check run alone (``signoff run signoff/mdet_top.toml --only ir``, 1,437 s)
read 2 of 3 items passed::

    drop/VDD pass 1.2204 % (at most 2.25), 8.54 mV at clock_crossing_1 (17.766, 140.13)
    drop/VSS pass 1.5539 % (at most 2.25), 10.9 mV at clock_crossing_4 (17.118, 666.9)
    pending/* fail nothing fails under the pending row mdet_top:ir: remove the row

A check run alone had read 1.60% on T18 where its whole run read 2.13%, so
this figure does not show that T20s would pass, and its setup miss rules it
out as it stands. The flow keeps 140 um. ``runs/signoff.csv`` holds the figures of both levels from
CS2.

Own checks of the same run, all passed: floorplan checks of both levels,
scan shift through every chain of both levels (the top's in 2,409 s), SLVT
share (partition 2.64% synthesized and 4.67% placed, top 4.91% placed and
4.70% with its partitions), the four-state reset checks, the clock skew
(-33.8 to -0.1 ps at SS, -17.8 to +11.6 ps at FF, within 47 ps), flat
timing and the budget and instance tables, and the flat run's bad cases,
the new slow net among them. Flat timing CS2:

=====  ======  =========  ========
Mode   Corner  Setup WNS  Hold WNS
=====  ======  =========  ========
func   SS      +17.4      +16.5
func   FF      +226.1     +5.1
shift  SS      +3,048.6   +16.5
shift  FF      +4,014.4   +5.1
=====  ======  =========  ========

``make handoff HANDOFF_RUN=CS2`` wrote the views of S9 and T20, and the
integration guide's pin and clock tables were regenerated from them. CI
(``.ci/run``, empty build folder, empty HOME) passed 8 of 8 at commit
709ef45 while the sign-off ran.
