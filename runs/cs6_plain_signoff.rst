Run CS6: make signoff with no settings, and weak groups in the benches
======================================================================

Two changes that touch no RTL and no layout input:

* ``make signoff`` needs no settings (commit 8710ca0). It had stopped at
  once from a clean checkout because it demanded ``FLAT_RUN_NAME``. A run
  given no name is now named after the checkout's commit, and the target
  starts with ``make signoff-ready``, which checks the run name, the
  commands that its steps call and the platform folder. CI runs that check
  with no settings, and again with an empty run name, which must stop it.
* The vectors hold eight weak groups whose diagonals are 16 to 27 LSB, so
  that every ``dinv`` has its top bit set, and both benches send them: the
  partition's run ``weak_groups`` and the top's case of that name in its
  ``drops`` run (commits 917d48f and 5dd5f27). A fault that cut the
  ``dinv`` load of ``term_accum`` to bits 94 to 0 passed every earlier run;
  it fails these (verification document, section Mutation check).

Layouts
-------

The build folder was empty at the start. ``make final-part views-part``,
``make synth-top`` and ``make final-top`` rebuilt partition S11 and top
T23b from the inputs of commit d8aa670 (the RTL, constraints and flow of
379fca1) in 1,078 s, at the fixed thread counts. Their figures equal those
of the first build: 50,206 and 38,319 standard cells after synthesis;
partition final +36.7 ps setup at SS and +8.5 ps hold at FF; top final
+7.8 ps setup at SS and +5.2 ps hold at FF. No later commit changes an
input of these layouts, so they stand for commit 5dd5f27.

make signoff at 917d48f
-----------------------

A clone of commit 917d48f, beside the locked limits and sharing the build
folder, ran ``make signoff SIGNOFF_FLAGS=--record`` with no run name::

    make signoff: ready, run 917d48f
    pass layout 212 s
    SIGNOFF PASS mdet_part (exit 0) 942 s
    pass check-scan-top 2236 s
    pass flat-timing 343 s

The partition ended SIGNOFF PASS (29 checks passed, the lock check among
them; not applicable: frozen, antenna, rebuilt, levels, record): setup
+37.6 ps at SS, hold +8.5 ps at FF, 48.558 mW, drop 0.43% on VDD and
0.38% on VSS, bench 16 of 16 items with ``weak_groups``, mutants 29 of 30
and 17 of 20 with the same four survivors as CS5 (faults 8, 97, 107 and
113). Every own check passed, as in CS5: floorplan checks of
both levels, scan shift at both levels, SLVT share, four-state reset
checks, clock skew, flat timing (func SS +7.6 ps setup, +12.5 ps hold; FF
hold +5.2 ps) with the budget and instance tables, and the flat run's bad
cases.

The top's run failed its design check::

    FAIL  design       13 of 14 items passed, 59 s
            fail bench/runs: 13 runs (at most 12)

because ``weak_groups`` was a 13th top run. Every other check that had
ended by then passed (lock, size, structure, equiv, crossings, placement,
rtl, bench 17 of 17, coverage, grid, lvs, parasitics, electrical, slack,
corners, macros), and the run was stopped at 3,480 s. Commit 5dd5f27 made
``weak_groups`` the second case of the top's ``drops`` run, so the top has
12 runs again.

Top sign-off at 5dd5f27
-----------------------

The clone, brought to commit 5dd5f27, ran the top's sign-off again on
the same layouts, reading the partition's whole run above
(``signoff run signoff/mdet_top.toml -j 8 --record``, beside CI). It ended
SIGNOFF PASS in 7,925 s (30 checks passed, the lock and design checks among
them; not applicable: frozen, antenna, rebuilt, record)::

    PASS  bench        16 of 16 items passed, 4790 s
    PASS  ir           2 of 2 items passed, 6017 s
    PASS  mutants      2 of 2 items passed, 6555 s
    PASS  drc          3 of 3 items passed, 7636 s
            note: the deck ran on 497 of the die's 2484 windows; --seed draws others
    SIGNOFF PASS mdet_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

Setup +7.9 ps at SS, hold +5.2 ps at FF, 418.72 mW, drop 1.9264% on VDD and
1.844% on VSS, mutants 27 of 30 and 19 of 20 with the four survivors of
CS5. Every figure that the run wrote to ``runs/signoff.csv`` equals CS5's,
at both levels. The run took longer than CS5's 4,730 s because it ran at 8
threads beside CI. The budget and instance tables of ``doc/budgets.rst``
were written again from this flat run as CS6; they equal CS5's.

CI
--

CI (``.ci/run`` in a clone of commit 5dd5f27, empty build folder, empty
HOME) passed 9 of 9 in 3,459 s: ``signoff_ready`` 1 s, model 7 s, the
partition's function checks 429 s and the top's 3,456 s (benches with
``weak_groups``, and the mutation checks), the partition flow, its
equivalence and both early checks.
