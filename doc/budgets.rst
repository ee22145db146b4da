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

This run took the placed top, with its wires estimated from the placement and its clock
nets ideal, so every path that touches the top is an estimate.

Flat results
~~~~~~~~~~~~

Slacks and totals are in ps, and "ends" counts the violating endpoints.

=====  ======  =========  =========  ==========  ========  ========  =========
Mode   Corner  Setup WNS  Setup TNS  Setup ends  Hold WNS  Hold TNS  Hold ends
=====  ======  =========  =========  ==========  ========  ========  =========
func       SS     -351.0  -448708.9        6401      -1.5      -8.2         11
func       FF       34.8        0.0           0      -7.8    -159.0         48
shift      SS     3436.1        0.0           0      -1.5      -8.4         12
shift      FF     4010.5        0.0           0      -7.8    -159.0         48
=====  ======  =========  =========  ==========  ========  ========  =========

Instances
~~~~~~~~~

Worst slack in ps over SS and FF, for paths inside each instance, entering it and leaving it.

Mode func:

========  ============  ========  =========  ===========  =======  ========
Instance  Setup inside  Setup in  Setup out  Hold inside  Hold in  Hold out
========  ============  ========  =========  ===========  =======  ========
u_part0           21.3    -195.9     -240.3          8.9     88.3     109.8
u_part1           21.3    -245.6     -245.6          8.9    102.6      62.8
u_part2           21.3    -179.8     -177.4          8.9     67.9      86.8
u_part3           21.3    -177.4     -179.8          8.9     98.0      80.4
u_part4           21.3    -166.9     -166.9          8.9     71.2     104.0
u_part5           21.3    -165.3     -160.3          8.9    109.8      92.3
u_part6           21.3    -194.8     -180.2          8.9     71.3      77.3
u_part7           21.3    -180.2     -194.8          8.9    147.3      59.7
========  ============  ========  =========  ===========  =======  ========

Mode shift:

========  ============  ========  =========  ===========  =======  ========
Instance  Setup inside  Setup in  Setup out  Hold inside  Hold in  Hold out
========  ============  ========  =========  ===========  =======  ========
u_part0         9100.5    3525.7     8855.7          8.9     88.3     109.8
u_part1         9100.5    3562.6     8850.4          8.9    102.6      62.8
u_part2         9100.5    3645.0     8918.6          8.9     67.9      86.8
u_part3         9100.5    3728.2     8916.2          8.9     98.0      80.4
u_part4         9100.5    3697.6     8929.1          8.9     71.2     104.0
u_part5         9100.5    3583.4     8935.7          8.9    109.8      92.3
u_part6         9100.5    3616.1     8915.8          8.9     71.3      77.3
u_part7         9100.5    3436.1     4388.5          8.9    147.3      59.7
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
gram inputs    u_part0  403.9     220  -183.9  114.7    600  196.1  -265.3         22.9        22.9  yes
gram inputs    u_part1  423.0     220  -203.0   98.7    600  177.0  -281.3         91.5        91.5  yes
gram inputs    u_part2  468.6     220  -248.6  114.6    600  131.4  -265.4         39.5        39.5  yes
gram inputs    u_part3  395.8     220  -175.8   91.3    600  204.2  -288.7         31.9        31.9  yes
gram inputs    u_part4  577.0     220  -357.0   96.6    600   23.0  -283.4         15.2        15.2  yes
gram inputs    u_part5  526.6     220  -306.6   90.2    600   73.4  -289.8        -11.2       -11.2   no
gram inputs    u_part6  537.4     220  -317.4  109.9    600   62.6  -270.1         -9.5        -9.5   no
gram inputs    u_part7  549.9     220  -329.9   94.1    600   50.1  -285.9       -134.3      -134.3   no
gram outputs   u_part0  613.1     140  -473.1  554.5    725  111.9   -30.5         85.8        85.8  yes
gram outputs   u_part1  547.8     140  -407.8  539.4    725  177.2   -45.6        139.0       139.0  yes
gram outputs   u_part2  514.4     140  -374.4  554.7    725  210.6   -30.3        180.3       180.3  yes
gram outputs   u_part3  502.0     140  -362.0  519.8    725  223.0   -65.2        157.8       157.8  yes
gram outputs   u_part4  594.3     140  -454.3  535.7    725  130.7   -49.3         89.9        89.9  yes
gram outputs   u_part5  703.0     140  -563.0  554.9    725   22.0   -30.1         -3.7        -3.7   no
gram outputs   u_part6  580.9     140  -440.9  554.2    725  144.1   -30.8        113.3       113.3  yes
gram outputs   u_part7  645.9     140  -505.9  535.4    725   79.1   -49.6         31.4        31.4  yes
re inputs      u_part0  450.7     220  -230.7  154.3    620  169.3  -245.7         35.0        35.0  yes
re inputs      u_part1  457.1     220  -237.1  160.5    620  162.9  -239.5         31.4        31.4  yes
re inputs      u_part2  507.7     220  -287.7  156.8    620  112.3  -243.2         67.9        67.9  yes
re inputs      u_part3  531.4     220  -311.4  163.0    620   88.6  -237.0        -87.5       -87.5   no
re inputs      u_part4  566.3     220  -346.3  154.3    620   53.7  -245.7        -27.9       -27.9   no
re inputs      u_part5  598.7     220  -378.7  158.2    620   21.3  -241.8        -23.8       -23.8   no
re inputs      u_part6  326.3     220  -106.3  158.9    620  293.7  -241.1        109.1       109.1  yes
re inputs      u_part7  540.8     220  -320.8  154.1    620   79.2  -245.9       -120.4      -120.4   no
re outputs     u_part0  615.8     140  -475.8  515.3    790  174.2  -134.7         39.6        39.6  yes
re outputs     u_part1  621.9     140  -481.9  544.3    790  168.1  -105.7         64.9        64.9  yes
re outputs     u_part2  512.5     140  -372.5  527.4    790  277.5  -122.6        154.9       154.9  yes
re outputs     u_part3  731.6     140  -591.6  542.3    790   58.4  -107.7        -49.3       -49.3   no
re outputs     u_part4  629.0     140  -489.0  506.8    790  161.0  -143.2         34.1        34.1  yes
re outputs     u_part5  766.6     140  -626.6  542.2    790   23.4  -107.8        -79.5       -79.5   no
re outputs     u_part6  400.9     140  -260.9  535.3    790  389.1  -114.7        276.5       276.5  yes
re outputs     u_part7  638.1     140  -498.1  513.1    790  151.9  -136.9         24.9        24.9  yes
det inputs     u_part0  569.4     220  -349.4  153.4    635   65.6  -261.6       -195.9      -195.9   no
det inputs     u_part1  614.8     220  -394.8  146.9    635   20.2  -268.1       -245.6      -245.6   no
det inputs     u_part2  539.4     220  -319.4  131.8    635   95.6  -283.2       -179.8      -179.8   no
det inputs     u_part3  538.6     220  -318.6  143.9    635   96.4  -271.1       -174.7      -174.7   no
det inputs     u_part4  538.5     220  -318.5  146.7    635   96.5  -268.3       -166.9      -166.9   no
det inputs     u_part5  541.5     220  -321.5  163.8    635   93.5  -251.2       -145.7      -145.7   no
det inputs     u_part6  561.6     220  -341.6  145.9    635   73.4  -269.1       -194.8      -194.8   no
det inputs     u_part7  552.4     220  -332.4  152.1    635   82.6  -262.9       -180.2      -180.2   no
det outputs    u_part0  864.9     140  -724.9  369.1    920   55.1  -410.9       -240.3      -240.3   no
det outputs    u_part1  896.6     140  -756.6  396.9    920   23.4  -383.1       -245.6      -245.6   no
det outputs    u_part2  829.3     140  -689.3  356.2    920   90.7  -423.8       -174.7      -174.7   no
det outputs    u_part3  827.5     140  -687.5  355.4    920   92.5  -424.6       -179.8      -179.8   no
det outputs    u_part4  810.3     140  -670.3  378.9    920  109.7  -401.1       -166.9      -166.9   no
det outputs    u_part5  816.0     140  -676.0  366.5    920  104.0  -413.5       -160.3      -160.3   no
det outputs    u_part6  826.7     140  -686.7  368.8    920   93.3  -411.2       -180.2      -180.2   no
det outputs    u_part7  829.3     140  -689.3  371.8    920   90.7  -408.2       -194.8      -194.8   no
============  ========  =====  ======  ======  =====  =====  =====  ======  ===========  ==========  ===

Hold (min budgets):

============  ========  =====  ======  =====  ====  =====  =====  ====  ===========  ==========  ===
Group         Instance   Need  Before    Top  Part  After    Top  Part  Flat before  Flat after  Met
============  ========  =====  ======  =====  ====  =====  =====  ====  ===========  ==========  ===
gram inputs    u_part0   53.9      40   13.9  84.8     25   28.9  69.8        106.8       106.8  yes
gram inputs    u_part1   47.3      40    7.3  89.5     25   22.3  74.5        102.6       102.6  yes
gram inputs    u_part2   39.2      40   -0.8  87.9     25   14.2  72.9         93.2        93.2  yes
gram inputs    u_part3   46.1      40    6.1  85.3     25   21.1  70.3         98.0        98.0  yes
gram inputs    u_part4   45.4      40    5.4  88.9     25   20.4  73.9        100.3       100.3  yes
gram inputs    u_part5   52.5      40   12.5  89.4     25   27.5  74.4        109.8       109.8  yes
gram inputs    u_part6  114.9      40   74.9  87.9     25   89.9  72.9        174.6       174.6  yes
gram inputs    u_part7  162.6      40  122.6  90.3     25  137.6  75.3        220.0       220.0  yes
gram outputs   u_part0   85.5       0   85.5  45.1     30   55.5  75.1        130.6       130.6  yes
gram outputs   u_part1   41.7       0   41.7  49.6     30   11.7  79.6         91.3        91.3  yes
gram outputs   u_part2   62.3       0   62.3  45.0     30   32.3  75.0        107.4       107.4  yes
gram outputs   u_part3   51.4       0   51.4  53.6     30   21.4  83.6        106.5       106.5  yes
gram outputs   u_part4   53.5       0   53.5  50.4     30   23.5  80.4        104.0       104.0  yes
gram outputs   u_part5   94.9       0   94.9  45.0     30   64.9  75.0        139.9       139.9  yes
gram outputs   u_part6  121.6       0  121.6  45.2     30   91.6  75.2        166.8       166.8  yes
gram outputs   u_part7  160.5       0  160.5  50.5     30  130.5  80.5        211.8       211.8  yes
re inputs      u_part0   43.6      40    3.6  81.4     20   23.6  61.4         92.1        92.1  yes
re inputs      u_part1   69.2      40   29.2  75.0     20   49.2  55.0        133.3       133.3  yes
re inputs      u_part2   34.1      40   -5.9  73.4     20   14.1  53.4         68.0        68.0  yes
re inputs      u_part3  128.4      40   88.4  73.2     20  108.4  53.2        186.3       186.3  yes
re inputs      u_part4   34.4      40   -5.6  76.2     20   14.4  56.2         71.2        71.2  yes
re inputs      u_part5  119.8      40   79.8  72.9     20   99.8  52.9        174.7       174.7  yes
re inputs      u_part6   36.8      40   -3.2  73.7     20   16.8  53.7         71.3        71.3  yes
re inputs      u_part7  114.1      40   74.1  82.9     20   94.1  62.9        178.4       178.4  yes
re outputs     u_part0   86.6       0   86.6  47.5     25   61.6  72.5        136.0       136.0  yes
re outputs     u_part1   90.4       0   90.4  41.6     25   65.4  66.6        132.5       132.5  yes
re outputs     u_part2   46.8       0   46.8  45.5     25   21.8  70.5         92.3        92.3  yes
re outputs     u_part3  170.5       0  170.5  42.2     25  145.5  67.2        212.8       212.8  yes
re outputs     u_part4   66.6       0   66.6  49.0     25   41.6  74.0        117.7       117.7  yes
re outputs     u_part5  141.1       0  141.1  42.3     25  116.1  67.3        183.9       183.9  yes
re outputs     u_part6   36.0       0   36.0  43.9     25   11.0  68.9         79.9        79.9  yes
re outputs     u_part7  171.6       0  171.6  47.9     25  146.6  72.9        221.5       221.5  yes
det inputs     u_part0  108.8      40   68.8  88.0     40   68.8  88.0        156.8       156.8  yes
det inputs     u_part1   77.7      40   37.7  94.3     40   37.7  94.3        133.8       133.8  yes
det inputs     u_part2  111.0      40   71.0  99.6     40   71.0  99.6        170.6       170.6  yes
det inputs     u_part3   52.3      40   12.3  85.8     40   12.3  85.8        101.7       101.7  yes
det inputs     u_part4   92.7      40   52.7  99.8     40   52.7  99.8        152.8       152.8  yes
det inputs     u_part5   88.5      40   48.5  84.4     40   48.5  84.4        133.0       133.0  yes
det inputs     u_part6  110.7      40   70.7  90.7     40   70.7  90.7        161.7       161.7  yes
det inputs     u_part7   95.9      40   55.9  88.7     40   55.9  88.7        147.3       147.3  yes
det outputs    u_part0   56.3       0   56.3  41.3      5   51.3  46.3        109.8       109.8  yes
det outputs    u_part1   19.6       0   19.6  38.1      5   14.6  43.1         62.8        62.8  yes
det outputs    u_part2   39.7       0   39.7  40.1      5   34.7  45.1         86.8        86.8  yes
det outputs    u_part3   32.2       0   32.2  39.1      5   27.2  44.1         80.4        80.4  yes
det outputs    u_part4   69.4       0   69.4  39.3      5   64.4  44.3        119.5       119.5  yes
det outputs    u_part5   49.6       0   49.6  40.3      5   44.6  45.3         92.3        92.3  yes
det outputs    u_part6   29.7       0   29.7  38.8      5   24.7  43.8         77.3        77.3  yes
det outputs    u_part7   17.7       0   17.7  38.0      5   12.7  43.0         59.7        59.7  yes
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
gram_input_max      gram_valid gram_data gram_grp gram_beat gram_slot  220       577.0       600   277
gram_input_min      gram_valid gram_data gram_grp gram_beat gram_slot   40        39.2        25
gram_output_max                                            gram_ready  140       703.0       725   152
gram_output_min                                            gram_ready    0        41.7        30
re_input_max     re_valid re_mark re_data re_grp re_sc re_sym re_slot  220       598.7       620   257
re_input_min     re_valid re_mark re_data re_grp re_sc re_sym re_slot   40        34.1        20
re_output_max                                                re_ready  140       766.6       790    87
re_output_min                                                re_ready    0        36.0        25
det_input_max                                               det_ready  220       614.8       635   242
det_input_min                                               det_ready   40        52.3        40
det_output_max    det_valid det_data det_sinr det_sc det_sym det_slot  140       896.6       920   -43
det_output_min    det_valid det_data det_sinr det_sc det_sym det_slot    0        17.7         5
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
