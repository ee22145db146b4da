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

The flat run CS3 took the final top, with its extracted parasitics.

Flat results
~~~~~~~~~~~~

Slacks and totals are in ps, and "ends" counts the violating endpoints.

=====  ======  =========  =========  ==========  ========  ========  =========
Mode   Corner  Setup WNS  Setup TNS  Setup ends  Hold WNS  Hold TNS  Hold ends
=====  ======  =========  =========  ==========  ========  ========  =========
func       SS       21.7        0.0           0      28.4       0.0          0
func       FF      233.6        0.0           0       5.2       0.0          0
shift      SS     3005.7        0.0           0      28.4       0.0          0
shift      FF     4000.1        0.0           0       5.2       0.0          0
=====  ======  =========  =========  ==========  ========  ========  =========

Instances
~~~~~~~~~

Worst slack in ps over SS and FF, for paths inside each instance, entering it and leaving it.

Mode func:

========  ============  ========  =========  ===========  =======  ========
Instance  Setup inside  Setup in  Setup out  Hold inside  Hold in  Hold out
========  ============  ========  =========  ===========  =======  ========
u_part0           21.7      42.9       40.6          9.1     16.2      32.3
u_part1           21.7      40.6       85.4          9.1     87.0      17.3
u_part2           21.7      36.7       49.0          9.1     90.1      31.0
u_part3           21.7      49.0      109.3          9.1     84.0      17.1
u_part4           21.7      36.1       66.2          9.1     74.3      26.0
u_part5           21.7      49.6       94.5          9.1     80.6      13.7
u_part6           21.7      94.5      106.6          9.1     78.8      36.2
u_part7           21.7      32.5       92.1          9.1     69.4       7.8
========  ============  ========  =========  ===========  =======  ========

Mode shift:

========  ============  ========  =========  ===========  =======  ========
Instance  Setup inside  Setup in  Setup out  Hold inside  Hold in  Hold out
========  ============  ========  =========  ===========  =======  ========
u_part0         9117.7    3282.0     9136.6          9.1     16.2      32.3
u_part1         9117.7    3458.5     9144.5          9.1     87.0      17.3
u_part2         9117.7    3640.5     9145.0          9.1     90.1      31.0
u_part3         9117.7    3855.5     9184.2          9.1     84.0      17.1
u_part4         9117.7    3868.6     9162.2          9.1     74.3      26.0
u_part5         9117.7    3695.8     9179.9          9.1     80.6      13.7
u_part6         9117.7    3560.6     9137.4          9.1     78.8      36.2
u_part7         9117.7    3466.1     4257.6          9.1     69.4       7.8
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
gram inputs    u_part0  562.8     220  -342.8  199.6    635   72.2  -215.4         83.3        83.3  yes
gram inputs    u_part1  568.8     220  -348.8  195.3    635   66.2  -219.7         69.6        69.6  yes
gram inputs    u_part2  608.1     220  -388.1  199.0    635   26.9  -216.0         39.5        39.5  yes
gram inputs    u_part3  574.2     220  -354.2  195.2    635   60.8  -219.8         83.7        83.7  yes
gram inputs    u_part4  610.8     220  -390.8  198.9    635   24.2  -216.1         36.1        36.1  yes
gram inputs    u_part5  607.2     220  -387.2  196.5    635   27.8  -218.5         49.6        49.6  yes
gram inputs    u_part6  368.4     220  -148.4  205.4    635  266.6  -209.6        194.7       194.7  yes
gram inputs    u_part7  454.7     220  -234.7  192.0    635  180.3  -223.0        179.6       179.6  yes
gram outputs   u_part0  463.5     140  -323.5  485.2    590  126.5    35.2        180.3       180.3  yes
gram outputs   u_part1  458.7     140  -318.7  523.9    590  131.3    73.9        205.3       205.3  yes
gram outputs   u_part2  553.7     140  -413.7  523.9    590   36.3    73.9        110.2       110.2  yes
gram outputs   u_part3  468.4     140  -328.4  505.1    590  121.6    55.1        176.8       176.8  yes
gram outputs   u_part4  569.7     140  -429.7  523.3    590   20.3    73.3         93.7        93.7  yes
gram outputs   u_part5  482.2     140  -342.2  518.6    590  107.8    68.6        176.4       176.4  yes
gram outputs   u_part6  364.6     140  -224.6  516.8    590  225.4    66.8        300.3       300.3  yes
gram outputs   u_part7  473.9     140  -333.9  505.2    590  116.1    55.2        183.1       183.1  yes
re inputs      u_part0  633.4     220  -413.4  169.5    655   21.6  -265.5         42.9        42.9  yes
re inputs      u_part1  507.7     220  -287.7  156.4    655  147.3  -278.6         75.6        75.6  yes
re inputs      u_part2  624.7     220  -404.7  169.0    655   30.3  -266.0         36.7        36.7  yes
re inputs      u_part3  514.2     220  -294.2  161.4    655  140.8  -273.6        101.2       101.2  yes
re inputs      u_part4  551.4     220  -331.4  162.2    655  103.6  -272.8         57.6        57.6  yes
re inputs      u_part5  549.9     220  -329.9  162.1    655  105.1  -272.9         87.5        87.5  yes
re inputs      u_part6  531.0     220  -311.0  167.6    655  124.0  -267.4        132.8       132.8  yes
re inputs      u_part7  439.1     220  -219.1  156.1    655  215.9  -278.9         32.5        32.5  yes
re outputs     u_part0  550.6     140  -410.6  493.2    615   64.4    18.2         94.0        94.0  yes
re outputs     u_part1  561.3     140  -421.3  495.2    615   53.7    20.2         85.4        85.4  yes
re outputs     u_part2  512.4     140  -372.4  519.0    615  102.6    44.0        152.2       152.2  yes
re outputs     u_part3  515.4     140  -375.4  498.2    615   99.6    23.2        133.8       133.8  yes
re outputs     u_part4  592.0     140  -452.0  518.3    615   23.0    43.3         66.2        66.2  yes
re outputs     u_part5  522.3     140  -382.3  503.3    615   92.7    28.3        129.8       129.8  yes
re outputs     u_part6  547.4     140  -407.4  518.2    615   67.6    43.2        110.8       110.8  yes
re outputs     u_part7  549.1     140  -409.1  501.2    615   65.9    26.2         92.1        92.1  yes
det inputs     u_part0  266.1     220   -46.1  239.8    325   58.9   134.8        193.6       193.6  yes
det inputs     u_part1  165.8     220    54.2  241.7    325  159.2   136.7        295.9       295.9  yes
det inputs     u_part2  235.9     220   -15.9  233.3    325   89.1   128.3        217.8       217.8  yes
det inputs     u_part3  222.7     220    -2.7  235.7    325  102.3   130.7        232.9       232.9  yes
det inputs     u_part4  301.8     220   -81.8  231.2    325   23.2   126.2        150.1       150.1  yes
det inputs     u_part5  190.7     220    29.3  239.9    325  134.3   134.9        269.2       269.2  yes
det inputs     u_part6  249.2     220   -29.2  237.9    325   75.8   132.9        208.6       208.6  yes
det inputs     u_part7  301.4     220   -81.4  234.4    325   23.6   129.4        153.0       153.0  yes
det outputs    u_part0  451.4     140  -311.4  354.1    530   78.6   -35.9        114.0       114.0  yes
det outputs    u_part1  207.4     140   -67.4  379.5    530  322.6   -10.5        428.3       428.3  yes
det outputs    u_part2  508.1     140  -368.1  333.9    530   21.9   -56.1        121.4       121.4  yes
det outputs    u_part3  241.9     140  -101.9  357.2    530  288.1   -32.8        327.6       327.6  yes
det outputs    u_part4  373.2     140  -233.2  338.8    530  156.8   -51.2        185.2       185.2  yes
det outputs    u_part5  355.5     140  -215.5  349.5    530  174.5   -40.5        250.3       250.3  yes
det outputs    u_part6  280.5     140  -140.5  335.7    530  249.5   -54.3        298.3       298.3  yes
det outputs    u_part7  316.7     140  -176.7  352.9    530  213.3   -37.1        230.9       230.9  yes
============  ========  =====  ======  ======  =====  =====  =====  ======  ===========  ==========  ===

Hold (min budgets):

============  ========  =====  ======  =====  ====  =====  =====  ====  ===========  ==========  ===
Group         Instance   Need  Before    Top  Part  After    Top  Part  Flat before  Flat after  Met
============  ========  =====  ======  =====  ====  =====  =====  ====  ===========  ==========  ===
gram inputs    u_part0   24.6      40  -15.4  94.4     10   14.6  64.4         80.5        80.5  yes
gram inputs    u_part1   56.6      40   16.6  81.2     10   46.6  51.2        113.9       113.9  yes
gram inputs    u_part2   29.4      40  -10.6  91.1     10   19.4  61.1         90.1        90.1  yes
gram inputs    u_part3   30.8      40   -9.2  87.2     10   20.8  57.2         84.0        84.0  yes
gram inputs    u_part4   20.9      40  -19.1  87.5     10   10.9  57.5         74.3        74.3  yes
gram inputs    u_part5   32.4      40   -7.6  86.3     10   22.4  56.3         89.3        89.3  yes
gram inputs    u_part6   21.2      40  -18.8  93.1     10   11.2  63.1         78.8        78.8  yes
gram inputs    u_part7   46.8      40    6.8  88.2     10   36.8  58.2        108.9       108.9  yes
gram outputs   u_part0   99.2       0   99.2  42.4     35   64.2  77.4        143.6       143.6  yes
gram outputs   u_part1   84.2       0   84.2  35.9     35   49.2  70.9        120.1       120.1  yes
gram outputs   u_part2  121.9       0  121.9  35.6     35   86.9  70.6        157.9       157.9  yes
gram outputs   u_part3   52.1       0   52.1  41.6     35   17.1  76.6         94.7        94.7  yes
gram outputs   u_part4  144.6       0  144.6  35.2     35  109.6  70.2        180.2       180.2  yes
gram outputs   u_part5   85.6       0   85.6  37.1     35   50.6  72.1        123.2       123.2  yes
gram outputs   u_part6   45.4       0   45.4  37.2     35   10.4  72.2         82.7        82.7  yes
gram outputs   u_part7   97.2       0   97.2  39.0     35   62.2  74.0        137.4       137.4  yes
re inputs      u_part0   42.1      40    2.1  85.0     10   32.1  55.0         99.6        99.6  yes
re inputs      u_part1   46.8      40    6.8  80.6     10   36.8  50.6         99.7        99.7  yes
re inputs      u_part2   37.4      40   -2.6  87.2     10   27.4  57.2         98.2        98.2  yes
re inputs      u_part3   53.0      40   13.0  78.1     10   43.0  48.1        109.4       109.4  yes
re inputs      u_part4   69.2      40   29.2  89.0     10   59.2  59.0        131.2       131.2  yes
re inputs      u_part5   34.4      40   -5.6  79.0     10   24.4  49.0         80.6        80.6  yes
re inputs      u_part6   43.1      40    3.1  89.4     10   33.1  59.4        113.2       113.2  yes
re inputs      u_part7   22.6      40  -17.4  79.0     10   12.6  49.0         69.5        69.5  yes
re outputs     u_part0   98.7       0   98.7  43.7     50   48.7  93.7        142.4       142.4  yes
re outputs     u_part1   87.2       0   87.2  42.0     50   37.2  92.0        129.2       129.2  yes
re outputs     u_part2  106.5       0  106.5  37.1     50   56.5  87.1        144.1       144.1  yes
re outputs     u_part3   91.8       0   91.8  41.9     50   41.8  91.9        133.7       133.7  yes
re outputs     u_part4  114.6       0  114.6  36.8     50   64.6  86.8        151.4       151.4  yes
re outputs     u_part5   60.2       0   60.2  41.3     50   10.2  91.3        101.6       101.6  yes
re outputs     u_part6   97.4       0   97.4  36.7     50   47.4  86.7        134.6       134.6  yes
re outputs     u_part7   88.8       0   88.8  41.3     50   38.8  91.3        131.3       131.3  yes
det inputs     u_part0   87.2      40   47.2  89.6     30   57.2  79.6        136.8       136.8  yes
det inputs     u_part1   40.6      40    0.6  86.0     30   10.6  76.0         87.0        87.0  yes
det inputs     u_part2   61.4      40   21.4  90.0     30   31.4  80.0        113.8       113.8  yes
det inputs     u_part3   62.7      40   22.7  88.8     30   32.7  78.8        113.3       113.3  yes
det inputs     u_part4   96.3      40   56.3  89.5     30   66.3  79.5        146.8       146.8  yes
det inputs     u_part5   46.6      40    6.6  87.5     30   16.6  77.5         95.1        95.1  yes
det inputs     u_part6   73.3      40   33.3  89.2     30   43.3  79.2        123.0       123.0  yes
det inputs     u_part7   89.8      40   49.8  89.4     30   59.8  79.4        139.4       139.4  yes
det outputs    u_part0    8.1       0    8.1  23.0    -20   28.1   3.0         32.3        32.3  yes
det outputs    u_part1   -7.5       0   -7.5  21.8    -20   12.5   1.8         17.3        17.3  yes
det outputs    u_part2    7.3       0    7.3  22.0    -20   27.3   2.0         31.0        31.0  yes
det outputs    u_part3   -8.9       0   -8.9  23.0    -20   11.1   3.0         17.1        17.1  yes
det outputs    u_part4   -2.7       0   -2.7  24.2    -20   17.3   4.2         26.0        26.0  yes
det outputs    u_part5   -8.1       0   -8.1  21.5    -20   11.9   1.5         13.7        13.7  yes
det outputs    u_part6    6.8       0    6.8  23.0    -20   26.8   3.0         36.2        36.2  yes
det outputs    u_part7   -8.5       0   -8.5  22.1    -20   11.5   2.1         15.7        15.7  yes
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
gram_input_max      gram_valid gram_data gram_grp gram_beat gram_slot  220       610.8       635   242
gram_input_min      gram_valid gram_data gram_grp gram_beat gram_slot   40        20.9        10
gram_output_max                                            gram_ready  140       569.7       590   287
gram_output_min                                            gram_ready    0        45.4        35
re_input_max     re_valid re_mark re_data re_grp re_sc re_sym re_slot  220       633.4       655   222
re_input_min     re_valid re_mark re_data re_grp re_sc re_sym re_slot   40        22.6        10
re_output_max                                                re_ready  140       592.0       615   262
re_output_min                                                re_ready    0        60.2        50
det_input_max                                               det_ready  220       301.8       325   552
det_input_min                                               det_ready   40        40.6        30
det_output_max    det_valid det_data det_sinr det_sc det_sym det_slot  140       508.1       530   347
det_output_min    det_valid det_data det_sinr det_sc det_sym det_slot    0        -8.9       -20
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

Written by scripts/instance_table.py from the flat run CS3 at commit 3cec22d, on reports of 2026-12-23.
Slacks and totals are in ps, and "ends" counts the violating endpoints.

Mode func:

========  ========  =====  ===  ====  =====  ===  ====  ====  ===  ====
Path                Setup at SS       Hold at SS        Hold at FF
------------------  ----------------  ----------------  ---------------
Instance  Kind        WNS  TNS  Ends    WNS  TNS  Ends   WNS  TNS  Ends
========  ========  =====  ===  ====  =====  ===  ====  ====  ===  ====
u_part0   inside     21.7  0.0     0   31.7  0.0     0   9.1  0.0     0
u_part0   entering   42.9  0.0     0   58.0  0.0     0  16.2  0.0     0
u_part0   leaving    40.6  0.0     0  107.9  0.0     0  32.3  0.0     0
u_part1   inside     21.7  0.0     0   31.7  0.0     0   9.1  0.0     0
u_part1   entering   40.6  0.0     0  174.0  0.0     0  87.0  0.0     0
u_part1   leaving    85.4  0.0     0   90.7  0.0     0  17.3  0.0     0
u_part2   inside     21.7  0.0     0   31.7  0.0     0   9.1  0.0     0
u_part2   entering   36.7  0.0     0  212.4  0.0     0  90.1  0.0     0
u_part2   leaving    49.0  0.0     0  108.3  0.0     0  31.0  0.0     0
u_part3   inside     21.7  0.0     0   31.7  0.0     0   9.1  0.0     0
u_part3   entering   49.0  0.0     0  197.5  0.0     0  84.0  0.0     0
u_part3   leaving   109.3  0.0     0   86.7  0.0     0  17.1  0.0     0
u_part4   inside     21.7  0.0     0   31.7  0.0     0   9.1  0.0     0
u_part4   entering   36.1  0.0     0  188.3  0.0     0  74.3  0.0     0
u_part4   leaving    66.2  0.0     0  106.0  0.0     0  26.0  0.0     0
u_part5   inside     21.7  0.0     0   31.7  0.0     0   9.1  0.0     0
u_part5   entering   49.6  0.0     0  177.1  0.0     0  80.6  0.0     0
u_part5   leaving    94.5  0.0     0   81.8  0.0     0  13.7  0.0     0
u_part6   inside     21.7  0.0     0   31.7  0.0     0   9.1  0.0     0
u_part6   entering   94.5  0.0     0  196.3  0.0     0  78.8  0.0     0
u_part6   leaving   106.6  0.0     0  126.8  0.0     0  36.2  0.0     0
u_part7   inside     21.7  0.0     0   31.7  0.0     0   9.1  0.0     0
u_part7   entering   32.5  0.0     0  167.5  0.0     0  69.4  0.0     0
u_part7   leaving    92.1  0.0     0   73.8  0.0     0   7.8  0.0     0
========  ========  =====  ===  ====  =====  ===  ====  ====  ===  ====

Mode shift:

========  ========  ======  ===  ====  =====  ===  ====  ====  ===  ====
Path                Setup at SS        Hold at SS        Hold at FF
------------------  -----------------  ----------------  ---------------
Instance  Kind         WNS  TNS  Ends    WNS  TNS  Ends   WNS  TNS  Ends
========  ========  ======  ===  ====  =====  ===  ====  ====  ===  ====
u_part0   inside    9117.7  0.0     0   31.7  0.0     0   9.1  0.0     0
u_part0   entering  3282.0  0.0     0   58.0  0.0     0  16.2  0.0     0
u_part0   leaving   9136.6  0.0     0  107.9  0.0     0  32.3  0.0     0
u_part1   inside    9117.7  0.0     0   31.7  0.0     0   9.1  0.0     0
u_part1   entering  3458.5  0.0     0  174.0  0.0     0  87.0  0.0     0
u_part1   leaving   9144.5  0.0     0   90.7  0.0     0  17.3  0.0     0
u_part2   inside    9117.7  0.0     0   31.7  0.0     0   9.1  0.0     0
u_part2   entering  3640.5  0.0     0  212.4  0.0     0  90.1  0.0     0
u_part2   leaving   9145.0  0.0     0  108.3  0.0     0  31.0  0.0     0
u_part3   inside    9117.7  0.0     0   31.7  0.0     0   9.1  0.0     0
u_part3   entering  3855.5  0.0     0  197.5  0.0     0  84.0  0.0     0
u_part3   leaving   9184.2  0.0     0   86.7  0.0     0  17.1  0.0     0
u_part4   inside    9117.7  0.0     0   31.7  0.0     0   9.1  0.0     0
u_part4   entering  3868.6  0.0     0  188.3  0.0     0  74.3  0.0     0
u_part4   leaving   9162.2  0.0     0  106.0  0.0     0  26.0  0.0     0
u_part5   inside    9117.7  0.0     0   31.7  0.0     0   9.1  0.0     0
u_part5   entering  3695.8  0.0     0  177.1  0.0     0  80.6  0.0     0
u_part5   leaving   9179.9  0.0     0   81.8  0.0     0  13.7  0.0     0
u_part6   inside    9117.7  0.0     0   31.7  0.0     0   9.1  0.0     0
u_part6   entering  3560.6  0.0     0  196.3  0.0     0  78.8  0.0     0
u_part6   leaving   9137.4  0.0     0  126.8  0.0     0  36.2  0.0     0
u_part7   inside    9117.7  0.0     0   31.7  0.0     0   9.1  0.0     0
u_part7   entering  3466.1  0.0     0  167.5  0.0     0  69.4  0.0     0
u_part7   leaving   4257.6  0.0     0   73.8  0.0     0   7.8  0.0     0
========  ========  ======  ===  ====  =====  ===  ====  ====  ===  ====

.. end generated by scripts/instance_table.py

