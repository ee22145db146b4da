F1: flat timing on the routed top, and the budget table
=======================================================

``make flat-timing`` linked the final top of run T3 with the final
partition of run R4 in all eight instances, each with its own extracted
SPEF, and timed both modes at SS and FF, one session each (155, 156, 143
and 160 s on three threads). Every driven net was annotated; 907 nets
without a load (unused full-adder carries) have no wire.

=====  ======  =========  =========  ==========  ========
Mode   Corner  Setup WNS  Setup TNS  Setup ends  Hold WNS
=====  ======  =========  =========  ==========  ========
func   SS      -150.8     -28,040    546         +23.8
func   FF      +153.6     0          0           +3.7
shift  SS      +3,387     0          0           +23.8
shift  FF      +4,168     0          0           +3.7
=====  ======  =========  =========  ==========  ========

Three kinds of path miss setup at SS:

- ``rst_n`` to flops inside ``u_part0`` (-150.8 ps against the reset's
  904 ps maximum delay). The chip pin is at the middle of the west edge and
  the top's buffers take 596 ps to reach ``u_part0``'s pin. Inside, the path
  passes the OA222 into which synthesis folded the reset synchronizer's
  scan bypass, whose consensus term keeps ``rst_n`` in the timing graph with
  ``scan_mode`` held low, although the cell's output then does not depend on
  it. The partition alone meets the same bound, because its pin is the
  start.
- The Gram and RE input pins into their pin registers (-143.5 ps at
  ``gram_data[72]``), behind 14 hold buffers from the top's ECO stage, the
  same paths as in the top's own timing.
- The ingress stages into the partitions' inputs (-42.3 ps at ``u_part5``),
  where one stage register drives both instances of its pair and the next
  stage over about 260 um of slew buffers.

Paths inside each instance have +26.4 ps at SS and +9.3 ps of hold at FF in
all eight, against +30.8 and +9.1 ps in the partition's own run S3, so the
flat run agrees with the partition's sign-off within 5 ps. Hold across the
edges is met everywhere, with +34.0 ps at the least.

The budget table in the document on partition budgets and flat timing was
written from this run by ``make budget-table``, with the partition's
budgets before and the proposal after. The proposal asks input budgets of
630 ps (Gram) and 675 ps (RE) where the partition has 220 ps now, and the
partition's own side of those paths takes about 520 ps, so no split of the
cycle closes the nine input groups whose flat slack is negative. The
proposal was therefore not written into the partition's SDC. The paths
need the top's side shortened, which the ingress change after this run
does; the rebudget is to be taken from the flat run of that top.
