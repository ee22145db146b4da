R2 and T1: partition edges opened, top routed
=============================================

The top's first detailed route (run of commit e08064a) stopped after five
rounds at 667 violations, 629 of them within 1 um of a partition's south or
north edge (551 M6 shorts, 60 M5 shorts). The partition's abstract had one
obstruction per layer over the whole block, 23 nm past both edges, over
every ring and scan pin on M5. Its cause was in the partition itself: the
rows ran to the die edge, so the rails' via stacks put M5 pads 23 nm
outside it, and the outermost M6 strap pairs lay over the north edge pins.

The fix (commit a6e24c3) leaves the two outermost rows at the south and
north edges empty, drops the two M6 strap pairs that would reach that band,
writes the abstract with the real shapes near the edges, and checks that no
obstruction passes the die or covers the ends of two pins. The check fails
on the old abstract with 855 problems.

=================================  ==========  ==========
Figure                             R1          R2
=================================  ==========  ==========
Abstract obstructions              12          13,589
Pins under an obstruction          849         0
Partition router violations        0           0
Setup SS / hold FF, func (ps)      21.3 / 8.9  20.1 / 8.8
Top router violations (run T1)     667         0
=================================  ==========  ==========

Run T1 routed the top with no violations, but it used the top netlist of
commit e9eeee1 with the constraints of commit b967846, and its setup misses
by 732.7 ps at SS and 159.4 ps at FF (hold is met). The top's RTL has since
registered its pins and its merge readiness, which the next top run takes
in. Not run: sign-off of the top, IR drop of the partition's trimmed grid.
