T5: per-instance copies of the ingress stage registers (trial, not taken)
=========================================================================

Flat timing (run F1) and the top's own timing show the paths from each
ingress stage into the partitions' Gram and RE inputs missing setup at SS,
because one stage register drives the pins of both instances of its pair
and the next stage. A trial RTL gave each destination its own copy of the
stage's data register (a ``keep`` attribute stops synthesis from merging
them) and stored the destination decode as flops, so that each instance's
valid is an AND of flops. The behaviour at every port was unchanged: the
top bench passed all 15 items with latency 139 for all eight instances,
coverage passed, and the RTL-to-netlist check proved all 15,003 register
next states. The mutant run was not completed.

Synthesis gave 46,038 cells and 15,003 registers (36,820 and 12,066
before). The trial layout ran the flow of run T4 in a folder of its own.

=================================  ==========  ==========
Figure                             T4          T5 trial
=================================  ==========  ==========
Cells after synthesis              36,820      46,038
West band utilization, placed      20.2%       27.1%
Routed, extracted, setup SS        -80.2 ps    -140.7 ps
Routed, extracted, hold FF         -46.7 ps    +3.5 ps
Final func setup at SS, WNS        -95.6 ps    -71.4 ps
Final func setup at SS, TNS        -2,275 ps   -3,180 ps
Final hold at FF                   +11.4 ps    +11.6 ps
=================================  ==========  ==========

The ingress-to-partition paths improved (worst -55.6 ps at ``u_part0``
against -95.6 ps), but each partition's ready now loads three times as many
enables, and the paths from the partitions' ``gram_ready`` and ``re_ready``
into the stage registers missed by up to 44.3 ps, where they had met
before. The worst path moved to the Gram port's queue into stage 0
(-71.4 ps). The total got worse and the top grew by a quarter, so the change
was not taken. A register stage that cuts the spine between the queue and
the instances, at a cost in latency within the top's 49 spare cycles, is
the next candidate.
