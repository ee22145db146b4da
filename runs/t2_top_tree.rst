T2: top clock tree on the registered spines
===========================================

The top's RTL of commit b967846 registers every Gram and RE pin, captures
each partition's results in a slice whose ready is a flop, and puts the
result port register behind a clock gate. Synthesis gave 36,820 cells
(12,066 registers), against 28,246 before. The flow was run from synthesis
to routing on the partition views of run R2.

Floorplan and placement ran, and the clock-tree stage stopped::

    Error: clock_tree.tcl, 116 the trees under the trunk taps still differ
    by -276.9 ps after 40 delay buffers

The trunk has one tap per spine band, and the stage equalizes the two trees
with delay buffers. The west band now holds the pin registers and their
queues, so its tree is far deeper than the east band's, and 40 buffers do
not make up the difference. The trunk's balancing must be reworked (a tap
per band that scales with the sinks, or a deeper trunk on the east side)
before the top can be routed on this netlist. Not run: route, timing, and
sign-off of the top.
