S4: the partition signed off
============================

The layout of run R4 was judged again by ``signoff run
signoff/mdet_part.toml --record``, against the RTL of commit b149689 (the
assertions that wait for the first reset, with the same netlist bit for
bit) and without the two stale pending rows. It took 64 minutes on five
cores beside other runs::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
          note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x128
          note: the deck ran on 56 of the die's 280 windows; --seed draws others
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS mdet_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures equal those of S3 and are in ``runs/signoff.csv``: setup
+30.8 ps and hold +9.1 ps at the worst corners, 51.1 mW on the workload,
9,973 um2 of cells on a 25,630 um2 die, 407,480 um of wire, an RE interval
of 63 cycles and a latency of 130. The mutant survivors are the five that
the verification document lists with their reasons.

Not covered by this run, as its notes say: the DRC deck ran on 56 of the
280 windows of the die; the SRAMs' timing and power come from their typical
views and Liberty only; 863 of 38,370 equivalence points rest on random
cycles; ASAP7 has no antenna rules.
