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

The table is rewritten by ``make budget-table FLAT_RUN_NAME=F7``, which
reads the flat run in function mode and names it by that run name. A max
budget can never exceed the period less the setup uncertainty (877 ps),
because the partition would then have no time left for its own side of the
path. Where the need of a group comes near that, the path across the levels
is too long for any split of the cycle, and the logic on one side of it has
to change.

The run covers SS and FF in both modes. The typical corner and crosstalk
are not covered, and are left to each level's own sign-off.

Results
-------

.. begin generated by scripts/budget_table.py

The flat run F7 took the final top, with its extracted parasitics.

Flat results
~~~~~~~~~~~~

Slacks and totals are in ps, and "ends" counts the violating endpoints.

=====  ======  =========  =========  ==========  ========  ========  =========
Mode   Corner  Setup WNS  Setup TNS  Setup ends  Hold WNS  Hold TNS  Hold ends
=====  ======  =========  =========  ==========  ========  ========  =========
func       SS       12.2        0.0           0       6.7       0.0          0
func       FF      201.8        0.0           0       5.1       0.0          0
shift      SS     3467.7        0.0           0       6.7       0.0          0
shift      FF     4169.0        0.0           0       5.1       0.0          0
=====  ======  =========  =========  ==========  ========  ========  =========

Instances
~~~~~~~~~

Worst slack in ps over SS and FF, for paths inside each instance, entering it and leaving it.

Mode func:

========  ============  ========  =========  ===========  =======  ========
Instance  Setup inside  Setup in  Setup out  Hold inside  Hold in  Hold out
========  ============  ========  =========  ===========  =======  ========
u_part0           12.2      35.2       31.4          9.9     13.6      34.4
u_part1           12.2      69.6      143.6          9.9     55.8      31.5
u_part2           12.2      33.5       23.6          9.9     49.6      35.1
u_part3           12.2      31.5       39.5          9.9     57.2      39.7
u_part4           12.2     116.7       71.7          9.9     60.2      53.7
u_part5           12.2      41.2       30.7          9.9     88.8      36.4
u_part6           12.2      52.1      163.1          9.9     53.7      38.6
u_part7           12.2      40.6       83.2          9.9    127.5      16.1
========  ============  ========  =========  ===========  =======  ========

Mode shift:

========  ============  ========  =========  ===========  =======  ========
Instance  Setup inside  Setup in  Setup out  Hold inside  Hold in  Hold out
========  ============  ========  =========  ===========  =======  ========
u_part0         9108.2    3664.2     9127.4          9.9     13.6      34.4
u_part1         9108.2    3725.4     9238.4          9.9     55.8      31.5
u_part2         9108.2    3896.9     9119.6          9.9     49.6      35.1
u_part3         9108.2    4072.1     9135.5          9.9     57.2      39.7
u_part4         9108.2    4067.3     9167.7          9.9     60.2      53.7
u_part5         9108.2    3956.2     9126.7          9.9     88.8      36.4
u_part6         9108.2    3775.6     9209.4          9.9     53.7      38.6
u_part7         9108.2    3716.8     4287.5          9.9    127.5      16.1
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
gram inputs    u_part0  506.4     220  -286.4  150.6    645  138.6  -274.4         69.4        69.4  yes
gram inputs    u_part1  476.5     220  -256.5  159.5    645  168.5  -265.5        165.5       165.5  yes
gram inputs    u_part2  569.1     220  -349.1  170.2    645   75.9  -254.8         92.0        92.0  yes
gram inputs    u_part3  542.0     220  -322.0  164.8    645  103.0  -260.2        119.2       119.2  yes
gram inputs    u_part4  557.8     220  -337.8  182.8    645   87.2  -242.2        116.7       116.7  yes
gram inputs    u_part5  563.9     220  -343.9  144.7    645   81.1  -280.3         72.4        72.4  yes
gram inputs    u_part6  616.9     220  -396.9  175.8    645   28.1  -249.2         52.0        52.0  yes
gram inputs    u_part7  622.4     220  -402.4  169.9    645   22.6  -255.1         40.6        40.6  yes
gram outputs   u_part0  553.1     140  -413.1  488.6    650   96.9   -21.4         75.5        75.5  yes
gram outputs   u_part1  439.9     140  -299.9  494.7    650  210.1   -15.3        199.8       199.8  yes
gram outputs   u_part2  625.2     140  -485.2  502.3    650   24.8    -7.7         23.6        23.6  yes
gram outputs   u_part3  552.1     140  -412.1  491.9    650   97.9   -18.1         79.8        79.8  yes
gram outputs   u_part4  550.3     140  -410.3  467.9    650   99.7   -42.1         71.7        71.7  yes
gram outputs   u_part5  611.9     140  -471.9  494.3    650   38.1   -15.7         30.7        30.7  yes
gram outputs   u_part6  453.7     140  -313.7  485.9    650  196.3   -24.1        183.2       183.2  yes
gram outputs   u_part7  528.0     140  -388.0  483.1    650  122.0   -26.9        106.1       106.1  yes
re inputs      u_part0  651.8     220  -431.8  164.1    680   28.2  -295.9         35.2        35.2  yes
re inputs      u_part1  531.5     220  -311.5  160.0    680  148.5  -300.0        124.9       124.9  yes
re inputs      u_part2  657.7     220  -437.7  178.9    680   22.3  -281.1         33.5        33.5  yes
re inputs      u_part3  628.2     220  -408.2  157.3    680   51.8  -302.7         31.5        31.5  yes
re inputs      u_part4  359.1     220  -139.1  176.1    680  320.9  -283.9        126.7       126.7  yes
re inputs      u_part5  638.4     220  -418.4  161.6    680   41.6  -298.4         41.2        41.2  yes
re inputs      u_part6  418.6     220  -198.6  179.8    680  261.4  -280.2        199.9       199.9  yes
re inputs      u_part7  605.5     220  -385.5  160.4    680   74.5  -299.6         69.5        69.5  yes
re outputs     u_part0  601.4     140  -461.4  482.6    625   23.6    -2.4         31.4        31.4  yes
re outputs     u_part1  473.1     140  -333.1  478.9    625  151.9    -6.1        145.8       145.8  yes
re outputs     u_part2  566.8     140  -426.8  479.3    625   58.2    -5.7         52.5        52.5  yes
re outputs     u_part3  588.3     140  -448.3  480.3    625   36.7    -4.7         39.5        39.5  yes
re outputs     u_part4  442.1     140  -302.1  472.3    625  182.9   -12.7        187.5       187.5  yes
re outputs     u_part5  592.5     140  -452.5  473.3    625   32.5   -11.7         37.7        37.7  yes
re outputs     u_part6  394.2     140  -254.2  477.5    625  230.8    -7.5        227.1       227.1  yes
re outputs     u_part7  530.7     140  -390.7  468.5    625   94.3   -16.5         83.2        83.2  yes
det inputs     u_part0  296.1     220   -76.1  137.9    320   23.9    37.9         74.8        74.8  yes
det inputs     u_part1  191.0     220    29.0  163.0    320  129.0    63.0        199.5       199.5  yes
det inputs     u_part2  252.7     220   -32.7  150.2    320   67.3    50.2        129.9       129.9  yes
det inputs     u_part3  211.4     220     8.6  146.6    320  108.6    46.6        166.7       166.7  yes
det inputs     u_part4  238.1     220   -18.1  140.3    320   81.9    40.3        134.0       134.0  yes
det inputs     u_part5  211.1     220     8.9  146.5    320  108.9    46.5        164.0       164.0  yes
det inputs     u_part6  215.0     220     5.0  149.7    320  105.0    49.7        159.2       159.2  yes
det inputs     u_part7  299.6     220   -79.6  158.3    320   20.4    58.3         79.9        79.9  yes
det outputs    u_part0  489.6     140  -349.6  404.4    510   20.4    34.4        159.1       159.1  yes
det outputs    u_part1  156.5     140   -16.5  425.8    510  353.5    55.8        467.2       467.2  yes
det outputs    u_part2  463.6     140  -323.6  413.7    510   46.4    43.7        134.3       134.3  yes
det outputs    u_part3  372.4     140  -232.4  408.0    510  137.6    38.0        258.0       258.0  yes
det outputs    u_part4  464.1     140  -324.1  385.4    510   45.9    15.4        173.4       173.4  yes
det outputs    u_part5  350.4     140  -210.4  396.8    510  159.6    26.8        279.4       279.4  yes
det outputs    u_part6  360.7     140  -220.7  394.0    510  149.3    24.0        249.5       249.5  yes
det outputs    u_part7  333.2     140  -193.2  388.0    510  176.8    18.0        257.4       257.4  yes
============  ========  =====  ======  ======  =====  =====  =====  ======  ===========  ==========  ===

Hold (min budgets):

============  ========  =====  ======  =====  =====  =====  =====  ====  ===========  ==========  ===
Group         Instance   Need  Before    Top   Part  After    Top  Part  Flat before  Flat after  Met
============  ========  =====  ======  =====  =====  =====  =====  ====  ===========  ==========  ===
gram inputs    u_part0   15.2      40  -24.8   83.7      0   15.2  43.7         62.0        62.0  yes
gram inputs    u_part1   27.7      40  -12.3   81.5      0   27.7  41.5         72.8        72.8  yes
gram inputs    u_part2   11.8      40  -28.2   88.5      0   11.8  48.5         71.2        71.2  yes
gram inputs    u_part3   14.3      40  -25.7   77.8      0   14.3  37.8         57.2        57.2  yes
gram inputs    u_part4   26.9      40  -13.1   87.6      0   26.9  47.6         79.7        79.7  yes
gram inputs    u_part5   52.2      40   12.2   81.9      0   52.2  41.9        106.5       106.5  yes
gram inputs    u_part6   93.8      40   53.8   90.8      0   93.8  50.8        152.0       152.0  yes
gram inputs    u_part7  105.9      40   65.9   82.4      0  105.9  42.4        153.9       153.9  yes
gram outputs   u_part0  107.2       0  107.2   38.6     40   67.2  78.6        145.8       145.8  yes
gram outputs   u_part1   50.0       0   50.0   36.9     40   10.0  76.9         86.9        86.9  yes
gram outputs   u_part2  153.4       0  153.4   33.6     40  113.4  73.6        187.0       187.0  yes
gram outputs   u_part3   74.4       0   74.4   37.3     40   34.4  77.3        111.7       111.7  yes
gram outputs   u_part4   97.5       0   97.5   43.4     40   57.5  83.4        140.9       140.9  yes
gram outputs   u_part5  112.7       0  112.7   36.8     40   72.7  76.8        149.4       149.4  yes
gram outputs   u_part6  130.9       0  130.9   38.8     40   90.9  78.8        170.9       170.9  yes
gram outputs   u_part7  149.6       0  149.6   40.6     40  109.6  80.6        191.5       191.5  yes
re inputs      u_part0   92.9      40   52.9   77.2    -15  107.9  22.2        141.0       141.0  yes
re inputs      u_part1   19.6      40  -20.4   69.2    -15   34.6  14.2         55.8        55.8  yes
re inputs      u_part2   -0.2      40  -40.2   77.1    -15   14.8  22.1         49.6        49.6  yes
re inputs      u_part3   47.2      40    7.2   70.2    -15   62.2  15.2         84.9        84.9  yes
re inputs      u_part4   13.6      40  -26.4   78.3    -15   28.6  23.3         60.2        60.2  yes
re inputs      u_part5   89.9      40   49.9   73.9    -15  104.9  18.9        134.6       134.6  yes
re inputs      u_part6    8.2      40  -31.8   79.1    -15   23.2  24.1         53.7        53.7  yes
re inputs      u_part7   81.0      40   41.0   69.7    -15   96.0  14.7        127.5       127.5  yes
re outputs     u_part0  125.6       0  125.6   33.6     25  100.6  58.6        159.2       159.2  yes
re outputs     u_part1   38.0       0   38.0   34.7     25   13.0  59.7         72.8        72.8  yes
re outputs     u_part2  114.1       0  114.1   33.8     25   89.1  58.8        148.0       148.0  yes
re outputs     u_part3   95.8       0   95.8   34.1     25   70.8  59.1        129.9       129.9  yes
re outputs     u_part4   49.6       0   49.6   36.6     25   24.6  61.6         86.2        86.2  yes
re outputs     u_part5  129.0       0  129.0   36.1     25  104.0  61.1        166.3       166.3  yes
re outputs     u_part6   51.7       0   51.7   35.6     25   26.7  60.6         87.3        87.3  yes
re outputs     u_part7  126.9       0  126.9   37.9     25  101.9  62.9        165.9       165.9  yes
det inputs     u_part0   83.6      40   43.6   90.2     15   68.6  65.2        133.8       133.8  yes
det inputs     u_part1   27.0      40  -13.0   94.9     15   12.0  69.9         81.9        81.9  yes
det inputs     u_part2   54.1      40   14.1   99.1     15   39.1  74.1        113.2       113.2  yes
det inputs     u_part3   35.3      40   -4.7   98.4     15   20.3  73.4         93.7        93.7  yes
det inputs     u_part4   48.0      40    8.0  100.4     15   33.0  75.4        108.4       108.4  yes
det inputs     u_part5   33.6      40   -6.4   95.2     15   18.6  70.2         88.8        88.8  yes
det inputs     u_part6   42.9      40    2.9   95.4     15   27.9  70.4         98.3        98.3  yes
det inputs     u_part7   80.5      40   40.5   87.0     15   65.5  62.0        128.9       128.9  yes
det outputs    u_part0    6.5       0    6.5   17.9     -5   11.5  12.9         34.4        34.4  yes
det outputs    u_part1   11.6       0   11.6   17.8     -5   16.6  12.8         31.5        31.5  yes
det outputs    u_part2   12.1       0   12.1   18.1     -5   17.1  13.1         35.1        35.1  yes
det outputs    u_part3   18.0       0   18.0   20.1     -5   23.0  15.1         39.7        39.7  yes
det outputs    u_part4   25.4       0   25.4   19.0     -5   30.4  14.0         53.8        53.8  yes
det outputs    u_part5   14.6       0   14.6   17.5     -5   19.6  12.5         36.4        36.4  yes
det outputs    u_part6   15.0       0   15.0   19.1     -5   20.0  14.1         38.6        38.6  yes
det outputs    u_part7    8.1       0    8.1   19.1     -5   13.1  14.1         29.2        29.2  yes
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
gram_input_max      gram_valid gram_data gram_grp gram_beat gram_slot  220       622.4       645   232
gram_input_min      gram_valid gram_data gram_grp gram_beat gram_slot   40        11.8         0
gram_output_max                                            gram_ready  140       625.2       650   227
gram_output_min                                            gram_ready    0        50.0        40
re_input_max     re_valid re_mark re_data re_grp re_sc re_sym re_slot  220       657.7       680   197
re_input_min     re_valid re_mark re_data re_grp re_sc re_sym re_slot   40        -0.2       -15
re_output_max                                                re_ready  140       601.4       625   252
re_output_min                                                re_ready    0        38.0        25
det_input_max                                               det_ready  220       299.6       320   557
det_input_min                                               det_ready   40        27.0        15
det_output_max    det_valid det_data det_sinr det_sc det_sym det_slot  140       489.6       510   367
det_output_min    det_valid det_data det_sinr det_sc det_sym det_slot    0         6.5        -5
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

``make instance-table FLAT_RUN_NAME=F7`` writes the tables below from the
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
in both modes.

.. begin generated by scripts/instance_table.py

Written by scripts/instance_table.py from the flat run F7 at commit acb2268, on reports of 2026-12-21.
Slacks and totals are in ps, and "ends" counts the violating endpoints.

Mode func:

========  ========  =====  ===  ====  =====  ===  ====  =====  ===  ====
Path                Setup at SS       Hold at SS        Hold at FF
------------------  ----------------  ----------------  ----------------
Instance  Kind        WNS  TNS  Ends    WNS  TNS  Ends    WNS  TNS  Ends
========  ========  =====  ===  ====  =====  ===  ====  =====  ===  ====
u_part0   inside     12.2  0.0     0   29.6  0.0     0    9.9  0.0     0
u_part0   entering   35.2  0.0     0   58.9  0.0     0   13.6  0.0     0
u_part0   leaving    31.4  0.0     0  102.1  0.0     0   34.4  0.0     0
u_part1   inside     12.2  0.0     0   29.6  0.0     0    9.9  0.0     0
u_part1   entering   69.6  0.0     0  139.9  0.0     0   55.8  0.0     0
u_part1   leaving   143.6  0.0     0   89.6  0.0     0   31.5  0.0     0
u_part2   inside     12.2  0.0     0   29.6  0.0     0    9.9  0.0     0
u_part2   entering   33.5  0.0     0  142.1  0.0     0   49.6  0.0     0
u_part2   leaving    23.6  0.0     0   86.8  0.0     0   35.1  0.0     0
u_part3   inside     12.2  0.0     0   29.6  0.0     0    9.9  0.0     0
u_part3   entering   31.5  0.0     0  159.3  0.0     0   57.2  0.0     0
u_part3   leaving    39.5  0.0     0  108.3  0.0     0   39.7  0.0     0
u_part4   inside     12.2  0.0     0   29.6  0.0     0    9.9  0.0     0
u_part4   entering  116.7  0.0     0  157.7  0.0     0   60.2  0.0     0
u_part4   leaving    71.7  0.0     0  126.1  0.0     0   53.7  0.0     0
u_part5   inside     12.2  0.0     0   29.6  0.0     0    9.9  0.0     0
u_part5   entering   41.2  0.0     0  205.2  0.0     0   88.8  0.0     0
u_part5   leaving    30.7  0.0     0   99.7  0.0     0   36.4  0.0     0
u_part6   inside     12.2  0.0     0   29.6  0.0     0    9.9  0.0     0
u_part6   entering   52.1  0.0     0  136.7  0.0     0   53.7  0.0     0
u_part6   leaving   163.1  0.0     0  110.9  0.0     0   38.6  0.0     0
u_part7   inside     12.2  0.0     0   29.6  0.0     0    9.9  0.0     0
u_part7   entering   40.6  0.0     0  246.7  0.0     0  127.5  0.0     0
u_part7   leaving    83.2  0.0     0   72.7  0.0     0   16.1  0.0     0
========  ========  =====  ===  ====  =====  ===  ====  =====  ===  ====

Mode shift:

========  ========  ======  ===  ====  =====  ===  ====  =====  ===  ====
Path                Setup at SS        Hold at SS        Hold at FF
------------------  -----------------  ----------------  ----------------
Instance  Kind         WNS  TNS  Ends    WNS  TNS  Ends    WNS  TNS  Ends
========  ========  ======  ===  ====  =====  ===  ====  =====  ===  ====
u_part0   inside    9108.2  0.0     0   29.6  0.0     0    9.9  0.0     0
u_part0   entering  3664.2  0.0     0   58.9  0.0     0   13.6  0.0     0
u_part0   leaving   9127.4  0.0     0  102.1  0.0     0   34.4  0.0     0
u_part1   inside    9108.2  0.0     0   29.6  0.0     0    9.9  0.0     0
u_part1   entering  3725.4  0.0     0  139.9  0.0     0   55.8  0.0     0
u_part1   leaving   9238.4  0.0     0   89.6  0.0     0   31.5  0.0     0
u_part2   inside    9108.2  0.0     0   29.6  0.0     0    9.9  0.0     0
u_part2   entering  3896.9  0.0     0  142.1  0.0     0   49.6  0.0     0
u_part2   leaving   9119.6  0.0     0   86.8  0.0     0   35.1  0.0     0
u_part3   inside    9108.2  0.0     0   29.6  0.0     0    9.9  0.0     0
u_part3   entering  4072.1  0.0     0  159.3  0.0     0   57.2  0.0     0
u_part3   leaving   9135.5  0.0     0  108.3  0.0     0   39.7  0.0     0
u_part4   inside    9108.2  0.0     0   29.6  0.0     0    9.9  0.0     0
u_part4   entering  4067.3  0.0     0  157.7  0.0     0   60.2  0.0     0
u_part4   leaving   9167.7  0.0     0  126.1  0.0     0   53.7  0.0     0
u_part5   inside    9108.2  0.0     0   29.6  0.0     0    9.9  0.0     0
u_part5   entering  3956.2  0.0     0  205.2  0.0     0   88.8  0.0     0
u_part5   leaving   9126.7  0.0     0   99.7  0.0     0   36.4  0.0     0
u_part6   inside    9108.2  0.0     0   29.6  0.0     0    9.9  0.0     0
u_part6   entering  3775.6  0.0     0  136.7  0.0     0   53.7  0.0     0
u_part6   leaving   9209.4  0.0     0  110.9  0.0     0   38.6  0.0     0
u_part7   inside    9108.2  0.0     0   29.6  0.0     0    9.9  0.0     0
u_part7   entering  3716.8  0.0     0  246.7  0.0     0  127.5  0.0     0
u_part7   leaving   4287.5  0.0     0   72.7  0.0     0   16.1  0.0     0
========  ========  ======  ===  ====  =====  ===  ====  =====  ===  ====

.. end generated by scripts/instance_table.py

