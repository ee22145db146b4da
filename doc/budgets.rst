Partition budgets and flat timing
=================================

The top ``mdet_top`` places the partition ``mdet_part`` eight times, as
``u_part0`` to ``u_part7``. Each level is signed off alone. The partition is
timed against the port budgets of its own SDC, and the top is timed against
the partition's timing view, which leaves out the paths inside the partition
and the real clock arrival behind its clock pin. The flat run described here
times both levels as one design, so that a path that crosses a partition's
edge is timed from register to register, with both clock trees propagated.

Flat run
--------

The top's netlist is linked with the partition's routed netlist in each of
the eight instances. The partition's SPEF is read into every instance, the
top's SPEF into the top, and then the top's SDC, with clocks propagated and
the derates that the SDC sets (5% on cells and nets, 10% on the SRAMs). Each
mode (``func`` and ``shift``) and corner (SS and FF) gets a session of its
own with the kit's Liberty of that corner, because the mode is chosen when the
SDC is read, and a session with both corners would mix their clock arrivals.

The top's SDC counts its port budgets from the clock arrival at one register
of the top. On the top alone that register is the one nearest the mean clock
arrival of the top's registers. In the flat run the same mean would take in
the partitions' registers as well. In run F3 the partitions' trees clocked
those about 150 ps before the top's own at SS, so the input delays started
that much early, and 14 RE port registers showed hold misses that the top's
own run does not have. We therefore choose the register in the flat run
itself, among the top's own registers only (outside the instances, without
the SRAMs and clock gates), as the one whose rising clock arrival, midway
between early and late, is nearest their mean at the session's corner. It is
named for ``clk`` and ``ring_clk`` in ``port_reference_pin``, and
``summary.rpt`` gives it with its arrival and the mean. The ports are then
timed as in the top's own run, however well the two levels' trees are
balanced against each other. The arrivals are measured on propagated clocks
with the SDC's derates, so the SDC is read twice, first without reference
registers and then with them. The run stops if the top has no register on
either clock.

The run stops with an error if a file cannot be read, if the design does not
link, or if a driven net has no parasitics, or only some. A net without a
load has no wire and no SPEF entry, and is counted apart. In the partition
these are the 130 unused carry outputs of full adders in each instance.

For each instance the run reports the worst setup and hold slack, the total
negative slack and the number of violating endpoints of three kinds of path:

==========  ===================================================================
Kind        Paths
==========  ===================================================================
inside      start and end on the instance's cells without leaving it
entering    pass one of its input pins and end inside it
leaving     start inside it and pass one of its output pins
==========  ===================================================================

A path that leaves through the top and comes back into the same instance is
both leaving and entering. Inside paths are found with the cells behind the
instance's input pins disabled for that one search, which cuts every path
from outside. Their slack should equal that of the partition's own sign-off,
which makes them a check of the flat run itself.

The run is started by ``make flat-timing``, and its results are in
``build/flat``: ``summary.rpt``, and for each mode and corner a folder with
the worst setup and hold paths, the clock latencies, the annotation count,
the instance summary with the worst setup path of each instance in and out,
the instance table ``instances.rpt`` and the times at every partition pin.

The placed top
--------------

Until the top's final netlist and SPEF exist, the run takes the placed top
(``TOP_SOURCE=placed``, chosen by itself while the final files are missing).
Its netlist is written from the placed database, without taps and the other
cells that have no timing view, and its wires are estimated from the
placement. The placed top has no clock tree yet, so its clock nets are taken
as ideal: no driver, no wire delay and no transition at the sinks. The
partitions' trees are propagated from there. The top's tree will balance its
own registers against those behind each partition's clock pin, so the top's
registers are clocked at the mean clock arrival of the partitions' registers,
which ``summary.rpt`` gives for each corner. Every slack of a path that touches the top is
therefore an estimate until the final top is used, and the top's real tree
can move the clock of the top's registers by tens of ps either way.

Budgets
-------

The partition's budgets count from the mean clock arrival at its registers,
as its SDC sets them. The flat run measures at the first cell pin inside an
instance, which is the load of an input pin and the driver of an output pin,
and subtracts the mean clock arrival at that instance's registers at the
same corner. The short wire between the pin and that cell is thus counted
against the top, which is the safe side.

What the flat run asks of each budget is its need:

==============  ===============================================================
Budget          Need at the worst pin of the group
==============  ===============================================================
input, max      late arrival at SS
input, min      early arrival at FF
output, max     period less setup uncertainty less the late required time at
                SS
output, min     hold uncertainty less the early required time at FF
==============  ===============================================================

A budget splits the flat slack of a pin between the two levels. For example,
an input pin with a max budget of 220 ps, a late arrival of 570 ps and a
required time of 370 ps (both after the mean clock arrival) leaves the top
-350 ps and the partition 150 ps, and the two add up to the flat slack of the
pin (-200 ps). The flat slack is the same before and after a change of
budget, because a budget only moves the line between the levels until one of
them is laid out again. In the tables a group's margins are each taken at
their own worst pin, so they add up to its flat slack or less.

The proposed budgets take the worst need over the eight instances, add
20 ps to a max budget and take 10 ps off a min budget, and round outward to
5 ps. The margins keep a budget from moving at once with small changes in
the top's wires. A proposal is written into the table only. The partition's
SDC keeps its values until the partition is closed again against the new
ones.

The table is rewritten by ``make budget-table FLAT_RUN_NAME=CS1``, which
reads the flat run in function mode and names it by that run name. A max
budget can never exceed the period less the setup uncertainty (877 ps),
because the partition would then have no time left for its own side of the
path. Where the need of a group comes near that, the path across the levels
is too long for any split of the cycle, and the logic on one side of it has
to change.

The run covers SS and FF in both modes. The typical corner and crosstalk
are not covered, and are left to each level's own sign-off.

Port groups
-----------

Each stream's ports form a group with one max and one min budget. A group
may be split by pins where its worst pin on the top's side is not its worst
on the partition's side. The script takes every group that the partition's
SDC lists, named after its stream (such as ``re_valid_inputs`` beside
``re_inputs``), and stops if one lacks a budget or a port stands in two
groups. The committed SDC has the six stream groups alone.

The valid inputs are such pins. On the partition's side, ``gram_valid`` and
``re_valid`` are the worst pins of their streams, since each enables every
register of its port slice (137 and 278 bits) and takes about 480 ps at SS,
against about 360 ps for a payload pin. On the top's side the worst pins are
the wide payloads, whose spine wires are the longest (666 ps against 343 ps
for ``re_valid`` in flat run F9). One budget for the whole RE stream would
have left the partition -290 ps at ``re_valid``.

The rebudget
------------

The rebudget was taken from flat run F9 (the top of run T18 with the
partition of run S7), and the partition closed against it, but the top laid
out again on that partition did not close, so the committed SDC keeps the
first budgets and the row ``rebudget`` stays in ``signoff/pending``. The
runs are recorded in the run record "Runs T18, F9, S8, T19 and CS1", in its
sections on the partition and the top against the new budgets.

The budgets tried, with the valid pins in groups of their own, were:

==================  =====  =====  =====  =====
Group               Max    Min    Max    Min
                    first  first  tried  tried
==================  =====  =====  =====  =====
Gram valid          220    40     360    0
Gram payload        220    40     605    20
Gram ready (out)    140    0      635    10
RE valid            220    40     365    5
RE payload          220    40     670    60
RE ready (out)      140    0      655    0
det_ready           220    40     275    10
Result outputs      140    0      515    -10
==================  =====  =====  =====  =====

Each is the proposal of F9's table (latest need plus 20 ps, earliest need
less 10 ps, rounded outward to 5 ps), with two changes. With one set for all
eight instances, a payload pin must take the top's earliest arrival, at the
instances beside the queues (8 ps at FF), as well as its latest, at the far
instances (666 ps at SS). The partition's port registers are clocked about
45 ps before its mean clock arrival at SS and about 30 ps after it at FF, and
the hold buffers that its layout put in front of them against the early
arrival cost the late arrival 60 to 100 ps at SS: layouts with RE min
budgets of -5, 20 and 30 ps missed setup by 88.7, 67.2 and 61.9 ps. The
payload min budgets were therefore raised to 20 ps (Gram) and 60 ps (RE),
which leaves the hold delay for the near instances to the top, and the RE
payload's max budget kept 3.6 ps over its need (670 ps) rather than 20 ps,
since at 690 ps the partition read -0.6 ps at sign-off.

Against those budgets the partition closed (run S8n: +12.1 ps in the flow;
its sign-off passed every check but ``record``, whose figures had moved).
The top on the partitions of the three closing layouts read +5.5, -16.1 and
-20.2 ps of setup at SS (runs T19, T19b and T19c). The first of these was
on a partition whose repair had taken the buffers off three RE pins, which
its sign-off's ``electrical`` check refused. The misses of the other two
are the top's own: an RE input port into its port register (-16.1 ps) and a
Gram spine stage into the next (-20.2 ps), the latter behind two hold
buffers that the skew of 66 ps at FF between the stage's ``skid_data`` and
``out_data`` registers calls for at the shared D pin. Flat timing of T19
with its partition met at SS and FF in both modes (setup +2.0 ps, hold
+9.1 and +5.0 ps), and every group met flat timing at every instance.

The margins of F9 under the first budgets, grouped as in the trial, are
kept in ``runs/f9_budget_groups.tsv``, which ``scripts/budget_table.py``
wrote from that run with ``--write-groups``. Once a rebudget stands in the
SDC, ``make budget-table BUDGET_BEFORE=runs/f9_budget_groups.tsv`` gives
each group's budget, margins and flat slack at each instance before and
after it, in a section The rebudget of the results.

Results
-------

.. begin generated by scripts/budget_table.py

The flat run CS2 took the final top, with its extracted parasitics.

Flat results
~~~~~~~~~~~~

Slacks and totals are in ps, and "ends" counts the violating endpoints.

=====  ======  =========  =========  ==========  ========  ========  =========
Mode   Corner  Setup WNS  Setup TNS  Setup ends  Hold WNS  Hold TNS  Hold ends
=====  ======  =========  =========  ==========  ========  ========  =========
func       SS       17.4        0.0           0      16.5       0.0          0
func       FF      226.1        0.0           0       5.1       0.0          0
shift      SS     3048.6        0.0           0      16.5       0.0          0
shift      FF     4014.4        0.0           0       5.1       0.0          0
=====  ======  =========  =========  ==========  ========  ========  =========

Instances
~~~~~~~~~

Worst slack in ps over SS and FF, for paths inside each instance, entering it and leaving it.

Mode func:

========  ============  ========  =========  ===========  =======  ========
Instance  Setup inside  Setup in  Setup out  Hold inside  Hold in  Hold out
========  ============  ========  =========  ===========  =======  ========
u_part0           21.7      51.6       74.8          9.1     15.3      38.0
u_part1           21.7      48.1       51.1          9.1     76.6      27.0
u_part2           21.7      24.3      102.7          9.1     83.7      30.1
u_part3           21.7      34.8       60.0          9.1     68.2      23.2
u_part4           21.7      26.3       78.3          9.1     90.9      31.1
u_part5           21.7      37.4       68.6          9.1     87.8      15.6
u_part6           21.7      68.6      117.8          9.1     91.0      40.7
u_part7           21.7      43.8      110.2          9.1     67.4      18.5
========  ============  ========  =========  ===========  =======  ========

Mode shift:

========  ============  ========  =========  ===========  =======  ========
Instance  Setup inside  Setup in  Setup out  Hold inside  Hold in  Hold out
========  ============  ========  =========  ===========  =======  ========
u_part0         9117.7    3402.8     9170.8          9.1     15.3      38.0
u_part1         9117.7    3626.3     9147.1          9.1     76.6      27.0
u_part2         9117.7    3724.7     9175.9          9.1     83.7      30.1
u_part3         9117.7    3908.1     9156.0          9.1     68.2      23.2
u_part4         9117.7    3902.6     9174.3          9.1     90.9      31.1
u_part5         9117.7    3703.0     9164.6          9.1     87.8      15.6
u_part6         9117.7    3576.1     9167.0          9.1     91.0      40.7
u_part7         9117.7    3448.7     4259.0          9.1     67.4      18.5
========  ============  ========  =========  ===========  =======  ========

Budgets against the flat run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Function mode, setup at SS and hold at FF, in ps. The clock period is 904 ps with 27 ps of setup and 8 ps of hold uncertainty.
"Need" is what the flat run asks of the budget at the worst pin of the group, and
"top" and "part" are the margins that the budget leaves the top and the partition at
their own worst pins. Where one pin is the worst on both sides the two add up to its flat
slack, and otherwise to less. The flat slack is the worst of the group's pins, and no
budget changes it.

Setup (max budgets):

============  ========  =====  ======  ======  =====  =====  =====  ======  ===========  ==========  ===
Group         Instance   Need  Before     Top   Part  After    Top    Part  Flat before  Flat after  Met
============  ========  =====  ======  ======  =====  =====  =====  ======  ===========  ==========  ===
gram inputs    u_part0  542.7     220  -322.7  208.0    655  112.3  -227.0        110.4       110.4  yes
gram inputs    u_part1  530.7     220  -310.7  188.4    655  124.3  -246.6         99.5        99.5  yes
gram inputs    u_part2  631.0     220  -411.0  204.1    655   24.0  -230.9         24.3        24.3  yes
gram inputs    u_part3  600.8     220  -380.8  188.3    655   54.2  -246.7         34.8        34.8  yes
gram inputs    u_part4  629.7     220  -409.7  202.2    655   25.3  -232.8         26.3        26.3  yes
gram inputs    u_part5  613.3     220  -393.3  201.1    655   41.7  -233.9         37.4        37.4  yes
gram inputs    u_part6  385.2     220  -165.2  207.3    655  269.8  -227.7        200.0       200.0  yes
gram inputs    u_part7  445.3     220  -225.3  192.8    655  209.7  -242.2        112.9       112.9  yes
gram outputs   u_part0  436.9     140  -296.9  494.9    595  158.1    39.9        210.1       210.1  yes
gram outputs   u_part1  489.0     140  -349.0  516.9    595  106.0    61.9        175.1       175.1  yes
gram outputs   u_part2  519.2     140  -379.2  476.4    595   75.8    21.4        114.9       114.9  yes
gram outputs   u_part3  505.2     140  -365.2  495.5    595   89.8    40.5        142.2       142.2  yes
gram outputs   u_part4  571.4     140  -431.4  498.4    595   23.6    43.4         78.3        78.3  yes
gram outputs   u_part5  482.8     140  -342.8  513.6    595  112.2    58.6        178.6       178.6  yes
gram outputs   u_part6  393.4     140  -253.4  499.0    595  201.6    44.0        245.5       245.5  yes
gram outputs   u_part7  508.4     140  -368.4  501.6    595   86.6    46.6        133.1       133.1  yes
re inputs      u_part0  628.9     220  -408.9  176.0    675   46.1  -279.0         51.6        51.6  yes
re inputs      u_part1  487.0     220  -267.0  150.7    675  188.0  -304.3         48.1        48.1  yes
re inputs      u_part2  653.2     220  -433.2  174.1    675   21.8  -280.9         27.2        27.2  yes
re inputs      u_part3  497.0     220  -277.0  154.8    675  178.0  -300.2        102.2       102.2  yes
re inputs      u_part4  566.7     220  -346.7  170.4    675  108.3  -284.6         61.2        61.2  yes
re inputs      u_part5  508.9     220  -288.9  166.8    675  166.1  -288.2        117.6       117.6  yes
re inputs      u_part6  573.9     220  -353.9  168.4    675  101.1  -286.6         88.0        88.0  yes
re inputs      u_part7  450.1     220  -230.1  164.6    675  224.9  -290.4         43.9        43.9  yes
re outputs     u_part0  515.2     140  -375.2  491.1    590   74.8    41.1        126.4       126.4  yes
re outputs     u_part1  543.6     140  -403.6  509.0    590   46.4    59.0        111.4       111.4  yes
re outputs     u_part2  549.6     140  -409.6  512.4    590   40.4    62.4        102.7       102.7  yes
re outputs     u_part3  565.9     140  -425.9  495.3    590   24.1    45.3         78.4        78.4  yes
re outputs     u_part4  538.6     140  -398.6  498.9    590   51.4    48.9        108.9       108.9  yes
re outputs     u_part5  526.7     140  -386.7  511.1    590   63.3    61.1        130.4       130.4  yes
re outputs     u_part6  507.1     140  -367.1  514.7    590   82.9    64.7        153.2       153.2  yes
re outputs     u_part7  549.1     140  -409.1  513.7    590   40.9    63.7        110.2       110.2  yes
det inputs     u_part0  279.0     220   -59.0  245.9    315   36.0   150.9        186.9       186.9  yes
det inputs     u_part1  159.3     220    60.7  248.9    315  155.7   153.9        309.6       309.6  yes
det inputs     u_part2  210.4     220     9.6  240.3    315  104.6   145.3        249.9       249.9  yes
det inputs     u_part3  210.6     220     9.4  242.6    315  104.4   147.6        252.0       252.0  yes
det inputs     u_part4  290.6     220   -70.6  238.8    315   24.4   143.8        168.3       168.3  yes
det inputs     u_part5  185.8     220    34.2  241.3    315  129.2   146.3        275.5       275.5  yes
det inputs     u_part6  244.6     220   -24.6  238.5    315   70.4   143.5        214.4       214.4  yes
det inputs     u_part7  279.1     220   -59.1  238.4    315   35.9   143.4        179.4       179.4  yes
det outputs    u_part0  453.4     140  -313.4  353.6    540   86.6   -46.4        114.1       114.1  yes
det outputs    u_part1  199.0     140   -59.0  372.1    540  341.0   -27.9        429.7       429.7  yes
det outputs    u_part2  516.5     140  -376.5  331.6    540   23.5   -68.4        109.0       109.0  yes
det outputs    u_part3  263.3     140  -123.3  350.8    540  276.7   -49.2        238.5       238.5  yes
det outputs    u_part4  415.4     140  -275.4  334.4    540  124.6   -65.6        175.7       175.7  yes
det outputs    u_part5  339.2     140  -199.2  350.6    540  200.8   -49.4        236.6       236.6  yes
det outputs    u_part6  306.2     140  -166.2  344.1    540  233.8   -55.9        287.4       287.4  yes
det outputs    u_part7  342.0     140  -202.0  344.2    540  198.0   -55.8        230.6       230.6  yes
============  ========  =====  ======  ======  =====  =====  =====  ======  ===========  ==========  ===

Hold (min budgets):

============  ========  =====  ======  =====  ====  =====  =====  =====  ===========  ==========  ===
Group         Instance   Need  Before    Top  Part  After    Top   Part  Flat before  Flat after  Met
============  ========  =====  ======  =====  ====  =====  =====  =====  ===========  ==========  ===
gram inputs    u_part0   16.5      40  -23.5  91.7      5   11.5   56.7         80.2        80.2  yes
gram inputs    u_part1   53.5      40   13.5  84.6      5   48.5   49.6        106.2       106.2  yes
gram inputs    u_part2   24.9      40  -15.1  94.7      5   19.9   59.7         83.7        83.7  yes
gram inputs    u_part3   19.9      40  -20.1  82.5      5   14.9   47.5         68.2        68.2  yes
gram inputs    u_part4   32.0      40   -8.0  93.6      5   27.0   58.6         90.9        90.9  yes
gram inputs    u_part5   31.3      40   -8.7  87.3      5   26.3   52.3         95.5        95.5  yes
gram inputs    u_part6   27.3      40  -12.7  94.9      5   22.3   59.9         91.0        91.0  yes
gram inputs    u_part7   29.0      40  -11.0  89.6      5   24.0   54.6         88.8        88.8  yes
gram outputs   u_part0  119.0       0  119.0  37.5     30   89.0   67.5        157.8       157.8  yes
gram outputs   u_part1  123.7       0  123.7  31.7     30   93.7   61.7        155.8       155.8  yes
gram outputs   u_part2   95.6       0   95.6  42.0     30   65.6   72.0        140.0       140.0  yes
gram outputs   u_part3   59.6       0   59.6  37.1     30   29.6   67.1         98.0        98.0  yes
gram outputs   u_part4  141.9       0  141.9  37.6     30  111.9   67.6        179.5       179.5  yes
gram outputs   u_part5   76.5       0   76.5  33.1     30   46.5   63.1        109.7       109.7  yes
gram outputs   u_part6   41.9       0   41.9  37.7     30   11.9   67.7         79.6        79.6  yes
gram outputs   u_part7   98.5       0   98.5  36.3     30   68.5   66.3        135.7       135.7  yes
re inputs      u_part0   34.4      40   -5.6  87.9      5   29.4   52.9        104.0       104.0  yes
re inputs      u_part1   33.5      40   -6.5  76.8      5   28.5   41.8         83.2        83.2  yes
re inputs      u_part2   38.4      40   -1.6  88.8      5   33.4   53.8        100.6       100.6  yes
re inputs      u_part3   48.3      40    8.3  73.7      5   43.3   38.7         98.1        98.1  yes
re inputs      u_part4   74.1      40   34.1  91.6      5   69.1   56.6        132.9       132.9  yes
re inputs      u_part5   34.7      40   -5.3  84.8      5   29.7   49.8         87.8        87.8  yes
re inputs      u_part6   49.6      40    9.6  88.7      5   44.6   53.7        118.0       118.0  yes
re inputs      u_part7   16.2      40  -23.8  82.3      5   11.2   47.3         67.4        67.4  yes
re outputs     u_part0   95.5       0   95.5  38.4     70   25.5  108.4        133.9       133.9  yes
re outputs     u_part1  102.3       0  102.3  34.3     70   32.3  104.3        137.2       137.2  yes
re outputs     u_part2  102.7       0  102.7  33.5     70   32.7  103.5        136.2       136.2  yes
re outputs     u_part3  101.9       0  101.9  37.9     70   31.9  107.9        139.8       139.8  yes
re outputs     u_part4  106.1       0  106.1  37.3     70   36.1  107.3        143.4       143.4  yes
re outputs     u_part5   84.8       0   84.8  33.8     70   14.8  103.8        119.1       119.1  yes
re outputs     u_part6   91.9       0   91.9  33.8     70   21.9  103.8        126.0       126.0  yes
re outputs     u_part7  108.5       0  108.5  32.8     70   38.5  102.8        141.8       141.8  yes
det inputs     u_part0   86.0      40   46.0  93.1     15   71.0   68.1        139.1       139.1  yes
det inputs     u_part1   25.9      40  -14.1  90.3     15   10.9   65.3         76.6        76.6  yes
det inputs     u_part2   49.5      40    9.5  90.8     15   34.5   65.8        101.5       101.5  yes
det inputs     u_part3   48.5      40    8.5  90.8     15   33.5   65.8        100.6       100.6  yes
det inputs     u_part4   83.2      40   43.2  92.2     15   68.2   67.2        135.9       135.9  yes
det inputs     u_part5   39.6      40   -0.4  90.7     15   24.6   65.7         91.3        91.3  yes
det inputs     u_part6   68.0      40   28.0  90.6     15   53.0   65.6        119.0       119.0  yes
det inputs     u_part7   76.8      40   36.8  91.8     15   61.8   66.8        128.7       128.7  yes
det outputs    u_part0   14.7       0   14.7  18.8    -15   29.7    3.8         38.0        38.0  yes
det outputs    u_part1    7.8       0    7.8  17.7    -15   22.8    2.7         27.0        27.0  yes
det outputs    u_part2   10.6       0   10.6  18.3    -15   25.6    3.3         30.1        30.1  yes
det outputs    u_part3    3.2       0    3.2  19.1    -15   18.2    4.1         23.2        23.2  yes
det outputs    u_part4    8.0       0    8.0  19.9    -15   23.0    4.9         31.1        31.1  yes
det outputs    u_part5   -2.8       0   -2.8  17.5    -15   12.2    2.5         15.6        15.6  yes
det outputs    u_part6   13.7       0   13.7  19.6    -15   28.7    4.6         40.6        40.6  yes
det outputs    u_part7    5.5       0    5.5  18.3    -15   20.5    3.3         24.8        24.8  yes
============  ========  =====  ======  =====  ====  =====  =====  =====  ===========  ==========  ===

Proposed budgets
~~~~~~~~~~~~~~~~

Each new max budget is the latest need over the eight instances plus 20 ps, and each min budget the earliest need less 10 ps, both rounded outward to 5 ps.
They are proposed for the budget variables of the partition's SDC (constraints/mdet_part.sdc), which
this table does not change.

"Left" is what a max budget leaves the partition of the period less the setup uncertainty
(877 ps). Where it is not positive, no budget closes the group, and the
path across the levels must change instead.

===============  ====================================================  ===  ==========  ========  ====
Variable                                                        Ports  Now  Worst need  Proposed  Left
===============  ====================================================  ===  ==========  ========  ====
gram_input_max      gram_valid gram_data gram_grp gram_beat gram_slot  220       631.0       655   222
gram_input_min      gram_valid gram_data gram_grp gram_beat gram_slot   40        16.5         5
gram_output_max                                            gram_ready  140       571.4       595   282
gram_output_min                                            gram_ready    0        41.9        30
re_input_max     re_valid re_mark re_data re_grp re_sc re_sym re_slot  220       653.2       675   202
re_input_min     re_valid re_mark re_data re_grp re_sc re_sym re_slot   40        16.2         5
re_output_max                                                re_ready  140       565.9       590   287
re_output_min                                                re_ready    0        84.8        70
det_input_max                                               det_ready  220       290.6       315   562
det_input_min                                               det_ready   40        25.9        15
det_output_max    det_valid det_data det_sinr det_sc det_sym det_slot  140       516.5       540   337
det_output_min    det_valid det_data det_sinr det_sc det_sym det_slot    0        -2.8       -15
===============  ====================================================  ===  ==========  ========  ====

.. end generated by scripts/budget_table.py

Checks of the scripts
---------------------

``make flat-bad`` gives each script a bad input that it must reject:

==================  ===========================================================
Case                Input and expected stop
==================  ===========================================================
missing net         the partition's SPEF without its first net: driven nets
                    without parasitics
unlinked            the top netlist with ``u_part3`` of an unknown module: the
                    design does not link
slow net            the top's SPEF with a 100 kOhm resistor at the
                    ``det_valid`` pin of ``u_part0``: setup fails in
                    ``func`` at SS, and the run names the mode, corner and
                    worst slack
budgets             the partition's SDC without ``det_output_min``: no budget
before              the margins of run F9 without the setup row of the Gram
                    inputs at ``u_part0``: no setup row for that group and
                    instance
instances           the instance table of ``func`` at SS without the rows of
                    ``u_part5``: no rows of ``u_part5``
==================  ===========================================================

The inputs are made from the real ones by the sed scripts in
``tests/cases/flat_bad``. Neither table script may touch its document when
it rejects its input.

Timing per instance
-------------------

Each session writes ``instances.rpt``, with a row for every instance and
kind of path: the worst setup and hold slack, the total negative slack and
the number of violating endpoints. The total adds the worst slack of each
violating endpoint of the kind, so an endpoint behind a path that leaves an
instance and comes back in counts under both entering and leaving. A "-"
means that no path of the kind is timed.

``make instance-table FLAT_RUN_NAME=CS1`` writes the tables below from the
four sessions, one table for each mode with setup at SS and hold at SS and
FF. Setup is given at SS only, where it is tighter, and ``summary.rpt`` has
it at FF. The script stops, and leaves this document as it is, if a
session's table is missing, lacks an instance or kind, or holds a line it
cannot read.

The ``rst_n`` pin is bounded by a maximum delay from the pin alone, so its
paths end wherever case analysis stops them. In function mode that is the
``B2`` pin of each partition's reset bypass, which then counts as an
endpoint of its own next to the first flop of the reset synchronizer. A
search on the inputs of run F4, made apart from the run, found no path from
``rst_n`` through the output of any bypass in function mode at SS or FF,
while shift mode has such paths, so the bypass no longer adds an arc.

Runs F4 to F6 still missed setup on ``rst_n`` into ``u_part0``, by 41.8,
27.7 and 33.9 ps, and on nothing else. The miss was the top's. Its
``rst_n`` net reached ``u_part0``, the instance farthest from the pin,
through ten small buffers in about 830 ps at SS, and the partition's side
takes another 77 ps to the synchronizer. The top's own timing did not see
it, because the partition's view gives ``rst_n`` a setup time of about
-155 ps against ``clk``: the view folds the partition's clock insertion
into the check, and the bound of ``rst_n``, which leaves clock latency out,
cannot take it back out. The top's SDC now bounds its part of each reset
path into the instances by the period less that insertion (top design
document, and the SDC's reset section), and in run F7 the same path meets
the pin's bound with 142.3 ps to spare. F7 meets setup and hold at SS and FF
in both modes, and so do the flat run of the release run REL1, on the
layouts of T16 and S7, and that of run CS1, a whole sign-off from a clean
checkout on the layouts of T18 and S7, whose tables follow.

.. begin generated by scripts/instance_table.py

Written by scripts/instance_table.py from the flat run CS2 at commit 709ef45, on reports of 2026-12-23.
Slacks and totals are in ps, and "ends" counts the violating endpoints.

Mode func:

========  ========  =====  ===  ====  =====  ===  ====  ====  ===  ====
Path                Setup at SS       Hold at SS        Hold at FF
------------------  ----------------  ----------------  ---------------
Instance  Kind        WNS  TNS  Ends    WNS  TNS  Ends   WNS  TNS  Ends
========  ========  =====  ===  ====  =====  ===  ====  ====  ===  ====
u_part0   inside     21.7  0.0     0   31.7  0.0     0   9.1  0.0     0
u_part0   entering   51.6  0.0     0   47.1  0.0     0  15.3  0.0     0
u_part0   leaving    74.8  0.0     0  118.7  0.0     0  38.0  0.0     0
u_part1   inside     21.7  0.0     0   31.7  0.0     0   9.1  0.0     0
u_part1   entering   48.1  0.0     0  162.3  0.0     0  76.6  0.0     0
u_part1   leaving    51.1  0.0     0  101.8  0.0     0  27.0  0.0     0
u_part2   inside     21.7  0.0     0   31.7  0.0     0   9.1  0.0     0
u_part2   entering   24.3  0.0     0  197.0  0.0     0  83.7  0.0     0
u_part2   leaving   102.7  0.0     0  111.9  0.0     0  30.1  0.0     0
u_part3   inside     21.7  0.0     0   31.7  0.0     0   9.1  0.0     0
u_part3   entering   34.8  0.0     0  170.8  0.0     0  68.2  0.0     0
u_part3   leaving    60.0  0.0     0   98.1  0.0     0  23.2  0.0     0
u_part4   inside     21.7  0.0     0   31.7  0.0     0   9.1  0.0     0
u_part4   entering   26.3  0.0     0  212.7  0.0     0  90.9  0.0     0
u_part4   leaving    78.3  0.0     0  111.0  0.0     0  31.1  0.0     0
u_part5   inside     21.7  0.0     0   31.7  0.0     0   9.1  0.0     0
u_part5   entering   37.4  0.0     0  188.1  0.0     0  87.8  0.0     0
u_part5   leaving    68.6  0.0     0   93.1  0.0     0  15.6  0.0     0
u_part6   inside     21.7  0.0     0   31.7  0.0     0   9.1  0.0     0
u_part6   entering   68.6  0.0     0  218.1  0.0     0  91.0  0.0     0
u_part6   leaving   117.8  0.0     0  138.4  0.0     0  40.7  0.0     0
u_part7   inside     21.7  0.0     0   31.7  0.0     0   9.1  0.0     0
u_part7   entering   43.8  0.0     0  158.6  0.0     0  67.4  0.0     0
u_part7   leaving   110.2  0.0     0   85.4  0.0     0  18.5  0.0     0
========  ========  =====  ===  ====  =====  ===  ====  ====  ===  ====

Mode shift:

========  ========  ======  ===  ====  =====  ===  ====  ====  ===  ====
Path                Setup at SS        Hold at SS        Hold at FF
------------------  -----------------  ----------------  ---------------
Instance  Kind         WNS  TNS  Ends    WNS  TNS  Ends   WNS  TNS  Ends
========  ========  ======  ===  ====  =====  ===  ====  ====  ===  ====
u_part0   inside    9117.7  0.0     0   31.7  0.0     0   9.1  0.0     0
u_part0   entering  3402.8  0.0     0   47.1  0.0     0  15.3  0.0     0
u_part0   leaving   9170.8  0.0     0  118.7  0.0     0  38.0  0.0     0
u_part1   inside    9117.7  0.0     0   31.7  0.0     0   9.1  0.0     0
u_part1   entering  3626.3  0.0     0  162.3  0.0     0  76.6  0.0     0
u_part1   leaving   9147.1  0.0     0  101.8  0.0     0  27.0  0.0     0
u_part2   inside    9117.7  0.0     0   31.7  0.0     0   9.1  0.0     0
u_part2   entering  3724.7  0.0     0  197.0  0.0     0  83.7  0.0     0
u_part2   leaving   9175.9  0.0     0  111.9  0.0     0  30.1  0.0     0
u_part3   inside    9117.7  0.0     0   31.7  0.0     0   9.1  0.0     0
u_part3   entering  3908.1  0.0     0  170.8  0.0     0  68.2  0.0     0
u_part3   leaving   9156.0  0.0     0   98.1  0.0     0  23.2  0.0     0
u_part4   inside    9117.7  0.0     0   31.7  0.0     0   9.1  0.0     0
u_part4   entering  3902.6  0.0     0  212.7  0.0     0  90.9  0.0     0
u_part4   leaving   9174.3  0.0     0  111.0  0.0     0  31.1  0.0     0
u_part5   inside    9117.7  0.0     0   31.7  0.0     0   9.1  0.0     0
u_part5   entering  3703.0  0.0     0  188.1  0.0     0  87.8  0.0     0
u_part5   leaving   9164.6  0.0     0   93.1  0.0     0  15.6  0.0     0
u_part6   inside    9117.7  0.0     0   31.7  0.0     0   9.1  0.0     0
u_part6   entering  3576.1  0.0     0  218.1  0.0     0  91.0  0.0     0
u_part6   leaving   9167.0  0.0     0  138.4  0.0     0  40.7  0.0     0
u_part7   inside    9117.7  0.0     0   31.7  0.0     0   9.1  0.0     0
u_part7   entering  3448.7  0.0     0  158.6  0.0     0  67.4  0.0     0
u_part7   leaving   4259.0  0.0     0   85.4  0.0     0  18.5  0.0     0
========  ========  ======  ===  ====  =====  ===  ====  ====  ===  ====

.. end generated by scripts/instance_table.py

