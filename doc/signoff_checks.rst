Manul-DET own checks
====================

Besides the sign-off command, four checks of our own look at the
partition ``mdet_part`` and the top ``mdet_top``: a shift simulation of the
partition's scan chains, the share of SLVT cells at each level, a
four-state simulation of each level's reset, and the clock skew between each
instance and the top's registers that exchange data with it. Each check prints one ``PASS``
or ``FAIL`` line per item and a closing line, and exits 1 on any failure.
A missing tool, file or report line, a parse error or a time-out is a
failure, never a pass. Every make target then runs its check on a bad case
from ``tests/cases/checks`` and fails unless the check rejects it for the
expected reason. The build output goes to ``build/checks``, and no check
uses more than three threads.

Scan shift
----------

The flow swaps every flop except the two of each reset synchronizer for its
scan twin and stitches nine chains by location after global placement.
Chains 0 to 7 run on ``clk`` and chain 8 on ``ring_clk``. The ASAP7 scan
flop has only ``QN``, so each stage inverts and a chain of odd length
delivers its input inverted.

``scripts/scan_shift.py`` writes the netlist out of the placed database
(the routed one with ``SCAN_STAGE=route``) and simulates all nine chains at
once in Verilator with ``scan_en`` and ``scan_mode`` at 1. The testbench
drives ``clk`` with a 1 ns period and ``ring_clk`` with a 3 ns period and an
offset, so a flop of the wrong clock on a chain shifts at the wrong rate.
Each scan input gets its own pseudo-random pattern, 2 x 256 bits longer than
the longest chain of its clock. The flops start from random values. A chain
passes when all of the following hold:

* its output repeats its input after exactly the number of flops in the
  stitched list, with the polarity that the inversions on its path imply,
  and at no other delay or polarity over a 256-bit window;
* the output matches the input over the whole run after that delay;
* a trace of the netlist from ``scan_in[i]`` to ``scan_out[i]`` through
  buffers and inverters finds the flops of the stitched list in its order.

The cell models are written at run time from the Liberty functions of the
typical corner, one module per cell in use: an ``assign`` per output, a
register per ``ff`` group and a latch for the clock gate. The kit's Verilog
models give the same result but took 14 minutes to compile for the
partition, against about 4 for these. The SRAMs run on their behavioural
models (``tests/models/fakeram7_64x256.sv`` and the kit's ``fakeram_256x128``
model).

Run it with ``make check-scan-part``. The bad case,
``tests/cases/checks/tie_scan_in.sed``, ties ``scan_in[3]`` low at its input
buffer in a copy of the netlist, and chain 3 must fail.

At the top, chain k runs from ``scan_in[k]`` through chain k of ``u_part0``
to ``u_part7`` and then through the top's own flops of its clock to
``scan_out[k]``. ``make check-scan-top`` writes both netlists from their
databases (``SCAN_STAGE`` picks the stage, at both levels), takes the
partition's netlist and chain report as a block, and traces each top chain
through every instance once and then through the top's flops in the order of
the top's chain report. The top's flops must follow the ``u_part7`` pin that
the report names, and each instance's chains must match the partition's
report. A chain's length must be eight times the partition's chain plus the
top's flops, for example 8 x 1,540 + 1,494 = 13,814 for chain 0. The bad
case, ``tests/cases/checks/cut_part_link.sed``, ties ``scan_in[5]`` of
``u_part4`` low, and chain 5 must fail after ``u_part3``. Both netlists
must come from the same build as their chain reports, since every rebuild
stitches afresh.

Neither check covers capture cycles (``scan_en`` at 0) or timing, since the
simulation has no delays. Note that the ``ff`` and latch models are
two-state, so an X on a chain is not seen.

SLVT share
----------

The specification's limit is 25 % SLVT cells among the standard cells of
each level, by count. ``scripts/vt_share.py`` counts the cells of a netlist
(flattened through its own modules) or of a DEF's components. Tap, fill and
decap cells have no function and are left out. SRAMs are left out. Any other
cell that is neither a standard cell nor a named block fails the check, as
does any line that it cannot read.

``make check-vt-part`` checks the synthesized netlist and the placed DEF of
the partition. ``make check-vt-top`` checks those of the top, once with its
own cells alone and once with the eight partitions counted from the
partition's placed DEF. The bad cases are a placed DEF with every cell
turned into its SLVT twin (``all_slvt.sed``, both levels), and one whose
component list does not end (``cut_components.sed``, partition).

The limit is checked by count, not by area or leakage.

Four-state reset
----------------

``tools/reset_xcheck.py`` simulates the RTL of one level in the simulator,
in four states and from X, with the files of the level's design list, the
SRAM models above and the kit's ``ICGx1_ASAP7_75t_R`` model, copied out at
run time. Both clocks run (``clk`` at 0.904 ns, ``ring_clk`` at 8 ns), every
other input is 0 (``det_ready`` included) and both resets are asserted from
time 0 for six ``ring_clk`` cycles.

From 32 ns, when both synchronizers have asserted their resets, every
falling edge of ``clk`` is a sample for 400 cycles, across the release of
the resets. The check also makes sure that the run was four-state at all:
at least one control output must be X before reset.

=====================  =====================================================
Item                   Passes when
=====================  =====================================================
start                  a control output is X at 0.226 ns
``gram_ready``         never X or Z at a sample
``re_ready``           never X or Z at a sample
``det_valid``          never X or Z at a sample
``ring_out_valid``     never X or Z at a sample
``scan_out``           never X or Z at a sample
``det_*`` data         never X or Z at a sample with ``det_valid`` high
``ring_out_data``      never X or Z at a sample with ``ring_out_valid`` high
=====================  =====================================================

Run it with ``make check-reset-part`` and ``make check-reset-top``. The bad
case, ``det_valid_no_reset.sed``, takes the reset of ``det_valid`` out of a
copy of ``det_output.sv``, and ``det_valid`` must fail.

No traffic is driven, so the data items see no valid sample. An ``if`` on
an X condition takes its ``else`` branch in the simulator, which can make a
register known before its reset acts. With ``det_ready`` at 1, the bad case
passed for that reason, so ``det_ready`` is held at 0. A missing reset on a
register whose other branches load a constant can still go unseen.

Clock skew at the instances
---------------------------

The top's registers that exchange data with an instance must be clocked
close to that instance's own registers, or the spine paths into and out of
the instance pay the difference in setup or hold. ``make check-clock-skew``
measures this on the final top with ``scripts/check_clock_skew.tcl``, in one
session for SS and one for FF. Each session reads the corner's standard-cell
libraries, the partition's timing view of that corner, the top's final
netlist and SPEF and its SDC in function mode. The final stage writes one
SPEF, by the open extractor, which serves both corners, because ASAP7 has
one set of extraction rules.

The registers are found in the timing graph, through combinational cells
only: forward from the instance's outputs that ``clk`` launches to the
``D`` pins of the top's ``clk`` registers, and back from its inputs to the
registers that launch them. Scan inputs, ports and other instances that
the walks reach are counted in the report and not checked. On the top of
run T7 every instance has 805 such registers (804 for ``u_part6`` and
``u_part7``, whose stage has no ``taken_north``):

==============================================  =====  ===========================================
Registers                                       Count  Exchange
==============================================  =====  ===========================================
capture ``out_data``                            370    take the results
capture ``out_valid`` and ``entry_free``        2      take ``det_valid``
capture ``pin_ready``                           1      drives ``det_ready``, takes ``det_valid``
stage ``u_re_stage.out_data``                   281    278 drive the RE pins, all take the ready
stage ``u_gram_stage.out_data``                 140    137 drive the Gram pins, all take the ready
``gram_valid_*`` and ``re_valid_*``             4      the instance's own two drive its valid pins
stage ``in_ready``, ``out_valid``, ``taken_*``  7      take the ready pins
==============================================  =====  ===========================================

The stage registers belong to the pair's ingress stage and count for both
instances of the pair.

A top register's clock arrival is the mean of its early and late propagated
arrivals. The SDC's derates are dropped first, because the check is about
the tree and the derates are part of the timing margin. An instance's
registers arrive at its clock pin's arrival plus the clock tree path of the
view, whose ``min_clock_tree_path`` and ``max_clock_tree_path`` tables are
looked up at the pin's slew and averaged. The skew is the top register's
arrival less the instance's. Every register whose skew lies outside the
bound fails its instance, and the bound must be given
(``CLOCK_SKEW_BOUND_PS``) from the Manul-DET top design. The
report also names the last clock cell that each register shares with its
instance (``clocks part at``), so that a register on the wrong tap shows.

A missing or unreadable input, a view of the wrong corner or without both
arcs, an unannotated net on a measured clock path, an instance without
registers or a missing arrival fails the check. The bad case,
``tests/cases/checks/slow_part_clock.sed``, puts a 100 kohm resistor ahead
of every instance's clock pin in a copy of the SPEF, and every instance
must fail at both corners with its registers early.

The midpoint of the two arcs is not the mean of the partition's registers.
In flat run F3 the mean arrival of each instance's 12,323 registers was
13.6 ps (SS) and 6.7 ps (FF) below it, at every instance, so the skews read
that much low against the partition's own mean. With the derates kept, the
late arrival of a top register against the early end of its instance (min
arc) reads +125 to +182 ps at SS on the top of run T7.

Faults in the sign-off
----------------------

Every bad case above, and the four of the flat timing and budget scripts,
is also a ``[[fault]]`` of the sign-off configuration of its level. The
fault's build damages one input in the sign-off's copy of the build with the
same sed script, and its command is a ``run-*`` make target that runs the
check once on the files as they stand. These targets make nothing first,
because a rule that remade the damaged file, or the layout behind it, would
hide the damage. The sign-off then expects the check to pass on the clean
copy and to fail with the message below on the damaged one.

======================  =====  ======================  =====================================
Fault                   Level  Command                 Message
======================  =====  ======================  =====================================
pin on the wrong edge   part   ``run-floorplan-part``  ``det_valid: not on the east edge``
scan input tied         part   ``run-scan-part``       ``FAIL chain 3``
every cell SLVT         part   ``run-vt-part``         ``mdet_part.def: SLVT 100.00 %``
component list cut      part   ``run-vt-part``         ``cannot read 'PINS``
no reset of det_valid   part   ``run-reset-part``      ``mdet_part det_valid: X or Z``
partition off the grid  top    ``run-top-floorplan``   ``u_part5-u_part6``
scan link cut           top    ``run-scan-top``        ``netlist trace: after u_part3/``
every cell SLVT         top    ``run-vt-top``          ``mdet_top.def: SLVT 100.00 %``
no reset of det_valid   top    ``run-reset-top``       ``mdet_top det_valid: X or Z``
missing net             top    ``run-flat-session``    ``driven nets without parasitics``
unlinked                top    ``run-flat-session``    ``mdet_top does not link``
net too slow            top    ``run-flat-session``    ``FAIL func SS setup: worst slack -``
budgets                 top    ``run-budget-table``    ``no budget det_output_min``
partition clock late    top    ``run-clock-skew``      ``before the instance``
======================  =====  ======================  =====================================

A flat timing session fails when its worst setup or hold slack is negative
or missing. It still writes its summary and reports, and then ends with one
``FAIL`` line for each side that failed, giving the mode, corner, side,
worst slack and number of violating endpoints. ``make flat-timing`` runs all
four sessions and passes only if each one exits 0 and its summary says that
setup and hold are met. Otherwise the joined summary goes to
``build/flat/summary.failed.rpt``, and the budget and instance tables have
no run to read. The slow net fault puts a 100 kohm resistor at the
``det_valid`` pin of ``u_part0`` in a copy of the top's SPEF
(``tests/cases/flat_bad/slow_net.sed``), so the result valid reaches the
top's capture registers of that instance far too late. ``make flat-bad``
runs the same case beside its other bad inputs.

The reset faults need only the RTL and run in every whole sign-off run. The
others need the layout and are planted at a release only, and the flat and
budget faults also need the flat run of the same build (``make
flat-timing``), so they belong to the top. Scan shift runs here on the
netlists that the final stage writes, without fill and tap cells, where
``make check-scan-part`` writes its own from the database. At the top the two
scan runs take about as long as ``make check-scan-top``.


Results
-------

The design was checked on the partition of run R4 and the top of run T7.

===========================  ======================================  ========
Check                        Result                                  Run time
===========================  ======================================  ========
scan shift, partition        9 of 9 chains pass, 12,475 flops        4 min
scan shift, top              9 of 9 chains pass, 111,886 flops,      33 min
                             13,814 to 13,823 on clk, 1,363 on
                             ring_clk
SLVT share, partition        2.65 % synthesized, 7.08 % placed       2 s
                             (run R4)
SLVT share, top              own cells 0.52 % synthesized and        2 s
                             4.66 % placed, 6.84 % with the
                             partitions (run T7)
reset, partition             8 of 8 items pass                       1 s
reset, top                   8 of 8 items pass                       1 s
clock skew, top              SS: 7 of 8 instances fail a trial       28 s
                             bound of 40 ps (+13.4 to +67.1 ps),
                             FF passes (-16.1 to +26.4 ps), run T7
===========================  ======================================  ========

Run times are for one run of each script, on a shared machine. The scan
shift targets run the simulation twice, so they take about 8 minutes for the
partition and 67 for the top, most of it in Verilator on the eight copies of
the partition. The first top run used the placed top of run T2 with
the partition netlist of run R2 and its chain report; both scan checks
were then run on the final databases of runs T4 and R4, and the top's again
on that of run T7 (``SCAN_STAGE=final``, as ``make signoff`` runs them, 66
minutes with its bad case), with the same results. Every
bad case was rejected: chain 3 with ``scan_in[3]`` tied, chain 5 of the top
cut at ``u_part4``, 100 % SLVT at
both levels, the cut component list, and ``det_valid`` X at every sample of
the partition and at 378 of 400 samples of the top (379 on the top of run
T4).

The clock skew check ran on the top of run T7 against the partition views
of run R4 (``make check-clock-skew CLOCK_SKEW_BOUND_PS=40``, 55 seconds with
its bad case on two threads). Its bad case failed every instance at both
corners, with skews of -171 to -223 ps at SS and -220 to -261 ps at FF.
