REL1: the release run of 1.0
============================

The release run rebuilt both levels from a clean clone of the repository
with an empty build folder, ran ``make signoff`` (both levels to GDS, the
sign-off command on each level, every own check), the sign-off command with
``--release`` on each level, and ``make handoff``. It ran at commit 3b1c65f
(flow 2acd5bf, partition RTL 40b2ce6, top RTL b3c20be). The layouts it
built are those of runs S7 and T16: the top's final DEF was byte for byte
T16's.

Two starts came before it. The first, at commit f8ef725, stopped in minutes:
``make signoff`` did not synthesize the top before its layout, and the
sign-off command refuses ``--release`` together with ``--record`` ("CI and
releases compare figures with the record; write it in a run of your own").
Both were fixed in commit 3b1c65f, which runs the top's synthesis and takes
sign-off options for each level. The second start was stopped and its build
folder emptied after four minutes, because the first start's own checks
were still running into the same folder. The run recorded here then began
from an empty folder.

The checkout later moved to commit f0b844d, to build the top again after the
trial T17 below, and to 5c58a89 for the hand-off. Those commits changed
only the top's clock tree script (added and reverted) and the hand-off
script, so neither the partition, the top's final layout nor the sign-off
configuration changed under the release runs.

make signoff
------------

``make signoff SIGNOFF_FLAGS_mdet_top=--record FLAT_RUN_NAME=REL1`` took
112 minutes (6,723 s) on the machine's 15 cores. The layouts took 26
minutes, the partition's sign-off 21 minutes at 10 cores, and the top's 65
minutes at 11 cores after it, while the own checks ran beside them at 3 or
4 threads. Its summary, one line a step::

    pass layout 1552 s
    SIGNOFF PASS mdet_part (exit 0) 1276 s
    SIGNOFF FAIL mdet_top (exit 1) 3894 s
    pass check-floorplan-part 6 s
    pass check-top-floorplan 4 s
    pass check-scan-part 407 s
    pass check-scan-top 2743 s
    pass check-vt-part 3 s
    pass check-vt-top 3 s
    pass check-reset-part 1 s
    pass check-reset-top 1 s
    pass check-clock-skew 27 s
    pass flat-timing 547 s
    pass budget-table 1 s
    pass instance-table 0 s
    pass flat-bad 19 s

The top failed one check; 29 passed and 4 did not apply::

    FAIL  ir           1 of 2 items passed, 2984 s
          fail drop/VDD: 2.5231 % (at most 2.25), 17.7 mV at clkbuf_0_clock_zone_4_east_out (227.934, 634.23)
    SIGNOFF FAIL mdet_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, record

Every other check of the top passed, timing among them (setup +12.3 ps,
hold +5.1 ps, in every mode at SS, TT and FF), with DRC in 497 of the die's
2,484 windows, routing, LVS, power, the benches, coverage and mutants. Its
figures were written to ``runs/signoff.csv`` (``--record``). The partition
passed every check, and its figures equalled the record of S6.

The static drop
---------------

The drop is at the root buffer of ``u_part4``'s east zone tree, which the
tree builder placed at the die's east edge. The last pair of M7 straps
stands 10.5 um inside that edge, so the rails east of it are fed from one
side only. The sign-off's voltage map shows the same for every zone root:

==============================  ===============  ====================
Zone roots (BUFx12f)            x (um)           Drop (% of 0.70 V)
==============================  ===============  ====================
east, at the edge (zones 2, 4)  227.9            2.33, 2.52
east, inside the band (5)       211.8 to 220.2   1.16 to 1.59
west, by the first strap (8)    0.6 to 16.7      0.66 to 1.06
==============================  ===============  ====================

Run T14, with the same floorplan and grid, had its worst drop at the root
of zone 7 east at the edge (2.07%). Where the tree builder puts a root is
therefore what decides the check. Two fixes were tried after the release
run:

* T17 moved every zone root between the first and the last strap right
  after the tree was built (commit b9e5934). The tree changed, and the ECO
  stage no longer converged: the final report read setup -9.7 ps at SS, on
  ``u_part0``'s ``re_ready`` into an RE stage register, a path that had
  taken three hold buffers from the shift-mode hold repair of the second
  round. It was reverted (commit f0b844d) and not signed off.
* T18 moved only the roots east of the last strap pair (five of them) just
  inside it, in the ECO's first round on the routed top, ahead of the zone
  pads (commit c6fcecc), so that the tree stays as it was built. The three
  rounds converged: the final report reads setup +6.4 ps at SS and hold
  +5.2 ps at FF. The sign-off's checks run alone (``--only ir,slack -j 2``)
  read::

      PASS  slack        36 of 36 items passed, 906 s
      PASS  ir           2 of 2 items passed, 1404 s
      figures: period_ns=0.904 setup_slack_ns=0.009431 hold_slack_ns=0.005183

  with a drop of 1.60% (11.2 mV). The own clock-skew check passes on it
  (-28.6 to +11.8 ps at SS, -25.0 to +20.1 ps at FF) and rejects its bad
  case. A whole sign-off run of T18 (``-j 14``, 46 minutes) was then made
  in a trial worktree whose partition folder linked to the main build's:
  28 checks passed, the drop (``ir``), timing, DRC in the sampled windows,
  routing, LVS and power among them. It failed ``levels`` ("no run of its
  own has judged this GDS", since the partition's run had been copied in
  from the release build) and, for the same reason, ``record`` (power
  29.8 mW without the partitions' own 48.25 mW each). T18 therefore has no
  whole sign-off of its own yet, nor a release run; the committed flow now
  builds it.

The miss of REL1 stays in ``signoff/pending`` as the row ``mdet_top:ir``,
with both attempts.

Release runs
------------

``signoff run signoff/mdet_part.toml --release -j 2 --out
build/signoff_release/mdet_part`` ran beside the top's whole run and took 75
minutes (4,513 s). It planted the partition's five faults of its own checks
(``faults``, 5 of 5 caught) and ended::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mdet_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``signoff run signoff/mdet_top.toml --release -j 11 --out
build/signoff_release/mdet_top`` ran on the same top, built again from its
clock tree stage after the trial T17 had been reverted (its final DEF
equal, byte for byte, to the first build's), and its figures were compared
with those that the whole run had recorded. It took 74
minutes (4,420 s), planted the top's eight faults (8 of 8 caught, the
seven of its own checks among them), matched the record (21 of 21 items),
and ended::

    FAIL  ir           1 of 2 items passed, 1542 s
          fail drop/VDD: 2.5231 % (at most 2.25), 17.7 mV at clkbuf_0_clock_zone_4_east_out (227.934, 634.23)
    PASS  faults       8 of 8 items passed, 1633 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL mdet_top (not signed off): 30 passed; failed: ir; not applicable: frozen, antenna, rebuilt

Release 1.0 is therefore signed off at the partition and not at the top,
whose one miss is the static drop. The README's figures are this run's.

Hand-off
--------

The first ``make handoff HANDOFF_RUN=REL1`` wrote every view and then
refused its own folder, since the open extractor's log stood beside each
SPEF and the manifest lists every file (``FAIL unexpected
spef/mdet_part.extract.log``, no manifest written). With the log moved to
the work folder (commit 5c58a89) it took 172 seconds and wrote the
manifest: 23 files, 706 MB. Both SPEF files and the top's netlist equal the
final stage's, apart from the SPEF's date line. The manifest records commit
5c58a89 with a working tree that differs from it, because the release
run's own ``--record`` and budget tables had rewritten ``runs/signoff.csv``
and ``doc/budgets.rst``. ``make integration-tables HANDOFF_RUN=REL1`` then
rewrote the pin and clock tables of the integration guide, and rejected its
bad case.

What was not run or not covered
-------------------------------

The sign-off runs sample DRC (50 of the partition's 247 windows, 497 of the
top's 2,484), take the SRAMs' typical views for every corner, and check no
antennas, since the kit has none. After ``make final-top`` restarted the
top from its floorplan for T17, the floorplan stage's stamp in the release
build was found to differ from the one the layout had been built with,
although no input of that stage had changed; the cause was not found. The
rebuilt T16 was compared with the first by its final DEF.
