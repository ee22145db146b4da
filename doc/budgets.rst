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
func       SS     -150.8   -28040.3         546      23.8       0.0          0
func       FF      153.6        0.0           0       3.7       0.0          0
shift      SS     3387.0        0.0           0      23.8       0.0          0
shift      FF     4167.5        0.0           0       3.7       0.0          0
=====  ======  =========  =========  ==========  ========  ========  =========

Instances
~~~~~~~~~

Worst slack in ps over SS and FF, for paths inside each instance, entering it and leaving it.

Mode func:

========  ============  ========  =========  ===========  =======  ========
Instance  Setup inside  Setup in  Setup out  Hold inside  Hold in  Hold out
========  ============  ========  =========  ===========  =======  ========
u_part0           26.4    -150.8       69.1          9.3     43.6      85.8
u_part1           26.4     -29.2       79.1          9.3     34.0      76.5
u_part2           26.4       2.7       64.1          9.3     55.7      56.9
u_part3           26.4     -10.6       44.8          9.3     56.7      72.9
u_part4           26.4      -3.4      110.9          9.3     60.3      54.8
u_part5           26.4     -42.3       44.5          9.3     60.5      56.8
u_part6           26.4      -4.4      120.4          9.3     38.8      41.6
u_part7           26.4    -103.4      -47.6          9.3     63.1      52.8
========  ============  ========  =========  ===========  =======  ========

Mode shift:

========  ============  ========  =========  ===========  =======  ========
Instance  Setup inside  Setup in  Setup out  Hold inside  Hold in  Hold out
========  ============  ========  =========  ===========  =======  ========
u_part0         9122.4    3387.0     9165.1          9.3     43.6      85.8
u_part1         9122.4    3526.1     9175.1          9.3     34.0      76.5
u_part2         9122.4    3618.3     9157.6          9.3     55.7      56.9
u_part3         9122.4    3842.5     9140.8          9.3     56.7      72.9
u_part4         9122.4    3857.6     9206.4          9.3     60.3      54.8
u_part5         9122.4    3688.7     9140.5          9.3     60.5      56.8
u_part6         9122.4    3583.8     9216.4          9.3     38.8      41.6
u_part7         9122.4    3421.8     4332.5          9.3     63.1      52.8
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
gram inputs    u_part0  497.5     220  -277.5  136.8    630  132.5  -273.2         -1.9        -1.9   no
gram inputs    u_part1  457.2     220  -237.2  148.5    630  172.8  -261.5         79.9        79.9  yes
gram inputs    u_part2  519.9     220  -299.9  117.2    630  110.1  -292.8          7.7         7.7  yes
gram inputs    u_part3  465.3     220  -245.3  140.9    630  164.7  -269.1         38.1        38.1  yes
gram inputs    u_part4  563.4     220  -343.4  101.9    630   66.6  -308.1         19.3        19.3  yes
gram inputs    u_part5  609.4     220  -389.4  103.0    630   20.6  -307.0        -28.8       -28.8   no
gram inputs    u_part6  535.5     220  -315.5  143.1    630   94.5  -266.9          8.5         8.5  yes
gram inputs    u_part7  539.8     220  -319.8  132.5    630   90.2  -277.5         -2.3        -2.3   no
gram outputs   u_part0  493.3     140  -353.3  482.2    645  151.7   -22.8        136.2       136.2  yes
gram outputs   u_part1  421.1     140  -281.1  515.6    645  223.9    10.6        238.8       238.8  yes
gram outputs   u_part2  459.9     140  -319.9  520.4    645  185.1    15.4        200.5       200.5  yes
gram outputs   u_part3  442.3     140  -302.3  485.5    645  202.7   -19.5        183.2       183.2  yes
gram outputs   u_part4  506.5     140  -366.5  499.8    645  138.5    -5.2        144.5       144.5  yes
gram outputs   u_part5  621.5     140  -481.5  519.0    645   23.5    14.0         44.5        44.5  yes
gram outputs   u_part6  465.5     140  -325.5  494.9    645  179.5   -10.1        169.4       169.4  yes
gram outputs   u_part7  537.6     140  -397.6  500.1    645  107.4    -4.9        102.5       102.5  yes
re inputs      u_part0  654.7     220  -434.7  149.3    675   20.3  -305.7        -35.3       -35.3   no
re inputs      u_part1  547.7     220  -327.7  148.6    675  127.3  -306.4         60.3        60.3  yes
re inputs      u_part2  630.7     220  -410.7  157.5    675   44.3  -297.5          2.6         2.6  yes
re inputs      u_part3  604.4     220  -384.4  136.5    675   70.6  -318.5        -10.7       -10.7   no
re inputs      u_part4  580.2     220  -360.2  117.8    675   94.8  -337.2         -3.4        -3.4   no
re inputs      u_part5  638.4     220  -418.4  125.8    675   36.6  -329.2        -42.3       -42.3   no
re inputs      u_part6  439.4     220  -219.4  164.5    675  235.6  -290.5         56.7        56.7  yes
re inputs      u_part7  574.9     220  -354.9  151.8    675  100.1  -303.2         16.8        16.8  yes
re outputs     u_part0  577.5     140  -437.5  506.6    630   52.5    16.6         69.1        69.1  yes
re outputs     u_part1  419.6     140  -279.6  503.3    630  210.4    13.3        229.3       229.3  yes
re outputs     u_part2  560.9     140  -420.9  496.4    630   69.1     6.4         84.7        84.7  yes
re outputs     u_part3  609.9     140  -469.9  509.6    630   20.1    19.6         44.8        44.8  yes
re outputs     u_part4  501.1     140  -361.1  489.6    630  128.9    -0.4        128.5       128.5  yes
re outputs     u_part5  587.0     140  -447.0  508.8    630   43.0    18.8         65.7        65.7  yes
re outputs     u_part6  386.2     140  -246.2  508.9    630  243.8    18.9        268.5       268.5  yes
re outputs     u_part7  550.3     140  -410.3  509.9    630   79.7    19.9        105.0       105.0  yes
det inputs     u_part0  280.2     220   -60.2  119.2    310   29.8    29.2         62.9        62.9  yes
det inputs     u_part1  289.9     220   -69.9  119.6    310   20.1    29.6         50.5        50.5  yes
det inputs     u_part2  258.2     220   -38.2  111.0    310   51.8    21.0         77.0        77.0  yes
det inputs     u_part3  287.8     220   -67.8  108.7    310   22.2    18.7         44.5        44.5  yes
det inputs     u_part4  255.7     220   -35.7  106.7    310   54.3    16.7         75.4        75.4  yes
det inputs     u_part5  260.1     220   -40.1  108.4    310   49.9    18.4         71.8        71.8  yes
det inputs     u_part6  190.3     220    29.7  108.1    310  119.7    18.1        141.9       141.9  yes
det inputs     u_part7  253.0     220   -33.0  108.0    310   57.0    18.0         79.4        79.4  yes
det outputs    u_part0  519.4     140  -379.4  321.2    540   20.6   -78.8        108.0       108.0  yes
det outputs    u_part1  271.2     140  -131.2  343.5    540  268.8   -56.5        282.5       282.5  yes
det outputs    u_part2  481.6     140  -341.6  302.8    540   58.4   -97.2         64.1        64.1  yes
det outputs    u_part3  324.1     140  -184.1  321.3    540  215.9   -78.7        271.2       271.2  yes
det outputs    u_part4  479.9     140  -339.9  303.8    540   60.1   -96.2        110.9       110.9  yes
det outputs    u_part5  342.5     140  -202.5  313.0    540  197.5   -87.0        183.0       183.0  yes
det outputs    u_part6  336.9     140  -196.9  313.3    540  203.1   -86.7        177.3       177.3  yes
det outputs    u_part7  474.4     140  -334.4  302.6    540   65.6   -97.4        127.7       127.7  yes
============  ========  =====  ======  ======  =====  =====  =====  ======  ===========  ==========  ===

Hold (min budgets):

============  ========  =====  ======  =====  ====  =====  =====  ====  ===========  ==========  ===
Group         Instance   Need  Before    Top  Part  After    Top  Part  Flat before  Flat after  Met
============  ========  =====  ======  =====  ====  =====  =====  ====  ===========  ==========  ===
gram inputs    u_part0   27.9      40  -12.1  95.2     15   12.9  70.2         86.6        86.6  yes
gram inputs    u_part1   37.1      40   -2.9  98.5     15   22.1  73.5         98.2        98.2  yes
gram inputs    u_part2   56.1      40   16.1  85.4     15   41.1  60.4        108.0       108.0  yes
gram inputs    u_part3   52.9      40   12.9  92.1     15   37.9  67.1        115.0       115.0  yes
gram inputs    u_part4   50.8      40   10.8  70.1     15   35.8  45.1         87.8        87.8  yes
gram inputs    u_part5   83.8      40   43.8  69.0     15   68.8  44.0        121.8       121.8  yes
gram inputs    u_part6   78.8      40   38.8  94.5     15   63.8  69.5        139.5       139.5  yes
gram inputs    u_part7   82.0      40   42.0  90.7     15   67.0  65.7        138.7       138.7  yes
gram outputs   u_part0  105.7       0  105.7  39.7     25   80.7  64.7        146.3       146.3  yes
gram outputs   u_part1   43.9       0   43.9  32.6     25   18.9  57.6         76.5        76.5  yes
gram outputs   u_part2   38.8       0   38.8  34.3     25   13.8  59.3         73.3        73.3  yes
gram outputs   u_part3   54.1       0   54.1  39.8     25   29.1  64.8         95.4        95.4  yes
gram outputs   u_part4   77.1       0   77.1  40.1     25   52.1  65.1        117.2       117.2  yes
gram outputs   u_part5  141.4       0  141.4  34.7     25  116.4  59.7        176.1       176.1  yes
gram outputs   u_part6   97.8       0   97.8  43.7     25   72.8  68.7        142.7       142.7  yes
gram outputs   u_part7  142.6       0  142.6  41.2     25  117.6  66.2        184.7       184.7  yes
re inputs      u_part0   84.0      40   44.0  80.8    -20  104.0  20.8        145.5       145.5  yes
re inputs      u_part1   -8.5      40  -48.5  76.9    -20   11.5  16.9         34.0        34.0  yes
re inputs      u_part2   21.4      40  -18.6  78.0    -20   41.4  18.0         75.4        75.4  yes
re inputs      u_part3   72.6      40   32.6  74.2    -20   92.6  14.2        130.0       130.0  yes
re inputs      u_part4   35.9      40   -4.1  61.1    -20   55.9   1.1         62.1        62.1  yes
re inputs      u_part5   77.5      40   37.5  64.1    -20   97.5   4.1        128.7       128.7  yes
re inputs      u_part6   33.6      40   -6.4  83.7    -20   53.6  23.7         82.6        82.6  yes
re inputs      u_part7   61.8      40   21.8  82.0    -20   81.8  22.0        126.4       126.4  yes
re outputs     u_part0  160.4       0  160.4  27.5     10  150.4  37.5        188.8       188.8  yes
re outputs     u_part1   50.5       0   50.5  28.1     10   40.5  38.1         78.6        78.6  yes
re outputs     u_part2   86.4       0   86.4  32.2     10   76.4  42.2        120.2       120.2  yes
re outputs     u_part3  114.5       0  114.5  28.3     10  104.5  38.3        143.6       143.6  yes
re outputs     u_part4   20.7       0   20.7  32.3     10   10.7  42.3         54.9        54.9  yes
re outputs     u_part5   71.4       0   71.4  29.9     10   61.4  39.9        101.4       101.4  yes
re outputs     u_part6   31.0       0   31.0  31.7     10   21.0  41.7         62.7        62.7  yes
re outputs     u_part7  125.2       0  125.2  30.2     10  115.2  40.2        156.2       156.2  yes
det inputs     u_part0   37.9      40   -2.1  44.1     10   27.9  14.1         43.7        43.7  yes
det inputs     u_part1   44.3      40    4.3  43.7     10   34.3  13.7         50.1        50.1  yes
det inputs     u_part2   43.1      40    3.1  52.6     10   33.1  22.6         55.7        55.7  yes
det inputs     u_part3   44.7      40    4.7  51.6     10   34.7  21.6         56.7        56.7  yes
det inputs     u_part4   46.2      40    6.2  54.2     10   36.2  24.2         60.4        60.4  yes
det inputs     u_part5   45.8      40    5.8  53.3     10   35.8  23.3         60.5        60.5  yes
det inputs     u_part6   24.0      40  -16.0  54.8     10   14.0  24.8         38.8        38.8  yes
det inputs     u_part7   48.5      40    8.5  54.6     10   38.5  24.6         63.1        63.1  yes
det outputs    u_part0   61.8       0   61.8  16.4     -5   66.8  11.4         85.8        85.8  yes
det outputs    u_part1   60.4       0   60.4  16.2     -5   65.4  11.2         84.1        84.1  yes
det outputs    u_part2   23.2       0   23.2  21.3     -5   28.2  16.3         56.9        56.9  yes
det outputs    u_part3   41.3       0   41.3  21.1     -5   46.3  16.1         72.9        72.9  yes
det outputs    u_part4   27.1       0   27.1  23.8     -5   32.1  18.8         56.2        56.2  yes
det outputs    u_part5   26.2       0   26.2  20.9     -5   31.2  15.9         56.8        56.8  yes
det outputs    u_part6    8.4       0    8.4  21.8     -5   13.4  16.8         41.6        41.6  yes
det outputs    u_part7   19.8       0   19.8  19.5     -5   24.8  14.5         52.8        52.8  yes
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
gram_input_max      gram_valid gram_data gram_grp gram_beat gram_slot  220       609.4       630   247
gram_input_min      gram_valid gram_data gram_grp gram_beat gram_slot   40        27.9        15
gram_output_max                                            gram_ready  140       621.5       645   232
gram_output_min                                            gram_ready    0        38.8        25
re_input_max     re_valid re_mark re_data re_grp re_sc re_sym re_slot  220       654.7       675   202
re_input_min     re_valid re_mark re_data re_grp re_sc re_sym re_slot   40        -8.5       -20
re_output_max                                                re_ready  140       609.9       630   247
re_output_min                                                re_ready    0        20.7        10
det_input_max                                               det_ready  220       289.9       310   567
det_input_min                                               det_ready   40        24.0        10
det_output_max    det_valid det_data det_sinr det_sc det_sym det_slot  140       519.4       540   337
det_output_min    det_valid det_data det_sinr det_sc det_sym det_slot    0         8.4        -5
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
