S5: the partition at two columns
================================

The RTL of commit 40b2ce6 sets ``MAC_COLUMNS`` to 2 and keeps the reset
bypass select of ``reset_sync`` as an OA22 cell. Synthesis gave 49,767 cells
(55,795 at three columns) and 11,652 registers. The flow sized the outline
at 53% and about 1.5:1 as before, to a die of 189.648 x 126.360 um
(23,964 um2, 468 rows), against 196.128 x 130.680 um at three columns.

Detailed routing of the first run left 194 violations on M4 at the east
edge::

    Violations left: 130 Lef58EolKeepOut on M4, 34 Short on M4, 30 Metal Spacing on M4.
      4 at ( 189.44 3.50 ) - ( 189.54 3.53 ): pins or wires hemmed in by obstructions or supply wires

The M5 straps repeat every 5.4 um from 0.3 um, and at the new width the last
pair ended 36 nm from the east edge, over the det pins' M4 access. The
pattern now stops 1 um short of the edge (commit 417fd0d), and the next run
routed with no violation: setup +12.2 ps at SS and hold +8.9 ps at FF by the
flow's final report.

``signoff run signoff/mdet_part.toml -j 5`` judged that layout with the
benches of commit 07d8115. It took 49 minutes on five cores beside other
runs, and every check passed but ``record``, whose figures had moved with
the new size, as they must::

    PASS  slack        36 of 36 items passed, 940 s
    PASS  drc          3 of 3 items passed, 2730 s
          note: the deck ran on 50 of the die's 247 windows; --seed draws others
    PASS  mutants      ...
    FAIL  record       fail synth_cells: 49764, recorded as 55795 (within 1.12e+03)
    SIGNOFF FAIL mdet_part (not signed off): 28 passed; failed: record

=====================  ==============  ==============
Figure                 S4 (3 columns)  S5 (2 columns)
=====================  ==============  ==============
synthesized cells      55,795          49,764
die (um2)              25,630          23,964
cell area (um2)        9,973           8,991
utilization            54.2%           56.6%
wire (um)              407,480         356,682
setup at SS (ps)       +30.8           +22.7
hold at FF (ps)        +9.1            +7.0
power (mW)             51.1            48.3
IR drop                                0.46%
RE interval (cycles)   63              84
latency (cycles)       130             165
=====================  ==============  ==============

The record is renewed by a whole run with ``--record`` on the same layout
and the new benches (run S6). Not covered by S5, as its notes say: the DRC
deck ran on 50 of the die's 247 windows; the SRAMs' timing and power come
from their typical views and Liberty only; ASAP7 has no antenna rules.

S6: the record run
------------------

The partition was rebuilt from synthesis on a new machine with the flow of
commit 2780e20 and came out with the same figures as S5 (49,767 cells,
setup +12.2 ps and hold +8.9 ps by the flow's final report). The whole
``signoff run signoff/mdet_part.toml --record -j 6`` then took 29 minutes
and ended::

    PASS  slack        36 of 36 items passed, 630 s
    PASS  drc          3 of 3 items passed, 1562 s
    PASS  mutants      2 of 2 items passed, 1738 s
    PASS  faults       1 of 1 items passed, 2 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mdet_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its figures are those of S5 in the table above, with mutants at 27 of 30
(90%), lines 100% and branches 99.1%, and IR drop 0.46% (3.2 mV). The new
benches assert the matrix-to-ready bound of 2,500 cycles, and the faults of
the partition's own checks are each seen to fail. The same limits as S5 were
left unchecked: 50 of 247 DRC windows, the SRAMs' typical-only views, and no
antenna rules in the kit.
