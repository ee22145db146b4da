S2: whole sign-off of the partition, recorded
=============================================

The partition of run R2 (edges opened, netlist of RTL commit e9eeee1) was
judged against the RTL and benches of commit 0a20181 by ``signoff run
signoff/mdet_part.toml --record`` in 41 minutes on eight cores. The verdict
is SIGNOFF OPEN: 27 checks passed and the only failing one, drc, stands on
the pending list::

    OPEN  drc          3 of 5 items passed
          fail rule/M4.S.2: 32 of 'Min. horizontal spacing between M4 : 40nm'
               at (46.76, 107.77) in mdet_part, (46.73, 107.77) and 29 more
          fail rule/V0.M1.AUX.3: 2 at (77.66, 55.76), (115.75, 11.48)
    SIGNOFF OPEN mdet_part (not signed off): 27 passed; open: drc

Against S1, the gate-level runs now pass from every start (the benches no
longer judge the ring's power-up outputs), the crossing entries pass, IR
drop passes on the grid without the edge strap pairs, and the figures were
written to ``runs/signoff.csv``.

The M4 spacing markers all lie on bank 0's pin edge, at x = 46.73 to
46.76 um. Bank 0 is the mirrored bank, and its pins may land off the M4
track grid once flipped, which the unflipped macros of stock blocks never
do. The deck ran on 56 of the die's 280 windows, so the full count is
likely higher. Not mended in this run.

==========================  ==========  ==========
Figure                      S1          S2
==========================  ==========  ==========
Checks passed               25          27
Setup slack, worst corner   +26.5 ps    +29.8 ps
Hold slack, worst corner    +8.1 ps     +8.8 ps
Power, workload             51.5 mW     51.2 mW
Cell area                   10,097 um2  10,094 um2
Wire length                 408,760 um  403,539 um
DRC markers (sampled)       26          34
==========================  ==========  ==========
