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

The flat run CS4 took the final top, with its extracted parasitics.

Flat results
~~~~~~~~~~~~

Slacks and totals are in ps, and "ends" counts the violating endpoints.

=====  ======  =========  =========  ==========  ========  ========  =========
Mode   Corner  Setup WNS  Setup TNS  Setup ends  Hold WNS  Hold TNS  Hold ends
=====  ======  =========  =========  ==========  ========  ========  =========
func       SS        0.8        0.0           0      10.0       0.0          0
func       FF      203.8        0.0           0       5.2       0.0          0
shift      SS     2805.5        0.0           0      10.0       0.0          0
shift      FF     3843.8        0.0           0       5.2       0.0          0
=====  ======  =========  =========  ==========  ========  ========  =========

Instances
~~~~~~~~~

Worst slack in ps over SS and FF, for paths inside each instance, entering it and leaving it.

Mode func:

========  ============  ========  =========  ===========  =======  ========
Instance  Setup inside  Setup in  Setup out  Hold inside  Hold in  Hold out
========  ============  ========  =========  ===========  =======  ========
u_part0           25.2      37.8       96.6          9.7     12.5      40.8
u_part1           25.2      66.7       61.9          9.7     85.6      13.1
u_part2           25.2      25.0       49.0          9.7     94.4      17.9
u_part3           25.2      51.3       44.8          9.7     65.7      25.1
u_part4           25.2      27.6       36.3          9.7     83.0      13.8
u_part5           25.2      58.6      105.2          9.7     75.4      20.3
u_part6           25.2      64.3      107.0          9.7     69.8      21.6
u_part7           25.2      37.4       84.3          9.7     70.6      15.2
========  ============  ========  =========  ===========  =======  ========

Mode shift:

========  ============  ========  =========  ===========  =======  ========
Instance  Setup inside  Setup in  Setup out  Hold inside  Hold in  Hold out
========  ============  ========  =========  ===========  =======  ========
u_part0         9121.2    3616.9     9192.6          9.7     12.5      40.8
u_part1         9121.2    3774.3     9111.8          9.7     85.6      13.1
u_part2         9121.2    3956.0     9145.0          9.7     94.4      17.9
u_part3         9121.2    4080.3     9140.8          9.7     65.7      25.1
u_part4         9121.2    4079.2     9132.3          9.7     83.0      13.8
u_part5         9121.2    3935.2     9201.2          9.7     75.4      20.3
u_part6         9121.2    3869.8     9203.0          9.7     69.8      21.6
u_part7         9121.2    3734.8     4377.1          9.7     70.6      15.2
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
gram inputs    u_part0  344.6     220  -124.6  193.7    665  320.4  -251.3        159.4       159.4  yes
gram inputs    u_part1  444.6     220  -224.6  182.5    665  220.4  -262.5        116.3       116.3  yes
gram inputs    u_part2  640.5     220  -420.5  194.3    665   24.5  -250.7         25.0        25.0  yes
gram inputs    u_part3  602.4     220  -382.4  185.0    665   62.6  -260.0         51.3        51.3  yes
gram inputs    u_part4  402.8     220  -182.8  189.6    665  262.2  -255.4        113.5       113.5  yes
gram inputs    u_part5  506.9     220  -286.9  178.2    665  158.1  -266.8        123.8       123.8  yes
gram inputs    u_part6  380.5     220  -160.5  193.0    665  284.5  -252.0        187.2       187.2  yes
gram inputs    u_part7  453.2     220  -233.2  175.7    665  211.8  -269.3        114.2       114.2  yes
gram outputs   u_part0  404.8     140  -264.8  457.6    620  215.2   -22.4        192.8       192.8  yes
gram outputs   u_part1  501.2     140  -361.2  484.2    620  118.8     4.2        133.1       133.1  yes
gram outputs   u_part2  501.1     140  -361.1  447.0    620  118.9   -33.0        106.2       106.2  yes
gram outputs   u_part3  443.4     140  -303.4  490.0    620  176.6    10.0        193.9       193.9  yes
gram outputs   u_part4  599.3     140  -459.3  495.6    620   20.7    15.6         36.3        36.3  yes
gram outputs   u_part5  490.8     140  -350.8  492.6    620  129.2    12.6        141.7       141.7  yes
gram outputs   u_part6  411.5     140  -271.5  486.7    620  208.5     6.7        224.5       224.5  yes
gram outputs   u_part7  538.2     140  -398.2  468.5    620   81.8   -11.5         84.3        84.3  yes
re inputs      u_part0  621.7     220  -401.7  163.3    670   48.3  -286.7         38.4        38.4  yes
re inputs      u_part1  501.4     220  -281.4  149.8    670  168.6  -300.2         66.7        66.7  yes
re inputs      u_part2  629.1     220  -409.1  160.5    670   40.9  -289.5         28.3        28.3  yes
re inputs      u_part3  549.8     220  -329.8  137.1    670  120.2  -312.9         58.9        58.9  yes
re inputs      u_part4  645.7     220  -425.7  176.5    670   24.3  -273.5         27.6        27.6  yes
re inputs      u_part5  486.8     220  -266.8  143.5    670  183.2  -306.5         58.6        58.6  yes
re inputs      u_part6  557.7     220  -337.7  167.7    670  112.3  -282.3         64.2        64.2  yes
re inputs      u_part7  506.4     220  -286.4  152.6    670  163.6  -297.4         37.4        37.4  yes
re outputs     u_part0  544.4     140  -404.4  491.3    645  100.6   -13.7         98.4        98.4  yes
re outputs     u_part1  573.1     140  -433.1  491.3    645   71.9   -13.7         69.9        69.9  yes
re outputs     u_part2  603.4     140  -463.4  512.4    645   41.6     7.4         49.0        49.0  yes
re outputs     u_part3  595.0     140  -455.0  514.7    645   50.0     9.7         64.8        64.8  yes
re outputs     u_part4  620.6     140  -480.6  512.7    645   24.4     7.7         37.7        37.7  yes
re outputs     u_part5  516.4     140  -376.4  514.5    645  128.6     9.5        143.3       143.3  yes
re outputs     u_part6  546.6     140  -406.6  513.6    645   98.4     8.6        107.0       107.0  yes
re outputs     u_part7  522.1     140  -382.1  491.9    645  122.9   -13.1        109.8       109.8  yes
det inputs     u_part0  285.8     220   -65.8  252.6    325   39.2   147.6        186.8       186.8  yes
det inputs     u_part1  217.1     220     2.9  258.9    325  107.9   153.9        261.7       261.7  yes
det inputs     u_part2  260.5     220   -40.5  251.2    325   64.5   146.2        210.8       210.8  yes
det inputs     u_part3  209.4     220    10.6  257.3    325  115.6   152.3        267.9       267.9  yes
det inputs     u_part4  229.7     220    -9.7  252.3    325   95.3   147.3        242.6       242.6  yes
det inputs     u_part5  199.4     220    20.6  252.6    325  125.6   147.6        273.3       273.3  yes
det inputs     u_part6  256.2     220   -36.2  251.9    325   68.8   146.9        215.7       215.7  yes
det inputs     u_part7  301.4     220   -81.4  250.6    325   23.6   145.6        176.9       176.9  yes
det outputs    u_part0  486.1     140  -346.1  342.3    510   23.9   -27.7         96.6        96.6  yes
det outputs    u_part1  139.5     140     0.5  381.6    510  370.5    11.6        460.1       460.1  yes
det outputs    u_part2  478.3     140  -338.3  356.1    510   31.7   -13.9        126.3       126.3  yes
det outputs    u_part3  252.2     140  -112.2  372.5    510  257.8     2.5        317.7       317.7  yes
det outputs    u_part4  419.5     140  -279.5  342.9    510   90.5   -27.1        173.0       173.0  yes
det outputs    u_part5  419.0     140  -279.0  373.8    510   91.0     3.8        189.4       189.4  yes
det outputs    u_part6  300.9     140  -160.9  345.7    510  209.1   -24.3        296.8       296.8  yes
det outputs    u_part7  313.2     140  -173.2  360.9    510  196.8    -9.1        242.4       242.4  yes
============  ========  =====  ======  ======  =====  =====  =====  ======  ===========  ==========  ===

Hold (min budgets):

============  ========  =====  ======  =====  =====  =====  =====  ====  ===========  ==========  ===
Group         Instance   Need  Before    Top   Part  After    Top  Part  Flat before  Flat after  Met
============  ========  =====  ======  =====  =====  =====  =====  ====  ===========  ==========  ===
gram inputs    u_part0   20.4      40  -19.6   87.0      5   15.4  52.0         74.0        74.0  yes
gram inputs    u_part1   36.3      40   -3.7   81.4      5   31.3  46.4         94.8        94.8  yes
gram inputs    u_part2   34.1      40   -5.9   89.5      5   29.1  54.5         94.4        94.4  yes
gram inputs    u_part3   23.8      40  -16.2   82.0      5   18.8  47.0         65.7        65.7  yes
gram inputs    u_part4   27.5      40  -12.5   89.1      5   22.5  54.1         83.0        83.0  yes
gram inputs    u_part5   47.6      40    7.6   81.6      5   42.6  46.6         97.0        97.0  yes
gram inputs    u_part6   17.2      40  -22.8   89.6      5   12.2  54.6         69.8        69.8  yes
gram inputs    u_part7   37.9      40   -2.1   82.9      5   32.9  47.9         96.3        96.3  yes
gram outputs   u_part0   74.8       0   74.8   42.5     30   44.8  72.5        117.3       117.3  yes
gram outputs   u_part1  121.5       0  121.5   37.4     30   91.5  67.4        159.8       159.8  yes
gram outputs   u_part2   92.3       0   92.3   44.7     30   62.3  74.7        140.2       140.2  yes
gram outputs   u_part3   40.3       0   40.3   35.8     30   10.3  65.8         76.7        76.7  yes
gram outputs   u_part4  153.6       0  153.6   33.8     30  123.6  63.8        187.4       187.4  yes
gram outputs   u_part5   82.3       0   82.3   34.9     30   52.3  64.9        117.2       117.2  yes
gram outputs   u_part6   58.4       0   58.4   36.0     30   28.4  66.0         94.3        94.3  yes
gram outputs   u_part7  102.9       0  102.9   41.2     30   72.9  71.2        144.1       144.1  yes
re inputs      u_part0   38.1      40   -1.9   90.5     10   28.1  60.5        103.2       103.2  yes
re inputs      u_part1   28.7      40  -11.3   85.7     10   18.7  55.7         85.6        85.6  yes
re inputs      u_part2   30.2      40   -9.8   91.1     10   20.2  61.1         96.2        96.2  yes
re inputs      u_part3   58.2      40   18.2   82.8     10   48.2  52.8        113.0       113.0  yes
re inputs      u_part4   46.6      40    6.6   88.8     10   36.6  58.8        107.8       107.8  yes
re inputs      u_part5   26.4      40  -13.6   84.0     10   16.4  54.0         75.4        75.4  yes
re inputs      u_part6   37.9      40   -2.1   91.9     10   27.9  61.9         99.6        99.6  yes
re inputs      u_part7   21.4      40  -18.6   84.7     10   11.4  54.7         70.7        70.7  yes
re outputs     u_part0   77.2       0   77.2   31.2      5   72.2  36.2        108.4       108.4  yes
re outputs     u_part1   18.9       0   18.9   31.2      5   13.9  36.2         50.1        50.1  yes
re outputs     u_part2   24.8       0   24.8   26.4      5   19.8  31.4         51.3        51.3  yes
re outputs     u_part3   80.3       0   80.3   26.3      5   75.3  31.3        106.6       106.6  yes
re outputs     u_part4   70.9       0   70.9   26.6      5   65.9  31.6         97.6        97.6  yes
re outputs     u_part5   65.1       0   65.1   26.1      5   60.1  31.1         91.2        91.2  yes
re outputs     u_part6   91.9       0   91.9   25.9      5   86.9  30.9        117.8       117.8  yes
re outputs     u_part7   73.4       0   73.4   31.0      5   68.4  36.0        105.9       105.9  yes
det inputs     u_part0   82.3      40   42.3  106.0     30   52.3  96.0        148.4       148.4  yes
det inputs     u_part1   50.6      40   10.6  105.3     30   20.6  95.3        116.8       116.8  yes
det inputs     u_part2   63.9      40   23.9  105.9     30   33.9  95.9        131.5       131.5  yes
det inputs     u_part3   43.6      40    3.6  106.3     30   13.6  96.3        111.0       111.0  yes
det inputs     u_part4   54.6      40   14.6  104.8     30   24.6  94.8        120.8       120.8  yes
det inputs     u_part5   42.9      40    2.9  104.5     30   12.9  94.5        108.6       108.6  yes
det inputs     u_part6   70.0      40   30.0  105.6     30   40.0  95.6        136.0       136.0  yes
det inputs     u_part7   85.8      40   45.8  106.1     30   55.8  96.1        152.5       152.5  yes
det outputs    u_part0   14.7       0   14.7   17.5    -25   39.7  -7.5         40.8        40.8  yes
det outputs    u_part1   -5.7       0   -5.7   17.3    -25   19.3  -7.7         13.1        13.1  yes
det outputs    u_part2   -3.4       0   -3.4   17.1    -25   21.6  -7.9         17.9        17.9  yes
det outputs    u_part3    3.8       0    3.8   16.9    -25   28.8  -8.1         25.1        25.1  yes
det outputs    u_part4  -11.9       0  -11.9   20.2    -25   13.1  -4.8         13.8        13.8  yes
det outputs    u_part5   -0.2       0   -0.2   19.1    -25   24.8  -5.9         20.3        20.3  yes
det outputs    u_part6   -6.6       0   -6.6   18.6    -25   18.4  -6.4         21.6        21.6  yes
det outputs    u_part7    1.1       0    1.1   17.5    -25   26.1  -7.5         22.5        22.5  yes
============  ========  =====  ======  =====  =====  =====  =====  ====  ===========  ==========  ===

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
gram_input_max      gram_valid gram_data gram_grp gram_beat gram_slot  220       640.5       665   212
gram_input_min      gram_valid gram_data gram_grp gram_beat gram_slot   40        17.2         5
gram_output_max                                            gram_ready  140       599.3       620   257
gram_output_min                                            gram_ready    0        40.3        30
re_input_max     re_valid re_mark re_data re_grp re_sc re_sym re_slot  220       645.7       670   207
re_input_min     re_valid re_mark re_data re_grp re_sc re_sym re_slot   40        21.4        10
re_output_max                                                re_ready  140       620.6       645   232
re_output_min                                                re_ready    0        18.9         5
det_input_max                                               det_ready  220       301.4       325   552
det_input_min                                               det_ready   40        42.9        30
det_output_max    det_valid det_data det_sinr det_sc det_sym det_slot  140       486.1       510   367
det_output_min    det_valid det_data det_sinr det_sc det_sym det_slot    0       -11.9       -25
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

Written by scripts/instance_table.py from the flat run CS4 at commit d850cf6, on reports of 2026-12-24.
Slacks and totals are in ps, and "ends" counts the violating endpoints.

Mode func:

========  ========  =====  ===  ====  =====  ===  ====  ====  ===  ====
Path                Setup at SS       Hold at SS        Hold at FF
------------------  ----------------  ----------------  ---------------
Instance  Kind        WNS  TNS  Ends    WNS  TNS  Ends   WNS  TNS  Ends
========  ========  =====  ===  ====  =====  ===  ====  ====  ===  ====
u_part0   inside     25.2  0.0     0   27.7  0.0     0   9.7  0.0     0
u_part0   entering   37.8  0.0     0   43.4  0.0     0  12.5  0.0     0
u_part0   leaving    96.6  0.0     0  122.0  0.0     0  40.8  0.0     0
u_part1   inside     25.2  0.0     0   27.7  0.0     0   9.7  0.0     0
u_part1   entering   66.7  0.0     0  185.6  0.0     0  85.6  0.0     0
u_part1   leaving    61.9  0.0     0   75.1  0.0     0  13.1  0.0     0
u_part2   inside     25.2  0.0     0   27.7  0.0     0   9.7  0.0     0
u_part2   entering   25.0  0.0     0  197.7  0.0     0  94.4  0.0     0
u_part2   leaving    49.0  0.0     0   80.3  0.0     0  17.9  0.0     0
u_part3   inside     25.2  0.0     0   27.7  0.0     0   9.7  0.0     0
u_part3   entering   51.3  0.0     0  135.6  0.0     0  65.7  0.0     0
u_part3   leaving    44.8  0.0     0   93.1  0.0     0  25.1  0.0     0
u_part4   inside     25.2  0.0     0   27.7  0.0     0   9.7  0.0     0
u_part4   entering   27.6  0.0     0  198.6  0.0     0  83.0  0.0     0
u_part4   leaving    36.3  0.0     0   88.6  0.0     0  13.8  0.0     0
u_part5   inside     25.2  0.0     0   27.7  0.0     0   9.7  0.0     0
u_part5   entering   58.6  0.0     0  181.1  0.0     0  75.4  0.0     0
u_part5   leaving   105.2  0.0     0   94.2  0.0     0  20.3  0.0     0
u_part6   inside     25.2  0.0     0   27.7  0.0     0   9.7  0.0     0
u_part6   entering   64.3  0.0     0  174.7  0.0     0  69.8  0.0     0
u_part6   leaving   107.0  0.0     0   93.8  0.0     0  21.6  0.0     0
u_part7   inside     25.2  0.0     0   27.7  0.0     0   9.7  0.0     0
u_part7   entering   37.4  0.0     0  160.0  0.0     0  70.6  0.0     0
u_part7   leaving    84.3  0.0     0   83.3  0.0     0  15.2  0.0     0
========  ========  =====  ===  ====  =====  ===  ====  ====  ===  ====

Mode shift:

========  ========  ======  ===  ====  =====  ===  ====  ====  ===  ====
Path                Setup at SS        Hold at SS        Hold at FF
------------------  -----------------  ----------------  ---------------
Instance  Kind         WNS  TNS  Ends    WNS  TNS  Ends   WNS  TNS  Ends
========  ========  ======  ===  ====  =====  ===  ====  ====  ===  ====
u_part0   inside    9121.2  0.0     0   27.7  0.0     0   9.7  0.0     0
u_part0   entering  3616.9  0.0     0   43.4  0.0     0  12.5  0.0     0
u_part0   leaving   9192.6  0.0     0  122.0  0.0     0  40.8  0.0     0
u_part1   inside    9121.2  0.0     0   27.7  0.0     0   9.7  0.0     0
u_part1   entering  3774.3  0.0     0  185.6  0.0     0  85.6  0.0     0
u_part1   leaving   9111.8  0.0     0   75.1  0.0     0  13.1  0.0     0
u_part2   inside    9121.2  0.0     0   27.7  0.0     0   9.7  0.0     0
u_part2   entering  3956.0  0.0     0  197.7  0.0     0  94.4  0.0     0
u_part2   leaving   9145.0  0.0     0   80.3  0.0     0  17.9  0.0     0
u_part3   inside    9121.2  0.0     0   27.7  0.0     0   9.7  0.0     0
u_part3   entering  4080.3  0.0     0  135.6  0.0     0  65.7  0.0     0
u_part3   leaving   9140.8  0.0     0   93.1  0.0     0  25.1  0.0     0
u_part4   inside    9121.2  0.0     0   27.7  0.0     0   9.7  0.0     0
u_part4   entering  4079.2  0.0     0  198.6  0.0     0  83.0  0.0     0
u_part4   leaving   9132.3  0.0     0   88.6  0.0     0  13.8  0.0     0
u_part5   inside    9121.2  0.0     0   27.7  0.0     0   9.7  0.0     0
u_part5   entering  3935.2  0.0     0  181.1  0.0     0  75.4  0.0     0
u_part5   leaving   9201.2  0.0     0   94.2  0.0     0  20.3  0.0     0
u_part6   inside    9121.2  0.0     0   27.7  0.0     0   9.7  0.0     0
u_part6   entering  3869.8  0.0     0  174.7  0.0     0  69.8  0.0     0
u_part6   leaving   9203.0  0.0     0   93.8  0.0     0  21.6  0.0     0
u_part7   inside    9121.2  0.0     0   27.7  0.0     0   9.7  0.0     0
u_part7   entering  3734.8  0.0     0  160.0  0.0     0  70.6  0.0     0
u_part7   leaving   4377.1  0.0     0   83.3  0.0     0  15.2  0.0     0
========  ========  ======  ===  ====  =====  ===  ====  ====  ===  ====

.. end generated by scripts/instance_table.py

