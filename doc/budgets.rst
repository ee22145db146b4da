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

The flat run CS6 took the final top, with its extracted parasitics.

Flat results
~~~~~~~~~~~~

Slacks and totals are in ps, and "ends" counts the violating endpoints.

=====  ======  =========  =========  ==========  ========  ========  =========
Mode   Corner  Setup WNS  Setup TNS  Setup ends  Hold WNS  Hold TNS  Hold ends
=====  ======  =========  =========  ==========  ========  ========  =========
func       SS        7.6        0.0           0      12.5       0.0          0
func       FF      204.9        0.0           0       5.2       0.0          0
shift      SS     3167.9        0.0           0      12.5       0.0          0
shift      FF     4090.8        0.0           0       5.2       0.0          0
=====  ======  =========  =========  ==========  ========  ========  =========

Instances
~~~~~~~~~

Worst slack in ps over SS and FF, for paths inside each instance, entering it and leaving it.

Mode func:

========  ============  ========  =========  ===========  =======  ========
Instance  Setup inside  Setup in  Setup out  Hold inside  Hold in  Hold out
========  ============  ========  =========  ===========  =======  ========
u_part0           36.7       7.6       52.0          8.5      8.8      26.9
u_part1           36.7      12.9       34.5          8.5     86.5      16.8
u_part2           36.7      19.1       48.6          8.5     91.4      20.5
u_part3           36.7      84.0       27.8          8.5     61.5      29.9
u_part4           36.7      16.4       67.7          8.5     74.9      21.7
u_part5           36.7      10.7       68.2          8.5     80.9      15.4
u_part6           36.7      37.9       70.2          8.5     83.3      28.9
u_part7           36.7     114.2       82.1          8.5     64.8       8.3
========  ============  ========  =========  ===========  =======  ========

Mode shift:

========  ============  ========  =========  ===========  =======  ========
Instance  Setup inside  Setup in  Setup out  Hold inside  Hold in  Hold out
========  ============  ========  =========  ===========  =======  ========
u_part0         9132.7    3817.0     9148.0          8.5      8.8      26.9
u_part1         9132.7    3898.2     9095.1          8.5     86.5      16.8
u_part2         9132.7    4038.9     9144.6          8.5     91.4      20.5
u_part3         9132.7    4170.5     9123.8          8.5     61.5      29.9
u_part4         9132.7    4080.7     9163.7          8.5     74.9      21.7
u_part5         9132.7    3904.0     9148.8          8.5     80.9      15.4
u_part6         9132.7    3728.6     9151.2          8.5     83.3      28.9
u_part7         9132.7    3599.0     4272.7          8.5     64.8       8.3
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
gram inputs    u_part0  599.4     220  -379.4   94.5    630   30.6  -315.5          7.6         7.6  yes
gram inputs    u_part1  580.7     220  -360.7   91.4    630   49.3  -318.6         12.9        12.9  yes
gram inputs    u_part2  427.2     220  -207.2  101.1    630  202.8  -308.9         55.9        55.9  yes
gram inputs    u_part3  464.0     220  -244.0   79.3    630  166.0  -330.7         84.7        84.7  yes
gram inputs    u_part4  606.6     220  -386.6  100.6    630   23.4  -309.4         16.4        16.4  yes
gram inputs    u_part5  602.4     220  -382.4   89.9    630   27.6  -320.1         10.7        10.7  yes
gram inputs    u_part6  345.9     220  -125.9  103.8    630  284.1  -306.2         39.5        39.5  yes
gram inputs    u_part7  431.5     220  -211.5   97.3    630  198.5  -312.7        155.6       155.6  yes
gram outputs   u_part0  565.1     140  -425.1  477.1    590   24.9    27.1         52.0        52.0  yes
gram outputs   u_part1  514.1     140  -374.1  477.2    590   75.9    27.2        103.1       103.1  yes
gram outputs   u_part2  542.7     140  -402.7  444.7    590   47.3    -5.3         48.6        48.6  yes
gram outputs   u_part3  533.7     140  -393.7  447.5    590   56.3    -2.5         59.4        59.4  yes
gram outputs   u_part4  490.6     140  -350.6  470.6    590   99.4    20.6        120.0       120.0  yes
gram outputs   u_part5  460.2     140  -320.2  447.0    590  129.8    -3.0        133.4       133.4  yes
gram outputs   u_part6  446.9     140  -306.9  459.3    590  143.1     9.3        152.4       152.4  yes
gram outputs   u_part7  516.1     140  -376.1  458.2    590   73.9     8.2         82.2        82.2  yes
re inputs      u_part0  610.7     220  -390.7  114.1    635   24.3  -300.9         46.0        46.0  yes
re inputs      u_part1  509.2     220  -289.2  119.9    635  125.8  -295.1         41.6        41.6  yes
re inputs      u_part2  604.1     220  -384.1  124.8    635   30.9  -290.2         19.1        19.1  yes
re inputs      u_part3  517.8     220  -297.8   94.3    635  117.2  -320.7         84.0        84.0  yes
re inputs      u_part4  482.7     220  -262.7  128.0    635  152.3  -287.0         68.3        68.3  yes
re inputs      u_part5  535.8     220  -315.8  109.4    635   99.2  -305.6         52.3        52.3  yes
re inputs      u_part6  540.9     220  -320.9  132.7    635   94.1  -282.3         37.9        37.9  yes
re inputs      u_part7  428.7     220  -208.7   99.9    635  206.3  -315.1        114.2       114.2  yes
re outputs     u_part0  446.1     140  -306.1  448.3    575  128.9    13.3        143.0       143.0  yes
re outputs     u_part1  526.2     140  -386.2  464.2    575   48.8    29.2         85.4        85.4  yes
re outputs     u_part2  551.0     140  -411.0  464.2    575   24.0    29.2         53.2        53.2  yes
re outputs     u_part3  490.1     140  -350.1  463.4    575   84.9    28.4        113.3       113.3  yes
re outputs     u_part4  535.6     140  -395.6  466.1    575   39.4    31.1         83.0        83.0  yes
re outputs     u_part5  510.5     140  -370.5  466.5    575   64.5    31.5         98.2        98.2  yes
re outputs     u_part6  545.9     140  -405.9  466.8    575   29.1    31.8         70.2        70.2  yes
re outputs     u_part7  513.4     140  -373.4  466.2    575   61.6    31.2        110.3       110.3  yes
det inputs     u_part0  240.0     220   -20.0  189.1    325   85.0    84.1        169.1       169.1  yes
det inputs     u_part1  175.2     220    44.8  207.3    325  149.8   102.3        252.1       252.1  yes
det inputs     u_part2  303.1     220   -83.1  192.3    325   21.9    87.3        109.2       109.2  yes
det inputs     u_part3  204.9     220    15.1  187.7    325  120.1    82.7        202.9       202.9  yes
det inputs     u_part4  275.4     220   -55.4  193.3    325   49.6    88.3        137.9       137.9  yes
det inputs     u_part5  229.4     220    -9.4  198.6    325   95.6    93.6        189.3       189.3  yes
det inputs     u_part6  227.5     220    -7.5  197.3    325   97.5    92.3        189.8       189.8  yes
det inputs     u_part7  237.1     220   -17.1  202.6    325   87.9    97.6        187.8       187.8  yes
det outputs    u_part0  440.3     140  -300.3  418.3    465   24.7    93.3        169.7       169.7  yes
det outputs    u_part1  171.2     140   -31.2  450.5    465  293.8   125.5        448.9       448.9  yes
det outputs    u_part2  412.2     140  -272.2  416.3    465   52.8    91.3        215.0       215.0  yes
det outputs    u_part3  252.1     140  -112.1  429.6    465  212.9   104.6        354.6       354.6  yes
det outputs    u_part4  391.8     140  -251.8  420.6    465   73.2    95.6        215.7       215.7  yes
det outputs    u_part5  358.9     140  -218.9  438.8    465  106.1   113.8        253.1       253.1  yes
det outputs    u_part6  372.1     140  -232.1  427.7    465   92.9   102.7        234.5       234.5  yes
det outputs    u_part7  323.0     140  -183.0  416.4    465  142.0    91.4        296.6       296.6  yes
============  ========  =====  ======  ======  =====  =====  =====  ======  ===========  ==========  ===

Hold (min budgets):

============  ========  =====  ======  =====  =====  =====  ====  ====  ===========  ==========  ===
Group         Instance   Need  Before    Top   Part  After   Top  Part  Flat before  Flat after  Met
============  ========  =====  ======  =====  =====  =====  ====  ====  ===========  ==========  ===
gram inputs    u_part0   19.9      40  -20.1  101.5     -5  24.9  56.5         87.2        87.2  yes
gram inputs    u_part1   52.4      40   12.4   95.4     -5  57.4  50.4        116.3       116.3  yes
gram inputs    u_part2   20.9      40  -19.1  102.6     -5  25.9  57.6         91.4        91.4  yes
gram inputs    u_part3   24.2      40  -15.8   96.1     -5  29.2  51.1         87.6        87.6  yes
gram inputs    u_part4   18.4      40  -21.6  101.0     -5  23.4  56.0         86.5        86.5  yes
gram inputs    u_part5   25.1      40  -14.9   97.1     -5  30.1  52.1         87.8        87.8  yes
gram inputs    u_part6   14.9      40  -25.1  105.1     -5  19.9  60.1         83.3        83.3  yes
gram inputs    u_part7    8.4      40  -31.6   98.4     -5  13.4  53.4         69.5        69.5  yes
gram outputs   u_part0   50.0       0   50.0   42.6     20  30.0  62.6         92.5        92.5  yes
gram outputs   u_part1   96.4       0   96.4   42.3     20  76.4  62.3        138.7       138.7  yes
gram outputs   u_part2   78.3       0   78.3   51.7     20  58.3  71.7        129.9       129.9  yes
gram outputs   u_part3   33.5       0   33.5   51.3     20  13.5  71.3         84.8        84.8  yes
gram outputs   u_part4  110.8       0  110.8   44.2     20  90.8  64.2        156.0       156.0  yes
gram outputs   u_part5   76.7       0   76.7   49.7     20  56.7  69.7        128.8       128.8  yes
gram outputs   u_part6   55.7       0   55.7   47.6     20  35.7  67.6        103.2       103.2  yes
gram outputs   u_part7   78.5       0   78.5   47.9     20  58.5  67.9        126.4       126.4  yes
re inputs      u_part0   56.6      40   16.6   85.5     -5  61.6  40.5        126.2       126.2  yes
re inputs      u_part1   40.0      40    0.0   72.4     -5  45.0  27.4         90.5        90.5  yes
re inputs      u_part2   52.9      40   12.9   81.3     -5  57.9  36.3        115.8       115.8  yes
re inputs      u_part3   19.2      40  -20.8   79.5     -5  24.2  34.5         61.5        61.5  yes
re inputs      u_part4   22.5      40  -17.5   88.6     -5  27.5  43.6         74.9        74.9  yes
re inputs      u_part5   35.9      40   -4.1   79.6     -5  40.9  34.6         80.9        80.9  yes
re inputs      u_part6   41.6      40    1.6   87.5     -5  46.6  42.5        107.7       107.7  yes
re inputs      u_part7    5.9      40  -34.1   80.2     -5  10.9  35.2         64.8        64.8  yes
re outputs     u_part0   78.6       0   78.6   44.6     10  68.6  54.6        123.2       123.2  yes
re outputs     u_part1   55.2       0   55.2   42.1     10  45.2  52.1         97.3        97.3  yes
re outputs     u_part2   22.8       0   22.8   42.3     10  12.8  52.3         65.2        65.2  yes
re outputs     u_part3   74.3       0   74.3   42.5     10  64.3  52.5        116.9       116.9  yes
re outputs     u_part4   47.5       0   47.5   41.1     10  37.5  51.1         88.6        88.6  yes
re outputs     u_part5   98.5       0   98.5   41.4     10  88.5  51.4        141.0       141.0  yes
re outputs     u_part6   80.6       0   80.6   41.8     10  70.6  51.8        122.4       122.4  yes
re outputs     u_part7   90.6       0   90.6   41.2     10  80.6  51.2        131.8       131.8  yes
det inputs     u_part0   64.3      40   24.3  103.4     20  44.3  83.4        130.4       130.4  yes
det inputs     u_part1   32.1      40   -7.9   94.1     20  12.1  74.1         86.5        86.5  yes
det inputs     u_part2   94.7      40   54.7  100.6     20  74.7  80.6        156.3       156.3  yes
det inputs     u_part3   36.6      40   -3.4  100.3     20  16.6  80.3         98.4        98.4  yes
det inputs     u_part4   81.4      40   41.4  103.9     20  61.4  83.9        145.5       145.5  yes
det inputs     u_part5   49.8      40    9.8   97.6     20  29.8  77.6        108.6       108.6  yes
det inputs     u_part6   47.6      40    7.6  101.5     20  27.6  81.5        110.5       110.5  yes
det inputs     u_part7   50.1      40   10.1   96.8     20  30.1  76.8        106.9       106.9  yes
det outputs    u_part0   -0.0       0   -0.0   17.1    -20  20.0  -2.9         26.9        26.9  yes
det outputs    u_part1   -2.4       0   -2.4   14.7    -20  17.6  -5.3         16.8        16.8  yes
det outputs    u_part2   -3.0       0   -3.0   19.8    -20  17.0  -0.2         20.5        20.5  yes
det outputs    u_part3    5.2       0    5.2   18.9    -20  25.2  -1.1         29.9        29.9  yes
det outputs    u_part4   -3.3       0   -3.3   17.1    -20  16.7  -2.9         21.7        21.7  yes
det outputs    u_part5   -5.1       0   -5.1   14.8    -20  14.9  -5.2         15.4        15.4  yes
det outputs    u_part6    2.1       0    2.1   18.5    -20  22.1  -1.5         28.9        28.9  yes
det outputs    u_part7    6.1       0    6.1   17.5    -20  26.1  -2.5         26.8        26.8  yes
============  ========  =====  ======  =====  =====  =====  ====  ====  ===========  ==========  ===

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
gram_input_max      gram_valid gram_data gram_grp gram_beat gram_slot  220       606.6       630   247
gram_input_min      gram_valid gram_data gram_grp gram_beat gram_slot   40         8.4        -5
gram_output_max                                            gram_ready  140       565.1       590   287
gram_output_min                                            gram_ready    0        33.5        20
re_input_max     re_valid re_mark re_data re_grp re_sc re_sym re_slot  220       610.7       635   242
re_input_min     re_valid re_mark re_data re_grp re_sc re_sym re_slot   40         5.9        -5
re_output_max                                                re_ready  140       551.0       575   302
re_output_min                                                re_ready    0        22.8        10
det_input_max                                               det_ready  220       303.1       325   552
det_input_min                                               det_ready   40        32.1        20
det_output_max    det_valid det_data det_sinr det_sc det_sym det_slot  140       440.3       465   412
det_output_min    det_valid det_data det_sinr det_sc det_sym det_slot    0        -5.1       -20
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

Written by scripts/instance_table.py from the flat run CS6 at commit 5dd5f27, on reports of 2026-12-25.
Slacks and totals are in ps, and "ends" counts the violating endpoints.

Mode func:

========  ========  =====  ===  ====  =====  ===  ====  ====  ===  ====
Path                Setup at SS       Hold at SS        Hold at FF
------------------  ----------------  ----------------  ---------------
Instance  Kind        WNS  TNS  Ends    WNS  TNS  Ends   WNS  TNS  Ends
========  ========  =====  ===  ====  =====  ===  ====  ====  ===  ====
u_part0   inside     36.7  0.0     0   21.9  0.0     0   8.5  0.0     0
u_part0   entering    7.6  0.0     0   32.5  0.0     0   8.8  0.0     0
u_part0   leaving    52.0  0.0     0  103.2  0.0     0  26.9  0.0     0
u_part1   inside     36.7  0.0     0   21.9  0.0     0   8.5  0.0     0
u_part1   entering   12.9  0.0     0  157.6  0.0     0  86.5  0.0     0
u_part1   leaving    34.5  0.0     0   88.9  0.0     0  16.8  0.0     0
u_part2   inside     36.7  0.0     0   21.9  0.0     0   8.5  0.0     0
u_part2   entering   19.1  0.0     0  224.6  0.0     0  91.4  0.0     0
u_part2   leaving    48.6  0.0     0   89.9  0.0     0  20.5  0.0     0
u_part3   inside     36.7  0.0     0   21.9  0.0     0   8.5  0.0     0
u_part3   entering   84.0  0.0     0  138.8  0.0     0  61.5  0.0     0
u_part3   leaving    27.8  0.0     0  104.4  0.0     0  29.9  0.0     0
u_part4   inside     36.7  0.0     0   21.9  0.0     0   8.5  0.0     0
u_part4   entering   16.4  0.0     0  181.4  0.0     0  74.9  0.0     0
u_part4   leaving    67.7  0.0     0   88.7  0.0     0  21.7  0.0     0
u_part5   inside     36.7  0.0     0   21.9  0.0     0   8.5  0.0     0
u_part5   entering   10.7  0.0     0  176.8  0.0     0  80.9  0.0     0
u_part5   leaving    68.2  0.0     0   77.3  0.0     0  15.4  0.0     0
u_part6   inside     36.7  0.0     0   21.9  0.0     0   8.5  0.0     0
u_part6   entering   37.9  0.0     0  213.1  0.0     0  83.3  0.0     0
u_part6   leaving    70.2  0.0     0  103.1  0.0     0  28.9  0.0     0
u_part7   inside     36.7  0.0     0   21.9  0.0     0   8.5  0.0     0
u_part7   entering  114.2  0.0     0  143.3  0.0     0  64.8  0.0     0
u_part7   leaving    82.1  0.0     0   68.0  0.0     0   8.3  0.0     0
========  ========  =====  ===  ====  =====  ===  ====  ====  ===  ====

Mode shift:

========  ========  ======  ===  ====  =====  ===  ====  ====  ===  ====
Path                Setup at SS        Hold at SS        Hold at FF
------------------  -----------------  ----------------  ---------------
Instance  Kind         WNS  TNS  Ends    WNS  TNS  Ends   WNS  TNS  Ends
========  ========  ======  ===  ====  =====  ===  ====  ====  ===  ====
u_part0   inside    9132.7  0.0     0   21.9  0.0     0   8.5  0.0     0
u_part0   entering  3817.0  0.0     0   32.5  0.0     0   8.8  0.0     0
u_part0   leaving   9148.0  0.0     0  103.2  0.0     0  26.9  0.0     0
u_part1   inside    9132.7  0.0     0   21.9  0.0     0   8.5  0.0     0
u_part1   entering  3898.2  0.0     0  157.6  0.0     0  86.5  0.0     0
u_part1   leaving   9095.1  0.0     0   88.9  0.0     0  16.8  0.0     0
u_part2   inside    9132.7  0.0     0   21.9  0.0     0   8.5  0.0     0
u_part2   entering  4038.9  0.0     0  224.6  0.0     0  91.4  0.0     0
u_part2   leaving   9144.6  0.0     0   89.9  0.0     0  20.5  0.0     0
u_part3   inside    9132.7  0.0     0   21.9  0.0     0   8.5  0.0     0
u_part3   entering  4170.5  0.0     0  138.8  0.0     0  61.5  0.0     0
u_part3   leaving   9123.8  0.0     0  104.4  0.0     0  29.9  0.0     0
u_part4   inside    9132.7  0.0     0   21.9  0.0     0   8.5  0.0     0
u_part4   entering  4080.7  0.0     0  181.4  0.0     0  74.9  0.0     0
u_part4   leaving   9163.7  0.0     0   88.7  0.0     0  21.7  0.0     0
u_part5   inside    9132.7  0.0     0   21.9  0.0     0   8.5  0.0     0
u_part5   entering  3904.0  0.0     0  176.8  0.0     0  80.9  0.0     0
u_part5   leaving   9148.8  0.0     0   77.3  0.0     0  15.4  0.0     0
u_part6   inside    9132.7  0.0     0   21.9  0.0     0   8.5  0.0     0
u_part6   entering  3728.6  0.0     0  213.1  0.0     0  83.3  0.0     0
u_part6   leaving   9151.2  0.0     0  103.1  0.0     0  28.9  0.0     0
u_part7   inside    9132.7  0.0     0   21.9  0.0     0   8.5  0.0     0
u_part7   entering  3599.0  0.0     0  143.3  0.0     0  64.8  0.0     0
u_part7   leaving   4272.7  0.0     0   68.0  0.0     0   8.3  0.0     0
========  ========  ======  ===  ====  =====  ===  ====  ====  ===  ====

.. end generated by scripts/instance_table.py

