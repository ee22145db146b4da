F2: flat timing on the top of run T4
====================================

``make flat-timing budget-table`` ran again on the final top of run T4
(trunk taps balanced on global routes) with the partition of R4, the
layouts that the whole runs S4 and T6 judge. Every driven net was
annotated, and the four sessions took 14 minutes on three threads.

=====  ======  ===========  ===========  ==========  ==========
Mode   Corner  Setup WNS    Setup TNS    Setup ends  Hold WNS
=====  ======  ===========  ===========  ==========  ==========
func   SS      -150.8 (F1)  -28,040      546         +23.8
func   SS      -95.5 (F2)   -12,758      741         +9.9
func   FF      +163.8       0            0           +9.3
shift  SS      +3,385.5     0            0           +9.9
shift  FF      +4,142.2     0            0           +9.3
=====  ======  ===========  ===========  ==========  ==========

The worst path is now the one from ingress stage 0 into ``u_part0``'s RE
inputs (-95.5 ps), followed by the reset pin through the scan bypass into
``u_part7`` (-83.2 ps). The Gram and RE pins into their pin registers no
longer miss, since the tap balance removed most of their hold buffers. More
paths miss by little: ``det_ready`` into five of the instances misses by up
to 23.5 ps, where F1 had it met.

Inside every instance setup is +26.4 ps at SS and hold +9.3 ps at FF, as in
F1 and within 5 ps of the partition's own run S4.

The budget table in the document on partition budgets and flat timing now
comes from this run. Its proposal asks input budgets of 570 ps (Gram),
695 ps (RE) and 380 ps (``det_ready``) against 220 ps. For the 13 groups
whose flat slack is negative, no split of the cycle closes them, so the
proposal was again not written into the partition's SDC.
