S1: first whole sign-off of the partition
=========================================

The routed partition of run R1 (netlist of RTL commit e9eeee1, judged
against the RTL of commit 40b7bb4, whose only change rewrites three
variable-offset writes at constant offsets) went through every check of
``signoff run signoff/mdet_part.toml`` in 48 minutes on six cores. 25 checks
passed, among them bench, coverage, mutants, equiv, rtl, structure, slack,
clocks, electrical, sdc, constrained, exceptions, placement, routing, grid,
power, ir, macros and lvs. Four failed::

    FAIL  gatesim      0 of 22 items passed
          fails from ones: cycle 9 ERROR: ring beat ffff with no frame outstanding
    FAIL  crossings    1 of 2 items passed
          450 crossings with no [[crossing]] entry
    FAIL  drc          3 of 5 items passed
          rule/M4.S.2: 24 markers at (46.76, 126.20) and near it
          rule/V0.M1.AUX.3: 2 markers at (118.12, 14.45), (188.87, 98.96)
    ERROR record       runs/signoff.csv has no row for mdet_part

Causes and fixes:

* gatesim: from an all-ones or random start the ring's outputs hold their
  power-up value for the two ring cycles before the ring reset acts, and the
  benches judged them from the first cycle. Both benches now judge ring beats
  only while the ring reset pin is high. Every one of the 33 failing runs had
  this one message.
* crossings: no entries were listed yet. The drafts led to entries for the
  ring node's synchronizers, the data they qualify, the two reset
  synchronizers, and the reset pin's scan-mode bypass, which synthesis folds
  into one OA222 with a consensus term, so that the trace cannot see it held
  off in function mode. That last entry is taken on its reason alone.
* drc: the M4 spacing markers lie at the north edge above the banks, and the
  via markers in the east half. Not yet mended.
* record: the next whole run is made with ``--record``.

==========================  ==========
Figure                      S1
==========================  ==========
Setup slack, worst corner   +26.5 ps
Hold slack, worst corner    +8.1 ps
Power, workload             51.5 mW
Cell area                   10,097 um2
Die                         197.4 x 130.7 um
Wire length                 408,760 um
Mutants caught              27 of 30, 17 of 20 control
==========================  ==========

The six surviving mutants are listed in the mutants report and get better
tests.
