Manul-DET verification
======================

Two self-checking testbenches drive the detector at its pins and compare
every result bit for bit with the reference model's vectors. The partition
bench (``mdet_part_tb``) drives one ``mdet_part`` with eight groups of its own
choosing, and the top bench (``mdet_top_tb``) drives ``mdet_top`` with the
whole carrier. Neither bench looks inside the design, so both run unchanged on
the RTL and on the synthesized and routed netlists. The sign-off command
builds each bench with Verilator and runs it once for each run named below.
A run passes when it ends with ``BENCH PASS``.

Bench structure
---------------

Both benches share one layout. The design stands once, as ``dut``. The core
clock takes its period from the ``period_ns`` plusarg (904 ps by default) and
the ring clock runs at 8 ns with an offset, so that its edges never meet the
core clock's. Every input changes on a falling edge and every output is read
on a falling edge. Because all outputs come from flops, a value read there is
the value that the next rising edge sees, and a transfer is recorded when
valid and ready were both high before that edge.

===================  ==========================================================
Part                 Function
===================  ==========================================================
Vector loader        reads the ``.mem`` files of ``tests/cases`` and checks
                     their tags, so that a missing or short file fails the run
Gram and RE drivers  send queued beats, with an optional random gap, and hold
                     each beat until it transfers
Result monitor       drives ``det_ready`` (always high or with random stalls),
                     takes each result and checks that a stalled result stays
                     unchanged
Scoreboard           the expected results in RE transfer order, each marked
                     with its instance
Ready check          times every result against the ready bound of its
                     instance (see Ready bound below)
Ring master          one process that sends a frame of three beats and waits
                     for it, with one frame outstanding
Reset monitor        checks that the ports are quiet while each domain is in
                     reset
Watchdog             ends the run when it exceeds its cycle budget
===================  ==========================================================

The scoreboard finds the expected line of ``det.mem`` (or ``error_det.mem``
or ``weak_det.mem``)
by the RE's tag (slot count, symbol, subcarrier). An instance returns its
results in arrival order, so each result must carry the tag of the oldest
expected result of its instance (``g mod 8`` for group ``g = sc / 72`` at the
top, the only instance at the partition). Unexpected, duplicated and
reordered results are caught that way, and results still expected at the end
are missing. REs that the top must drop are never expected.

Before any traffic a run writes ``lambda`` (from ``lambda.mem``) and sets bit
0 of ``control`` in every node that needs it. The partition bench maps its
local groups 0 to 7 to groups 3, 9, 15, 21, 27, 33, 39 and 45 of the vectors,
which includes the short last group. It sends a marker before the first RE of
every slot count, as the top does. The interface specification says that a
marker's data, group, subcarrier and symbol are ignored, so the bench fills
them at random unless a run names the group.

Every ring access is checked in full. The returned header must carry hop 0,
the same write bit and address, and the expected status. A read must return
the register, and a write must return the data it was given. Register bits
that the interface specification does not define must read as 0 (bits 31:1
of ``control`` and bits 31:24 of ``lambda``).

Resets
~~~~~~

Each ``reset_sync`` is two flops, so a domain's logic is in reset from the
third rising edge after its pin falls until the second rising edge after it
rises. In that window ``gram_ready``, ``re_ready`` and ``det_valid`` (core) or
``ring_out_valid`` (ring) must be low. Transfers at the first two edges after
the pin falls are legal and are taken as lost. Outputs are never judged
before the first reset has acted, because the netlist runs start from random
state.

After a core reset the first Gram beat and the first RE are offered in the
first cycle after the pin rises. They must transfer within 8 cycles of the
pin rising. This allows two cycles for the reset synchronizer, two for the
enable synchronizer (it is reset as well), one for the ready flop, one for the
transfer and two for a registered input stage. A ring frame sent in the first
ring cycle after a ring reset may be lost, as the interface specification
allows during a ring reset. It must then be lost whole, and the master sends
it again.

Runs
----

Partition bench
~~~~~~~~~~~~~~~

================  ==============================================================  ==========================
Run               What it checks                                                  Figure
================  ==============================================================  ==========================
``workload``      eight matrices, then 160 REs back to back with ``det_ready``    ``re_interval_cycles``
                  high, counters                                                  (limit 96)
``latency``       24 isolated REs after a warm-up, with gaps that move each RE    ``latency_cycles``
                  across the engine's product slots                               (limit 180)
``core_reset``    core reset in mid-traffic with slot-2 beats waiting for bank
                  0, ports quiet, first beat and marker within 8 cycles, a ring
                  read right after the reset (status 1 or 2, data 0), slot 2
                  afterwards, counters cleared, ring registers kept
``ring_reset``    ring reset in mid-traffic, a frame lost during it, inputs
                  closed until the enable is written again, accepted REs
                  finish, ring registers cleared, core counters kept, then a
                  ring reset in scan mode whose first frame must be answered
``backpressure``  random gaps on both inputs, 30% ``det_ready`` stalls, slot
                  counts 0, 1, 2, 3, 0 with random sets of groups and the Gram
                  stream queued ahead; each marker waits until the beats of
                  the slot two counts back are taken, to stay in the window
                  at the pins (plusarg ``seed``, seeds 1 and 2 pass)
``ring``          every register, undefined bits, writes to read-only
                  registers (status 1), unknown addresses (status 3), RW1C bit
                  by bit, frames for another hop or no longer requests, core
                  registers during a core reset (status 2, data 0)
``early_re``      for each group an RE of slot 2 transfers 40, 5 or 1 cycles
                  before the sixteenth beat, in the same cycle, or 1, 2, 6 or
                  30 cycles after, while bank 0 still holds slot 0's side words
``slots``         five cases, each started from a reset of both domains with
                  ``lambda`` and the enable written (plusarg ``case`` runs
                  one alone). (a) ``slots``: slot 1 for half the groups
                  written into the free bank, slot 2 held until marker 1
                  releases bank 0 (at most 4 beats may enter the registered
                  input first), slot 0 right after slot 2 in the same bank
                  (marker 0 once slot 2's beats are in),
                  and a marker 1 that names group 0 (ready for slot 1) and
                  reaches an idle engine but must give no result.
                  (b) ``slice_marker``: 66 REs of count 2 fill the RE buffer
                  and one entry of the input slice while their group is
                  corrected, and marker 3 takes the other entry; a count-1
                  matrix sent then belongs to the slot after marker 3, is
                  kept and its RE answered (``matrix_count`` 3, no flag).
                  The count-2 matrix and REs are count 0's vectors sent
                  under count 2. (c) ``left_partial``: beats 0 and 1 of a
                  count-0 matrix, then marker 1 taken at the pins while
                  count-0 REs still wait for their correction; beat 0 of a
                  count-1 matrix ends the partial one without a flag.
                  (d) ``lagging_pins``: 32 REs of group 33 (count 3) wait
                  while it is corrected, and markers 0 and 1 are taken
                  behind them; a count-3 matrix of group 39 sent then
                  belongs to the slot after count 2, waits until marker 0
                  has freed bank 1, and its RE, sent after markers 2 and 3,
                  is answered (``matrix_count`` 2, no flag).
                  (e) ``late_bank``: REs of count 0 wait while markers 1
                  and 2 are taken behind them, a count-3 matrix takes the
                  free bank 1, and beat 0 of a count-1 matrix then arrives
                  late and waits for bank 1, with marker 3 taken behind it;
                  the beat must be dropped once marker 2 is released, never
                  take bank 1 under count 1 (the bits of count 5), and the
                  real count-5 matrix and its REs go in without a flag
                  (``matrix_count`` 3)
``errors``        both error matrices with their flags and results, a skipped
                  beat, a beat of another slot count, a second matrix for a
                  ready group (with other content, so a write would show)
``enable``        inputs refused out of reset until ``control`` is set, the
                  enable cleared inside a matrix and the RE stream, accepted
                  REs finish, the cut matrix completes after the enable
``weak_groups``   the eight weak groups of the vectors on local groups 0 to 7,
                  two REs each: every diagonal is 32 LSB or less, so every
                  ``dinv`` has its top bit (bit 23) set, and every result and
                  SINR field must match; no flag (``matrix_count`` 8)
================  ==============================================================  ==========================

Top bench
~~~~~~~~~

================  ==============================================================  ==========================
Run               What it checks                                                  Figure
================  ==============================================================  ==========================
``workload``      slot 0's 46 matrices at full rate with one RE of every group    ``correction_cycles``,
                  waiting for them, an isolated RE for each instance, all 3,276   ``symbol_cycles`` (limit
                  REs of one symbol on the loaded matrices, then slot 1's         42,535), slot (limit
                  matrices, counters of the top and of every instance             552,960)
``latency``       three isolated REs for each instance after a warm-up, with      ``latency_cycles`` (limit
                  the same gaps for every instance                                188), ``latency_min_cycles``
``partial_band``  slot 0 on groups 0 to 3 only, a full slot 1, an empty slot,
                  then slot counts 3 (groups 0 to 23) and 1 (groups 8 to 23)
                  in bank 1 one after the other
``core_reset``    (a) core reset in mid-slot with slot-2 beats and REs waiting
                  at the pins, then slot 1; (b) slot 1 loaded,
                  core reset, a slot-1 RE dropped once slot-2 beats arrive;
                  (c) a matrix cut in two by a core reset is not counted and
                  its REs are dropped as missing
``drops``         two cases, the second started from a reset of both domains.
                  (a) ``drops``: subcarriers 3,276 and 4,095, an RE whose matrix never came
                  (held until the Gram stream moves on, with a later RE of the
                  same instance held behind it), a matrix for group 46,
                  ``drop_count`` and every error bit, RW1C, and slot-0 REs
                  sent after slot 1, which the top drops as missing as soon
                  as they arrive, then slot 2's matrices into bank 0. Once
                  slot-2 REs have moved the RE stream to count 2, beats 0 to
                  7 of group 12 are abandoned by the full count-2 matrix of
                  group 20 (both instance 4), which must set error bit 2 at
                  the top and at instance 4 alone, and group 20 must be
                  accepted (``matrix_count`` of both) and its REs answered.
                  (b) ``weak_groups``: as the partition's run, weak group
                  ``g`` on instance ``g``, with the top's counters
``ring_reset``    two cases, the second started from a reset of both domains.
                  (a) ``ring_reset``: as at the partition, with slot-1 Gram
                  beats in flight, and REs held in the top drain once the
                  partitions are enabled again while the top stays closed.
                  (b) ``ring_lambda``: a ring reset inside the first of six
                  corrections queued for instance 4, then ``lambda`` and the
                  enables written again, and all six results must be exact
``backpressure``  as at the partition, eight random groups per slot count
``ring``          scratch and an unknown address at all nine nodes (hops 0 to
                  8), status 3 for ``lambda`` at the top and ``0x07`` at the
                  partitions, read-only writes, ``re_count`` of every
                  instance, a frame for hop 9 passing unexecuted,
                  ``re_count`` of every node during a core reset (status 2)
``enable``        as at the partition, with the partitions enabled and the top
                  not
``bursts``        144 REs in a row for instance 1, so that its RE buffer stays
                  full while the write pointer goes round a second time, and
                  the matrices of groups 14 (slot 0) and 22 (slot 1) back to
                  back into instance 6 while it reads bank 0 for group 6,
                  with counters of the top and of both instances
``slot_rules``    six cases, each started from a reset of both domains with
                  ``lambda`` and the enables written (plusarg ``case`` runs
                  one alone). (a) ``marker_keep``: matrices that fill a free
                  bank ahead of any RE (slot 1 after reset, and slot 0 for
                  two groups of instance 3 ahead of marker 3) are kept by
                  the marker in front of them. (b) ``stale_mask``: a slot-0
                  RE whose mask bit is four slots old waits at the top's
                  head and is dropped as missing once count 1 arrives.
                  (c) ``late_matrix``: slot-1 matrices that arrive after
                  marker 2 are dropped without a flag and take no bank, so
                  slot 3's matrices go in at 3 cycles a beat or better while
                  a correction reads the bank. (d) ``waiting_marker``: 67
                  REs of group 36 (count 2) fill instance 4 while the group
                  is corrected, so marker 3 waits in the ingress for it;
                  the count-1 matrix of group 36, two counts ahead of the
                  top's count, must be kept at instance 4 and its REs
                  answered (instance 4 ``matrix_count`` 2, no drop, no
                  flag). The count-2 matrix and REs are count 0's vectors
                  sent under count 2. (e) ``late_cut``: marker 1 leaves the
                  top between beats 1 and 2 of a count-0 matrix for
                  instance 2, whose RE buffer still holds count-0 REs; the
                  top drops beats 2 to 15 as late, and the next beat 0 at
                  instance 2 ends the two beats without a flag at any level.
                  (f) ``cut_waiting``: as (e), but 67 REs of group 2 fill
                  instance 2, so marker 1 still waits in the ingress when beat
                  0 of group 26 (count 1) reaches the top. The top must hold
                  that beat, and the Gram stream behind it, until instance 2
                  has taken the marker. The instance can take it only after
                  its first RE has gone to the engine, so the first result of
                  group 2 must come more than the latency limit after beat 0
                  of group 26, and beat 15 of group 26 no earlier than the
                  latency limit before that result. The two beats end without
                  a flag at any level and every RE is answered (top
                  ``matrix_count`` 3, no drop)
================  ==============================================================  ==========================

Figures
-------

Every figure is counted in core clock cycles between rising edges at the
pins.

``re_interval_cycles``
    The partition workload run records the cycle of every result transfer.
    Results 0 to 15 are left out, because the corrections of the eight groups
    go ahead of RE vectors and every group has been corrected by the time its
    second result has left. The figure is the mean interval over results 16
    to 159, ``(t159 - t16) / 143``, rounded up.

``latency_cycles``
    The cycles from the RE's transfer at the RE port to its result's transfer
    at the result port, with ``det_ready`` high and nothing else in flight.
    The partition bench prints the largest of 24 REs. The top bench takes the
    largest of three REs for each instance and prints the largest and the
    smallest of those eight values (``latency_min_cycles``). Both must be
    equal.

``correction_cycles``
    The top workload run sends slot 0's 46 matrices at full rate with no RE
    traffic, and one RE of every group right behind them. Each instance gets
    its REs last group first, so its RE queue stays put until that group is
    ready. A group counts as ready from the first cycle at which an RE of it,
    offered at the RE port, would come back after the isolated latency alone.
    The waiting RE is taken in the cycle its group becomes ready, so its
    result leaves one isolated latency after that moment, and the run
    measures that latency on every instance right afterwards. The figure is
    the time from the first beat's transfer to the moment at which the
    busiest instance's last group is ready. The other REs of each instance
    must follow its first one at most 168 cycles apart (two RE intervals),
    which shows that no other group of the instance was still being
    corrected.

``symbol_cycles``
    From the first edge at which RE 0 of the symbol is offered to the
    transfer of the last of its 3,276 results. The run sends the symbol
    once every group is corrected and with no Gram traffic.

The specification's slot figure is 13 symbols and one set of corrections,
``13 x symbol_cycles + correction_cycles``, at most 552,960 cycles. The
sign-off forms it from the two figures, and the workload run also fails on
its own when the sum passes the limit.

=========================  ========  =========================================
Figure                     Cycles    Run
=========================  ========  =========================================
``correction_cycles``      12,731    so_top_fn (instance 5, six groups)
``symbol_cycles``          37,794    so_top_fn (limit 42,535)
slot, 13 symbols and one   504,053   so_top_goals, goals check (limit 552,960,
set of corrections                   91% used)
``latency_cycles``         174, 165  so_top_fn and so_part_fn (limits 188 and
                                     180)
``re_interval_cycles``     84        so_part_fn (limit 96)
=========================  ========  =========================================

Ready bound
-----------

The specification bounds how long a matrix takes to become usable. Each
matrix adds at most 2,500 cycles of correction to its instance, counted from
its last beat at the pins, and an instance corrects one group at a time. Both
benches keep, for each instance, a time ``R`` by which every matrix sent to
it so far is surely corrected. For each matrix whose 16 beats transfer in
order, with its last beat at cycle ``t``, ``R`` becomes ``max(R, t) + 2,500``.

The last beat is a sound start even for a matrix whose bank another slot
count still owns. Its first beat then waits in the partition, and the ports
behind it take at most 3 more beats at the partition and 14 at the top
(for pair 3, measured in a scratch run), so the sixteenth beat cannot
pass the pins before the first one is written. At the top a matrix whose
last beat passes while its instance is disabled waits in the ingress spine,
and the bench counts it from the moment its instance is enabled again.

A late group shows at the ports only through an RE that waits for it. Every
result must therefore be offered (``det_valid`` high) within ``L + 84 + 64``
cycles of the latest of three times: its RE's transfer, the previous result
of its instance and the instance's ``R``. ``L`` is the latency limit of the
level, 84 cycles is one RE interval (the longest wait for a take slot once
nothing else is due), and 64 cycles cover queueing in the spines and the RE
head. At the top the deadline also grows by one cycle for every result
transferred and every cycle of ``det_ready`` low since the RE's transfer,
because results of other instances share the egress spine.

An RE sent while an earlier one waits at the top's RE head for its matrix
is timed from the last beat that let such an RE go. The top leaves a result
untimed in the following cases and times the rest.

======================================================  ===========================================
Case                                                    Reason
======================================================  ===========================================
An earlier RE is one that the top drops after a wait    the wait ends at a Gram beat of a later
                                                        slot count, which the bench does not time
An instance held 60 or more REs during the RE's life    a full RE buffer stalls the ingress spine
                                                        for every instance
The RE's instance was disabled during its life          the RE may wait in the ingress spine
======================================================  ===========================================

Each run prints how many results it timed, and a run that loaded matrices
but timed none fails. In the function runs so_part_fn and so_top_fn every
partition run timed all its results. The top timed all results in its
latency, partial_band, backpressure, ring and enable runs, and in the others
left untimed 3,276 of 3,330 (workload, the symbol with full RE buffers), 47
of 104 (core_reset), 10 of 33 (drops), 51 of 102 (ring_reset, both cases),
184 of 901 (slot_rules) and 144 of 174 (bursts), in the bench runs of the
present RTL. The least margin of a timed result was 159 cycles at the top and
163 at the partition. In a scratch run with probes inside the partitions (not
kept), a single matrix took 2,096 cycles at the partition and 2,113 at the
top from its last beat to its group being ready, and no group took more than
2,238 cycles from the start of its correction. A correction about a fifth
slower than now therefore fails the check.

The check was seen to fail in two scratch runs that are not kept. With the
bound lowered to 2,000 cycles in both benches, the partition's workload,
latency and early_re runs and the top's workload run failed. With the RTL
divider held 40 cycles longer in every division (about 960 cycles more for
each group), the unchanged benches failed the partition's workload, latency,
early_re and errors runs and the top's latency and workload runs, for
example::

    ERROR: result slot 0 sym 0 sc 0 offered 396 cycles after its ready bound: instance 0
      had its matrices corrected by cycle 11485 at the latest, and its RE was sent at cycle 8962

Design review findings
----------------------

Each finding of the design review has a run that would fail if the design
still had it.

================================  ============================================
Finding                           Covered by
================================  ============================================
Partial-band slot deadlock        top ``partial_band`` (slot 3 after slot 1 in
                                  bank 1, with groups 0 to 3 only in slot 0),
                                  partition ``slots``
Side words not ready              partition ``early_re``, and the ready check
                                  of every run
SINR formula                      every run, through ``det_sinr`` compared bit
                                  for bit, and the ``errors`` run for the gain
                                  flag
Scan with asynchronous reset      every run: the reset monitor checks that the
                                  ports go quiet and recover on clock edges;
                                  the netlist runs repeat this with random
                                  starts
RE without a matrix               top ``drops`` and ``core_reset`` (b), (c)
Configuration copy lost on core   partition and top ``core_reset`` (ring
reset                             registers read back and traffic exact after
                                  the reset without writing them again)
Four-column read rate             partition ``workload`` and top ``workload``
                                  (bit-exact at full rate, whatever
                                  ``MAC_COLUMNS`` is)
Pin tracks in a flipped copy      top ``latency`` (equal latency for all eight
                                  instances) and top ``workload``
IR share                          not a function check, left to the layout
                                  sign-off
Egress depth                      top ``workload`` and ``backpressure``
                                  (results never lost or reordered within an
                                  instance under stalls)
================================  ============================================

Slot rules
----------

The slot count has two bits, and an instance reads it against markers that
reach it by another path than the Gram beats. Each beat is read against the
markers taken at its instance's pins before it, and the top keeps every
beat inside that window: it holds a beat while its instance lacks a marker
it needs, and it holds a marker while a beat that the marker would leave two
or more counts behind is still on its way. The cases that exercise these
rules are ``waiting_marker``, ``late_cut``, ``cut_waiting``,
``lagging_pins`` and ``overtaken_beat`` at the top, and ``slice_marker``,
``left_partial``, ``lagging_pins`` and ``late_bank`` at the partition. The
rules assume that the Gram stream's counts never fall at the top's pins, as
the masks do too. The top's marker wait was checked against that order by
reasoning only (no deadlock while every instance's REs drain).

Mutation check
--------------

The sign-off's mutation check draws single-bit faults in the RTL (an
inverted or stuck operator, condition, constant or register, or a lost
reset) and runs every run of the bench on each of them. A fault is caught
when a run fails or hangs. Each level draws 30 faults over all modules and
20 more in control logic, and the bars are 85% and 70%. The counts below
are those of the whole sign-off runs S6 (partition) and T14 (top). The
release run REL1 drew the same faults at both levels and left the same
survivors. Run CS1 left the same survivors at the top, and at the partition
the same but one: the fault at line 511 of ``group_correction`` (the case
match of ``column_step == 4'd15`` stuck at 0), which survived in REL1, was
caught.

=========  ===================  ===================
Level      All modules          Control logic
=========  ===================  ===================
Partition  27 of 30             18 of 20
Top        27 of 30             19 of 20
=========  ===================  ===================

The whole sign-off run CS2, on the mended RTL of commit c3b9a3e, drew new
faults: the partition caught 28 of 30 and 17 of 20 (three more proved
equivalent), and the top 26 of 30 and 19 of 20. Its survivors are those of
the table below that CS2 names. Run CS4, on the RTL of commit 0cdd4b8,
caught 28 of 30 and 18 of 20 at the partition (three more proved
equivalent), and its survivors are the partition's rows of the table
below: the loop of ``diag_recip``, ``columns_done``, ``last_pick`` and
``core_lambda_ready``. The top caught 26 of 30 and 19
of 20 (one more proved equivalent), and its survivors were the quotient
mask of ``diag_recip``, the ring reset's ``scan_mode_n`` in ``u_part0``,
``FINAL_SINR_WAIT`` and the bank owner compare of ``series_ctrl``, all
listed here, and a fifth, answered with new stimulus (below). Run CS5, on
the RTL of commit 379fca1, caught 29 of 30 and 17 of 20 at the partition
(four more proved equivalent, one set aside). Its survivors are the loop
of ``diag_recip``, ``last_pick``, ``core_lambda_ready`` and a new draw:
``v_write`` of ``group_correction`` set in place of cleared (line 650),
which no run reaches yet and which is not analysed here. The top caught 27
of 30 and 19 of 20, with four of CS4's survivors (the quotient mask, the
ring reset's ``scan_mode_n``, ``FINAL_SINR_WAIT`` and the owner compare).

Four survivors were answered with new stimulus. At the partition, a marker
with random fields seldom named a group that was ready in its slot count's
bank, so a marker taken as an RE went unseen (``slots`` now names one). At
the top, no run filled an RE buffer across the same entry twice, and no run
sent one instance two matrices of different slot counts back to back
(``bursts`` does both). A fourth, at the top, let an instance take an RE
whose bank another slot count owned. ``drops`` once showed it with slot-0
REs that the top passed on after slot 1's marker, but the top now clears
slot 0's mask when its RE stream leaves that count and drops such REs at
its head, so no run of the present bench reaches the case. It is listed
again until a run that does is found, and the next mutant check reports
whether it survives (it did in CS4). A fifth, at the partition, held the ring
logic in reset for as long as ``scan_mode`` was high (``scan_mode_n`` of the
ring reset's ``reset_sync`` stuck at 1). No run had set ``scan_mode``, and
the partition's ``ring_reset`` run now ends with a ring reset in scan mode,
whose first frame must be answered because the pin then drives the reset
directly. A sixth, in run CS4, marked every partial matrix of ``u_part4`` as
one whose count the RE stream had left (``held_left`` of ``gram_store``
stuck at 1), so that an abandoned matrix set no flag at the instance. No top
run read an instance's errors after an ordinary abandoned matrix, and
``drops`` now ends with one for instance 4, which fails with that fault.

A seventh fault, not among the sign-off's draws, cut the word that loads
the ``dinv`` registers of ``term_accum`` to bits 94 to 0, so that bit 23 of
``dinv`` for layers 3 and 7 read 0. The regular vectors have no diagonal
below 161 LSB, so their largest ``dinv`` is 1,667,300, under 2^21, and the
error matrices set the top bit only for layer 5. The vectors hold eight
weak groups whose diagonals are all 32 LSB or less (document "Test
vectors"). The partition's ``weak_groups`` run and the top's case of that
name (in ``drops``) fail with that fault in a scratch copy of the RTL (20
result errors at each level) and pass without it. At the partition, every
other run passes with the fault.

The other survivors change nothing that the specification defines at the
ports. They stay listed here with the reason.

=========  ==============================  ==============================================
Level      Fault                           Why no run can fail
=========  ==============================  ==============================================
Partition  Loop of ``diag_recip`` ends at  Each division that runs the loop ends one
           ``count == 0``                  cycle later with the same quotient, so a group
                                           becomes ready about 24 cycles later. That is
                                           far inside the ready bound, and the interval
                                           and symbol figures keep their margins.
Partition  ``request_write`` of            The flag is loaded again by every core access
           ``ring_node`` toggled by each   before its request rises, and the core side
           ring register access            reads it only while that request is up.
Partition  ``COLUMN_V`` arm of             The default arm only counts when
           ``columns_done`` in             ``column_issue`` is 3 and ``column_layer`` 7,
           ``group_correction`` falls to   and both are 0 in ``COLUMN_V`` because
           the default arm                 ``COLUMN_IDLE`` clears them.
Partition  ``last_pick`` of                Only the start of the round-robin search
           ``group_correction`` moves in   moves, so pending groups are corrected in
           a release cycle                 another order. The specification does not
                                           define that order.
Partition  ``v_write`` of                  ``v`` takes one word during reset, and every
           ``group_correction`` resets to  column rewrites all 16 words of ``v`` before
           1                               it reads them.
Partition  ``scan_mode_n`` of the ring     The ring reset pin then drives the ring
           reset's ``reset_sync`` stuck    logic directly in function mode. It asserts
           at 0 (drawn at the top, in      and releases a cycle or two earlier than
           ``u_part0``, in CS2)            through the synchronizer, and no run looks
                                           at the ring in those cycles. Listed as a
                                           weakness of the bench.
Partition  ``core_lambda_ready`` of        A correction could then start in the 63
           ``ring_node`` stuck at 1        cycles after a core reset. A matrix needs 32
                                           cycles at least to arrive, and its result
                                           differs only if ``lambda`` was written in the
                                           last cycles of the reset, which no run does.
                                           Listed as a weakness of the bench.
Top        Bit 13 of the quotient mask of  The mask is ``2^W - 1`` with ``W`` = 16, 24 or
           ``diag_recip`` stuck at 1       25, so bit 13 is always set. ``W`` comes only
                                           from the correction, which asks for these
                                           three widths in every state. Proved (see
                                           Proofs of three survivors).
Top        Column take of ``series_ctrl``  Context B runs one vector over three of its
           ignores ``busy[1]``             slots and is freed in cycle 9 of the slot
                                           that takes the next, so ``busy[1]`` is low
                                           at every column take. Proved. Drawn again
                                           in runs T14, REL1 and CS1.
Top        ``FINAL_SINR_WAIT`` arm loads   A division ends only in the three states that
           ``sinr`` of                     wait for it, so the ``dinv`` and ``inv_mu``
           ``group_correction`` in every   divisions may also write ``sinr``. Each
           state                           layer's own SINR division rewrites it before
                                           the SINR word is written. Proved.
Top        ``scan_mode_n`` of              In function mode the ring logic of
           ``u_part0``'s ring reset stuck  ``u_part0`` leaves reset as the pin rises,
           at 0                            two ring cycles early. Frames reach it only
                                           through the top's ring node, which is still
                                           in reset then and passes a frame on three
                                           cycles after it takes the first beat. In
                                           scan mode both forms follow the pin.
=========  ==============================  ==============================================

Proofs of three survivors
~~~~~~~~~~~~~~~~~~~~~~~~~

An equivalence proof of the mask and SINR faults was first tried on the
correction and its divider alone, from reset (mode ``reset``), against the
RTL with the fault written in. Both trials ended without an answer after
15 minutes (no relation between the registers found).

These three faults now have property proofs instead, run with SymbiYosys and
the slang frontend of Yosys on the RTL as it stands. Each proof starts from
reset and closes by k-induction. Its properties are bound from outside the
RTL, by a wrapper module or a ``bind``, and every invariant that the
induction needs is an assertion as well, so it is proved with the rest. A
proof places its fault in a copy of the RTL in its work folder, with a sed
script from ``tests/formal``, and stops with an error unless the script
changed the expected number of lines. The sed scripts are our reading of each
fault from its description, since the files of the mutation check are not
used.

==============  ==================================  =====================  ===========  ========
Fault           Property                            Modules                Depth        Run time
==============  ==================================  =====================  ===========  ========
Mask bit 13     ``divide_width`` is 16, 24 or 25    ``group_correction``   2 (k = 2)    1 s
                in every state, before reset too
Mask bit 13     Same ``done`` and, from the first   two ``diag_recip``,    24 (k = 1)   37 s
                division end on, the same           one with the fault
                ``quotient`` with and without the
                fault. ``width_q`` is 16, 24 or 25
                while a division runs, and mask
                bit 13 is set in the last loop
                cycle.
Column take     ``busy[1]`` is low whenever         ``series_ctrl``,       48 (k = 38)  4 s
                ``take_slot``, ``target`` and       ``cmac_array``,
                ``column_pending`` are high         ``term_accum``
SINR load       Every port the same with and        two                    2 (k = 2)    148 s
                without the fault                   ``group_correction``,
                                                    each with its
                                                    ``diag_recip``
==============  ==================================  =====================  ===========  ========

Depth and ``k`` are in core cycles. The column proof needs the long
induction because the last row of context B's third slot takes 38 cycles
from its launch to the cycle that frees B. The invariants place each
context's progress (``started``) in the slots of the six-slot round, and
with two columns B is freed no later than cycle 9 of slot 2, twelve cycles
before the take. The SINR proof asserts that the two copies agree on every
register but ``sinr``, that the divider runs or has just ended only in
``DIAG_DIVIDE``, ``FINAL_MU_WAIT`` and ``FINAL_SINR_WAIT``, that ``sinr`` of
every layer below ``layer`` agrees in the final states, and that all of
``sinr`` agrees from ``WRITE_INV_MU`` to ``FINISH``.

The inputs are left free, apart from the assumptions below.

==================================  ===============================================
Assumption                          Reason
==================================  ===============================================
Reset in the first cycle            The state before the first reset is
                                    arbitrary, as for the RTL's own checks.
Divider ``width`` is 16, 24 or 25   In ``mdet_part`` the width comes from the
(mask miter only)                   correction alone, and the first mask proof
                                    shows that it asks for no other.
Both SINR copies power up alike     They stand for one chip with and without the
                                    fault, so only the fault may set them apart.
Term vectors of the MAC columns     Cutting the data loop between the term unit
free (column proof only)            and the MAC columns can only add behaviour.
==================================  ===============================================

Each proof has bad cases that must fail on a named assertion, with a
counterexample from reset.

===============  ==============================================  ==========================
Proof            Bad case                                        Outcome
===============  ==============================================  ==========================
Width            The ``inv_mu`` division asks for 12 bits        FAIL, ``width_listed``,
                                                                 step 0, 1 s
Mask miter       Bit 13 of the mask stuck at 0                   FAIL, ``quotient_equal``,
                                                                 step 19, 36 s
Column take      ``busy[1]`` comes out of reset high             FAIL,
                                                                 ``b_free_at_column_take``,
                                                                 step 85, 14 s
SINR miter       The ``DIAG_DIVIDE`` arm's ``layer`` count in    FAIL, ``ports_equal``,
                 every state, which moves the bank address       step 1, 6 s
SINR miter       The fault itself, with ``sinr`` claimed equal   FAIL,
                 in every state                                  ``sinr_every_state``,
                                                                 step 1, 28 s
===============  ==============================================  ==========================

``make prove-mutants`` runs all of these one after another, with two solver
processes at most, and fails unless every proof ends PASS and every bad case
fails as listed. An undecided proof, a time-out (600 s each) or an error is a
failure. The target is not part of CI. The run times above are from one run
of the target on the RTL of commit 2780e20.

The proofs have these limits.

* The clock gate cell is replaced by a model, and the flops behind each gate
  are moved to the core clock with the gate's enable as their clock enable.
  The cell samples its enable while the clock is low, so such a flop takes its
  input at exactly the edges where the enable was high. In the column proof
  the gated flops of the term unit hold data only and are removed with it.
* The column proof holds for ``MAC_COLUMNS`` = 2 only, the value that was
  signed off. It stops with an error for any other value, because the cycle
  that frees a context depends on the column count.
* The column proof leaves out the t0 assertion of ``mac_column``, which would
  need invariants of the t0 unit that were not written. The bench still
  checks it. The take assertion of ``series_ctrl`` stays in and is proved.
* The SINR proof runs with z3. With yices its base case did not get past the
  second cycle in 10 minutes, held up by the multipliers of the two copies.

Notes and limits
----------------

The run budgets are set so that all runs of one bench take less than 40
seconds together. On the RTL the sign-off measured 3.6 seconds for the
partition runs (so_part_fn) and 24.1 seconds for the top runs (so_top_fn).
The workload runs are therefore shorter than a slot: the partition sends 160
REs and the top one set of corrections and one symbol. For the same reason
the top's ring run reaches every register kind through some nodes rather than
every register through every node, because a frame through nine nodes costs a
few hundred core cycles.

A Gram beat for a bank owned by another slot count may be taken by the
registered input of the partition before ``gram_ready`` falls. The partition
bench allows 4 such beats and fails on the fifth.

The benches check the specification's latency, rate, symbol and slot limits
and the ready bound themselves, as well as printing the figures. A run that
exceeds a limit fails.

The partition bench does not check ``scan_out``, which the RTL ties to 0 and
the flow stitches later. Scan mode is set only in the partition's
``ring_reset`` run, for the reset bypass, and scan shifting is not exercised.

The RTL assertions inside the partition (beat holding, correction write
flag, t0 order, column take) start at the first reset. The top's gate-level
runs start every register at random, and the partition's RTL stands for
each instance there, so a check at time 0 failed before any reset had been
applied (first whole top run, run T3).
