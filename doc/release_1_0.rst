Manul-DET release 1.0
=====================

Release 1.0 is the design at commit 3b1c65f: the partition's RTL frozen at
40b2ce6 with two MAC columns, the top's RTL frozen at b3c20be, and the flow,
constraints and sign-off configuration of that commit. Its release run,
REL1, rebuilt both levels from a clean checkout with an empty build folder
(run record REL1).

Contents
--------

* RTL of both levels, the two self-checking testbenches, the bit-true model
  and its vectors.
* Constraints of both levels in function and shift mode, the layout flow
  from synthesis to GDS, and the sign-off configuration of each level.
* The hand-off of run REL1 (``make handoff HANDOFF_RUN=REL1``): GDS of the
  partition and of the top with its eight partitions merged, LEF abstracts,
  Liberty views at SS, TT and FF, netlists with and without power pins,
  SPEF, and SDC of each mode, listed with their checksums in its
  ``MANIFEST``. None of these files is committed, and ``make handoff``
  rebuilds them.
* The integration guide, the budget table and the timing summary of each
  of the eight instances (budgets document, flat run REL1).

State
-----

The partition is signed off: its whole run and its release run in REL1
end SIGNOFF PASS. The top is not: its whole run and its release run in REL1 pass every check but
the static drop, 2.52% of the supply against 2.25%, and end SIGNOFF FAIL. Every own check passes, and
flat timing of both levels meets setup and hold at SS and FF in both modes.

Open at 1.0, each with its figure, cause and attempts in ``signoff/pending``:

* the top's static drop, 2.52% against 2.25%, at a clock zone root placed
  east of the last M7 strap pair (``mdet_top:ir``);
* the port registers are not held at their pins (``spine_bands``);
* the single rebudget of the partition's port budgets was not taken
  (``rebudget``).

The SRAMs' timing and power rest on the kit's typical-only views, DRC was
run on sampled windows, and the kit has no antenna rules, as the
integration guide says in section Estimates and open items.
