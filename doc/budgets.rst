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
func       SS     -139.2   -10856.6         313     -18.8     -97.6         14
func       FF      134.8        0.0           0      -4.6      -8.8          3
shift      SS     3223.2        0.0           0     -18.8     -97.6         14
shift      FF     4046.7        0.0           0      -4.6      -8.8          3
=====  ======  =========  =========  ==========  ========  ========  =========

Instances
~~~~~~~~~

Worst slack in ps over SS and FF, for paths inside each instance, entering it and leaving it.

Mode func:

========  ============  ========  =========  ===========  =======  ========
Instance  Setup inside  Setup in  Setup out  Hold inside  Hold in  Hold out
========  ============  ========  =========  ===========  =======  ========
u_part0           26.4    -139.2       11.4          9.3     -2.4      10.4
u_part1           26.4     -19.8      121.8          9.3     54.1       5.6
u_part2           26.4      48.2       84.8          9.3     53.6       5.0
u_part3           26.4      27.0       97.0          9.3     70.4       5.0
u_part4           26.4      68.5      124.5          9.3     58.4       5.4
u_part5           26.4       6.2       25.2          9.3     69.5       5.7
u_part6           26.4     -33.4      119.3          9.3     77.7       5.0
u_part7           26.4    -100.3       76.4          9.3     81.4       5.5
========  ============  ========  =========  ===========  =======  ========

Mode shift:

========  ============  ========  =========  ===========  =======  ========
Instance  Setup inside  Setup in  Setup out  Hold inside  Hold in  Hold out
========  ============  ========  =========  ===========  =======  ========
u_part0         9122.4    3713.6     9107.4          9.3     -2.4      10.4
u_part1         9122.4    3801.1     9217.8          9.3     54.1       5.6
u_part2         9122.4    3886.6     9180.8          9.3     53.6       5.0
u_part3         9122.4    3978.7     9193.0          9.3     70.4       5.0
u_part4         9122.4    3872.2     9220.5          9.3     58.4       5.4
u_part5         9122.4    3711.0     9121.2          9.3     69.5       5.7
u_part6         9122.4    3619.1     9198.9          9.3     77.7       5.0
u_part7         9122.4    3522.0     4338.1          9.3     81.4       5.5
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
gram inputs    u_part0  533.7     220  -313.7  130.4    600   66.3  -249.6         32.3        32.3  yes
gram inputs    u_part1  481.9     220  -261.9  145.3    600  118.1  -234.7        133.1       133.1  yes
gram inputs    u_part2  493.7     220  -273.7  125.6    600  106.3  -254.4         96.4        96.4  yes
gram inputs    u_part3  497.8     220  -277.8  136.5    600  102.2  -243.5        120.2       120.2  yes
gram inputs    u_part4  540.9     220  -320.9  144.9    600   59.1  -235.1         89.2        89.2  yes
gram inputs    u_part5  544.1     220  -324.1  101.9    600   55.9  -278.1         41.2        41.2  yes
gram inputs    u_part6  573.5     220  -353.5  113.7    600   26.5  -266.3          4.2         4.2  yes
gram inputs    u_part7  577.8     220  -357.8  137.0    600   22.2  -243.0         20.6        20.6  yes
gram outputs   u_part0  525.0     140  -385.0  492.4    625  100.0     7.4        121.2       121.2  yes
gram outputs   u_part1  423.7     140  -283.7  510.4    625  201.3    25.4        235.5       235.5  yes
gram outputs   u_part2  516.0     140  -376.0  482.6    625  109.0    -2.4        122.6       122.6  yes
gram outputs   u_part3  478.4     140  -338.4  496.1    625  146.6    11.1        170.4       170.4  yes
gram outputs   u_part4  449.0     140  -309.0  513.7    625  176.0    28.7        204.7       204.7  yes
gram outputs   u_part5  603.6     140  -463.6  495.0    625   21.4    10.0         45.1        45.1  yes
gram outputs   u_part6  480.7     140  -340.7  504.5    625  144.3    19.5        163.8       163.8  yes
gram outputs   u_part7  494.1     140  -354.1  493.3    625  130.9     8.3        139.7       139.7  yes
re inputs      u_part0  656.9     220  -436.9  149.7    680   23.1  -310.3         -3.2        -3.2   no
re inputs      u_part1  538.3     220  -318.3  160.6    680  141.7  -299.4         95.8        95.8  yes
re inputs      u_part2  597.5     220  -377.5  137.5    680   82.5  -322.5         48.2        48.2  yes
re inputs      u_part3  601.7     220  -381.7  143.7    680   78.3  -316.3         27.0        27.0  yes
re inputs      u_part4  549.7     220  -329.7  156.0    680  130.3  -304.0         77.6        77.6  yes
re inputs      u_part5  603.3     220  -383.3  124.9    680   76.7  -335.1          6.2         6.2  yes
re inputs      u_part6  504.5     220  -284.5  154.7    680  175.5  -305.3         73.5        73.5  yes
re inputs      u_part7  659.3     220  -439.3  154.4    680   20.7  -305.6          6.3         6.3  yes
re outputs     u_part0  643.9     140  -503.9  510.0    665   21.1   -15.0         11.4        11.4  yes
re outputs     u_part1  474.8     140  -334.8  502.0    665  190.2   -23.0        175.2       175.2  yes
re outputs     u_part2  566.5     140  -426.5  511.3    665   98.5   -13.7         84.8        84.8  yes
re outputs     u_part3  536.8     140  -396.8  493.8    665  128.2   -31.2         97.0        97.0  yes
re outputs     u_part4  479.9     140  -339.9  493.9    665  185.1   -31.1        153.9       153.9  yes
re outputs     u_part5  625.6     140  -485.6  510.8    665   39.4   -14.2         25.2        25.2  yes
re outputs     u_part6  449.2     140  -309.2  506.9    665  215.8   -18.1        197.7       197.7  yes
re outputs     u_part7  574.9     140  -434.9  511.2    665   90.1   -13.8         76.3        76.3  yes
det inputs     u_part0  306.7     220   -86.7  107.1    330   23.3    -2.9         25.5        25.5  yes
det inputs     u_part1  234.1     220   -14.1  117.9    330   95.9     7.9        107.2       107.2  yes
det inputs     u_part2  283.4     220   -63.4  108.1    330   46.6    -1.9         49.8        49.8  yes
det inputs     u_part3  270.6     220   -50.6  112.7    330   59.4     2.7         66.8        66.8  yes
det inputs     u_part4  267.0     220   -47.0  111.8    330   63.0     1.8         68.5        68.5  yes
det inputs     u_part5  273.5     220   -53.5  114.9    330   56.5     4.9         65.9        65.9  yes
det inputs     u_part6  289.4     220   -69.4  116.6    330   40.6     6.6         51.0        51.0  yes
det inputs     u_part7  300.9     220   -80.9  110.0    330   29.1     0.0         33.3        33.3  yes
det outputs    u_part0  429.4     140  -289.4  314.0    450   20.6     4.0        147.0       147.0  yes
det outputs    u_part1  136.9     140     3.1  347.0    450  313.1    37.0        414.3       414.3  yes
det outputs    u_part2  418.9     140  -278.9  324.9    450   31.1    14.9        148.9       148.9  yes
det outputs    u_part3  305.7     140  -165.7  322.3    450  144.3    12.3        316.9       316.9  yes
det outputs    u_part4  364.5     140  -224.5  306.8    450   85.5    -3.2        188.7       188.7  yes
det outputs    u_part5  362.2     140  -222.2  327.2    450   87.8    17.2        255.5       255.5  yes
det outputs    u_part6  285.4     140  -145.4  327.1    450  164.6    17.1        291.1       291.1  yes
det outputs    u_part7  366.9     140  -226.9  331.4    450   83.1    21.4        218.5       218.5  yes
============  ========  =====  ======  ======  =====  =====  =====  ======  ===========  ==========  ===

Hold (min budgets):

============  ========  =====  ======  =====  ====  =====  =====  =====  ===========  ==========  ===
Group         Instance   Need  Before    Top  Part  After    Top   Part  Flat before  Flat after  Met
============  ========  =====  ======  =====  ====  =====  =====  =====  ===========  ==========  ===
gram inputs    u_part0   38.3      40   -1.7  93.3     15   23.3   68.3         93.2        93.2  yes
gram inputs    u_part1   41.1      40    1.1  91.4     15   26.1   66.4        100.4       100.4  yes
gram inputs    u_part2   26.2      40  -13.8  83.5     15   11.2   58.5         84.2        84.2  yes
gram inputs    u_part3   29.3      40  -10.7  80.2     15   14.3   55.2         80.9        80.9  yes
gram inputs    u_part4   41.0      40    1.0  95.8     15   26.0   70.8         99.6        99.6  yes
gram inputs    u_part5   77.9      40   37.9  74.9     15   62.9   49.9        119.3       119.3  yes
gram inputs    u_part6   89.9      40   49.9  74.8     15   74.9   49.8        145.0       145.0  yes
gram inputs    u_part7  101.4      40   61.4  75.6     15   86.4   50.6        163.8       163.8  yes
gram outputs   u_part0  117.9       0  117.9  41.5     25   92.9   66.5        159.4       159.4  yes
gram outputs   u_part1   37.0       0   37.0  39.0     25   12.0   64.0         76.0        76.0  yes
gram outputs   u_part2   82.4       0   82.4  44.7     25   57.4   69.7        127.3       127.3  yes
gram outputs   u_part3   40.5       0   40.5  42.0     25   15.5   67.0         82.5        82.5  yes
gram outputs   u_part4   75.0       0   75.0  37.5     25   50.0   62.5        112.5       112.5  yes
gram outputs   u_part5   82.6       0   82.6  41.9     25   57.6   66.9        124.5       124.5  yes
gram outputs   u_part6   97.3       0   97.3  41.0     25   72.3   66.0        139.1       139.1  yes
gram outputs   u_part7  114.5       0  114.5  43.3     25   89.5   68.3        159.2       159.2  yes
re inputs      u_part0  119.1      40   79.1  76.8     10  109.1   46.8        194.0       194.0  yes
re inputs      u_part1   44.6      40    4.6  75.1     10   34.6   45.1         98.7        98.7  yes
re inputs      u_part2   22.9      40  -17.1  67.2     10   12.9   37.2         53.6        53.6  yes
re inputs      u_part3   74.1      40   34.1  75.8     10   64.1   45.8        135.2       135.2  yes
re inputs      u_part4   32.2      40   -7.8  85.0     10   22.2   55.0         86.0        86.0  yes
re inputs      u_part5  109.9      40   69.9  67.5     10   99.9   37.5        151.9       151.9  yes
re inputs      u_part6   39.4      40   -0.6  68.1     10   29.4   38.1         91.0        91.0  yes
re inputs      u_part7   90.6      40   50.6  64.6     10   80.6   34.6        155.8       155.8  yes
re outputs     u_part0  135.9       0  135.9  30.0     10  125.9   40.0        166.0       166.0  yes
re outputs     u_part1   22.9       0   22.9  32.3     10   12.9   42.3         55.2        55.2  yes
re outputs     u_part2  109.2       0  109.2  29.7     10   99.2   39.7        138.9       138.9  yes
re outputs     u_part3   97.6       0   97.6  33.8     10   87.6   43.8        131.3       131.3  yes
re outputs     u_part4   38.6       0   38.6  33.2     10   28.6   43.2         71.8        71.8  yes
re outputs     u_part5   98.3       0   98.3  31.2     10   88.3   41.2        130.4       130.4  yes
re outputs     u_part6   44.6       0   44.6  31.9     10   34.6   41.9         76.5        76.5  yes
re outputs     u_part7  127.7       0  127.7  30.4     10  117.7   40.4        158.1       158.1  yes
det inputs     u_part0   75.4      40   35.4  55.4     30   45.4   45.4         90.9        90.9  yes
det inputs     u_part1   44.7      40    4.7  49.5     30   14.7   39.5         54.1        54.1  yes
det inputs     u_part2   65.0      40   25.0  54.9     30   35.0   44.9         79.8        79.8  yes
det inputs     u_part3   58.8      40   18.8  51.6     30   28.8   41.6         70.4        70.4  yes
det inputs     u_part4   47.1      40    7.1  51.4     30   17.1   41.4         58.5        58.5  yes
det inputs     u_part5   58.2      40   18.2  51.3     30   28.2   41.3         69.5        69.5  yes
det inputs     u_part6   66.7      40   26.7  51.0     30   36.7   41.0         77.7        77.7  yes
det inputs     u_part7   66.7      40   26.7  54.7     30   36.7   44.7         81.5        81.5  yes
det outputs    u_part0  -16.7       0  -16.7  19.6    -50   33.3  -30.4         10.4        10.4  yes
det outputs    u_part1  -37.6       0  -37.6  19.5    -50   12.4  -30.5          5.6         5.6  yes
det outputs    u_part2  -30.3       0  -30.3  21.7    -50   19.7  -28.3          5.0         5.0  yes
det outputs    u_part3  -32.2       0  -32.2  20.5    -50   17.8  -29.5          5.0         5.0  yes
det outputs    u_part4  -26.2       0  -26.2  22.3    -50   23.8  -27.7          6.3         6.3  yes
det outputs    u_part5  -36.6       0  -36.6  21.9    -50   13.4  -28.1          5.7         5.7  yes
det outputs    u_part6  -34.3       0  -34.3  19.9    -50   15.7  -30.1          5.0         5.0  yes
det outputs    u_part7  -31.8       0  -31.8  21.1    -50   18.2  -28.9          5.5         5.5  yes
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
gram_input_max      gram_valid gram_data gram_grp gram_beat gram_slot  220       577.8       600   277
gram_input_min      gram_valid gram_data gram_grp gram_beat gram_slot   40        26.2        15
gram_output_max                                            gram_ready  140       603.6       625   252
gram_output_min                                            gram_ready    0        37.0        25
re_input_max     re_valid re_mark re_data re_grp re_sc re_sym re_slot  220       659.3       680   197
re_input_min     re_valid re_mark re_data re_grp re_sc re_sym re_slot   40        22.9        10
re_output_max                                                re_ready  140       643.9       665   212
re_output_min                                                re_ready    0        22.9        10
det_input_max                                               det_ready  220       306.7       330   547
det_input_min                                               det_ready   40        44.7        30
det_output_max    det_valid det_data det_sinr det_sc det_sym det_slot  140       429.4       450   427
det_output_min    det_valid det_data det_sinr det_sc det_sym det_slot    0       -37.6       -50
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
