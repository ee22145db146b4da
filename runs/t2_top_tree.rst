T2: top clock tree on the registered spines
===========================================

The top's RTL of commit b967846 registers every Gram and RE pin, captures
each partition's results in a slice whose ready is a flop, and puts the
result port register behind a clock gate. Synthesis gave 36,820 cells
(12,066 registers), against 28,246 before. The flow was run from synthesis
to routing on the partition views of run R2.

The clock-tree stage first stopped::

    Error: clock_tree.tcl, 116 the trees under the trunk taps still differ
    by -276.9 ps after 40 delay buffers

The trunk has one tap per spine band. The east tree was the deep one: the
result port's clock gate drove its 370 flops with no tree (3,828 ps of
slew), because only the taps' nets were given to the tree builder, and the
builder balanced the whole east tree against that branch (1.43 to 1.87 ns
of latency against 0.32 to 0.68 ns in the west). The delay-buffer loop,
which followed buffers only, never counted the gated flops.

The stage now follows clock gates when it collects a tap's sinks, builds a
tree on each gate's output first and the tap trees after it, so that they
see the gated tree's latency. Four delay buffers then balance the taps.

==============================  ====================  =====================
SS, clk                         Before                After
==============================  ====================  =====================
East tap latency                1,433 to 1,868 ps     493 to 504 ps
Gated net                       no tree, 3,828 ps     depth 3, 156-159 ps
Mean flop arrival, west / east  790 / 1,958 ps        776 / 768 ps
Delay buffers on the trunk      40                    4
Setup after the tree, SS        not reached           -72.6 ps
Setup at global route, SS       not reached           -101.4 ps
Hold at global route, FF        not reached           +7.9 ps
==============================  ====================  =====================

Global routing then ended with 6 gcell edges one track over capacity (three
on M3, two on M7, one on M5) along the column's east edge near
(220, 692) um, and the stage stops on any overflow, so detailed routing did
not run. Lower M3 and M5 adjustments, more congestion iterations and a
lower placement density each left 2 to 5 edges over elsewhere, and were
not kept. The remaining setup misses are the scan ports in function mode
against their 450 ps budgets and the ingress stages into the partitions'
inputs, whose view setup is 175 ps.

A follow-up read of the congestion map placed the crowding in 2 x 4 um
windows at x = 219 um, where the egress cells reach 81 to 95% density
against a band average of about 20%, bunched against the column beside the
flipped instances' det pins, and where the M7 strap pair at x = 218.0 and
219.6 um takes vertical tracks with its via stacks. A density cap of 40% on
an 8.64 um strip next to the column and 80% on the rest of the band, held
during global placement only, cleared the east band (run 3 below) and left
one edge over at the mirror spot in the west band, by the Gram pins. The
caps are not in the flow yet: the detailed placer treats a blockage with a
maximum density as hard, so the caps must be removed before it runs.

=============================  =========  ========  ========
Global route                   Baseline   Run 1     Run 3
=============================  =========  ========  ========
Edges over capacity            6          1         1 (west)
Setup at SS, func (ps)         -101.4     -80.4     -68.8
Setup at FF, func (ps)         +126.4     +143.2    +179.9
=============================  =========  ========  ========
