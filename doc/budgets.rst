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

The table is rewritten by ``make budget-table FLAT_RUN_NAME=F5``, which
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

The flat run F5 took the final top, with its extracted parasitics.

Flat results
~~~~~~~~~~~~

Slacks and totals are in ps, and "ends" counts the violating endpoints.

=====  ======  =========  =========  ==========  ========  ========  =========
Mode   Corner  Setup WNS  Setup TNS  Setup ends  Hold WNS  Hold TNS  Hold ends
=====  ======  =========  =========  ==========  ========  ========  =========
func       SS      -27.7      -55.2           2       1.6       0.0          0
func       FF      157.7        0.0           0       4.9       0.0          0
shift      SS     3471.8        0.0           0       1.6       0.0          0
shift      FF     4154.1        0.0           0       4.9       0.0          0
=====  ======  =========  =========  ==========  ========  ========  =========

Instances
~~~~~~~~~

Worst slack in ps over SS and FF, for paths inside each instance, entering it and leaving it.

Mode func:

========  ============  ========  =========  ===========  =======  ========
Instance  Setup inside  Setup in  Setup out  Hold inside  Hold in  Hold out
========  ============  ========  =========  ===========  =======  ========
u_part0           12.2     -27.7       23.6          9.9     18.9      25.7
u_part1           12.2     106.7      125.8          9.9     50.9      16.5
u_part2           12.2      18.9       22.7          9.9     36.9      19.5
u_part3           12.2      35.9       10.8          9.9     45.0       8.3
u_part4           12.2      80.8      114.1          9.9     43.5       4.9
u_part5           12.2      33.6       20.4          9.9     91.2      30.2
u_part6           12.2      25.8       78.1          9.9     63.5      36.6
u_part7           12.2      24.9       61.6          9.9    104.1      10.4
========  ============  ========  =========  ===========  =======  ========

Mode shift:

========  ============  ========  =========  ===========  =======  ========
Instance  Setup inside  Setup in  Setup out  Hold inside  Hold in  Hold out
========  ============  ========  =========  ===========  =======  ========
u_part0         9108.2    3494.2     9119.6          9.9     18.9      25.7
u_part1         9108.2    3728.7     9221.8          9.9     50.9      16.5
u_part2         9108.2    3855.5     9118.7          9.9     36.9      19.5
u_part3         9108.2    4106.4     9106.8          9.9     45.0       8.3
u_part4         9108.2    4075.1     9210.1          9.9     43.5       4.9
u_part5         9108.2    3837.4     9116.4          9.9     91.2      30.2
u_part6         9108.2    3708.3     9174.1          9.9     63.5      36.6
u_part7         9108.2    3556.6     4273.4          9.9    104.1      10.4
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
gram inputs    u_part0  455.7     220  -235.7  155.6    620  164.3  -244.4         63.6        63.6  yes
gram inputs    u_part1  420.0     220  -200.0  152.4    620  200.0  -247.6        183.7       183.7  yes
gram inputs    u_part2  547.7     220  -327.7  160.8    620   72.3  -239.2         90.7        90.7  yes
gram inputs    u_part3  498.8     220  -278.8  149.3    620  121.2  -250.7        153.8       153.8  yes
gram inputs    u_part4  555.1     220  -335.1  175.9    620   64.9  -224.1         93.4        93.4  yes
gram inputs    u_part5  561.7     220  -341.7  155.3    620   58.3  -244.7         83.5        83.5  yes
gram inputs    u_part6  540.7     220  -320.7  172.8    620   79.3  -227.2         25.8        25.8  yes
gram inputs    u_part7  598.6     220  -378.6  165.1    620   21.4  -234.9         29.4        29.4  yes
gram outputs   u_part0  504.4     140  -364.4  472.5    645  140.6   -32.5        108.6       108.6  yes
gram outputs   u_part1  456.5     140  -316.5  488.8    645  188.5   -16.2        177.1       177.1  yes
gram outputs   u_part2  622.8     140  -482.8  498.9    645   22.2    -6.1         22.7        22.7  yes
gram outputs   u_part3  543.1     140  -403.1  489.3    645  101.9   -15.7         89.8        89.8  yes
gram outputs   u_part4  523.2     140  -383.2  488.7    645  121.8   -16.3        114.1       114.1  yes
gram outputs   u_part5  623.8     140  -483.8  497.3    645   21.2    -7.7         20.4        20.4  yes
gram outputs   u_part6  559.4     140  -419.4  489.2    645   85.6   -15.8         78.1        78.1  yes
gram outputs   u_part7  582.4     140  -442.4  497.2    645   62.6    -7.8         61.6        61.6  yes
re inputs      u_part0  678.5     220  -458.5  168.1    700   21.5  -311.9         21.1        21.1  yes
re inputs      u_part1  541.8     220  -321.8  154.1    700  158.2  -325.9        106.7       106.7  yes
re inputs      u_part2  661.4     220  -441.4  171.7    700   38.6  -308.3         18.9        18.9  yes
re inputs      u_part3  637.7     220  -417.7  154.4    700   62.3  -325.6         35.9        35.9  yes
re inputs      u_part4  349.4     220  -129.4  168.0    700  350.6  -312.0        149.1       149.1  yes
re inputs      u_part5  625.2     220  -405.2  156.1    700   74.8  -323.9         33.6        33.6  yes
re inputs      u_part6  391.6     220  -171.6  178.3    700  308.4  -301.7        173.5       173.5  yes
re inputs      u_part7  572.9     220  -352.9  153.0    700  127.1  -327.0         24.9        24.9  yes
re outputs     u_part0  603.9     140  -463.9  478.6    640   36.1   -21.4         23.6        23.6  yes
re outputs     u_part1  476.4     140  -336.4  474.4    640  163.6   -25.6        138.0       138.0  yes
re outputs     u_part2  551.2     140  -411.2  441.4    640   88.8   -58.6         30.2        30.2  yes
re outputs     u_part3  617.2     140  -477.2  471.8    640   22.8   -28.2         10.8        10.8  yes
re outputs     u_part4  460.3     140  -320.3  465.9    640  179.7   -34.1        163.5       163.5  yes
re outputs     u_part5  607.9     140  -467.9  478.5    640   32.1   -21.5         25.2        25.2  yes
re outputs     u_part6  364.5     140  -224.5  470.6    640  275.5   -29.4        254.1       254.1  yes
re outputs     u_part7  490.1     140  -350.1  476.3    640  149.9   -23.7        137.2       137.2  yes
det inputs     u_part0  246.1     220   -26.1  140.8    320   73.9    40.8        125.3       125.3  yes
det inputs     u_part1  169.3     220    50.7  153.6    320  150.7    53.6        211.4       211.4  yes
det inputs     u_part2  196.0     220    24.0  150.0    320  124.0    50.0        181.5       181.5  yes
det inputs     u_part3  220.3     220    -0.3  145.0    320   99.7    45.0        153.1       153.1  yes
det inputs     u_part4  296.6     220   -76.6  146.2    320   23.4    46.2         80.8        80.8  yes
det inputs     u_part5  200.4     220    19.6  146.5    320  119.6    46.5        174.6       174.6  yes
det inputs     u_part6  205.0     220    15.0  152.3    320  115.0    52.3        170.3       170.3  yes
det inputs     u_part7  212.7     220     7.3  146.9    320  107.3    46.9        161.2       161.2  yes
det outputs    u_part0  468.4     140  -328.4  398.2    560   91.6   -21.8        133.2       133.2  yes
det outputs    u_part1  183.9     140   -43.9  421.9    560  376.1     1.9        436.5       436.5  yes
det outputs    u_part2  536.7     140  -396.7  387.2    560   23.3   -32.8         74.6        74.6  yes
det outputs    u_part3  237.0     140   -97.0  408.3    560  323.0   -11.7        366.0       366.0  yes
det outputs    u_part4  400.8     140  -260.8  376.2    560  159.2   -43.8        201.1       201.1  yes
det outputs    u_part5  373.0     140  -233.0  388.5    560  187.0   -31.5        235.4       235.4  yes
det outputs    u_part6  372.0     140  -232.0  371.0    560  188.0   -49.0        241.3       241.3  yes
det outputs    u_part7  352.6     140  -212.6  394.9    560  207.4   -25.1        247.9       247.9  yes
============  ========  =====  ======  ======  =====  =====  =====  ======  ===========  ==========  ===

Hold (min budgets):

============  ========  =====  ======  =====  ====  =====  =====  =====  ===========  ==========  ===
Group         Instance   Need  Before    Top  Part  After    Top   Part  Flat before  Flat after  Met
============  ========  =====  ======  =====  ====  =====  =====  =====  ===========  ==========  ===
gram inputs    u_part0   13.9      40  -26.1  86.0     -5   18.9   41.0         63.3        63.3  yes
gram inputs    u_part1   20.1      40  -19.9  76.8     -5   25.1   31.8         58.4        58.4  yes
gram inputs    u_part2   12.9      40  -27.1  84.3     -5   17.9   39.3         64.0        64.0  yes
gram inputs    u_part3    6.7      40  -33.3  77.1     -5   11.7   32.1         45.0        45.0  yes
gram inputs    u_part4    7.7      40  -32.3  83.0     -5   12.7   38.0         53.1        53.1  yes
gram inputs    u_part5   40.0      40    0.0  77.1     -5   45.0   32.1         91.2        91.2  yes
gram inputs    u_part6  106.3      40   66.3  91.1     -5  111.3   46.1        163.5       163.5  yes
gram inputs    u_part7  131.5      40   91.5  78.5     -5  136.5   33.5        178.9       178.9  yes
gram outputs   u_part0  112.8       0  112.8  38.8     45   67.8   83.8        151.6       151.6  yes
gram outputs   u_part1   58.5       0   58.5  35.8     45   13.5   80.8         94.3        94.3  yes
gram outputs   u_part2  158.7       0  158.7  32.6     45  113.7   77.6        191.4       191.4  yes
gram outputs   u_part3   78.9       0   78.9  35.9     45   33.9   80.9        114.8       114.8  yes
gram outputs   u_part4   83.3       0   83.3  35.5     45   38.3   80.5        118.9       118.9  yes
gram outputs   u_part5  125.7       0  125.7  32.7     45   80.7   77.7        158.5       158.5  yes
gram outputs   u_part6  121.5       0  121.5  35.4     45   76.5   80.4        157.7       157.7  yes
gram outputs   u_part7  111.3       0  111.3  33.0     45   66.3   78.0        144.9       144.9  yes
re inputs      u_part0  113.2      40   73.2  75.2    -15  128.2   20.2        162.4       162.4  yes
re inputs      u_part1   14.2      40  -25.8  66.0    -15   29.2   11.0         50.9        50.9  yes
re inputs      u_part2   -0.1      40  -40.1  72.3    -15   14.9   17.3         36.9        36.9  yes
re inputs      u_part3   56.8      40   16.8  62.9    -15   71.8    7.9         88.8        88.8  yes
re inputs      u_part4    2.8      40  -37.2  73.9    -15   17.8   18.9         43.5        43.5  yes
re inputs      u_part5   85.9      40   45.9  68.6    -15  100.9   13.6        127.9       127.9  yes
re inputs      u_part6   20.1      40  -19.9  78.6    -15   35.1   23.6         63.5        63.5  yes
re inputs      u_part7  102.1      40   62.1  68.9    -15  117.1   13.9        141.3       141.3  yes
re outputs     u_part0  140.7       0  140.7  32.2     20  120.7   52.2        172.9       172.9  yes
re outputs     u_part1   32.7       0   32.7  33.3     20   12.7   53.3         67.0        67.0  yes
re outputs     u_part2   91.7       0   91.7  40.6     20   71.7   60.6        134.8       134.8  yes
re outputs     u_part3  100.6       0  100.6  34.3     20   80.6   54.3        134.9       134.9  yes
re outputs     u_part4   58.8       0   58.8  35.2     20   38.8   55.2         94.0        94.0  yes
re outputs     u_part5  135.5       0  135.5  31.6     20  115.5   51.6        167.2       167.2  yes
re outputs     u_part6   35.6       0   35.6  34.0     20   15.6   54.0         69.7        69.7  yes
re outputs     u_part7   91.8       0   91.8  32.6     20   71.8   52.6        124.3       124.3  yes
det inputs     u_part0   77.6      40   37.6  92.5     25   52.6   77.5        130.2       130.2  yes
det inputs     u_part1   36.6      40   -3.4  89.9     25   11.6   74.9         86.5        86.5  yes
det inputs     u_part2   55.8      40   15.8  91.6     25   30.8   76.6        107.4       107.4  yes
det inputs     u_part3   59.7      40   19.7  93.7     25   34.7   78.7        113.4       113.4  yes
det inputs     u_part4  103.3      40   63.3  88.8     25   78.3   73.8        152.1       152.1  yes
det inputs     u_part5   41.3      40    1.3  96.5     25   16.3   81.5         97.8        97.8  yes
det inputs     u_part6   46.3      40    6.3  93.1     25   21.3   78.1         99.4        99.4  yes
det inputs     u_part7   54.2      40   14.2  89.9     25   29.2   74.9        104.1       104.1  yes
det outputs    u_part0    0.1       0    0.1  18.1    -40   40.1  -21.9         25.7        25.7  yes
det outputs    u_part1   -2.7       0   -2.7  16.4    -40   37.3  -23.6         16.5        16.5  yes
det outputs    u_part2   -3.2       0   -3.2  17.5    -40   36.8  -22.5         19.5        19.5  yes
det outputs    u_part3  -13.6       0  -13.6  18.4    -40   26.4  -21.6          8.3         8.3  yes
det outputs    u_part4  -29.5       0  -29.5  17.0    -40   10.5  -23.0          4.9         4.9  yes
det outputs    u_part5    9.5       0    9.5  18.7    -40   49.5  -21.3         30.2        30.2  yes
det outputs    u_part6   13.4       0   13.4  17.7    -40   53.4  -22.3         36.6        36.6  yes
det outputs    u_part7    8.5       0    8.5  17.4    -40   48.5  -22.6         26.8        26.8  yes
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
gram_input_max      gram_valid gram_data gram_grp gram_beat gram_slot  220       598.6       620   257
gram_input_min      gram_valid gram_data gram_grp gram_beat gram_slot   40         6.7        -5
gram_output_max                                            gram_ready  140       623.8       645   232
gram_output_min                                            gram_ready    0        58.5        45
re_input_max     re_valid re_mark re_data re_grp re_sc re_sym re_slot  220       678.5       700   177
re_input_min     re_valid re_mark re_data re_grp re_sc re_sym re_slot   40        -0.1       -15
re_output_max                                                re_ready  140       617.2       640   237
re_output_min                                                re_ready    0        32.7        20
det_input_max                                               det_ready  220       296.6       320   557
det_input_min                                               det_ready   40        36.6        25
det_output_max    det_valid det_data det_sinr det_sc det_sym det_slot  140       536.7       560   317
det_output_min    det_valid det_data det_sinr det_sc det_sym det_slot    0       -29.5       -40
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

``make instance-table FLAT_RUN_NAME=F5`` writes the tables below from the
four sessions, one table for each mode with setup at SS and hold at SS and
FF. Setup is given at SS only, where it is tighter, and ``summary.rpt`` has
it at FF. The script stops, and leaves this document as it is, if a
session's table is missing, lacks an instance or kind, or holds a line it
cannot read.

The ``rst_n`` pin is bounded by a maximum delay from the pin alone, so its
paths end wherever case analysis stops them. In function mode that is the
``B2`` pin of each partition's reset bypass, which then counts as an
endpoint of its own next to the first flop of the reset synchronizer. In run
F5 the two miss by 27.7 ps in ``u_part0`` and are the only setup ends of
the run (42 ps in run F4, on the top of run T10). A search on the inputs of
run F4, made apart from the run, found no path from ``rst_n`` through the
output of any bypass in function mode at SS or FF, while shift mode has such
paths, so the bypass no longer adds an arc.

The miss is the top's. Its ``rst_n`` net reaches ``u_part0``, the instance
farthest from the pin, through ten small buffers in about 830 ps at SS, and
the partition's side takes another 77 ps to the synchronizer. The top's own
timing does not see it, because the partition's view gives ``rst_n`` a setup
time of about -150 ps against ``clk``: the view folds the partition's clock
insertion into the check, and the bound of ``rst_n``, which leaves clock
latency out, cannot take it back out. The top's timing therefore credits
the reset wire with some 150 ps that the flat run does not. The fix belongs
to the top: a bound on the top's part of the reset path to each instance's
``rst_n`` pin, so that its router buffers the net for it.

.. begin generated by scripts/instance_table.py

Written by scripts/instance_table.py from the flat run F5 at commit ac56498, on reports of 2026-12-21.
Slacks and totals are in ps, and "ends" counts the violating endpoints.

Mode func:

========  ========  =====  =====  ====  =====  ===  ====  =====  ===  ====
Path                Setup at SS         Hold at SS        Hold at FF
------------------  ------------------  ----------------  ----------------
Instance  Kind        WNS    TNS  Ends    WNS  TNS  Ends    WNS  TNS  Ends
========  ========  =====  =====  ====  =====  ===  ====  =====  ===  ====
u_part0   inside     12.2    0.0     0   29.6  0.0     0    9.9  0.0     0
u_part0   entering  -27.7  -55.2     2   34.7  0.0     0   18.9  0.0     0
u_part0   leaving    23.6    0.0     0  122.6  0.0     0   25.7  0.0     0
u_part1   inside     12.2    0.0     0   29.6  0.0     0    9.9  0.0     0
u_part1   entering  106.7    0.0     0  123.1  0.0     0   50.9  0.0     0
u_part1   leaving   125.8    0.0     0  107.2  0.0     0   16.5  0.0     0
u_part2   inside     12.2    0.0     0   29.6  0.0     0    9.9  0.0     0
u_part2   entering   18.9    0.0     0  112.6  0.0     0   36.9  0.0     0
u_part2   leaving    22.7    0.0     0  121.2  0.0     0   19.5  0.0     0
u_part3   inside     12.2    0.0     0   29.6  0.0     0    9.9  0.0     0
u_part3   entering   35.9    0.0     0  136.1  0.0     0   45.0  0.0     0
u_part3   leaving    10.8    0.0     0   93.1  0.0     0    8.3  0.0     0
u_part4   inside     12.2    0.0     0   29.6  0.0     0    9.9  0.0     0
u_part4   entering   80.8    0.0     0  118.1  0.0     0   43.5  0.0     0
u_part4   leaving   114.1    0.0     0   97.4  0.0     0    4.9  0.0     0
u_part5   inside     12.2    0.0     0   29.6  0.0     0    9.9  0.0     0
u_part5   entering   33.6    0.0     0  193.5  0.0     0   91.2  0.0     0
u_part5   leaving    20.4    0.0     0  118.9  0.0     0   30.2  0.0     0
u_part6   inside     12.2    0.0     0   29.6  0.0     0    9.9  0.0     0
u_part6   entering   25.8    0.0     0  152.1  0.0     0   63.5  0.0     0
u_part6   leaving    78.1    0.0     0  126.7  0.0     0   36.6  0.0     0
u_part7   inside     12.2    0.0     0   29.6  0.0     0    9.9  0.0     0
u_part7   entering   24.9    0.0     0  190.5  0.0     0  104.1  0.0     0
u_part7   leaving    61.6    0.0     0   80.0  0.0     0   10.4  0.0     0
========  ========  =====  =====  ====  =====  ===  ====  =====  ===  ====

Mode shift:

========  ========  ======  ===  ====  =====  ===  ====  =====  ===  ====
Path                Setup at SS        Hold at SS        Hold at FF
------------------  -----------------  ----------------  ----------------
Instance  Kind         WNS  TNS  Ends    WNS  TNS  Ends    WNS  TNS  Ends
========  ========  ======  ===  ====  =====  ===  ====  =====  ===  ====
u_part0   inside    9108.2  0.0     0   29.6  0.0     0    9.9  0.0     0
u_part0   entering  3494.2  0.0     0   34.7  0.0     0   18.9  0.0     0
u_part0   leaving   9119.6  0.0     0  122.6  0.0     0   25.7  0.0     0
u_part1   inside    9108.2  0.0     0   29.6  0.0     0    9.9  0.0     0
u_part1   entering  3728.7  0.0     0  123.1  0.0     0   50.9  0.0     0
u_part1   leaving   9221.8  0.0     0  107.2  0.0     0   16.5  0.0     0
u_part2   inside    9108.2  0.0     0   29.6  0.0     0    9.9  0.0     0
u_part2   entering  3855.5  0.0     0  112.6  0.0     0   36.9  0.0     0
u_part2   leaving   9118.7  0.0     0  121.2  0.0     0   19.5  0.0     0
u_part3   inside    9108.2  0.0     0   29.6  0.0     0    9.9  0.0     0
u_part3   entering  4106.4  0.0     0  136.1  0.0     0   45.0  0.0     0
u_part3   leaving   9106.8  0.0     0   93.1  0.0     0    8.3  0.0     0
u_part4   inside    9108.2  0.0     0   29.6  0.0     0    9.9  0.0     0
u_part4   entering  4075.1  0.0     0  118.1  0.0     0   43.5  0.0     0
u_part4   leaving   9210.1  0.0     0   97.4  0.0     0    4.9  0.0     0
u_part5   inside    9108.2  0.0     0   29.6  0.0     0    9.9  0.0     0
u_part5   entering  3837.4  0.0     0  193.5  0.0     0   91.2  0.0     0
u_part5   leaving   9116.4  0.0     0  118.9  0.0     0   30.2  0.0     0
u_part6   inside    9108.2  0.0     0   29.6  0.0     0    9.9  0.0     0
u_part6   entering  3708.3  0.0     0  152.1  0.0     0   63.5  0.0     0
u_part6   leaving   9174.1  0.0     0  126.7  0.0     0   36.6  0.0     0
u_part7   inside    9108.2  0.0     0   29.6  0.0     0    9.9  0.0     0
u_part7   entering  3556.6  0.0     0  190.5  0.0     0  104.1  0.0     0
u_part7   leaving   4273.4  0.0     0   80.0  0.0     0   10.4  0.0     0
========  ========  ======  ===  ====  =====  ===  ====  =====  ===  ====

.. end generated by scripts/instance_table.py

