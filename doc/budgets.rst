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

The run stops with an error if a file cannot be read, if the design does not
link, or if a driven net has no parasitics, or only some. A net without a
load has no wire and no SPEF entry, and is counted apart. In the partition
these are the 130 unused carry outputs of full adders in each instance.

For each instance the run reports the worst setup and hold slack of three
kinds of path:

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
and the times at every partition pin.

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

The table is rewritten by ``make budget-table``, which reads the flat run
in function mode. A max budget can never exceed the period less the setup
uncertainty (877 ps), because the partition would then have no time left for
its own side of the path. Where the need of a group comes near that, the
path across the levels is too long for any split of the cycle, and the logic
on one side of it has to change.

The run covers SS and FF in both modes. The typical corner and crosstalk
are not covered, and are left to each level's own sign-off.

Results
-------

.. begin generated by scripts/budget_table.py

This run took the final top, with its extracted parasitics.

Flat results
~~~~~~~~~~~~

Slacks and totals are in ps, and "ends" counts the violating endpoints.

=====  ======  =========  =========  ==========  ========  ========  =========
Mode   Corner  Setup WNS  Setup TNS  Setup ends  Hold WNS  Hold TNS  Hold ends
=====  ======  =========  =========  ==========  ========  ========  =========
func       SS      -95.5   -12758.0         741       9.9       0.0          0
func       FF      163.8        0.0           0       9.3       0.0          0
shift      SS     3385.5        0.0           0       9.9       0.0          0
shift      FF     4142.2        0.0           0       9.3       0.0          0
=====  ======  =========  =========  ==========  ========  ========  =========

Instances
~~~~~~~~~

Worst slack in ps over SS and FF, for paths inside each instance, entering it and leaving it.

Mode func:

========  ============  ========  =========  ===========  =======  ========
Instance  Setup inside  Setup in  Setup out  Hold inside  Hold in  Hold out
========  ============  ========  =========  ===========  =======  ========
u_part0           26.4     -95.5       82.6          9.3     42.9      42.5
u_part1           26.4      48.5       65.4          9.3     33.8      39.0
u_part2           26.4     -13.5      123.0          9.3     73.7      28.0
u_part3           26.4     -70.7       74.2          9.3     93.4      28.3
u_part4           26.4     -23.5      118.4          9.3     49.5      28.2
u_part5           26.4     -59.4       30.8          9.3    102.3      28.9
u_part6           26.4      17.7      118.7          9.3     75.7      30.0
u_part7           26.4     -83.2      -53.4          9.3    107.6      29.4
========  ============  ========  =========  ===========  =======  ========

Mode shift:

========  ============  ========  =========  ===========  =======  ========
Instance  Setup inside  Setup in  Setup out  Hold inside  Hold in  Hold out
========  ============  ========  =========  ===========  =======  ========
u_part0         9122.4    3391.7     9178.6          9.3     42.9      42.5
u_part1         9122.4    3526.5     9161.4          9.3     33.8      39.0
u_part2         9122.4    3620.8     9151.5          9.3     73.7      28.0
u_part3         9122.4    3847.1     9170.2          9.3     93.4      28.3
u_part4         9122.4    3848.7     9209.7          9.3     49.5      28.2
u_part5         9122.4    3679.5     9126.8          9.3    102.3      28.9
u_part6         9122.4    3561.9     9202.7          9.3     75.7      30.0
u_part7         9122.4    3385.5     4347.1          9.3    107.6      29.4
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
gram inputs    u_part0  525.2     220  -305.2  138.0    570   44.8  -212.0        -35.7       -35.7   no
gram inputs    u_part1  454.8     220  -234.8  147.6    570  115.2  -202.4         48.5        48.5  yes
gram inputs    u_part2  510.1     220  -290.1  113.6    570   59.9  -236.4          1.6         1.6  yes
gram inputs    u_part3  477.5     220  -257.5  135.0    570   92.5  -215.0         18.7        18.7  yes
gram inputs    u_part4  491.1     220  -271.1  102.6    570   78.9  -247.4          8.8         8.8  yes
gram inputs    u_part5  537.7     220  -317.7  100.1    570   32.3  -249.9        -59.0       -59.0   no
gram inputs    u_part6  545.6     220  -325.6  143.0    570   24.4  -207.0         17.8        17.8  yes
gram inputs    u_part7  546.2     220  -326.2  130.3    570   23.8  -219.7        -19.0       -19.0   no
gram outputs   u_part0  544.9     140  -404.9  517.8    630   85.1    27.8        119.8       119.8  yes
gram outputs   u_part1  444.2     140  -304.2  516.1    630  185.8    26.1        219.0       219.0  yes
gram outputs   u_part2  409.3     140  -269.3  520.6    630  220.7    30.6        258.2       258.2  yes
gram outputs   u_part3  336.9     140  -196.9  469.7    630  293.1   -20.3        272.8       272.8  yes
gram outputs   u_part4  528.8     140  -388.8  494.7    630  101.2     4.7        118.4       118.4  yes
gram outputs   u_part5  606.3     140  -466.3  480.6    630   23.7    -9.4         30.8        30.8  yes
gram outputs   u_part6  489.8     140  -349.8  491.2    630  140.2     1.2        141.5       141.5  yes
gram outputs   u_part7  557.2     140  -417.2  518.7    630   72.8    28.7        106.3       106.3  yes
re inputs      u_part0  673.4     220  -453.4  145.4    695   21.6  -329.6        -95.5       -95.5   no
re inputs      u_part1  524.9     220  -304.9  148.2    695  170.1  -326.8         75.8        75.8  yes
re inputs      u_part2  588.6     220  -368.6  168.7    695  106.4  -306.3         -3.2        -3.2   no
re inputs      u_part3  612.9     220  -392.9  134.3    695   82.1  -340.7        -70.7       -70.7   no
re inputs      u_part4  530.2     220  -310.2  118.8    695  164.8  -356.2         10.4        10.4  yes
re inputs      u_part5  576.8     220  -356.8  122.6    695  118.2  -352.4        -59.4       -59.4   no
re inputs      u_part6  421.5     220  -201.5  164.1    695  273.5  -310.9         58.9        58.9  yes
re inputs      u_part7  584.1     220  -364.1  152.3    695  110.9  -322.7        -53.0       -53.0   no
re outputs     u_part0  562.9     140  -422.9  505.5    585   22.1    60.5         82.6        82.6  yes
re outputs     u_part1  427.0     140  -287.0  503.4    585  158.0    58.4        222.7       222.7  yes
re outputs     u_part2  512.4     140  -372.4  496.2    585   72.6    51.2        133.2       133.2  yes
re outputs     u_part3  564.5     140  -424.5  497.3    585   20.5    52.3         81.6        81.6  yes
re outputs     u_part4  478.7     140  -338.7  487.2    585  106.3    42.2        148.4       148.4  yes
re outputs     u_part5  553.5     140  -413.5  509.4    585   31.5    64.4         96.0        96.0  yes
re outputs     u_part6  359.0     140  -219.0  509.5    585  226.0    64.5        296.3       296.3  yes
re outputs     u_part7  561.2     140  -421.2  501.3    585   23.8    56.3         88.0        88.0  yes
det inputs     u_part0  296.9     220   -76.9  108.4    380   83.1   -51.6         35.4        35.4  yes
det inputs     u_part1  273.6     220   -53.6  106.9    380  106.4   -53.1         57.2        57.2  yes
det inputs     u_part2  350.4     220  -130.4  113.4    380   29.6   -46.6        -13.5       -13.5   no
det inputs     u_part3  350.1     220  -130.1  111.8    380   29.9   -48.2        -13.8       -13.8   no
det inputs     u_part4  355.6     220  -135.6  108.0    380   24.4   -52.0        -23.5       -23.5   no
det inputs     u_part5  355.3     220  -135.3  108.7    380   24.7   -51.3        -23.1       -23.1   no
det inputs     u_part6  289.6     220   -69.6  109.7    380   90.4   -50.3         43.8        43.8  yes
det inputs     u_part7  341.7     220  -121.7  111.7    380   38.3   -48.3         -6.0        -6.0   no
det outputs    u_part0  467.2     140  -327.2  323.9    490   22.8   -26.1        110.1       110.1  yes
det outputs    u_part1  191.2     140   -51.2  343.9    490  298.8    -6.1        363.5       363.5  yes
det outputs    u_part2  432.3     140  -292.3  311.3    490   57.7   -38.7        123.0       123.0  yes
det outputs    u_part3  263.8     140  -123.8  327.0    490  226.2   -23.0        372.6       372.6  yes
det outputs    u_part4  401.4     140  -261.4  304.0    490   88.6   -46.0        195.9       195.9  yes
det outputs    u_part5  375.7     140  -235.7  316.0    490  114.3   -34.0        272.4       272.4  yes
det outputs    u_part6  309.8     140  -169.8  310.6    490  180.2   -39.4        264.2       264.2  yes
det outputs    u_part7  400.1     140  -260.1  312.1    490   89.9   -37.9        203.8       203.8  yes
============  ========  =====  ======  ======  =====  =====  =====  ======  ===========  ==========  ===

Hold (min budgets):

============  ========  =====  ======  =====  ====  =====  =====  =====  ===========  ==========  ===
Group         Instance   Need  Before    Top  Part  After    Top   Part  Flat before  Flat after  Met
============  ========  =====  ======  =====  ====  =====  =====  =====  ===========  ==========  ===
gram inputs    u_part0   26.7      40  -13.3  93.9     15   11.7   68.9         81.2        81.2  yes
gram inputs    u_part1   35.0      40   -5.0  93.3     15   20.0   68.3         97.5        97.5  yes
gram inputs    u_part2   42.4      40    2.4  86.1     15   27.4   61.1         93.8        93.8  yes
gram inputs    u_part3   52.0      40   12.0  91.5     15   37.0   66.5        116.7       116.7  yes
gram inputs    u_part4   41.8      40    1.8  66.4     15   26.8   41.4         78.6        78.6  yes
gram inputs    u_part5   85.0      40   45.0  71.0     15   70.0   46.0        125.4       125.4  yes
gram inputs    u_part6   76.1      40   36.1  92.5     15   61.1   67.5        136.6       136.6  yes
gram inputs    u_part7   86.0      40   46.0  90.9     15   71.0   65.9        142.8       142.8  yes
gram outputs   u_part0  121.2       0  121.2  32.1     30   91.2   62.1        153.5       153.5  yes
gram outputs   u_part1   44.9       0   44.9  32.6     30   14.9   62.6         77.5        77.5  yes
gram outputs   u_part2   53.2       0   53.2  34.5     30   23.2   64.5         87.8        87.8  yes
gram outputs   u_part3   49.7       0   49.7  46.0     30   19.7   76.0         97.3        97.3  yes
gram outputs   u_part4   83.1       0   83.1  42.0     30   53.1   72.0        125.1       125.1  yes
gram outputs   u_part5  132.2       0  132.2  45.2     30  102.2   75.2        177.4       177.4  yes
gram outputs   u_part6  103.7       0  103.7  45.0     30   73.7   75.0        150.2       150.2  yes
gram outputs   u_part7  153.0       0  153.0  35.8     30  123.0   65.8        189.1       189.1  yes
re inputs      u_part0  116.7      40   76.7  78.0    -20  136.7   18.0        177.0       177.0  yes
re inputs      u_part1   -9.1      40  -49.1  76.8    -20   10.9   16.8         33.8        33.8  yes
re inputs      u_part2   20.9      40  -19.1  80.3    -20   40.9   20.3         73.7        73.7  yes
re inputs      u_part3   60.4      40   20.4  74.4    -20   80.4   14.4        112.4       112.4  yes
re inputs      u_part4   24.1      40  -15.9  59.4    -20   44.1   -0.6         49.5        49.5  yes
re inputs      u_part5   66.1      40   26.1  60.8    -20   86.1    0.8        117.1       117.1  yes
re inputs      u_part6   25.1      40  -14.9  83.4    -20   45.1   23.4         75.7        75.7  yes
re inputs      u_part7   81.1      40   41.1  81.7    -20  101.1   21.7        144.6       144.6  yes
re outputs     u_part0  157.4       0  157.4  27.9     20  137.4   47.9        186.2       186.2  yes
re outputs     u_part1   51.4       0   51.4  28.2     20   31.4   48.2         79.7        79.7  yes
re outputs     u_part2   83.2       0   83.2  32.5     20   63.2   52.5        117.3       117.3  yes
re outputs     u_part3  109.4       0  109.4  31.7     20   89.4   51.7        142.6       142.6  yes
re outputs     u_part4   33.1       0   33.1  33.0     20   13.1   53.0         68.0        68.0  yes
re outputs     u_part5   80.5       0   80.5  30.1     20   60.5   50.1        110.5       110.5  yes
re outputs     u_part6   31.7       0   31.7  31.9     20   11.7   51.9         63.6        63.6  yes
re outputs     u_part7  149.3       0  149.3  32.1     20  129.3   52.1        182.7       182.7  yes
det inputs     u_part0   44.1      40    4.1  49.7     20   24.1   29.7         53.8        53.8  yes
det inputs     u_part1   34.4      40   -5.6  50.8     20   14.4   30.8         45.2        45.2  yes
det inputs     u_part2   84.9      40   44.9  51.4     20   64.9   31.4         96.4        96.4  yes
det inputs     u_part3   81.8      40   41.8  51.7     20   61.8   31.7         93.4        93.4  yes
det inputs     u_part4   87.6      40   47.6  54.1     20   67.6   34.1        101.8       101.8  yes
det inputs     u_part5   88.1      40   48.1  53.5     20   68.1   33.5        102.3       102.3  yes
det inputs     u_part6   70.2      40   30.2  54.6     20   50.2   34.6         84.9        84.9  yes
det inputs     u_part7   94.9      40   54.9  52.7     20   74.9   32.7        107.6       107.6  yes
det outputs    u_part0   16.9       0   16.9  16.4    -45   61.9  -28.6         42.5        42.5  yes
det outputs    u_part1   14.9       0   14.9  16.2    -45   59.9  -28.8         39.0        39.0  yes
det outputs    u_part2  -10.6       0  -10.6  21.3    -45   34.4  -23.7         28.0        28.0  yes
det outputs    u_part3  -13.3       0  -13.3  21.8    -45   31.7  -23.2         28.4        28.4  yes
det outputs    u_part4   -8.7       0   -8.7  24.0    -45   36.3  -21.0         28.2        28.2  yes
det outputs    u_part5  -20.5       0  -20.5  21.1    -45   24.5  -23.9         28.9        28.9  yes
det outputs    u_part6  -34.4       0  -34.4  22.1    -45   10.6  -22.9         30.0        30.0  yes
det outputs    u_part7  -28.4       0  -28.4  19.9    -45   16.6  -25.1         29.4        29.4  yes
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
gram_input_max      gram_valid gram_data gram_grp gram_beat gram_slot  220       546.2       570   307
gram_input_min      gram_valid gram_data gram_grp gram_beat gram_slot   40        26.7        15
gram_output_max                                            gram_ready  140       606.3       630   247
gram_output_min                                            gram_ready    0        44.9        30
re_input_max     re_valid re_mark re_data re_grp re_sc re_sym re_slot  220       673.4       695   182
re_input_min     re_valid re_mark re_data re_grp re_sc re_sym re_slot   40        -9.1       -20
re_output_max                                                re_ready  140       564.5       585   292
re_output_min                                                re_ready    0        31.7        20
det_input_max                                               det_ready  220       355.6       380   497
det_input_min                                               det_ready   40        34.4        20
det_output_max    det_valid det_data det_sinr det_sc det_sym det_slot  140       467.2       490   387
det_output_min    det_valid det_data det_sinr det_sc det_sym det_slot    0       -34.4       -45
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
==================  ===========================================================

The inputs are made from the real ones by the sed scripts in
``tests/cases/flat_bad``.
