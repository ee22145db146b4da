Manul-DET top design
====================

The top ``mdet_top`` places eight partition instances, ``u_part0`` to
``u_part7``, between two spines. The ingress spine takes the Gram and RE
streams in at the south end and deals them to the instances by group. The
egress spine captures the results at each instance, merges them and sends
them out at the north end through the det port register. A ring node of its own sits at hop 0 of the
register ring, ahead of the eight instances. The ports are those of the
Manul-DET interface specification, and the flow control is that of the
Manul-DET specification (section Flow control).

Units
-----

==================  ============================================================
Module              Function
==================  ============================================================
``mdet_top``        reset synchronizers, top ring node, spines, instances, ring
                    and scan threading
``ingress_spine``   Gram and RE pin registers and queues, matrix order and
                    mask, RE head (group, markers, waits and drops), four
                    stages north
``egress_spine``    eight capture registers, four merge stages, the last one
                    being the det port register
``ring_node``       frame handling, ring registers, counters and sticky errors,
                    request and acknowledge crossing (shared with the partition)
``port_slice``      two-entry input register whose ready also closes on a low
                    enable (shared with the partition)
``stream_slice``    two-entry register slice with a registered ready, which
                    also gives its next state
``pin_slice``       plain pin register and three-entry queue of an input port
``capture_slice``   one-entry register for the results of one instance
``output_slice``    ``stream_slice`` with its output register behind a clock
                    gate, used as the det port register
``reset_sync``      two plain flops per reset, bypassed in ``scan_mode``
``sync_2ff``        two-flop synchronizer
==================  ============================================================

Every spine stage is a full-throughput valid/ready slice of two entries whose
ready comes from a flop. A slice passes a beat on in the cycle after it takes
it and keeps a second entry for the beat that arrives while its output is
stalled, so a stage never costs throughput. The capture registers are the
exception and pass at most one result every two cycles per instance, which
is far above the rate at which an instance completes REs.

Every input pin of the Gram and RE streams goes straight into a plain flop
with no enable, and no enable in the top waits for a valid from a pin or from
a partition. Those signals arrive late in the cycle, and this keeps each of
them to a wire and a few gates instead of a tree to hundreds of enable pins.

Dealing
-------

Group ``g`` belongs to instance ``g mod 8`` and appears there as local group
``g / 8``. Instance ``i`` therefore holds groups ``i``, ``i + 8`` and so on,
six groups for instances 0 to 5 and five for instances 6 and 7. A Gram beat
carries its group on ``gram_grp``. An RE carries only its subcarrier, and
the top derives the group as ``g = re_sc / 72``.

The division is done as ``(57 x) >> 9`` with ``x = re_sc >> 3``. This equals
``x / 9`` for every ``x`` up to 409, which covers every subcarrier below
3,276, and takes two adders. For example subcarrier 3,275 gives ``x = 409``
and ``(57 x 409) >> 9 = 45``, the last group. The result is registered at
the RE head, so the adders do not share a cycle with the mask look-up.

Ingress spine
-------------

Both streams enter through a ``pin_slice``. Valid and data are taken into a
pin register in every cycle, and the top's own copy of the ready it showed
in that cycle tells whether the pin register holds a beat. A beat there is
written into a queue of three entries in the next cycle, and the queue
drives the spine. The ready flop sees the beat that may transfer in the
current cycle only one cycle later, so it counts that beat as taken. Ready
stays high while the queue, this beat and one more fit, which keeps full
throughput with one beat on offer. For example, when the spine stalls with
one beat in the queue and ready high, ready falls at the next edge, and the
beat still in the pin register and the one taken in that cycle fill the
other two entries.

The ready flops are held low while the enable from the top ring node is low,
and nothing else depends on the enable, so accepted work always finishes.

The Gram stream is checked as it leaves its queue.

* A beat whose group is 46 or more is dropped and sets error bit 3. It does
  not take part in the order check.
* Beats 0 to 15 of one group and slot count must follow each other in order.
  A beat that breaks the order is dropped, sets error bit 2 and discards the
  partial matrix.
* Beat 0 always starts a new matrix. If it cuts a partial matrix short, it
  still passes, and error bit 2 is set for the matrix it abandoned.
* When beat 15 of an in-order matrix passes, the group's bit is set in the
  mask of its slot count and the matrix counts as passed in full.
* A beat whose slot count is the one just before the current RE slot count
  is dropped without a flag or a count, because its slot ended with the last
  marker. It also ends a partial matrix, without a flag. The comparison uses
  a register that holds the current count minus one, loaded with the marker.
* A beat waits while its instance has not yet taken every marker sent, and
  it would be more than two counts ahead of the last marker the instance has
  taken. An instance reads a beat's count against its own markers, which can
  stand for thousands of cycles in the RE stages behind a full RE buffer,
  while the beat reaches it within a few cycles. For the same reason, when a
  late beat cuts a matrix whose first beats have gone on, the instance's
  next beat waits until the instance has the marker, so that the instance
  ends the partial matrix without a flag. For each instance the ingress
  counts the markers on their way (sent less taken at its pins, the latter
  registered at the instance's stage) and keeps a flag for a cut matrix,
  which clears when no marker is on its way. With one marker on its way the
  instance has taken the one sent before it, whose count the ingress keeps.
  With two or more, or none taken since reset, every beat for the instance
  waits. The ingress does not see the markers that an instance has taken
  and not yet released. The instance counts those itself and holds a beat
  that would lie four or more counts past its current count.

The RE stream gets its group and its range check between its queue and the
RE head register. The head then does exactly one of the following
in each cycle.

* An RE whose subcarrier is 3,276 or more is dropped (error bit 0).
* An RE whose slot count differs from the current RE slot count, or the
  first RE after reset, sends a marker into the first stage and stays at the
  head. The marker carries the new count and makes it the current one.
  After the first marker, the marker waits while a Gram beat of a count
  that it would leave two or more counts behind is at the Gram check or on
  its way to its instance. An instance reads each beat against the markers
  taken at its pins before it, and a marker could otherwise pass such a
  beat in the stages, for example behind a beat of another instance that
  waits for its bank. The ingress counts the beats on their way for each
  slot count (passed at the check less taken at the pins, the latter
  registered at each pair's stage).
* An RE waits while no Gram beat has passed since reset.
* An RE passes when its group's bit is set in the mask of its slot count.
* An RE is dropped (error bit 1) when its bit is clear and the Gram stream's
  slot count is one or two ahead of the RE's, modulo 4. Otherwise it waits.

The mask holds 46 bits for each of the four slot counts. When a marker
leaves the head, the masks of the counts that the RE stream leaves are
cleared, from the current count up to the marker's, the marker's excluded
(after reset, only the count just before the marker's). A mask therefore
never holds an earlier slot of its count when an RE of a new slot reaches
the head. ``mask[s]`` is also cleared when the Gram stream moves to slot
count ``s``, that is, when the first beat of a new count passes its checks;
a dropped beat does not move the Gram stream. A core reset clears the masks,
the slot counts and the matrix order, so a matrix cut by a core reset never
counts.

Four stages then carry both streams north. Stage ``p + 1`` serves pair
``p``, the instances ``2p`` and ``2p + 1``. The two instances of a pair share
the data wires of the stage and each has its own valid and ready. A beat for
a later pair goes on to the next stage. A marker is offered to both instances
and to the next stage at once, and each of the three takes it in its own
cycle. The stage keeps a taken flag for each and retires the marker only when
all three have it. Gram beats and REs use separate slices in every stage, so
a Gram beat waiting for a bank never holds up the RE stream.

The partition spends about 520 ps of the 904 ps cycle behind its
``gram_valid`` and ``re_valid`` pins. A valid decoded from the stage's
output register leaves the top an inverter, the buffer tree of the group
bits and a gate or two, and in run T6 these paths missed setup by up to
91 ps at SS. Each instance's valid is therefore a flop of its own that drives
only the pin. It loads the decode of the next state that the stage's slice
gives, that is the next ``out_valid``, group and marker bits, together with
the next taken flag for REs. The flops of instance ``i`` hold the following
in every cycle.

=================  ============================================================
Pin                Value
=================  ============================================================
``gram_valid``     a Gram beat is on offer and its group is ``i`` modulo 8
``re_valid``       an RE or marker is on offer, it is a marker or its group is
                   ``i`` modulo 8, and instance ``i`` has not taken it yet
=================  ============================================================

Assertions in the ingress spine compare each flop with this decode of the
stage's output in every cycle after the first reset, so every testbench run
checks the retiming. The data, group, beat, slot and marker wires come
straight from the stage's output register and are shared by the pair. They
also feed the spine's own ready logic, but a copy for each instance added
about 9,200 cells in a trial (run T5), so they are not copied.

Egress spine
------------

Each instance's results first enter a ``capture_slice``. Its ready is a flop
that is high while the register is empty, and its data register loads the
instance's outputs in every cycle that ready is high, whether or not
``det_valid`` is. The instance's ``det_valid`` therefore only sets the full
flag. This works because an instance keeps its outputs unchanged until they
are taken, and ready is high only when the register holds nothing.

The ready flop also drives the enables of the 370 data flops, and the
partition spends about 520 ps of the cycle behind its ``det_ready`` pin. The
pin therefore gets a copy of the ready flop (``pin_ready``) that drives
nothing else, while the original (``entry_free``) keeps the enables. The
two are equal in every cycle and synthesis may join equal flops, so the
copy carries a ``keep`` attribute.

The egress spine has one merge stage per pair. Stage ``m`` takes the
captured results of instances ``2m`` and ``2m + 1`` and the stream from stage
``m - 1`` in the south. It grants in round robin in the order south, even, odd, starting after
the last source it granted, so no source waits for more than two others. The
merged beat goes into the stage's slice. The slice of stage 3 drives the
``det_*`` ports, which makes it the det port register. Each instance returns
its results in the order of its REs, and the merge keeps that order for each
instance. Results of different instances may interleave.

``det_ready`` is the only stream input that is used before a pin register,
because a valid/ready output must know in the same cycle whether its beat
was taken. If the top learnt of ``det_ready`` a cycle late, it could neither
hold a beat nor replace it without duplicating or losing a result. The det
port register is therefore an ``output_slice``, whose data flops are clocked
through a clock gate. ``det_ready`` reaches only the gate's enable and the
slice's two control flops, and the gate's test enable is ``scan_en``.

Latency
-------

Latency is counted from the cycle in which ``re_valid`` and ``re_ready`` are
high at the pins to the first cycle with ``det_valid`` high. An RE passes
the RE pin register, its queue and the RE head, then the ingress stages up
to its pair. Its result passes the capture register of its instance and the
merge stages from its pair's to the north end. Pair ``p`` meets ``p + 1``
ingress stages and ``4 - p`` merge stages, so every instance sees the same
sum.

=========  ====  ===============  =======  =======  =======  ========
Instances  Pair  Pin, queue,      Ingress  Capture  Merge    Top adds
                 head             stages            stages
=========  ====  ===============  =======  =======  =======  ========
0, 1       0     3                1        1        4        9
2, 3       1     3                2        1        3        9
4, 5       2     3                3        1        2        9
6, 7       3     3                4        1        1        9
=========  ====  ===============  =======  =======  =======  ========

With no contention the top therefore adds exactly 9 cycles to the
partition's latency. The first RE of a new slot count follows its marker by
one cycle and sees 10. The specification's limits are 180 cycles at the
partition and 188 at the top, so the top's limit holds while the partition
stays at or below 178 cycles. Contention at a merge stage, a capture
register that is still full, or a stalled instance adds cycles beyond these.

The latencies that the benches measure are given in the specification,
section Latency.

Ring node
---------

The ring node collects the three beats of a frame from its pin registers,
decides, and sends the frame on in three consecutive cycles. A gap in the
incoming beats restarts the collection, so a frame cut by a reset elsewhere
is dropped. A request with a hop other than 0 is sent on with the hop reduced
by one. A frame that is no longer a request passes unchanged. A request with
hop 0 is executed and its status set.

=========================  ====================================================
Request                    Outcome
=========================  ====================================================
ring register read         status 1, register value in the data beats
ring register write        status 1, data beats as given
core register read         status 1 and the register value, or status 2 and
                           data 0 while the core is in reset
core register write        status 1 and the data as given, or status 2 and
                           data 0 while the core is in reset; only ``errors``
                           changes (RW1C)
any other address          status 3, data beats unchanged
=========================  ====================================================

``TOP`` selects the register map. The top has ``scratch``, ``control``,
``re_count``, ``matrix_count``, ``drop_count`` and a 4-bit ``errors``, and
no ``lambda``. The partition has ``scratch``, ``control``, ``lambda``,
``re_count``, ``matrix_count`` and a 3-bit ``errors``. The counters are 32
bits and wrap. A set event wins over a clear in the same cycle.

The top's events are registered in the ingress spine before they reach the
node. ``event_re`` marks an RE passed into the first stage, ``event_matrix``
a matrix passed in full, ``event_drop`` a dropped RE, and ``event_error``
sets the error bits.

Crossing
--------

Scratch, control and lambda are in the ``ring_clk`` domain. The core reads
the enable as a level through ``sync_2ff``. The counters, the error flags and
the partition's core copy of ``lambda`` are in the ``clk`` domain and are
reached by a four-phase handshake, which a ``lambda`` write uses to set the
copy as one word. During a core reset and for 63 cycles after it the copy
follows the ring register through ``sync_2ff``, and no correction starts
meanwhile, so the copy is only used once its bits have settled.

1. The ring side loads the core register index, the write bit and the write
   data into registers of their own, then raises ``request``. It raises it
   only while the synchronized acknowledge is low.
2. The core sees ``request`` through ``sync_2ff``. On its rising edge it
   loads the selected register into ``core_read_data`` and applies a write,
   and it raises ``acknowledge``.
3. The ring side sees ``acknowledge`` through ``sync_2ff``, takes the read
   data and drops ``request``. The core then drops ``acknowledge``.

Address and write data do not change while ``request`` is high, and the read
data does not change until the next request, so every word that crosses is
stable while the synchronized signal that qualifies it is seen. The first
flop of each synchronizer takes one foreign signal and feeds only the second
flop.

The core's reset state reaches the ring side through a synchronizer as well.
While it is seen, a core access completes with status 2 and data 0 and the
request is withdrawn. A core reset clears ``acknowledge``. If a reset too
short for the ring clock to see falls inside an access, the core performs the
access again after the reset and the ring may take read data that changes in
that window. Core resets are not expected during ring accesses.

Resets and scan
---------------

Each clock has its own ``reset_sync`` at the top, and every flop of the top
other than the two inside each synchronizer resets synchronously from its
output or has no reset (data registers). The instances take ``rst_n`` and
``ring_rst_n`` directly and synchronize them themselves.

Each reset pin is bounded by one core period from the pin, with clock
latency left out, so that the bound measures the reset's own wire and logic.
The partition's view, however, folds its clock insertion into the setup
time of its reset pins (about -155 ps for ``rst_n`` at SS), and a bound that
leaves latency out cannot take it back out. The top's part of each reset
path into the instances is therefore bounded by the period less the
insertion of the partition's SS view, 254 ps on ``clk`` and 128 ps on
``ring_clk``. Without it the router left ``rst_n`` to ``u_part0`` at 833 ps,
and flat timing found the path 27.7 ps late (run F5). These two figures
come from the partition's view of run S6 and must follow it.

The nine scan chains run through the instances in ring order.

========================  =================================================
Connection                Source
========================  =================================================
``u_part0.scan_in``       ``scan_in``
``u_part<i>.scan_in``     ``u_part<i - 1>.scan_out``, for ``i`` = 1 to 7
``scan_out``              ``u_part7.scan_out``
========================  =================================================

Chains 0 to 7 are on ``clk`` and chain 8 on ``ring_clk``. The top's own
flops are put at the tail of each chain, between ``u_part7.scan_out`` and
``scan_out``, when the scan chains are inserted in the layout, so the
instances' scan inputs stay connected as synthesized. ``scan_en`` and
``scan_mode`` go to every instance.

Both ends of the top's part of a chain lie in the north-east, at
``u_part7``'s scan outputs (which face the channel below it) and at the
``scan_out`` pins, but half of the top's flops are in the ingress spine in
the west band. The links are timed in function mode as well, so each chain
starts and ends on the free flop nearest its pin, and the rest of a clock's
flops are dealt in lanes that take the same rank along every 5.4 um band of
one side of the column. Every lane therefore reaches the north end of its
side, and the longest link, from the west band back to the north-east, is
about 420 um.

Layout
------

The Gram and RE ports enter at the south end of the west band and the
results leave at the north end of the east band. Each band is as wide as its
ports need on every second track of M3 and M5 (24.3 pins a um), 19.44 um.
The port registers are not held at their pins: the placer draws them north
towards the queues they feed, which stand near the column's middle with the
RE head, because the head serves the stages of all four pairs. An ingress
area below the column that held the port registers, queues, head and masks
was tried in run T8's trials and left open, since the wires between those
registers and the stages crowd the band's south end (the T8 run record gives
the figures).

Global placement draws some cells over the column, and the detailed placer
then puts each into the nearer band. Before legalization each such cell goes
to the band that holds most of its neighbours.

The clock ``clk`` enters at the middle of the west edge,
and a balanced trunk runs up the west band to one tap per instance, level
with the instance's ``clk`` pin. The root drives two buffers two instance
pitches away, each of those two more one pitch away, and each of those two
taps half a pitch away, so every tap lies 3.5 pitches of wire and the same
number of buffers from the root. Segments longer than 90 um get repeaters.

The trunk's buffers (BUFx12f, switching every cycle) are set in the gap
between the two straps of an M7 pair, where a via stack of each net meets
the rails within a micron: the root in the pair nearest the west edge, the
taps, repeaters, part buffers, crossings and west zone roots in the pair
nearest the column (x = 13.122 um), and the east zone roots in the first
pair of the east band (x = 218.322 um). Legalization leaves each within
1.1 um of its place (run T21), and the delay buffers that the balance puts
ahead of them start at their place too. A rail is fed only at those stacks,
and its M1 and M2 together take about 28 ohm a micron (the platform's
values), while the bands' rows end 5.3 um (west) and 7.6 um (east) beyond
the last ground stack beside the column. The trunk once stood there, and
the worst static drop of the tops of runs T18 and T20 was at its crossing
buffers (2.13% and 2.35% on VSS against 2.25%), with up to four of them on
one rail.

Each tap drives three buffers: one beside it for its instance's ``clk`` pin,
and one in each band for the tree of that band's registers in the
instance's zone (the rows from the middle of the channel below the instance
to the middle of the one above). The registers that exchange data with an
instance through combinational logic only (its pin, capture and ready
registers) hang on that instance's tap wherever they stand, so that they
share the trunk with the instance's own registers down to the tap. The tree
builder grows only the band trees. The east band's buffer is fed over the
column, since the channels keep no rows for repeaters, and a zone tree that
crossed the column grew 10 to 12 levels deep. The crossing can use M6 only
in a channel or beyond the end instances, so it is driven by a buffer of its
own in the west band at the height of the channel nearest the tap, the east
root stands level with it, and the crossing net has wires of twice the width
and spacing. Fed from the tap's net at the tap's height, the crossing ran up
the band to a channel and back, about 330 um, with a slew of up to 360 ps at
SS on the sign-off's wires and a delay that hardly moves between corners
(run T11).

The partition's registers are reached at its ``clk`` pin plus the clock tree
path of its view, the mean of the min and max arcs (about 255 ps at SS).
Delay buffers go ahead of the earlier branches of each zone until the mean
arrival of each band tree and the partition's register arrival agree within
22 ps, and then ahead of the earlier taps until every zone agrees with the
latest. A tolerance of half a buffer (about 20 ps at SS, up to 40 ahead of a
trunk buffer) let a buffer overshoot into a new gap as large, and the zones
did not settle. The balance is done on placement estimates in the clock tree
stage and again on global routes.

The first ECO round pads the zones once more on the extracted wires of the
routed top, against SS and FF at once. The east band's zone roots are fed
over the column, and on the routed top of run T9 those zones stood 28 to
42 ps before their instance's registers at SS but 8 to 21 ps after them at
FF, while the west zones kept the same sign at both corners. A zone padded
at SS alone therefore stands late at FF. The round reads the arrivals at FF
from a session with that corner alone, measures a delay buffer at both
corners from those already in the trunk (27.3 ps at SS and 13.2 ps at FF on
that top, against the 20 ps that the earlier stages assume), and puts ahead
of each branch the number of buffers that leaves the larger of its two gaps
smallest.

Before that padding, the same round moves each zone root that the tree
builder placed east of the last M7 strap pair, which stands 10.5 um inside
the die's east edge, to just inside that pair. A root there switches every
cycle on rails fed from one side only: on the top of run T16 one such root
had the worst static drop, 2.52% against 2.25%. With the roots moved (run
T18) the drop was 2.10% on VDD and 2.13% on VSS (run CS1), the worst then
at the trunk's own buffers, which now stand in the straps' gaps. Moved right after
the tree was built instead (run T17), the roots changed the tree and the ECO
stage no longer converged.

The skew between an instance's registers and the top's registers that
exchange data with it is checked on the final layout at SS and FF
(``make check-clock-skew``, own checks document). The instance's registers
count at its ``clk`` pin plus the mean of its view's two clock tree arcs.
Each top register may then stand 47 ps from that figure: the band trees'
skew target (25 ps) and the balance tolerance (22 ps). On the layout of run
T7, before the clock was designed this way, the check found the capture and
stage registers up to 67 ps after their instances at SS. On the final top of
run T18 (run CS1) it passes at both corners, with every register between
-28.6 and +11.8 ps at SS and between -25.0 and +20.1 ps at FF (T16: -34.6
to +12.8 ps and -27.9 to +20.5 ps).

Global routing repairs setup only. Hold is repaired, in both modes, in an
ECO stage on the routed and extracted top, which reroutes only the nets that
the repair touched. Hold repaired on global routes had put up to 18 buffers
on each Gram and RE input pin for skew that the detailed wires do not have,
and on placement estimates after the tree it left the pin registers 67 to
91 ps of hold slack at FF, so the tree stage repairs setup only as well.

The ECO stage runs three times, each round on the wires of the one before.
Hold repair there mends only the ends that miss the 5 ps margin. Both
repairs keep 25 ps of setup slack at SS, because the repair times the nets
that it adds or changes without wires until they are routed, and on the top
of run T9 the reroute that followed each round took 29 to 55 ps of setup
from what the round had reported. By default
the router also pads ends that meet it narrowly, which on the routed top of
run T6 took 5,142 buffers for 271 failing ends and left the Gram port
registers 58 ps of hold slack at FF, bought with 150 ps of setup at SS.

Every extraction of the flow, in the route, ECO and final stages of both
levels, is the open extractor's, run on a DEF of the database with the
platform's rules and the via resistances of the platform's RC settings. The
router's own extraction gives vias no resistance: on the final top of run
T14 it read setup 24 ps and hold 17 ps better than the open extractor with
those resistances, whose figures were the sign-off's, and the ECO stage had
closed against the lighter figures (T14 missed at sign-off by 4.3 ps of
setup and 11.9 ps of hold). With the open extractor the ECO stage repairs
what the sign-off sees: on run T16 the flow read +8.3 ps of setup and
+5.1 ps of hold, and the sign-off's timing checks +12.3 and +5.1 ps (run
record T16 and F8).

Verification status
-------------------

The top bench passes every run (workload, latency, partial band, core reset,
drops, ring reset, back-pressure with two seeds, ring, enable, bursts and
slot rules) with the
pin registers, capture registers and gated det port register. Before these
were added, the top was simulated with a stand-in partition of fixed
latency, which
checked every Gram beat and RE at every instance against the expected
dealing, the markers ahead of every new slot count, the drop and wait rules,
the round-robin order at each merge stage under random back-pressure, the
order of results per instance, the enable, both resets, scan threading and
ring access to all nine nodes. The ring node was also simulated alone with
core clocks slower and faster than the ring clock. These runs used scratch
benches that are not part of the repository.

Synthesis of the whole top, with the partitions as black boxes, gives 37,439
cells of which 12,090 are registers, and the worst path by its estimate with
ideal clocks is -30 ps, in the 32-bit counters of the top ring node. In the
netlist ``gram_valid``, ``re_valid`` and every data input drive one flop
each, and the ``det_ready`` port drives three cells. Each instance's ``gram_valid``,
``re_valid`` and ``det_ready`` pin is driven by a flop of its own through one
inverter, and that flop drives nothing else. The valid flops and ready
copies added 24 registers and 619 cells (36,820 cells and 12,066 registers
before).

The laid-out top has been through several whole sign-off runs. T6 failed on
the instances' edge pins, the static drop, the RTL-to-layout proof and
timing. Run T7, on the frozen RTL, passed every check but timing: setup at
SS missed by 40.2 ps, mostly at the RE input ports, and hold by up to
21.0 ps where the partitions' results enter the egress capture registers.
The top of run T16 (release run REL1) met timing at sign-off and failed the
static drop alone. The top of run T18 ends SIGNOFF PASS, in the project's
build and again in run CS1 from a clean checkout (setup +9.4 ps at SS, hold
+5.2 ps at FF).
