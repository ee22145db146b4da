P2: re-pipelined partition placed
=================================

The RTL of commit e9eeee1 registers the element selects ahead of every
multiplier, the rounding and shift of ``v``, the ``xhat`` write, the
correction's pick and state decodes, and holds Gram beats in a register
before the bank. Synthesis gave 56,816 cells (+4%), and latency grew from 126
to 129 cycles at three columns, with the RE interval unchanged at 63.

The outline grew with the area to 197.424 x 130.680 um (484 rows). After
timing-driven placement the worst path is the unbias multiplier's first
stage::

    Startpoint: u_det_output.operand_inv_mu[1][3]$_DFF_P_
    Endpoint: u_det_output.u_imag.low_product[23]$_DFF_P_
    worst slack max -21.40

==========================  ===========  ===========
Figure                      P1           P2
==========================  ===========  ===========
Cells after synthesis       54,552       56,816
WNS, placed                 -120.9 ps    -21.4 ps
TNS, placed                 -43,939 ps   -66 ps
Core                        193.1x128.5  197.4x130.7
Utilization, cells+macros   54.41%       54.27%
==========================  ===========  ===========

The remaining 21 ps are left to the timing repair after the clock tree.
Hold, the clock tree and routing were not run.
