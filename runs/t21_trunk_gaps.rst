Runs T21 and CS3: the trunk's buffers in the straps' gaps
=========================================================

The top of run T20 failed the static drop alone, 2.35% on VSS against
2.25% at ``clock_crossing_4`` (run record "Runs S9, T20 and CS2"). This
record gives the cause, one attempt at the grid that was not taken, the
change that was taken (commit 706a442), and the whole sign-off of both
levels on it, run CS3.

The machine was new at the start, so both levels were first rebuilt from
commit 6ebed94: partition S9 and top T20 came out as before (flow: top
setup +21.9 ps at SS, hold +5.1 ps at FF), and the partition's whole
sign-off gave the same figures as CS2 (SIGNOFF PASS in 997 s, setup
+22.7 ps, hold +9.1 ps, 48.394 mW).

The drop map of T20
-------------------

The drop check of the top run alone in the checkout (``signoff run
signoff/mdet_top.toml --only ir``, 1,436 s), after the partition's whole
run, read what the whole run of CS2 had read: 2.3486% (16.44 mV) at
``clock_crossing_4`` on VSS. Its ``ir/VSS.voltage.csv`` and
``ir/VDD.voltage.csv`` show:

* The rows of the west band end at x = 18.36 um, 5.3 um east of the last
  ground strap of the regular M7 pitch (12.53 to 13.07 um); the next
  strap, 23.33 um, lies over the column and feeds no band rail. The trunk's
  buffers (BUFx12f) stood at x = 14.9 to 18.3 um, in that dead end. On the
  rail at y = 666.9 um four of them share the ground (``clock_crossing_4``
  and ``_5``, ``clock_trunk_10`` and ``clock_trunk_1_repeater_1``), and
  the drop rises by about 1 mV a um towards the rail's end, from 14.5 mV at
  the repeater (x = 15.9) to 16.4 mV at the crossings (x = 17.8).
* On VDD the worst point, 2.22%, is the east band's rail at y = 140.1 um,
  where the zone roots of zones 0 and 1 and eight of their delay buffers
  stand at x = 212.2 to 214.0 um. The east band's rows start at
  210.17 um and meet their first stacks at 217.73 (ground) and 219.33 um
  (power); east of 219.87 um they run 8.7 um to the die's edge with none.
* A rail is the M1 and M2 rails together, about 28 ohm a um by the
  platform's values (70.4 and 46.2 ohm a um at 18 nm), and is fed only at
  the via stacks under the M7 straps. In the other band the worst points
  read 1.62% on VDD (west, ``clock_crossing_3``) and 1.73% on VSS (east,
  an egress capture register).

Attempt T21g: a strap pair at each rail end (not taken)
-------------------------------------------------------

A pair of M7 straps was added at each rail end more than 4 um from the
first regular strap of either net (the west band's east end, both ends of
the east band: three pairs, with the same via stacks to the rails). Global
routing then overflowed: 1,167 gcell edges over capacity, 680 on M3 and 474
on M5, against 39 in T20, and the router stopped (GRT-0116), at (221.2,
951.9) um in the east band and beside ``u_part1`` in the west band. The
stacks to every rail take the vertical tracks of M3 and M5 under each strap
in the bands, which the spines' vertical wires need. The grid was left as
it is.

T21: the trunk in the gaps
--------------------------

The clock tree stage now sets the trunk's buffers in the gap between the two
straps of a regular M7 pair, where a stack of each net meets the rails
within a micron (commit 706a442): the root in the pair nearest the west
edge (x = 2.322 um), the taps, repeaters, part buffers, crossings and west
zone roots in the pair nearest the column (x = 13.122 um), and the east
zone roots in the east band's first pair (x = 218.322 um). The part buffers
stand two rows below their taps. Legalization left each within 1.1 um of
its place, and the delay buffers of the balance, set at their buffer's
place, lie at 12.1 to 14.0 um and 217.9 to 219.1 um.

Placement is that of T20 (the change starts at the clock tree):

================================  ========  ========
Stage (SS setup, ps)              T20       T21
================================  ========  ========
placement                         -56.9     -56.9
after the tree and its repair     -1.8      -0.7
global route                      -240.3    -145.7
after repair on global routes     -121.5    -66.2
detailed route, extracted         -27.1     +9.7
final, after the ECO              +21.9     +23.4
================================  ========  ========

Hold at FF after the flow: +5.2 ps (T20 +5.1). Global routing left 7 gcell
edges over the adjusted capacity, all with free tracks (T20: 39), and the
ECO left no router violation. The own clock skew check passes at SS and FF
(within 47 ps).

The drop check run alone on T21 in the checkout, with the partition's
whole run beside it (1,505 s), passed both nets and failed only on the
pending row that no longer covers a miss::

    FAIL  ir           2 of 3 items passed, 1505 s
            fail pending/*: nothing fails under the pending row mdet_top:ir: remove the row

Its ``report.json`` gives ``ir_drop_pct`` 1.9374 (13.56 mV). From its
voltage files, the worst VDD point is ``rebuffer13512`` at (211.086,
206.55) um, 1.94%, and the worst VSS point a Gram pin register,
``u_ingress_spine.u_gram_port.pin_data[60]`` at (8.289, 2.16) um, 1.85%.
The worst points are now ordinary cells at the rails' dead ends: the egress
band's west end at y = 206.6 um, and the Gram pin registers in the south
margin's first row. The trunk's buffers and their delay buffers read at
most 1.44% on VDD (``clock_trunk_pad_15``) and 1.22% on VSS
(``clock_crossing_0``). The row ``mdet_top:ir`` was removed from ``signoff/pending``.

Drop checks run alone in a worktree
-----------------------------------

The same check run alone in a worktree of the project read 1.20% on T21,
and earlier 1.60% on T18 and 1.55% on T20s, where the whole runs read more.
In each worktree the partition's own whole run was not found for that
partition's GDS, so the check gave each instance of ``mdet_part`` 0 W
(``ir/VSS.tcl`` of that run lists ``u_part0`` to ``u_part7`` at 0.0, and at
0.0484 W in the checkout). Those readings leave out 387 mW of the top's
417 mW and say nothing of the top's drop; only readings taken in the
checkout after the partition's whole run count, and they equal the whole
run's (T20: 2.3486% in both).

The top's layout stamps
-----------------------

``make signoff`` redid the top from its floorplan in runs REL1, CS2 and
now CS3 (19 minutes), though the layout was up to date for a direct
``make final-top``. The top's stamps hold the tool settings, read at once
when ``flow/mdet_top/top.mk`` is included, and it was included before
``OPENROAD`` was defined: the stamps held an empty value in a direct make
and ``openroad`` in the sub-makes of ``make signoff``, which inherit the
exported variable. ``OPENROAD`` is now defined first (commit 3cec22d). The
rebuilt top of CS3 equals T21 (setup +23.4 ps, hold +5.2 ps), which also
shows the flow repeating at its fixed thread counts.

Whole sign-off, CS3
-------------------

The checkout at commit 3cec22d ran ``make signoff FLAT_RUN_NAME=CS3
SIGNOFF_FLAGS=--record``. The layout step redid the top (1,146 s, see
above) and found the partition up to date.

The partition ended SIGNOFF PASS in 828 s (29 checks passed; frozen,
antenna, rebuilt, levels and record not applicable), with the figures of
CS2: setup +22.7 ps at SS, hold +9.1 ps at FF, 48.394 mW, mutants 28 of 30
and 17 of 20 with the same survivors.

The top's first whole run (4,030 s) passed 29 checks and failed ``ir`` on
the pending row alone, which the run had read at its start, before the row
was removed::

    FAIL  ir           2 of 3 items passed, 3128 s
            fail pending/*: nothing fails under the pending row mdet_top:ir: remove the row
    SIGNOFF FAIL mdet_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, record

Its drop items::

    drop/VDD pass 1.9374 % (at most 2.25), 13.6 mV at _64430_ (211.464, 206.55)
    drop/VSS pass 1.8461 % (at most 2.25), 12.9 mV at u_ingress_spine.u_gram_port.pin_data[60]$_DFF_P_ (8.289, 2.16)

(from its ``report.json``), with setup +23.7 ps at SS, hold +5.2 ps at FF,
416.99 mW, mutants 26 of 30 and 19 of 20 with the survivors of CS2, and DRC
on 497 of the 2,484 windows. The top's whole run was then made once more
with the row gone (``signoff run signoff/mdet_top.toml -j 11 --record``):

It ended SIGNOFF PASS in 4,321 s, with the same figures (setup +23.7 ps at
SS, hold +5.2 ps at FF, 416.99 mW, the same drop items, 26 of 30 and 19 of
20 mutants)::

    PASS  ir           2 of 2 items passed, 3368 s
    PASS  drc          3 of 3 items passed, 3570 s
            note: the deck ran on 497 of the die's 2484 windows; --seed draws others
    PASS  routing      6 of 6 items passed, 4296 s
    SIGNOFF PASS mdet_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

``runs/signoff.csv`` holds the figures of both levels from CS3.

Own checks of the same run, all passed: floorplan checks of both levels,
scan shift through every chain of both levels (the top's in 2,133 s), SLVT
share (partition 2.64% synthesized and 4.67% placed, top 4.91% placed and
4.70% with its partitions), the four-state reset checks, the clock skew
(-26.6 to +3.4 ps at SS, -15.0 to +16.5 ps at FF, within 47 ps), flat
timing and the budget and instance tables, and the flat run's bad cases.
Flat timing CS3:

=====  ======  =========  ========
Mode   Corner  Setup WNS  Hold WNS
=====  ======  =========  ========
func   SS      +21.7      +28.4
func   FF      +233.6     +5.2
shift  SS      +3,005.7   +28.4
shift  FF      +4,000.1   +5.2
=====  ======  =========  ========

``make handoff HANDOFF_RUN=CS3`` wrote the views of S9 and T21, and the
integration guide's pin and clock tables were regenerated from them. The
top's mean register arrival of ``clk`` at SS reads 611.0 ps against
699.5 ps in hand-off CS2, with a spread of 123.7 ps against 151.9 ps.

CI (``.ci/run`` in a clone of commit 3cec22d, empty build folder, empty
HOME) passed 8 of 8 in 1,937 s, beside the top's second whole run.

The integration guide's scan table gave the top's chain lengths as 12,822
and 12,823 flops, and 104,328 flops in all, since commit 79a1bb2; the scan
check counts 13,022, 13,023 and 105,728 on the layout of CS3, and
the guide now says so.
