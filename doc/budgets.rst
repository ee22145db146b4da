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

The flat run CS1 took the final top, with its extracted parasitics.

Flat results
~~~~~~~~~~~~

Slacks and totals are in ps, and "ends" counts the violating endpoints.

=====  ======  =========  =========  ==========  ========  ========  =========
Mode   Corner  Setup WNS  Setup TNS  Setup ends  Hold WNS  Hold TNS  Hold ends
=====  ======  =========  =========  ==========  ========  ========  =========
func       SS        6.4        0.0           0       8.0       0.0          0
func       FF      167.8        0.0           0       5.2       0.0          0
shift      SS     3464.6        0.0           0       8.0       0.0          0
shift      FF     4176.3        0.0           0       5.2       0.0          0
=====  ======  =========  =========  ==========  ========  ========  =========

Instances
~~~~~~~~~

Worst slack in ps over SS and FF, for paths inside each instance, entering it and leaving it.

Mode func:

========  ============  ========  =========  ===========  =======  ========
Instance  Setup inside  Setup in  Setup out  Hold inside  Hold in  Hold out
========  ============  ========  =========  ===========  =======  ========
u_part0           18.6      22.7       12.3          7.0      9.2      31.5
u_part1           18.6     125.8      113.6          7.0     75.9      22.0
u_part2           18.6      41.0       28.9          7.0     47.0      29.9
u_part3           18.6      50.1       26.5          7.0     50.0      32.5
u_part4           18.6      77.3      109.2          7.0     53.3      37.9
u_part5           18.6      28.8       27.2          7.0     76.1      34.0
u_part6           18.6      86.6      118.0          7.0     52.1      29.7
u_part7           18.6      50.8       44.7          7.0    129.9      10.4
========  ============  ========  =========  ===========  =======  ========

Mode shift:

========  ============  ========  =========  ===========  =======  ========
Instance  Setup inside  Setup in  Setup out  Hold inside  Hold in  Hold out
========  ============  ========  =========  ===========  =======  ========
u_part0         9114.6    3688.3     9108.3          7.0      9.2      31.5
u_part1         9114.6    3823.8     9209.6          7.0     75.9      22.0
u_part2         9114.6    3977.2     9124.9          7.0     47.0      29.9
u_part3         9114.6    4132.8     9122.5          7.0     50.0      32.5
u_part4         9114.6    4140.0     9205.2          7.0     53.3      37.9
u_part5         9114.6    3893.7     9123.2          7.0     76.1      34.0
u_part6         9114.6    3660.0     9166.2          7.0     52.1      29.7
u_part7         9114.6    3524.8     4271.9          7.0    129.9      10.4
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
gram inputs    u_part0  399.7     220  -179.7  166.8    605  205.3  -218.2         56.2        56.2  yes
gram inputs    u_part1  456.5     220  -236.5  167.1    605  148.5  -217.9        197.1       197.1  yes
gram inputs    u_part2  547.3     220  -327.3  160.9    605   57.7  -224.1         89.4        89.4  yes
gram inputs    u_part3  520.6     220  -300.6  172.4    605   84.4  -212.6        158.9       158.9  yes
gram inputs    u_part4  584.1     220  -364.1  183.2    605   20.9  -201.8         77.3        77.3  yes
gram inputs    u_part5  562.0     220  -342.0  162.5    605   43.0  -222.5         89.8        89.8  yes
gram inputs    u_part6  545.4     220  -325.4  180.2    605   59.6  -204.8         86.6        86.6  yes
gram inputs    u_part7  559.8     220  -339.8  165.9    605   45.2  -219.1         50.8        50.8  yes
gram outputs   u_part0  519.1     140  -379.1  512.7    635  115.9    17.7        139.8       139.8  yes
gram outputs   u_part1  434.0     140  -294.0  510.5    635  201.0    15.5        223.1       223.1  yes
gram outputs   u_part2  610.6     140  -470.6  487.2    635   24.4    -7.8         28.9        28.9  yes
gram outputs   u_part3  519.9     140  -379.9  502.4    635  115.1     7.4        130.8       130.8  yes
gram outputs   u_part4  440.0     140  -300.0  505.5    635  195.0    10.5        205.5       205.5  yes
gram outputs   u_part5  575.4     140  -435.4  466.8    635   59.6   -28.2         51.3        51.3  yes
gram outputs   u_part6  514.6     140  -374.6  476.4    635  120.4   -18.6        118.0       118.0  yes
gram outputs   u_part7  596.7     140  -456.7  490.2    635   38.3    -4.8         44.8        44.8  yes
re inputs      u_part0  666.4     220  -446.4  179.7    690   23.6  -290.3         22.8        22.8  yes
re inputs      u_part1  484.0     220  -264.0  162.0    690  206.0  -308.0        137.3       137.3  yes
re inputs      u_part2  639.4     220  -419.4  181.5    690   50.6  -288.5         41.0        41.0  yes
re inputs      u_part3  597.0     220  -377.0  165.5    690   93.0  -304.5         50.1        50.1  yes
re inputs      u_part4  353.0     220  -133.0  179.8    690  337.0  -290.2        153.4       153.4  yes
re inputs      u_part5  652.3     220  -432.3  170.5    690   37.7  -299.5         28.8        28.8  yes
re inputs      u_part6  424.4     220  -204.4  183.9    690  265.6  -286.1        216.1       216.1  yes
re inputs      u_part7  570.8     220  -350.8  170.4    690  119.2  -299.6         64.1        64.1  yes
re outputs     u_part0  630.9     140  -490.9  488.8    655   24.1   -26.2         12.3        12.3  yes
re outputs     u_part1  490.2     140  -350.2  479.5    655  164.8   -35.5        129.4       129.4  yes
re outputs     u_part2  529.3     140  -389.3  469.4    655  125.7   -45.6         90.8        90.8  yes
re outputs     u_part3  617.8     140  -477.8  489.7    655   37.2   -25.3         26.5        26.5  yes
re outputs     u_part4  457.5     140  -317.5  481.8    655  197.5   -33.2        180.8       180.8  yes
re outputs     u_part5  607.6     140  -467.6  477.4    655   47.4   -37.6         27.2        27.2  yes
re outputs     u_part6  411.2     140  -271.2  482.7    655  243.8   -32.3        227.6       227.6  yes
re outputs     u_part7  542.9     140  -402.9  486.4    655  112.1   -28.6         98.6        98.6  yes
det inputs     u_part0  238.4     220   -18.4  150.6    275   36.6    95.6        137.5       137.5  yes
det inputs     u_part1  186.3     220    33.7  155.5    275   88.7   100.5        197.3       197.3  yes
det inputs     u_part2  217.2     220     2.8  142.9    275   57.8    87.9        156.3       156.3  yes
det inputs     u_part3  229.0     220    -9.0  137.5    275   46.0    82.5        141.3       141.3  yes
det inputs     u_part4  250.1     220   -30.1  152.6    275   24.9    97.6        127.4       127.4  yes
det inputs     u_part5  187.2     220    32.8  150.7    275   87.8    95.7        192.2       192.2  yes
det inputs     u_part6  211.1     220     8.9  155.3    275   63.9   100.3        167.3       167.3  yes
det inputs     u_part7  249.4     220   -29.4  146.2    275   25.6    91.2        124.2       124.2  yes
det outputs    u_part0  474.2     140  -334.2  399.3    515   40.8    24.3        143.9       143.9  yes
det outputs    u_part1  174.3     140   -34.3  427.0    515  340.7    52.0        460.6       460.6  yes
det outputs    u_part2  422.0     140  -282.0  409.7    515   93.0    34.7        194.0       194.0  yes
det outputs    u_part3  298.0     140  -158.0  415.4    515  217.0    40.4        338.3       338.3  yes
det outputs    u_part4  420.3     140  -280.3  386.5    515   94.7    11.5        214.6       214.6  yes
det outputs    u_part5  331.0     140  -191.0  394.9    515  184.0    19.9        300.7       300.7  yes
det outputs    u_part6  353.7     140  -213.7  413.0    515  161.3    38.0        274.7       274.7  yes
det outputs    u_part7  494.0     140  -354.0  400.7    515   21.0    25.7        145.0       145.0  yes
============  ========  =====  ======  ======  =====  =====  =====  ======  ===========  ==========  ===

Hold (min budgets):

============  ========  =====  ======  =====  ====  =====  =====  ====  ===========  ==========  ===
Group         Instance   Need  Before    Top  Part  After    Top  Part  Flat before  Flat after  Met
============  ========  =====  ======  =====  ====  =====  =====  ====  ===========  ==========  ===
gram inputs    u_part0   18.8      40  -21.2  85.4     -5   23.8  40.4         69.3        69.3  yes
gram inputs    u_part1   39.3      40   -0.7  76.6     -5   44.3  31.6         75.9        75.9  yes
gram inputs    u_part2   16.5      40  -23.5  86.7     -5   21.5  41.7         67.8        67.8  yes
gram inputs    u_part3    6.0      40  -34.0  75.2     -5   11.0  30.2         50.0        50.0  yes
gram inputs    u_part4   21.7      40  -18.3  85.9     -5   26.7  40.9         78.0        78.0  yes
gram inputs    u_part5   42.6      40    2.6  80.5     -5   47.6  35.5         95.0        95.0  yes
gram inputs    u_part6   91.5      40   51.5  90.4     -5   96.5  45.4        151.2       151.2  yes
gram inputs    u_part7  107.4      40   67.4  80.7     -5  112.4  35.7        159.3       159.3  yes
gram outputs   u_part0   99.6       0   99.6  33.0     10   89.6  43.0        132.9       132.9  yes
gram outputs   u_part1   24.5       0   24.5  34.3     10   14.5  44.3         58.8        58.8  yes
gram outputs   u_part2  153.2       0  153.2  41.4     10  143.2  51.4        194.6       194.6  yes
gram outputs   u_part3   83.7       0   83.7  36.5     10   73.7  46.5        120.1       120.1  yes
gram outputs   u_part4   60.6       0   60.6  35.6     10   50.6  45.6         96.1        96.1  yes
gram outputs   u_part5  130.9       0  130.9  41.6     10  120.9  51.6        173.1       173.1  yes
gram outputs   u_part6  153.2       0  153.2  41.4     10  143.2  51.4        196.9       196.9  yes
gram outputs   u_part7  170.8       0  170.8  39.8     10  160.8  49.8        211.9       211.9  yes
re inputs      u_part0  105.8      40   65.8  77.7     -5  110.8  32.7        152.8       152.8  yes
re inputs      u_part1   49.0      40    9.0  63.8     -5   54.0  18.8         90.3        90.3  yes
re inputs      u_part2    7.6      40  -32.4  78.8     -5   12.6  33.8         47.0        47.0  yes
re inputs      u_part3   39.2      40   -0.8  70.8     -5   44.2  25.8         81.3        81.3  yes
re inputs      u_part4    9.3      40  -30.7  74.7     -5   14.3  29.7         53.3        53.3  yes
re inputs      u_part5   98.4      40   58.4  74.5     -5  103.4  29.5        139.5       139.5  yes
re inputs      u_part6    9.8      40  -30.2  78.2     -5   14.8  33.2         52.1        52.1  yes
re inputs      u_part7   95.8      40   55.8  68.7     -5  100.8  23.7        139.0       139.0  yes
re outputs     u_part0  144.6       0  144.6  33.4      0  144.6  33.4        178.8       178.8  yes
re outputs     u_part1   12.2       0   12.2  36.2      0   12.2  36.2         48.4        48.4  yes
re outputs     u_part2   85.6       0   85.6  39.1      0   85.6  39.1        126.5       126.5  yes
re outputs     u_part3  110.6       0  110.6  33.4      0  110.6  33.4        144.0       144.0  yes
re outputs     u_part4   54.3       0   54.3  35.4      0   54.3  35.4         89.7        89.7  yes
re outputs     u_part5  132.6       0  132.6  35.7      0  132.6  35.7        169.6       169.6  yes
re outputs     u_part6   55.7       0   55.7  35.7      0   55.7  35.7         91.5        91.5  yes
re outputs     u_part7  127.7       0  127.7  34.5      0  127.7  34.5        163.0       163.0  yes
det inputs     u_part0   79.2      40   39.2  87.9     10   69.2  57.9        129.8       129.8  yes
det inputs     u_part1   38.7      40   -1.3  91.1     10   28.7  61.1         89.8        89.8  yes
det inputs     u_part2   53.2      40   13.2  98.1     10   43.2  68.1        111.3       111.3  yes
det inputs     u_part3   47.4      40    7.4  98.5     10   37.4  68.5        105.9       105.9  yes
det inputs     u_part4   65.3      40   25.3  91.3     10   55.3  61.3        116.6       116.6  yes
det inputs     u_part5   24.2      40  -15.8  91.9     10   14.2  61.9         76.1        76.1  yes
det inputs     u_part6   41.1      40    1.1  90.5     10   31.1  60.5         91.7        91.7  yes
det inputs     u_part7   77.8      40   37.8  92.1     10   67.8  62.1        129.9       129.9  yes
det outputs    u_part0    4.1       0    4.1  21.0    -10   14.1  11.0         31.5        31.5  yes
det outputs    u_part1    0.2       0    0.2  19.8    -10   10.2   9.8         22.0        22.0  yes
det outputs    u_part2    4.1       0    4.1  21.3    -10   14.1  11.3         29.9        29.9  yes
det outputs    u_part3    8.7       0    8.7  21.5    -10   18.7  11.5         32.5        32.5  yes
det outputs    u_part4    9.5       0    9.5  20.0    -10   19.5  10.0         37.9        37.9  yes
det outputs    u_part5   11.8       0   11.8  19.8    -10   21.8   9.8         34.0        34.0  yes
det outputs    u_part6    4.1       0    4.1  21.0    -10   14.1  11.0         29.7        29.7  yes
det outputs    u_part7    8.9       0    8.9  21.1    -10   18.9  11.1         32.9        32.9  yes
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
gram_input_max      gram_valid gram_data gram_grp gram_beat gram_slot  220       584.1       605   272
gram_input_min      gram_valid gram_data gram_grp gram_beat gram_slot   40         6.0        -5
gram_output_max                                            gram_ready  140       610.6       635   242
gram_output_min                                            gram_ready    0        24.5        10
re_input_max     re_valid re_mark re_data re_grp re_sc re_sym re_slot  220       666.4       690   187
re_input_min     re_valid re_mark re_data re_grp re_sc re_sym re_slot   40         7.6        -5
re_output_max                                                re_ready  140       630.9       655   222
re_output_min                                                re_ready    0        12.2         0
det_input_max                                               det_ready  220       250.1       275   602
det_input_min                                               det_ready   40        24.2        10
det_output_max    det_valid det_data det_sinr det_sc det_sym det_slot  140       494.0       515   362
det_output_min    det_valid det_data det_sinr det_sc det_sym det_slot    0         0.2       -10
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

Written by scripts/instance_table.py from the flat run CS1 at commit 42d2fc5, on reports of 2026-12-22.
Slacks and totals are in ps, and "ends" counts the violating endpoints.

Mode func:

========  ========  =====  ===  ====  =====  ===  ====  =====  ===  ====
Path                Setup at SS       Hold at SS        Hold at FF
------------------  ----------------  ----------------  ----------------
Instance  Kind        WNS  TNS  Ends    WNS  TNS  Ends    WNS  TNS  Ends
========  ========  =====  ===  ====  =====  ===  ====  =====  ===  ====
u_part0   inside     18.6  0.0     0   28.3  0.0     0    7.0  0.0     0
u_part0   entering   22.7  0.0     0   24.1  0.0     0    9.2  0.0     0
u_part0   leaving    12.3  0.0     0  119.4  0.0     0   31.5  0.0     0
u_part1   inside     18.6  0.0     0   28.3  0.0     0    7.0  0.0     0
u_part1   entering  125.8  0.0     0  149.2  0.0     0   75.9  0.0     0
u_part1   leaving   113.6  0.0     0   95.4  0.0     0   22.0  0.0     0
u_part2   inside     18.6  0.0     0   28.3  0.0     0    7.0  0.0     0
u_part2   entering   41.0  0.0     0  145.1  0.0     0   47.0  0.0     0
u_part2   leaving    28.9  0.0     0  101.7  0.0     0   29.9  0.0     0
u_part3   inside     18.6  0.0     0   28.3  0.0     0    7.0  0.0     0
u_part3   entering   50.1  0.0     0  151.8  0.0     0   50.0  0.0     0
u_part3   leaving    26.5  0.0     0  100.7  0.0     0   32.5  0.0     0
u_part4   inside     18.6  0.0     0   28.3  0.0     0    7.0  0.0     0
u_part4   entering   77.3  0.0     0  132.9  0.0     0   53.3  0.0     0
u_part4   leaving   109.2  0.0     0  117.6  0.0     0   37.9  0.0     0
u_part5   inside     18.6  0.0     0   28.3  0.0     0    7.0  0.0     0
u_part5   entering   28.8  0.0     0  181.7  0.0     0   76.1  0.0     0
u_part5   leaving    27.2  0.0     0   94.2  0.0     0   34.0  0.0     0
u_part6   inside     18.6  0.0     0   28.3  0.0     0    7.0  0.0     0
u_part6   entering   86.6  0.0     0  135.8  0.0     0   52.1  0.0     0
u_part6   leaving   118.0  0.0     0   93.8  0.0     0   29.7  0.0     0
u_part7   inside     18.6  0.0     0   28.3  0.0     0    7.0  0.0     0
u_part7   entering   50.8  0.0     0  244.0  0.0     0  129.9  0.0     0
u_part7   leaving    44.7  0.0     0   55.2  0.0     0   10.4  0.0     0
========  ========  =====  ===  ====  =====  ===  ====  =====  ===  ====

Mode shift:

========  ========  ======  ===  ====  =====  ===  ====  =====  ===  ====
Path                Setup at SS        Hold at SS        Hold at FF
------------------  -----------------  ----------------  ----------------
Instance  Kind         WNS  TNS  Ends    WNS  TNS  Ends    WNS  TNS  Ends
========  ========  ======  ===  ====  =====  ===  ====  =====  ===  ====
u_part0   inside    9114.6  0.0     0   28.3  0.0     0    7.0  0.0     0
u_part0   entering  3688.3  0.0     0   24.1  0.0     0    9.2  0.0     0
u_part0   leaving   9108.3  0.0     0  119.4  0.0     0   31.5  0.0     0
u_part1   inside    9114.6  0.0     0   28.3  0.0     0    7.0  0.0     0
u_part1   entering  3823.8  0.0     0  149.2  0.0     0   75.9  0.0     0
u_part1   leaving   9209.6  0.0     0   95.4  0.0     0   22.0  0.0     0
u_part2   inside    9114.6  0.0     0   28.3  0.0     0    7.0  0.0     0
u_part2   entering  3977.2  0.0     0  145.1  0.0     0   47.0  0.0     0
u_part2   leaving   9124.9  0.0     0  101.7  0.0     0   29.9  0.0     0
u_part3   inside    9114.6  0.0     0   28.3  0.0     0    7.0  0.0     0
u_part3   entering  4132.8  0.0     0  151.8  0.0     0   50.0  0.0     0
u_part3   leaving   9122.5  0.0     0  100.7  0.0     0   32.5  0.0     0
u_part4   inside    9114.6  0.0     0   28.3  0.0     0    7.0  0.0     0
u_part4   entering  4140.0  0.0     0  132.9  0.0     0   53.3  0.0     0
u_part4   leaving   9205.2  0.0     0  117.6  0.0     0   37.9  0.0     0
u_part5   inside    9114.6  0.0     0   28.3  0.0     0    7.0  0.0     0
u_part5   entering  3893.7  0.0     0  181.7  0.0     0   76.1  0.0     0
u_part5   leaving   9123.2  0.0     0   94.2  0.0     0   34.0  0.0     0
u_part6   inside    9114.6  0.0     0   28.3  0.0     0    7.0  0.0     0
u_part6   entering  3660.0  0.0     0  135.8  0.0     0   52.1  0.0     0
u_part6   leaving   9166.2  0.0     0   93.8  0.0     0   29.7  0.0     0
u_part7   inside    9114.6  0.0     0   28.3  0.0     0    7.0  0.0     0
u_part7   entering  3524.8  0.0     0  244.0  0.0     0  129.9  0.0     0
u_part7   leaving   4271.9  0.0     0   55.2  0.0     0   10.4  0.0     0
========  ========  ======  ===  ====  =====  ===  ====  =====  ===  ====

.. end generated by scripts/instance_table.py

