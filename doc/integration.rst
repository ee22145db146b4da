Manul-DET integration guide
===========================

Manul-DET is delivered as one hard block, ``mdet_top``, a column of eight
``mdet_part`` instances between an ingress band on the west and an egress
band on the east. The chip sees only the top's ports, which are those of the
Manul-DET interface specification: two input streams (Gram matrices and REs)
and one result stream on the core clock, a register ring on its own clock,
nine scan chains and the two supplies. The block is fed from bumps over its
own M8 and M9 mesh and routes its signals on M2 to M7, so no chip wiring
may cross it.

This guide gives what the chip needs to place, connect, clock, reset, test
and power the block, and what is not yet signed off. Figures name the run
that made them. The views described here are those of hand-off CS5, from
run CS5, which signed off both levels as laid out on the RTL of commit
379fca1: the partition of run S11 and the top of run T23b (run record
"Runs S11, T23 and CS5"). Release 1.0 is the earlier run REL1, whose top (run T16)
failed the static drop; run records REL1 and T16 give its details.

Hand-off
--------

``make handoff HANDOFF_RUN=NAME`` writes ``build/handoff`` from the final
databases of both levels (``build/mdet_part/final`` and
``build/mdet_top/final``, or the folders named by ``HANDOFF_PART_FINAL`` and
``HANDOFF_TOP_FINAL``). ``MANIFEST`` lists every file with its size, sha256,
run and commit, and the sha256 of both databases. The target fails if a
file is missing, empty or not of its format, or if the folder holds a file
that it does not list.

==============================  ==========================================================
File                            Contents
==============================  ==========================================================
``gds/mdet_top.gds``            the top with the partition's layout in all eight instances
``gds/mdet_part.gds``           the partition
``lef/mdet_top.lef``            the top's abstract
``lef/mdet_part.lef``           the partition's abstract, as its flow wrote it
``lib/NAME_SS.lib`` (TT, FF)    timing views, one corner each
``netlist/NAME.v``              final netlist without taps, fill or supplies
``netlist/NAME.pg.v``           final netlist with supply pins and taps, without fill
``spef/NAME.spef``              parasitics, one set for every corner
``sdc/NAME_func.sdc`` (shift)   constraints of one mode, as signed off
``reports/mdet_top_clocks_*``   insertion delay and skew of the top at each corner
==============================  ==========================================================

The SRAMs (``fakeram_256x128`` twice and ``fakeram7_64x256`` once in each
partition) are empty cells in both GDS files, because the kit ships only
their abstracts. The chip's memories must be merged in their place, and DRC
and LVS of the merged layout are the chip's.

The SPEF comes from the open extractor with the platform's rules and the via
resistances of the platform's RC settings, as in the flow's final stage (the
router's own extraction gives vias no resistance). The rules have one
corner, so the same file serves SS, TT and FF. In hand-off REL1 both SPEF
files and the top's netlist equal those of the flow's final stage, apart
from the SPEF's date line, and the tables between the generated markers
below come from it. The timing views of the top are
written one corner a session from the top's SDC without its
``set_driving_cell`` commands, because with several corners loaded the fast
view would get the slow clock-to-output, and the clock port's driver would
be counted into every arc. The partition's views are its flow's own
(``make views-part``), written one corner a session without the clock port's
driver, and the hand-off copies them, as its ``MANIFEST`` records. Each view
carries the block's minimum and maximum clock tree paths.

The top's abstract comes from the writer of the partition's
(``flow/views.tcl``): every pin with its own metal, the cuts near the edges,
and each layer closed beyond 0.5 um from the edges. Its supply pins are its
M9 straps, and M9 is closed over the die's interior as well, under those
straps, as every layer in use is. The chip reaches the straps through the
bumps above them and needs no M9 wiring there, but a tool that checks access
to the supply pins may flag them.

Each SDC is the committed one (the sign-off configuration of each level
names it for both modes) as the timer held it after reading it on the final
layout with propagated clocks. The mode is fixed, every budget names its
reference pin, and nothing is sourced, so the file reads in any tool that
takes SDC. The hand-off reads each file back on the same design and fails
if a name in it matches nothing. The exception reasons stay in the
committed SDC. The files are written at SS, so each budget's reference pin
is the register whose clock arrives at the mean at SS. At FF that pin need
not be the one at the mean of its corner, which the sign-off would pick.

Pins and budgets
----------------

The pins stand on the die edge, 0.2 um deep, on every second free track of
their layers, and are spread evenly over their span.

=====================================  ======  ==========  ============================================
Ports                                  Edge    Layers      Place
                                               offered
=====================================  ======  ==========  ============================================
``gram_*``, ``re_*``                   south   M5 and M3   across the west band, 1 um in from its ends
``det_*``                              north   M5 and M3   across the east band, 1 um in from its ends
``ring_in_*``, ``scan_in``             south   M5 and M3   a 10 um span from 1 um east of the column's
                                                           west edge, under ``u_part0``
``ring_out_*``, ``scan_out``           north   M5 and M3   over the span of ``u_part7``'s own ring and
                                                           scan outputs
clocks, resets, ``scan_en``,           west    M4          within 1.5 um of the die's mid-height
``scan_mode``
=====================================  ======  ==========  ============================================

The table below is read from the hand-off's abstract and function-mode SDC
by ``scripts/integration_tables.py``. Its pin spans are also those of the
final layout of run T16. Budgets are in ps and count from the mean clock
arrival at the top's registers, whose value at each corner is in the clock
table further on. An input's max budget is the latest that the chip's data
may reach the pin after that clock edge, and its min budget the earliest
that it may change there. An output's max budget is the time that
the chip needs after the pin, and its min budget the chip's hold
requirement. For example, the top delivers a ``det_*`` output at most
904 - 27 - 362 = 515 ps after the mean arrival. Every input is driven by a
``BUFx4_ASAP7_75t_R`` and every output loads 4 fF in the sign-off.

.. begin generated by scripts/integration_tables.py (pins)

Hand-off run CS5, from ``lef/mdet_top.lef`` (228.528 x 1071.360 um) and ``sdc/mdet_top_func.sdc``.

=============  ====  ============  ======  ========================  =============  ===================  ====================
Interface      Pins  Edge          Layers  Span, um                  Clock          Input max / min, ps  Output max / min, ps
=============  ====  ============  ======  ========================  =============  ===================  ====================
Gram input     142   south         M3/M5   1.017 to 6.876            clk            452 / 0              452 / 0
RE input       276   south         M3/M5   6.921 to 18.396           clk            407 / 0              407 / 0
Result output  372   north         M3/M5   210.105 to 227.484        clk            362 / 0              362 / 0
Ring input     17    south         M3      20.601 to 26.793          ring_clk       4000 / 0
Ring output    17    north         M3/M5   125.484 to 176.229        ring_clk                            4000 / 0
Scan input     9     south         M3      27.153 to 30.249          clk, ring_clk  450 to 4000 / 0
Scan output    9     north         M3/M5   179.397 to 204.780        clk, ring_clk                       450 to 4000 / 0
Clocks         2     west          M4      536.412 to 536.988        clk, ring_clk  clock
Resets         2     west          M4      535.452 to 535.932        clk, ring_clk  0 / 0
Test controls  2     west          M4      534.396 to 534.876        clk            0 / 0
Supplies       2     over the die  M9      28 VDD and 28 VSS straps
=============  ====  ============  ======  ========================  =============  ===================  ====================

.. end generated by scripts/integration_tables.py (pins)

The budgets are the specification's (section Targets): 452 ps for the Gram
stream, 407 ps for REs, 362 ps for results and 4 ns for the ring. In
function mode the scan links keep half of their clock's period on each side
(450 ps on ``clk``, 4 ns on ``ring_clk``). In shift mode every port has
5 ns. The resets are asynchronous, so their input delay counts from the
ideal clock edge, and in function mode their path to the synchronizers is
held within 904 ps (``set_max_delay -ignore_clock_latency``), with no hold
check. ``scan_en`` and ``scan_mode`` are held at 0 in function mode and at 1
in shift mode.

Clocks
------

=============  ==========================  ======================================
Clock          Period                      Use
=============  ==========================  ======================================
``clk``        904 ps (1.10592 GHz)        everything but the ring registers
``ring_clk``   8 ns                        ring registers and the ring side of
                                           each of the nine ring nodes
shift clock    10 ns, on both clock ports  scan shift, from the chip's test clock
                                           controller
=============  ==========================  ======================================

``clk`` and ``ring_clk`` are asynchronous and may come from unrelated
sources. They meet only inside the ring nodes, through two-flop
synchronizers and a request and acknowledge handshake, and the SDC bounds
each crossing by 904 ps with no hold check. The block has no clock
multiplexer, so in shift mode the chip drives the shift clock onto ``clk``
and ``ring_clk``. Both clocks must run while a reset is asserted.

Inside the block (run T16), ``clk`` feeds a balanced trunk up the west band
with one tap per instance, level with the instance's ``clk`` pin. Each tap
drives that pin and one zone tree in each band, and the top's registers that
exchange data with the instance hang on its tap. The east band's zone trees
are fed over the column, each by a buffer of its own at the nearest channel.
Delay buffers bring the mean arrival of every zone to that of its
partition's registers, and on T16 the own skew check held every exchanging
register within 47 ps of its instance's registers (-34.6 to +12.8 ps at SS,
-27.9 to +20.5 ps at FF). ``ring_clk`` has one tree from its pin. The top
design document describes the tree in section Layout, and the table below
is rewritten from each hand-off.

The clock table is read by ``scripts/integration_tables.py`` from the
hand-off's clock reports, which the timing view sessions write at each
corner, from the clock pin without a driving cell. Latencies count the 5%
derates (late for the latest, early for the earliest), and a partition's
clock pin counts with its own tree path, so the earliest and latest sinks
include the partitions' registers. The port budgets count from the mean
register arrival, so the chip's tree must reach the ``clk`` pin earlier than
the chip's own flops by about that amount, which clocks the top's registers
together with the chip's. The spread is the difference between the latest
and earliest sink, and the setup skew is that of the worst pair of a timed
path, with the setup uncertainty and the pessimism removal included.

.. begin generated by scripts/integration_tables.py (clocks)

Hand-off run CS5, in ps, from ``reports/mdet_top_clocks_*.rpt``.

============  ======  =====================  ========  ======  ======  ==========
Clock         Corner  Mean register arrival  Earliest  Latest  Spread  Setup skew
============  ======  =====================  ========  ======  ======  ==========
``clk``       SS      833.5                  762.1     934.0   171.8   199.3
``clk``       TT      621.6                  569.0     696.1   127.1   154.2
``clk``       FF      496.3                  447.5     557.5   110.1   127.1
``ring_clk``  SS      560.5                  517.4     684.0   166.5   124.2
``ring_clk``  TT      418.4                  386.0     521.2   135.2   91.3
``ring_clk``  FF      334.9                  305.2     424.5   119.2   82.4
============  ======  =====================  ========  ======  ======  ==========

``clk`` at SS is earliest at ``u_egress_spine.g_stage[1].g_inner.u_merge.out_data[213]$_DFFE_PP_/CLK`` and latest at ``u_part7/clk``.
``ring_clk`` at SS is earliest at ``u_ring_node.payload[1]$_DFFE_PP_/CLK`` and latest at ``u_part0/ring_clk``.

.. end generated by scripts/integration_tables.py (clocks)

The whole sign-off of run T14 reported clock arrivals of 806.5 ps (SS),
599.4 ps (TT) and 477.4 ps (FF) for ``clk`` and 518.1 ps for ``ring_clk``
at SS, 27 to 39 ps above the table's. It counts the top's own registers
only, not the partitions', drives the clock pins through a
``BUFx4_ASAP7_75t_R``, and reads parasitics of its own, which give the vias
resistance where the router's extraction in hand-off T14 gives them none.
The sign-off of run CS1
reports 724.2 ps (SS), 536.2 ps (TT) and 425.8 ps (FF) for ``clk`` and
489.6 ps for ``ring_clk`` at SS (run REL1, on the top of T16: 723.1, 535.3,
425.1 and 489.9 ps).

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
active low and asynchronous at the pins, and each must stay low for at least
three cycles of its running clock (the Manul-DET specification, section
Resets). The top and each of the eight instances take both pins into
``reset_sync`` cells of their own. Each is two plain flops, so that the
reset asserts and releases on a clock edge and every other flop resets
synchronously. The reset of a domain therefore acts from the third rising
edge after its pin falls, and ends at the second rising edge after it rises,
or the third when the rise lands close to an edge. The nine synchronizers
of a domain may release one cycle apart. In ``scan_mode`` they are bypassed
and the pins drive the resets directly.

At power-up the chip holds both pins low with both clocks running, releases
them in either order, and then sets up the block over the ring: ``lambda`` in
each of the eight partitions (hops 1 to 8), then the enable bit of
``control`` at all nine nodes (hops 0 to 8). The block comes out of reset
disabled, and the correction samples the core's copy of ``lambda`` when it
starts a group, so ``lambda`` must be written before the first matrix.

=================  ================================================  ================================================
Reset              Cleared                                           Kept
=================  ================================================  ================================================
``rst_n`` alone    The top's spines, queues, masks and slot counts,  ``scratch``, ``control`` (the enable) and
                   each instance's banks, RE buffer, engine and      ``lambda``. The ring keeps running and answers
                   output buffer, and every counter and error flag.  core registers with status 2 and data 0 while
                   Work in flight is lost, and a matrix cut by the   it sees the reset.
                   reset never counts.
``ring_rst_n``     ``scratch``, ``control`` and ``lambda`` at every  The core's work, counters, error flags and its
alone              node, and frames in flight. The enable falls, so  copy of ``lambda``. Accepted REs finish with the
                   ``gram_ready`` and ``re_ready`` fall and every    ``lambda`` written before the reset and their
                   instance closes its inputs.                       results leave, and beats held in the top wait
                                                                     until the instances are enabled again.
=================  ================================================  ================================================

After a ring reset the ring register ``lambda`` reads 0 in every partition
and must be written again before the enables, since the next core reset
takes the core's copy from it. The ring side sees a core reset through a
synchronizer on ``ring_clk``, so to be seen there for certain ``rst_n`` must
stay low for at least two ``ring_clk`` cycles (16 ns). A shorter core reset
inside a ring access may go unseen, and the core then performs the access
again after the reset (the top design document, section Crossing). Core
resets are not expected during ring accesses.

In the first cycle after a core reset ends, ``gram_ready`` and ``re_ready``
are low and no beat is taken. Both ready flops and the enable's
synchronizer are reset, so ready rises at the third edge after the reset
ends if the enable is set, which is the fifth edge after ``rst_n`` rises
(sixth when the rise lands close to an edge). A beat offered from the first
cycle waits at the pins and transfers within eight cycles of the pin rising,
as the interface specification (section Result output) states. ``det_valid``
is low, so ``det_ready`` has no effect. The ring node's input register has
no enable, so it takes a beat from the first ``ring_clk`` edge after the
ring reset ends. The first beat of a frame is therefore safe from the fourth
``ring_clk`` edge after ``ring_rst_n`` rises. An earlier frame may be lost
whole, and the master sends it again. The ``core_reset`` and ``ring_reset``
runs of both benches check the ports during and after each reset, as the
Manul-DET verification document describes in section Resets.

Register ring
-------------

The ring carries frames of three beats on consecutive ``ring_clk`` cycles,
as the Manul-DET interface specification describes in section Ring, with the
registers of each node in sections Partition registers and Top registers.
The top's node is hop 0 and ``u_part0`` to ``u_part7`` are hops 1 to 8, so a
frame from ``ring_in`` passes nine nodes before it leaves at ``ring_out``.
The master keeps one frame outstanding. A node forwards a frame after all
three beats, and one that executes a core register access holds the frame
until the core answers through the handshake. A lost frame does not come
back, and the master sends it again.

Scan
----

Nine chains run through the block. Chain ``k`` starts at ``scan_in[k]``,
passes chain ``k`` of ``u_part0`` to ``u_part7`` in that order, then the
top's own flops of its clock, and ends at ``scan_out[k]``
(``flow/mdet_top/setup.tcl``, ``flow/mdet_top/scan_stitch.tcl``). Chains 0 to
7 are on ``clk`` and chain 8 on ``ring_clk``. Every flop is on a chain
except the two of each reset synchronizer. The ASAP7 scan flop drives the
next stage from ``QN``, so every stage inverts and a chain of odd length
delivers its data inverted.

==========  ==========  ===============  ==========  =======  =========
Chain       Clock       Each partition   Top (T23b)  Length   Output
                        (S11)
==========  ==========  ===============  ==========  =======  =========
0, 4        ``clk``     1,447            1,529       13,105   inverted
2, 6        ``clk``     1,448            1,529       13,113   inverted
1, 3, 5, 7  ``clk``     1,448            1,530       13,114   true
8           ring_clk    176              131         1,539    inverted
==========  ==========  ===============  ==========  =======  =========

The lengths are those seen by the top's own scan check (``make
check-scan-top``), which passed all nine chains, 106,431 flops, on the
final databases of run CS5.

In shift mode ``scan_en`` and ``scan_mode`` are 1 and the shift clock runs on
both clock ports at 10 ns. ``scan_mode`` bypasses the reset synchronizers,
so the tester drives the resets through ``rst_n`` and ``ring_rst_n``
directly. Every port has a 5 ns budget on its own clock in that mode. In
function mode both controls are 0. Capture with ``scan_mode`` at 1 and
``scan_en`` at 0 is not a timed mode of either SDC.

Power
-----

The block has one supply domain, ``VDD`` and ``VSS``, at 0.63 V (SS),
0.70 V (TT) and 0.77 V (FF). It is fed from bumps over its M9 straps
(``flow/mdet_top/power.tcl``, with the sizes in ``flow/mdet_top/setup.tcl``):

===========================  ================================================
Level                        Grid
===========================  ================================================
M9 and M8                    mesh of VDD and VSS pairs every 8 um, each strap
                             2 um wide and 2 um from its pair, VDD first,
                             with no signals
M7                           straps 0.544 um wide every 10.8 um, joined to
                             the partitions' M6 straps where they cross
M1 and M2                    rails along the rows
Bumps                        a 40 um grid centred on the die, at least one
                             16 um pad inside the edges, VDD and VSS in a
                             checkerboard, with a strap of each net under
                             every bump row and column
===========================  ================================================

The IR check feeds each bump at three points 6 um apart on its own net's M9
strap. The floorplan stage writes these points, and
``signoff/mdet_top_power.toml`` holds the copy that the sign-off reads. It
lists 390 points, 195 of each net, so at three a bump the grid has 130
bumps, 65 of each net, in 5 columns and 26 rows. The floorplans of runs
T16, REL1 and CS1 wrote the same file, byte for byte.

The specification shares the static IR-drop limit as 0.75% of the supply in
the partition and 2.25% at the top. In run CS5 the top's worst drop was
1.93% on VDD (13.5 mV, at a clock zone buffer at the east edge) and 1.84% on
VSS (12.9 mV, at a clock leaf buffer of the south margin), so the top's
drop has 0.32 points of margin. The partition's worst drop in CS5 was
0.43% (3.0 mV, on VDD). The bands' rails end 5.3 um (west band, beside the column), 7.6 um
(east band, beside the column) and 8.7 um (east edge) beyond the last via
stack of the M7 pitch, and the worst points lie at those ends. The trunk's
clock buffers stand in the straps' gaps (top design document, section on the
clock), since in the gap's absence they had the worst drop: 2.35% on VSS
at ``clock_crossing_4`` in run CS2 (top T20), 2.13% in CS1 (T18), and
2.52% at a zone root east of the last strap pair in the release run REL1,
whose roots the ECO stage now moves just inside that pair. A strap pair at
each rail end was tried and overflowed global routing (run T21g).

=============================  ==========  =====================
Power on the workload          Run         Value
=============================  ==========  =====================
one partition                  S6          48.3 mW
the top with its eight         T14         416.5 mW
of which the eight partitions  T14         386.0 mW
=============================  ==========  =====================

The top's sign-off counts each instance at the partition's own figure. Run
CS1 measured 48.25 mW for the partition of S7 and 415.86 mW for the top of
T18 with its eight (386.0 mW of it in the partitions). Run CS2 measured
48.39 mW for the partition of S9 and 417.12 mW for the top of T20 with its
eight, run CS3 48.39 mW and 416.99 mW (top T21), and run CS4 48.21 mW for
the partition of S10b and 415.52 mW for the top of T22d, and run CS5 48.56 mW
for the partition of S11 and 418.72 mW for the top of T23b.

The SRAMs' power is the 6 mW per ``fakeram_256x128`` and 5 mW per
``fakeram7_64x256`` that the partition's limits assume (17 mW a partition,
136 mW for the 24 SRAMs), together with what their Liberty states. Power and
IR drop are therefore estimates until the chip's memories replace them. The
release run REL1 gives the same figures as the table to 0.6 mW.

Reusing the partition
---------------------

``mdet_part`` can be placed by other designs under the rules that the top's
floorplan follows (``flow/mdet_top/setup.tcl``, ``floorplan.tcl`` and
``partitions.tcl``) and that ``make check-top-floorplan`` checks on the
placed top.

* Orientations are ``R0`` and ``MX`` (DEF ``N`` and ``FS``) only. In the top,
  ``u_part0`` is at the south and every second copy is flipped, so that each
  pair's Gram pins face their shared channel.
* The outline's height is 1.08 + 2.16 k um (an even number of 0.27 um rows,
  24 nm over a multiple of the 48 nm M4 pitch) and its width a multiple of
  0.432 um. Every origin lies on the 2.16 um grid (``instance_grid``) in x and
  y. Together these keep the rows and the M4 tracks of a flipped copy on the
  host's, and every west and east M4 pin on a host track.
* Channels between copies are 1.08 + 2.16 k um and at most 12 um
  (``channel_base``, ``channel_limit``). The top uses 5.40 um
  (``part_channel``). Rows stop 1.08 um short of the column on the west and
  east, and the channels hold no rows (tap cell halos ``band_halo`` and
  ``channel_halo``).
* The abstract closes M1 to M6 over the partition except within 0.5 um of
  its edges, where it shows the real shapes: each pin with its own metal, and
  the cuts of the wires and cells near the edges
  (``flow/views.tcl``). The host routes to the pins at the edges, keeps its
  own cuts clear of those, and crosses the partition only above M6. The top
  crosses on M7, and M8 and M9 carry supplies only.
* The partition's M6 straps are its supply pins. No M6 strap comes within
  5.4 um of its south and north edges, and its two outermost rows are empty.
  The host's straps must cross the M6 straps and connect to them, as the top's
  M7 straps do with a cut pitch of 0.078 um (``cut_pitch_m6_m7``).
* The data pins are on M4 on the west (inputs) and east (outputs) edges, the
  ring and scan pins on M5 on the south (in) and north (out) edges, and the
  clocks, resets and test controls at the west edge's midpoint.
* The partition's outline is 189.648 x 126.360 um in runs S6, S7, REL1, CS1, CS2, CS3, CS4 and CS5.
  It is the outcome of its own floorplan stage, so a host must take it from
  the abstract.

Estimates and open items
------------------------

The kit's SRAM models have a typical view only. They serve every corner with
a 10% derate, so the following rest on them and are estimates: the timing of
every path into and out of an SRAM inside the partition (the partition's
sign-off slack and its views' minimum period and pulse widths), the flat
timing of both levels, and the SRAMs' power and with it the IR drop. The
partition's ports are all registered, so the top's port budgets and the
paths between the instances and the spines do not pass an SRAM.

In run CS5, on the RTL of commit 379fca1, the partition of run S11 and
the top of run T23b end SIGNOFF PASS (partition: setup +37.6 ps at SS, hold
+8.5 ps at FF; top: setup +7.9 ps at SS, hold +5.2 ps at FF). Flat timing
of both levels in the same run meets every path at SS and FF in both modes,
with setup +7.6 ps and hold +5.2 ps at worst. Runs CS3 and CS4 signed off
earlier RTL. In run CS2 the top of run
T20 had failed its static drop alone (2.35% on VSS). Run CS1 signed off both levels of
the RTL before the mend (partition S7, top T18). Release 1.0 (run REL1) holds an earlier top, which failed the
static drop; the hand-off of CS1 replaces its views. Of the release runs on
CS1's build, the partition's ended SIGNOFF PASS and the top's was stopped
while it planted its faults, every other check but ``record`` having
passed.

Open items, from ``signoff/pending`` and the run records:

========================  =====================================================
Item                      State
========================  =====================================================
Port registers            Not held at their pins (``spine_bands``). Seven
                          ingress and egress areas beside the pins failed at
                          placement, the clock tree, legalization or global
                          routing (run T8 trials). The ingress's pin
                          registers are set at their ports after global
                          placement (tops T20 to T22d); the egress's output
                          registers stay free, 40 to 160 um from the result
                          pins, and meet their budgets in T22d and T23b.
Budget split              The first budgets stand (220 ps in, 140 ps out at
                          every stream pin, 40 and 0 ps for hold); the
                          rebudget from flat run F9 closed the partition but
                          not the top laid out on it (``rebudget``). Flat
                          timing meets under the first budgets, so an
                          integrator who times the instances against the
                          partition's views alone sees the same split.
========================  =====================================================

Not covered by either sign-off: DRC outside the sampled windows (497 of the
top's 2,484 windows and 50 of the partition's 247 in run CS1), antenna
rules (ASAP7 has none), and scan capture.
