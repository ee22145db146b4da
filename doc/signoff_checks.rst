Manul-DET own checks
====================

Besides the sign-off command, three checks of our own look at the
partition ``mdet_part`` and the top ``mdet_top``: a shift simulation of the
partition's scan chains, the share of SLVT cells at each level, and a
four-state simulation of each level's reset. Each check prints one ``PASS``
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
