T11 and T14: whole sign-off of the top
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
to T15). A whole run of T13 was started and stopped after 14 checks had
passed, when T14 added the reset bound to the same clock.

T14
---

``signoff run signoff/mdet_top.toml --record -j 12`` on the layout of
commit acb2268 took 73 minutes and ended::

    PASS  electrical   13 of 13 items passed, 1701 s
    OPEN  slack        33 of 36 items passed, 1711 s
          fail setup/func/SS: -0.004283 ns (at least 0), re_data[121] to u_ingress_spine.u_re_port.pin_data[121]$_DFF_P_/D; 1 of 27747 endpoints miss
          fail hold/func/FF: -0.0119 ns (at least 0), u_part7/scan_out[7] to u_egress_spine.g_part[6].u_capture.out_data[25]$_DFFE_PP_/SI; 197 of 27727 endpoints miss, by 0.6297 ns in all
    PASS  ir           2 of 2 items passed, 3093 s
    PASS  drc          3 of 3 items passed, 3133 s
          note: the deck ran on 497 of the die's 2484 windows; --seed draws others
    PASS  routing      6 of 6 items passed, 4276 s
    SIGNOFF OPEN mdet_top (not signed off): 29 passed; open: slack; not applicable: frozen, antenna, rebuilt, record

Slew, the static drop (2.07% against 2.25%) and every other check now pass;
only timing stays open, on its pending row. The router had read setup at
+17.0 ps and hold at FF at +5.1 ps, so the sign-off reads the port path
21 ps and the hold paths 17 ps worse. The hold path shown starts at
``u_part7``'s scan output and ends on the scan input of the first top
register of the chain, which hangs on ``u_part6``'s tap: its capture clock
runs over the column crossing of tap 6 (72.8 ps at FF), and the launch
clock parts from it at the trunk. The ECO trial T15 repaired hold to 20 ps
and lost setup instead (run record T8 to T15).

==========================  ==================  ==================
Figure                      T7                  T14
==========================  ==================  ==================
setup at SS (ps)            -40.2 (60 ends)     -4.3 (1 end)
hold at FF (ps)             -21.0 (1,311 ends)  -11.9 (197 ends)
static drop                 1.55%               2.07%
power, workload (mW)        436.6               416.5
synthesized cells           37,439              37,504
wire (um)                                       1,473,633
mutants, all / control      28 of 30 / 19 of 20 27 of 30 / 19 of 20
lines / branches                                99.3% / 98.6%
symbol time (cycles)        39,463              37,794
latency (cycles)            139                 174, all eight
==========================  ==================  ==================

The surviving mutants are the four of the verification document, three of
them now proved not to change a port (``make prove-mutants``). Not covered by
this run, as its notes say: the DRC deck ran on 497 of the die's 2,484
windows, the partitions count with their own run's power, the SRAMs' timing
and power rest on their typical views, and the kit has no antenna rules.
