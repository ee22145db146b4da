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

The table is rewritten by ``make budget-table FLAT_RUN_NAME=REL1``, which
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
runs are recorded in the record of runs T18 to T19 (F9, S8a to S8n, T19).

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
+9.1 and +5.0 ps), and every group and instance met its flat slack.

The margins of F9 under the first budgets, grouped as in the trial, are
kept in ``runs/f9_budget_groups.tsv``, which ``scripts/budget_table.py``
wrote from that run with ``--write-groups``. Once a rebudget stands in the
SDC, ``make budget-table BUDGET_BEFORE=runs/f9_budget_groups.tsv`` gives
each group's budget, margins and flat slack at each instance before and
after it, in a section The rebudget of the results.

Results
-------

.. begin generated by scripts/budget_table.py

The flat run REL1 took the final top, with its extracted parasitics.

Flat results
~~~~~~~~~~~~

Slacks and totals are in ps, and "ends" counts the violating endpoints.

=====  ======  =========  =========  ==========  ========  ========  =========
Mode   Corner  Setup WNS  Setup TNS  Setup ends  Hold WNS  Hold TNS  Hold ends
=====  ======  =========  =========  ==========  ========  ========  =========
func       SS        8.3        0.0           0      10.2       0.0          0
func       FF      167.4        0.0           0       5.1       0.0          0
shift      SS     3464.8        0.0           0      10.2       0.0          0
shift      FF     4175.7        0.0           0       5.1       0.0          0
=====  ======  =========  =========  ==========  ========  ========  =========

Instances
~~~~~~~~~

Worst slack in ps over SS and FF, for paths inside each instance, entering it and leaving it.

Mode func:

========  ============  ========  =========  ===========  =======  ========
Instance  Setup inside  Setup in  Setup out  Hold inside  Hold in  Hold out
========  ============  ========  =========  ===========  =======  ========
u_part0           18.6      24.6       12.3          7.0     14.1      30.9
u_part1           18.6     125.1      135.1          7.0     76.3      30.0
u_part2           18.6      32.5       27.2          7.0     36.9      29.6
u_part3           18.6      48.0       26.1          7.0     50.8      35.3
u_part4           18.6      98.7       88.8          7.0     43.1      39.0
u_part5           18.6      29.8       35.1          7.0     76.1      33.7
u_part6           18.6      85.6      111.4          7.0     52.6      31.2
u_part7           18.6      50.7       41.8          7.0    129.9      11.9
========  ============  ========  =========  ===========  =======  ========

Mode shift:

========  ============  ========  =========  ===========  =======  ========
Instance  Setup inside  Setup in  Setup out  Hold inside  Hold in  Hold out
========  ============  ========  =========  ===========  =======  ========
u_part0         9114.6    3684.1     9108.3          7.0     14.1      30.9
u_part1         9114.6    3823.1     9220.2          7.0     76.3      30.0
u_part2         9114.6    3972.9     9123.2          7.0     36.9      29.6
u_part3         9114.6    4132.9     9122.1          7.0     50.8      35.3
u_part4         9114.6    4140.0     9184.8          7.0     43.1      39.0
u_part5         9114.6    3897.1     9131.1          7.0     76.1      33.7
u_part6         9114.6    3665.4     9166.3          7.0     52.6      31.2
u_part7         9114.6    3530.2     4274.5          7.0    129.9      11.9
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
gram inputs    u_part0  400.2     220  -180.2  166.3    585  184.8  -198.7         54.6        54.6  yes
gram inputs    u_part1  455.9     220  -235.9  167.0    585  129.1  -198.0        195.9       195.9  yes
gram inputs    u_part2  527.4     220  -307.4  162.4    585   57.6  -202.6        112.4       112.4  yes
gram inputs    u_part3  535.9     220  -315.9  172.4    585   49.1  -192.6        142.3       142.3  yes
gram inputs    u_part4  562.7     220  -342.7  183.2    585   22.3  -181.8         98.7        98.7  yes
gram inputs    u_part5  563.0     220  -343.0  164.2    585   22.0  -200.8         90.3        90.3  yes
gram inputs    u_part6  543.2     220  -323.2  180.2    585   41.8  -184.8         85.6        85.6  yes
gram inputs    u_part7  562.1     220  -342.1  165.9    585   22.9  -199.1         50.8        50.8  yes
gram outputs   u_part0  516.4     140  -376.4  512.8    635  118.6    17.8        140.1       140.1  yes
gram outputs   u_part1  431.0     140  -291.0  510.5    635  204.0    15.5        226.1       226.1  yes
gram outputs   u_part2  614.0     140  -474.0  488.9    635   21.0    -6.1         27.2        27.2  yes
gram outputs   u_part3  512.4     140  -372.4  502.3    635  122.6     7.3        129.9       129.9  yes
gram outputs   u_part4  476.3     140  -336.3  505.5    635  158.7    10.5        176.9       176.9  yes
gram outputs   u_part5  593.0     140  -453.0  468.4    635   42.0   -26.6         35.1        35.1  yes
gram outputs   u_part6  521.3     140  -381.3  476.4    635  113.7   -18.6        111.4       111.4  yes
gram outputs   u_part7  599.6     140  -459.6  490.2    635   35.4    -4.8         41.8        41.8  yes
re inputs      u_part0  652.5     220  -432.5  179.9    675   22.5  -275.1         24.6        24.6  yes
re inputs      u_part1  480.9     220  -260.9  162.0    675  194.1  -293.0        135.5       135.5  yes
re inputs      u_part2  647.4     220  -427.4  183.0    675   27.6  -272.0         32.5        32.5  yes
re inputs      u_part3  599.1     220  -379.1  165.7    675   75.9  -289.3         48.0        48.0  yes
re inputs      u_part4  329.3     220  -109.3  179.8    675  345.7  -275.2        176.1       176.1  yes
re inputs      u_part5  633.6     220  -413.6  172.0    675   41.4  -283.0         29.8        29.8  yes
re inputs      u_part6  420.6     220  -200.6  183.9    675  254.4  -271.1        215.3       215.3  yes
re inputs      u_part7  571.6     220  -351.6  170.4    675  103.4  -284.6         63.4        63.4  yes
re outputs     u_part0  628.5     140  -488.5  488.6    650   21.5   -21.4         12.3        12.3  yes
re outputs     u_part1  482.2     140  -342.2  479.7    650  167.8   -30.3        137.4       137.4  yes
re outputs     u_part2  550.7     140  -410.7  467.9    650   99.3   -42.1         71.0        71.0  yes
re outputs     u_part3  618.1     140  -478.1  489.7    650   31.9   -20.3         26.1        26.1  yes
re outputs     u_part4  470.2     140  -330.2  481.8    650  179.8   -28.2        168.2       168.2  yes
re outputs     u_part5  597.4     140  -457.4  478.9    650   52.6   -31.1         38.9        38.9  yes
re outputs     u_part6  410.8     140  -270.8  482.7    650  239.2   -27.3        227.9       227.9  yes
re outputs     u_part7  543.2     140  -403.2  486.4    650  106.8   -23.6         98.3        98.3  yes
det inputs     u_part0  238.9     220   -18.9  150.6    275   36.1    95.6        137.2       137.2  yes
det inputs     u_part1  178.9     220    41.1  155.5    275   96.1   100.5        204.6       204.6  yes
det inputs     u_part2  221.1     220    -1.1  144.5    275   53.9    89.5        154.1       154.1  yes
det inputs     u_part3  225.8     220    -5.8  137.6    275   49.2    82.6        144.6       144.6  yes
det inputs     u_part4  252.0     220   -32.0  152.6    275   23.0    97.6        125.5       125.5  yes
det inputs     u_part5  185.7     220    34.3  149.2    275   89.3    94.2        192.2       192.2  yes
det inputs     u_part6  213.2     220     6.8  155.3    275   61.8   100.3        165.2       165.2  yes
det inputs     u_part7  249.5     220   -29.5  146.2    275   25.5    91.2        124.1       124.1  yes
det outputs    u_part0  472.9     140  -332.9  399.3    515   42.1    24.3        145.2       145.2  yes
det outputs    u_part1  180.6     140   -40.6  427.0    515  334.4    52.0        454.3       454.3  yes
det outputs    u_part2  419.2     140  -279.2  408.2    515   95.8    33.2        195.3       195.3  yes
det outputs    u_part3  300.3     140  -160.3  415.3    515  214.7    40.3        335.9       335.9  yes
det outputs    u_part4  418.4     140  -278.4  386.5    515   96.6    11.5        216.4       216.4  yes
det outputs    u_part5  331.9     140  -191.9  396.4    515  183.1    21.4        301.6       301.6  yes
det outputs    u_part6  351.9     140  -211.9  413.0    515  163.1    38.0        276.5       276.5  yes
det outputs    u_part7  492.8     140  -352.8  400.7    515   22.2    25.7        146.3       146.3  yes
============  ========  =====  ======  ======  =====  =====  =====  ======  ===========  ==========  ===

Hold (min budgets):

============  ========  =====  ======  =====  ====  =====  =====  ====  ===========  ==========  ===
Group         Instance   Need  Before    Top  Part  After    Top  Part  Flat before  Flat after  Met
============  ========  =====  ======  =====  ====  =====  =====  ====  ===========  ==========  ===
gram inputs    u_part0   17.5      40  -22.5  85.4     -5   22.5  40.4         68.6        68.6  yes
gram inputs    u_part1   39.7      40   -0.3  76.6     -5   44.7  31.6         76.3        76.3  yes
gram inputs    u_part2    5.8      40  -34.2  87.4     -5   10.8  42.4         57.7        57.7  yes
gram inputs    u_part3    6.8      40  -33.2  75.4     -5   11.8  30.4         50.8        50.8  yes
gram inputs    u_part4   11.5      40  -28.5  85.9     -5   16.5  40.9         67.8        67.8  yes
gram inputs    u_part5   43.7      40    3.7  81.2     -5   48.7  36.2         96.8        96.8  yes
gram inputs    u_part6   92.1      40   52.1  90.4     -5   97.1  45.4        151.9       151.9  yes
gram inputs    u_part7  107.6      40   67.6  80.7     -5  112.6  35.7        159.4       159.4  yes
gram outputs   u_part0   99.2       0   99.2  33.0     10   89.2  43.0        132.6       132.6  yes
gram outputs   u_part1   24.2       0   24.2  34.3     10   14.2  44.3         58.5        58.5  yes
gram outputs   u_part2  169.7       0  169.7  38.3     10  159.7  48.3        208.0       208.0  yes
gram outputs   u_part3   82.6       0   82.6  36.4     10   72.6  46.4        119.1       119.1  yes
gram outputs   u_part4   72.2       0   72.2  35.6     10   62.2  45.6        107.7       107.7  yes
gram outputs   u_part5  130.3       0  130.3  42.4     10  120.3  52.4        173.1       173.1  yes
gram outputs   u_part6  153.1       0  153.1  41.4     10  143.1  51.4        196.7       196.7  yes
gram outputs   u_part7  168.4       0  168.4  39.9     10  158.4  49.9        209.5       209.5  yes
re inputs      u_part0  106.2      40   66.2  77.7    -15  121.2  22.7        153.3       153.3  yes
re inputs      u_part1   49.7      40    9.7  63.8    -15   64.7   8.8         90.8        90.8  yes
re inputs      u_part2   -3.2      40  -43.2  79.5    -15   11.8  24.5         36.9        36.9  yes
re inputs      u_part3   39.9      40   -0.1  70.8    -15   54.9  15.8         81.3        81.3  yes
re inputs      u_part4   -0.8      40  -40.8  74.7    -15   14.2  19.7         43.1        43.1  yes
re inputs      u_part5   99.2      40   59.2  75.2    -15  114.2  20.2        140.9       140.9  yes
re inputs      u_part6   10.3      40  -29.7  78.2    -15   25.3  23.2         52.6        52.6  yes
re inputs      u_part7   96.4      40   56.4  68.7    -15  111.4  13.7        139.5       139.5  yes
re outputs     u_part0  153.4       0  153.4  33.5      0  153.4  33.5        187.8       187.8  yes
re outputs     u_part1   11.4       0   11.4  36.2      0   11.4  36.2         47.6        47.6  yes
re outputs     u_part2   98.7       0   98.7  38.3      0   98.7  38.3        138.8       138.8  yes
re outputs     u_part3  110.0       0  110.0  33.4      0  110.0  33.4        143.3       143.3  yes
re outputs     u_part4   65.8       0   65.8  35.4      0   65.8  35.4        101.2       101.2  yes
re outputs     u_part5  132.4       0  132.4  36.4      0  132.4  36.4        170.1       170.1  yes
re outputs     u_part6   55.0       0   55.0  35.7      0   55.0  35.7         90.8        90.8  yes
re outputs     u_part7  127.5       0  127.5  34.5      0  127.5  34.5        162.9       162.9  yes
det inputs     u_part0   79.6      40   39.6  88.0     10   69.6  58.0        130.2       130.2  yes
det inputs     u_part1   31.8      40   -8.2  91.1     10   21.8  61.1         82.9        82.9  yes
det inputs     u_part2   53.1      40   13.1  98.8     10   43.1  68.8        111.9       111.9  yes
det inputs     u_part3   45.7      40    5.7  98.5     10   35.7  68.5        104.2       104.2  yes
det inputs     u_part4   64.9      40   24.9  91.3     10   54.9  61.3        116.2       116.2  yes
det inputs     u_part5   25.0      40  -15.0  91.2     10   15.0  61.2         76.1        76.1  yes
det inputs     u_part6   43.1      40    3.1  90.5     10   33.1  60.5         93.7        93.7  yes
det inputs     u_part7   77.8      40   37.8  92.1     10   67.8  62.1        129.9       129.9  yes
det outputs    u_part0    3.4       0    3.4  21.0    -10   13.4  11.0         30.9        30.9  yes
det outputs    u_part1    8.2       0    8.2  19.8    -10   18.2   9.8         30.0        30.0  yes
det outputs    u_part2    4.6       0    4.6  20.5    -10   14.6  10.5         29.6        29.6  yes
det outputs    u_part3   10.6       0   10.6  21.5    -10   20.6  11.5         35.3        35.3  yes
det outputs    u_part4   10.6       0   10.6  20.0    -10   20.6  10.0         39.0        39.0  yes
det outputs    u_part5   10.7       0   10.7  20.6    -10   20.7  10.6         33.7        33.7  yes
det outputs    u_part6    5.6       0    5.6  21.0    -10   15.6  11.0         31.2        31.2  yes
det outputs    u_part7    8.8       0    8.8  21.1    -10   18.8  11.1         32.9        32.9  yes
============  ========  =====  ======  =====  ====  =====  =====  ====  ===========  ==========  ===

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
gram_input_max      gram_valid gram_data gram_grp gram_beat gram_slot  220       563.0       585   292
gram_input_min      gram_valid gram_data gram_grp gram_beat gram_slot   40         5.8        -5
gram_output_max                                            gram_ready  140       614.0       635   242
gram_output_min                                            gram_ready    0        24.2        10
re_input_max     re_valid re_mark re_data re_grp re_sc re_sym re_slot  220       652.5       675   202
re_input_min     re_valid re_mark re_data re_grp re_sc re_sym re_slot   40        -3.2       -15
re_output_max                                                re_ready  140       628.5       650   227
re_output_min                                                re_ready    0        11.4         0
det_input_max                                               det_ready  220       252.0       275   602
det_input_min                                               det_ready   40        25.0        10
det_output_max    det_valid det_data det_sinr det_sc det_sym det_slot  140       492.8       515   362
det_output_min    det_valid det_data det_sinr det_sc det_sym det_slot    0         3.4       -10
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

``make instance-table FLAT_RUN_NAME=REL1`` writes the tables below from the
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
in both modes, and so does the flat run of the release run REL1, on the
layouts of T16 and S7, whose tables follow.

.. begin generated by scripts/instance_table.py

Written by scripts/instance_table.py from the flat run REL1 at commit 3b1c65f, on reports of 2026-12-21.
Slacks and totals are in ps, and "ends" counts the violating endpoints.

Mode func:

========  ========  =====  ===  ====  =====  ===  ====  =====  ===  ====
Path                Setup at SS       Hold at SS        Hold at FF
------------------  ----------------  ----------------  ----------------
Instance  Kind        WNS  TNS  Ends    WNS  TNS  Ends    WNS  TNS  Ends
========  ========  =====  ===  ====  =====  ===  ====  =====  ===  ====
u_part0   inside     18.6  0.0     0   28.3  0.0     0    7.0  0.0     0
u_part0   entering   24.6  0.0     0   34.1  0.0     0   14.1  0.0     0
u_part0   leaving    12.3  0.0     0  119.0  0.0     0   30.9  0.0     0
u_part1   inside     18.6  0.0     0   28.3  0.0     0    7.0  0.0     0
u_part1   entering  125.1  0.0     0  150.4  0.0     0   76.3  0.0     0
u_part1   leaving   135.1  0.0     0  102.6  0.0     0   30.0  0.0     0
u_part2   inside     18.6  0.0     0   28.3  0.0     0    7.0  0.0     0
u_part2   entering   32.5  0.0     0  125.7  0.0     0   36.9  0.0     0
u_part2   leaving    27.2  0.0     0  100.4  0.0     0   29.6  0.0     0
u_part3   inside     18.6  0.0     0   28.3  0.0     0    7.0  0.0     0
u_part3   entering   48.0  0.0     0  153.6  0.0     0   50.8  0.0     0
u_part3   leaving    26.1  0.0     0  103.7  0.0     0   35.3  0.0     0
u_part4   inside     18.6  0.0     0   28.3  0.0     0    7.0  0.0     0
u_part4   entering   98.7  0.0     0  113.1  0.0     0   43.1  0.0     0
u_part4   leaving    88.8  0.0     0  116.4  0.0     0   39.0  0.0     0
u_part5   inside     18.6  0.0     0   28.3  0.0     0    7.0  0.0     0
u_part5   entering   29.8  0.0     0  181.7  0.0     0   76.1  0.0     0
u_part5   leaving    35.1  0.0     0   93.8  0.0     0   33.7  0.0     0
u_part6   inside     18.6  0.0     0   28.3  0.0     0    7.0  0.0     0
u_part6   entering   85.6  0.0     0  136.5  0.0     0   52.6  0.0     0
u_part6   leaving   111.4  0.0     0   95.4  0.0     0   31.2  0.0     0
u_part7   inside     18.6  0.0     0   28.3  0.0     0    7.0  0.0     0
u_part7   entering   50.7  0.0     0  244.0  0.0     0  129.9  0.0     0
u_part7   leaving    41.8  0.0     0   56.8  0.0     0   11.9  0.0     0
========  ========  =====  ===  ====  =====  ===  ====  =====  ===  ====

Mode shift:

========  ========  ======  ===  ====  =====  ===  ====  =====  ===  ====
Path                Setup at SS        Hold at SS        Hold at FF
------------------  -----------------  ----------------  ----------------
Instance  Kind         WNS  TNS  Ends    WNS  TNS  Ends    WNS  TNS  Ends
========  ========  ======  ===  ====  =====  ===  ====  =====  ===  ====
u_part0   inside    9114.6  0.0     0   28.3  0.0     0    7.0  0.0     0
u_part0   entering  3684.1  0.0     0   34.1  0.0     0   14.1  0.0     0
u_part0   leaving   9108.3  0.0     0  119.0  0.0     0   30.9  0.0     0
u_part1   inside    9114.6  0.0     0   28.3  0.0     0    7.0  0.0     0
u_part1   entering  3823.1  0.0     0  150.4  0.0     0   76.3  0.0     0
u_part1   leaving   9220.2  0.0     0  102.6  0.0     0   30.0  0.0     0
u_part2   inside    9114.6  0.0     0   28.3  0.0     0    7.0  0.0     0
u_part2   entering  3972.9  0.0     0  125.7  0.0     0   36.9  0.0     0
u_part2   leaving   9123.2  0.0     0  100.4  0.0     0   29.6  0.0     0
u_part3   inside    9114.6  0.0     0   28.3  0.0     0    7.0  0.0     0
u_part3   entering  4132.9  0.0     0  153.6  0.0     0   50.8  0.0     0
u_part3   leaving   9122.1  0.0     0  103.7  0.0     0   35.3  0.0     0
u_part4   inside    9114.6  0.0     0   28.3  0.0     0    7.0  0.0     0
u_part4   entering  4140.0  0.0     0  113.1  0.0     0   43.1  0.0     0
u_part4   leaving   9184.8  0.0     0  116.4  0.0     0   39.0  0.0     0
u_part5   inside    9114.6  0.0     0   28.3  0.0     0    7.0  0.0     0
u_part5   entering  3897.1  0.0     0  181.7  0.0     0   76.1  0.0     0
u_part5   leaving   9131.1  0.0     0   93.8  0.0     0   33.7  0.0     0
u_part6   inside    9114.6  0.0     0   28.3  0.0     0    7.0  0.0     0
u_part6   entering  3665.4  0.0     0  136.5  0.0     0   52.6  0.0     0
u_part6   leaving   9166.3  0.0     0   95.4  0.0     0   31.2  0.0     0
u_part7   inside    9114.6  0.0     0   28.3  0.0     0    7.0  0.0     0
u_part7   entering  3530.2  0.0     0  244.0  0.0     0  129.9  0.0     0
u_part7   leaving   4274.5  0.0     0   56.8  0.0     0   11.9  0.0     0
========  ========  ======  ===  ====  =====  ===  ====  =====  ===  ====

.. end generated by scripts/instance_table.py

