T11 and T13: whole sign-off of the top
======================================

T11
---

The whole ``signoff run signoff/mdet_top.toml --record -j 8`` of T11's
layout (commit 356654a) was stopped after 28 of its checks, once these had
shown what the next layout had to change::

    FAIL  electrical   7 of 13 items passed, 2073 s
          fail slew/func/SS: 6 pins over; worst load_slew17834/A 0.3608 ns (at most 0.32), clock_trunk_pad_111/A 0.3598 ns (at most 0.32)
    OPEN  slack        34 of 36 items passed, 2075 s
          fail hold/func/FF: -0.007873 ns (at least 0), u_part4/det_data[62] to u_egress_spine.g_part[4].u_capture.out_data[62]$_DFFE_PP_/D; 227 of 27727 endpoints miss, by 0.5992 ns in all
    FAIL  ir           1 of 2 items passed, 3521 s
          fail drop/VDD: 2.3709 % (at most 2.25), 16.6 mV at clkbuf_0_clock_zone_4_east_out (227.934, 632.07)

Setup passed at every corner and mode. The other 23 checks that had run
passed, among them the benches, equivalence, coverage, crossings, the
gate-level runs, mutants, LVS, power and the grid. DRC and routing had not
run.

Four of the six slew misses and the hold miss lie on the wires from the
taps over the column to the east zone roots (``clock_trunk_pad_111`` and
``_108`` are the delay buffers ahead of two of them). The hold path at FF
shows that wire taking 152.7 ps of the capture clock, which the sign-off's
extraction reads heavier than the router's. The other two slew misses are
data nets that the router read just below the limit. The drop is at the
first buffer of ``u_part4``'s east zone tree, at the die's east edge, 36 um
from the nearest column of bumps. The fixes went into T13 (run record T8
to T13).
