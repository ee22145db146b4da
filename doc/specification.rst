Manul-DET specification
=======================

Manul-DET detects eight uplink layers received on 64 antennas. For each
resource element (RE) it applies an MMSE-IRC filter whose inverse is a
four-term Neumann series, removes the bias of each layer and reports the
per-layer SINR of the RE's group. It serves one 100 MHz carrier at 30 kHz
subcarrier spacing (3,276 subcarriers, 46 groups of six PRBs, the last one of
three) with 13 data symbols per 0.5 ms slot.

One partition, ``mdet_part``, does all the arithmetic. It is hardened once and
placed eight times (``u_part0`` to ``u_part7``) under the top, ``mdet_top``,
which deals the groups to the instances and merges their results. Each
instance holds two 256x128 Gram banks and one 64x256 RE buffer, so the chip
has 24 SRAMs. The ports and registers are specified in the Manul-DET
interface specification, and the review of this plan in the design review
record.

Arithmetic
----------

The upstream estimator delivers one whitened, regularized 8x8 Gram matrix
``A = c (H^H H + lambda0 I)`` per group and slot, and the front end delivers
one matched-filter vector ``y = c H^H r`` per RE. The estimator chooses one
scale ``c`` for the whole carrier. After whitening the noise variance is
``lambda0 = 1``, so the regularization as seen by the detector is
``lambda = c``, which software writes into the ``lambda`` register of every
partition before it enables the detector. ``c`` is typically ``2 / (64 (1 +
SNR))`` or less, so that the largest diagonal stays below 2, and ``lambda``
has 23 fraction bits to keep its own error under 0.1% at 20 dB per antenna.

With ``D`` the diagonal of ``A`` and ``E = A - D``, the detector computes

* ``t0 = Dinv y`` and ``t(n+1) = -Dinv E t(n)`` for ``n = 0, 1, 2``,
* ``xhat = t0 + t1 + t2 + t3 = W y``, where ``W`` is the truncated inverse,
* ``x(j) = xhat(j) / mu(j)`` with the exact gain ``mu(j)`` of layer ``j``.

For the gain and SINR the partition runs sixteen correction vectors per group
through the same series: the Gram columns ``a(k)`` and the unit
vectors ``e(k)``. With ``B = W (A - lambda I)``, column ``k`` of ``B`` is
``W a(k) - lambda W e(k)``. Then

* ``mu(j) = B(j,j)``,
* ``I(j)`` is the sum over ``k != j`` of ``|B(j,k)|^2``,
* ``N(j) = lambda Re sum_k B(j,k) conj(W(j,k))``,
* ``SINR(j) = mu(j)^2 / (I(j) + N(j))``.

``N`` uses ``W(j,k)`` from the result for ``e(k)`` in place of ``W(k,j)``
from the result for ``e(j)``. Both are equal because every term of the series
is Hermitian, and the chosen form lets each column of ``B`` be folded into
the sums as soon as it leaves the engine. The shortcut
``SINR = mu / (1 - mu)`` holds only for the exact inverse and is not used.

Number formats
~~~~~~~~~~~~~~

Every complex word is 16 + 16 bits, real half in the low 16 bits and
imaginary half in the high 16 bits. ``Qm.f`` is a two's complement number
with ``f`` fraction bits, ``UQm.f`` an unsigned one.

==================  =====================  ===================================
Quantity            Format                 Note
==================  =====================  ===================================
Gram element        Q1.14 complex          diagonal real part in (0, 2)
RE vector ``y``     Q2.13 complex
Terms ``t(n)``      Q2.13 complex          saturated
``xhat``            Q4.13 complex, 18 bit  sum of four terms, never saturates
Output ``x``        Q2.13 complex          saturated
``dinv``            UQ10.14, 24 bit        ``1 / a(jj)``
``lambda``          UQ1.23, 24 bit         ring register
``inv_mu``          UQ2.14                 ``1 / mu``
SINR field          12-bit float           see below
==================  =====================  ===================================

Bit-true definition
~~~~~~~~~~~~~~~~~~~

All operations are on integers. ``rnd(v, s)`` is ``(v + 2^(s-1)) >> s`` with
an arithmetic shift (round half up), ``satN(v)`` clamps to the N-bit two's
complement range, and ``//`` is integer division rounded down. Complex
products expand as ``(ar + j ai)(br + j bi) = (ar br - ai bi) + j (ar bi +
ai br)`` with exact integer sums. A real factor scales the real and
imaginary halves alike.

Side values of a group, from the diagonal real parts ``a(jj)``:

* ``dinv(j) = min(2^28 // a(jj), 2^24 - 1)`` if ``a(jj) > 0``, else
  ``2^24 - 1`` and the non-positive-diagonal flag is set.
* ``shift = max(0, bitlength(max_j dinv(j)) - 15)``, so that
  ``dinv(j) 2^-shift`` stays below 2 for every layer.

One scale ``c`` serves groups whose SNRs differ by 20 dB or more, so a weak
group's diagonal can be 50 times smaller than the strongest group's. The
24-bit ``dinv`` covers diagonals down to 16 LSB (1/1024), and ``shift``
shrinks the unit vectors of such a group so that ``W e(k)``, which is about
``dinv``, stays inside Q2.13.

Series, for an input vector ``v`` (an RE's ``y`` or a correction vector):

* ``t0(j) = sat16(rnd(dinv(j) * v(j), 14))``
* ``s(j) = sum over k != j of A(j,k) * t(k)``, exact
* ``q(j) = sat20(rnd(s(j), 14))``
* ``t'(j) = sat16(rnd(-(dinv(j) * q(j)), 14))``
* ``xhat(j) = t0(j) + t1(j) + t2(j) + t3(j)``, 18 bits

Correction vectors of a group, for ``k = 0 .. 7``, built from row ``k`` of
the stored matrix alone (the estimator sends a Hermitian ``A``; the imaginary
part of the diagonal is ignored):

* ``a(k)(j) = (rnd(Re A(k,k), 1), 0)`` for ``j = k``, else
  ``(rnd(Re A(k,j), 1), rnd(-Im A(k,j), 1))``
* ``e(k)(j) = (8192 >> shift, 0)`` for ``j = k``, else ``(0, 0)``

With ``u = xhat`` of ``a(k)`` and ``w = xhat`` of ``e(k)``, and ``lambda``
the core's copy (section Settings and the enable), sampled when the group's
correction starts:

* ``v(j) = sat16(rnd(lambda * w(j), 23 - shift))``
* ``B(j,k) = sat16(u(j) - v(j))``
* ``mu(k) = Re B(k,k)``
* ``I(j) += Re B(j,k)^2 + Im B(j,k)^2`` for ``j != k`` (unsigned, 36 bits)
* ``N(j) += Re B(j,k) Re v(j) + Im B(j,k) Im v(j)`` (signed, 37 bits)

After the eighth pair, for each layer ``j``:

* ``inv_mu(j) = min(2^27 // mu(j), 65535)`` if ``mu(j) > 0``, else
  ``65535``; the gain flag is set when ``mu(j) <= 0`` or ``mu(j) >= 8192``.
* ``den = I(j) + max(N(j), 0)``, and ``den = 1`` where that is 0.
* ``p = mu(j)^2`` if ``mu(j) > 0``, else 0.
* ``qs = min((p << 12) // den, 2^25 - 1)``.
* SINR field: with ``L`` the position of the leading one of ``qs``
  (``qs >= 1``), ``E = L - 8``. The field is 0 when ``qs = 0`` or ``E < 0``,
  ``0xFFF`` when ``E > 15``, and otherwise ``E << 8 | ((qs >> (L - 8)) &
  0xFF)``. It reads as ``(1 + M / 256) 2^(E - 4)``, from 0.0625
  (-12 dB) to 4,088 (36.1 dB).

Output of an RE:

* ``x(j) = sat16(rnd(xhat(j) * inv_mu(j), 14))``

The reference model (``model/mdet_model.py``) implements exactly this, and
its floating-point reference computes the exact MMSE solution.

Schedule and rates
------------------

The multiply-accumulate array has ``MAC_COLUMNS`` columns (``C``). Each
column is a complex MAC that takes one Gram row and streams it against the
current term vector, one term per cycle. Column ``c`` serves rows ``c``,
``c + C`` and so on, and each row takes seven cycles because ``E`` has a zero
diagonal. A vector needs 48 row reads and four side-word reads (two for
``dinv``, one each for ``inv_mu`` and SINR) from the single-port bank over its
three slots. A product slot lasts ``L`` cycles, the longer of ``7 ceil(8 /
C)`` and the 16 row reads plus two side-word reads:

=====  ============  ========  ==============  ===================
``C``  ``L`` cycles  reads     cycles/vector   RE rate, 1.10592 GHz
=====  ============  ========  ==============  ===================
2      28            18 of 28  84              13.2 M/s
3      21            18 of 21  63              17.6 M/s
4      18            18 of 18  54              20.5 M/s
=====  ============  ========  ==============  ===================

Each product needs the whole previous term, so the engine interleaves two
vectors, A and B, in alternate slots (A1 B1 A2 B2 A3 B3). The loop from the
Gram read to the fed-back term must close within the other vector's slot, and
a pair of vectors takes ``6 L`` cycles. Correction vectors run in pairs
``a(k)`` (slot A) with ``e(k)`` (slot B).

The partition has two columns (``MAC_COLUMNS`` in ``mdet_pkg``, chosen as
described in Cell count). Each column then serves four rows
(``ROWS_PER_COLUMN``), a product slot is 28 cycles (``SLOT_CYCLES``), and a
new vector can start every 84 cycles. The partition bench measures an RE
interval of 84 cycles (bench run at two columns).

The requirements ask for one RE per 96 cycles per instance, enough for 13
data symbols per slot. This is a budget for the whole slot, which lasts
552,960 cycles (0.5 ms). The busiest instance holds six groups, receives 432
REs per symbol and runs 16 correction vectors for each of its groups once a
slot, so at two columns it needs

    13 x 432 x 84 + 6 x 16 x 84 = 471,744 + 8,064 = 479,808 cycles

a slot, 87% of it. At 96 cycles per vector the same work would take 548,352
cycles (99%).

The top's limits check this budget with two figures of the top bench:

=============================  =============================================
Figure                         Measured
=============================  =============================================
``bench_symbol_cycles``        one full data symbol of all 46 groups, on
                               loaded matrices and with no Gram traffic
``bench_correction_cycles``    from the first Gram beat of one slot's 46
                               matrices, sent at full rate with no RE
                               traffic, until the last group of the busiest
                               instance is ready
=============================  =============================================

``bench_symbol_cycles`` must be at most 42,535, a thirteenth of the slot, and
``slot_cycles = 13 x bench_symbol_cycles + bench_correction_cycles`` at most
552,960. The top bench measures 37,794 cycles for a symbol and 12,731 for
the corrections (on instance 5), so a slot takes 504,053 cycles (bench runs
at two columns, the whole sign-off run T14 and the release run REL1).

Latency
-------

The latency of an isolated RE, from the cycle in which ``re_valid`` and
``re_ready`` are high at the partition's pins to the cycle in which
``det_valid`` is high there, is given by the RTL and measured by the
partition bench (``FIGURE latency_cycles``). The limit is 180 cycles at the
partition and 188 at the top. The top adds nine cycles for every instance,
and ten for the first RE of a new slot count, so the top's limit holds while
the partition stays at or below 178 cycles.

At two columns the partition bench measures 165 cycles and the top bench
174 for each of the eight instances (bench runs at two columns). The
breakdown by pipeline stage is in
the partition design document, section Pipeline and latency, and the top's
share is in the top design document, section Latency.

Flow control
------------

Both input streams carry a 2-bit slot count whose low bit selects the bank.
The count advances once per slot that carries data, and neither stream's
count goes back. The RE stream's count
at a level's pins is that of its last marker: at the top, the last count
for which its ingress has sent a marker (below), and at a partition, the
last marker taken at its own pins. The two bits tell apart four slots: the
one before the RE stream's count at the pins, that count and the two after
it, so the Gram stream may run up to two counts ahead of the REs at the
pins, and at most one count behind them. A Gram beat is read against the
markers transferred at the pins before it, so a marker must not pass a beat
that it would leave two or more counts behind. An instance's current count
is that of the last marker that it has released (below), and may lag the
count at its pins while markers wait in its RE input.

* Reset leaves both banks free. A Gram beat for slot count ``s`` goes to bank
  ``s & 1``. It is written when the bank is free (the bank is then owned by
  ``s``) or already owned by ``s``; otherwise it waits (``gram_ready`` low).
* An instance keeps the count at its pins and its current count as sums of
  the markers' spans, and each beat takes along the count at the pins from
  its transfer, which gives the beat's slot exactly. A beat four or more
  counts past the current count waits (``gram_ready`` low) until releases
  bring it within three, since its two bits would name the slot four counts
  earlier, which may still own a bank. Every bank owner therefore lies
  within three counts past the current count, and two bits tell the owners
  apart. For example, an instance whose current count is 3 and which has
  taken markers 0 and 1 holds a beat of count 3 taken after them (the slot
  after count 2) until it has released marker 0. A beat taken before the
  first marker since reset is read against the current count.
* A Gram beat whose count is the one just before the RE stream's count at
  the pins belongs to a slot that has ended, since no RE of that slot can
  follow its marker. It is dropped, is not counted and sets no flag, and
  never takes a bank. The top drops it at its ingress against the count of
  the last marker it sent. An instance drops a beat whose slot lies before
  its current count, because it releases a count only after its REs of that
  count have left the engine. A beat of the count just before the pins'
  count, taken while a marker waits in the input slice or RE buffer, belongs
  to the current slot or a later one and is written as usual.
* The top keeps the window at each instance's pins. A Gram beat waits at the
  top's ingress (``gram_ready`` low behind it) while its instance has not
  taken every marker that the top has sent, and the beat's count is more
  than two counts ahead of the last marker the instance has taken, or a
  late beat has cut a matrix of that instance (below). With two or more
  markers on their way to the instance, or none taken since reset, every
  beat for it waits. The top sees only the markers on their way, and the
  instance counts those that it has taken and not yet released (above).
* A marker waits at the top's RE head while a Gram beat of a count that the
  marker would leave two or more counts behind stands between the Gram
  check and the instances' pins, or at the check. Markers and Gram beats
  take separate stages to an instance, and a marker would otherwise pass
  such a beat on its way.
* A matrix is accepted when beats 0 to 15 of one group and slot count arrive
  in order, with no other beat between them. A beat 0 always starts a new
  matrix. Any other beat that breaks the order sets the beat-order flag and
  is dropped. A partial matrix that is broken off, by a wrong beat or by a
  new beat 0, is discarded and sets the flag, unless the RE stream at the
  pins has left its count: such a matrix can never be completed, so a new
  beat 0 ends it without a flag. This is how a matrix ends whose last beats
  the top has dropped as late, since the top holds the instance's next beat
  until the instance has taken the marker. A matrix for a group that is
  already ready in its bank is discarded with the same flag.
* An accepted matrix queues its group for correction. The group becomes
  ready when its side words (``dinv``, ``inv_mu`` and SINR) are written.
* REs enter the RE buffer while it has room. The engine takes the RE at the
  head of the buffer when its group is ready in bank ``re_slot & 1`` owned by
  ``re_slot``, and when the output buffer has a place for its result.
  Correction vectors go ahead of RE vectors. The series loop itself never
  stalls.
* When the top's ingress sees the RE slot count change (and for the first RE
  after reset) it sends a marker beat (``re_mark``) with the new count to all
  eight instances ahead of the first RE of the new slot. A marker enters the
  RE buffer like an RE. When it reaches the head and every earlier RE has left
  the engine, the instance releases the banks owned by the counts that the RE
  stream has left, from the current count up to the marker's, the marker's
  excluded (after reset, only the count just before the marker's), and clears
  their group flags. A bank that holds the marker's count or a later one is
  kept, and the marker's count becomes the current count. A correction
  already running on a bank to be freed finishes before the release. The
  release drops the corrections still queued in each bank that it frees, and
  their matrices, although counted in ``matrix_count``, set no error flag. It
  also ends a partial matrix in a freed bank, without a flag.
* The top keeps, for each slot count, a mask of the groups whose matrices it
  has passed on in full (beats 0 to 15 in order since reset). When it sends a
  marker it clears the masks of the counts that its RE stream leaves, by the
  same rule as the release, so that a mask holds only the current slot of its
  count. The Gram stream moves to a count with the first beat of that count
  that passes the top's checks (a dropped beat moves nothing), and that beat
  also clears the count's mask. The RE at the
  head of its ingress waits there until its group's bit is set. It is dropped,
  counted and flagged when its subcarrier is 3,276 or more, or when its bit is
  clear and the Gram stream has moved to a later slot count (one or two
  counts ahead, modulo 4).

Matrix to ready group
---------------------

An instance corrects one group at a time and starts the next pending group
within two cycles. Each accepted matrix adds at most 2,500 cycles of
correction, counted from the transfer of its beat 15 at the pins of the
level, or from the release of its bank if the bank was then owned by
another slot count (or from the moment its instance is enabled again, if it
was disabled then). Over an instance's matrices in order, with t the time
from which each is counted, R = max(R, t) + 2,500, and every group is ready
by the R that counts all of its instance's matrices accepted until then.
A single matrix is therefore ready within 2,500 cycles, and n matrices
sent back to back within n x 2,500 cycles of the first one's last beat.

The figure follows from the correction at two columns. With no RE traffic a
group takes 2,092 cycles: 2 to pick it, 224 for the eight diagonal
reciprocals, 2 for the ``dinv`` writes, 1,453 for the 16 vectors and the
pipeline behind the last one, 408 for the eight SINR divisions and 3 for
the final writes. RE traffic adds up to 167 cycles while the first vector
waits for its take slot and 72 for 12 bank accesses behind the engine's
reads, and the path from the pins up to 10 cycles at the partition and 50
at the top, 2,381 at most. Both benches assert the bound on every result
whose RE waited for its group.

Settings and the enable
-----------------------

The ring registers are in the ``ring_clk`` domain. The core reads the enable
as a level through ``sync_2ff``. It keeps its own copy of ``lambda``, which
the corrections use. A write of ``lambda`` sets the ring register and, while
the core is out of reset, the core's copy as one word, through the handshake
that serves the core registers (the frame is held until the core answers).
A ring reset therefore leaves the copy alone. During a core reset, and for 63
cycles after it, the copy follows the ring register through ``sync_2ff``,
because the ring side sees the end of a core reset up to three ring cycles
late and meanwhile writes only the ring register. No correction starts
within those 63 cycles, so that the copy is settled first.

A low enable closes only the Gram and RE inputs of its level (``gram_ready``
and ``re_ready`` low), and all accepted work finishes normally. The detector
comes out of reset disabled, so that ``lambda`` is written before the first
matrix. The correction samples the copy of ``lambda`` when it starts a group,
so a new value applies to the groups started after the write.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous at the pins, active low, and
each must stay low for at least three cycles of its running clock. Each
``reset_sync`` is two plain flops, so the reset both asserts and releases on a
clock edge, and every other flop resets synchronously from its output. No port
accepts a transfer while the logic behind it is in reset, and no output
changes except on a clock edge. In ``scan_mode`` the synchronizers are
bypassed and the pin drives the reset directly. The bypass select is one
OA22 library cell that synthesis keeps whole, so that case analysis on
``scan_mode`` removes the arc from the reset pin in function mode.

A reset of one domain alone clears only that domain. A core reset clears the
banks, the RE buffer, the engine, the output buffer, the counters and the
error flags, and the top's spines, masks and slot counts; the ring registers
keep their values, and the core's copy of ``lambda`` is taken from the ring
register again. A ring reset clears the ring registers (the enable falls, so
the inputs close, and ``lambda`` reads 0) and leaves the core's work, its
counters and its copy of ``lambda`` alone, so the queued corrections run with
the value that was written before the reset.

Targets
-------

==================================  ==============================  =============================
Target                              Value                           Measured by
==================================  ==============================  =============================
Core clock                          904 ps, setup at SS, hold at    sign-off ``slack``
                                    SS and FF, 5% OCV
Ring clock, shift clock             8 ns, 10 ns, asynchronous       sign-off ``slack``, ``crossings``
Top port budgets                    RE 407 ps, Gram 452 ps,         sign-off ``sdc``
                                    results 362 ps, ring 4 ns
RE interval, partition              at most 96 cycles               partition bench, ``workload``
Symbol time, top                    at most 42,535 cycles           top bench, ``workload``
Slot time, top                      13 symbols and one slot's       top bench, symbol and
                                    corrections in at most          correction figures
                                    552,960 cycles
Latency, partition and top          at most 180 and 188 cycles,     benches, ``latency``
                                    equal for every instance
SLVT cells                          at most 25% at each level       ``make check-vt-part``,
                                                                    ``check-vt-top``
Partition outline                   about 1.5:1, 53% utilization    floorplan check
Static IR drop                      0.75% partition, 2.25% top      sign-off ``ir``
==================================  ==============================  =============================

Clocks and modes
----------------

=============  ==========  ============================================
Clock          Period      Registers
=============  ==========  ============================================
``clk``        904 ps      everything but the ring registers
``ring_clk``   8 ns        ring registers and the ring side of each node
=============  ==========  ============================================

The two clocks are asynchronous. Uncertainty is 27 ps for setup and 8 ps for
hold on every clock. Setup is timed at SS (0.63 V, 100 C) and hold at SS and
FF, with 5% derate on cells and nets and 10% on the SRAMs, which have a
typical view only. Timing figures that depend on the SRAMs are therefore
estimates.

The detector has two modes. In ``func`` the scan controls are 0. In
``shift`` the chip's test clock controller drives the 100 MHz shift clock
onto ``clk`` and ``ring_clk``, and ``scan_en`` is 1, so the detector has no
clock multiplexer of its own. Nine scan chains per level are stitched by the
flow: chains 0 to 7 on ``clk`` and chain 8 on ``ring_clk``. At the top, chain
``k`` runs through ``u_part0`` to ``u_part7`` and then through the top's own
registers.

Signals cross between the clocks only inside the ring nodes:

* the enable, a static setting read as a level, through ``sync_2ff``,
* ``lambda``, written into the core's copy as one word through the handshake
  of the core register accesses, and following the ring register through
  ``sync_2ff`` only during a core reset and for 63 cycles after it, while no
  correction starts (section Settings and the enable),
* the request and acknowledge of a core register access, through
  ``sync_2ff``, with the address, write data and read data held stable
  while they qualify it,
* the core's reset state, through ``sync_2ff``, to answer accesses during a
  core reset.

Cell count
----------

The first synthesis of the full partition (commit 119e13f, slow corner,
before scan) gave these sizes for each column count:

=====  ======  =========  ==============  =====================
``C``  Cells   Registers  Cell area um2   RE interval, latency
=====  ======  =========  ==============  =====================
2      46,462  10,159     6,854           84, 161 cycles
3      52,310  10,849     7,649           63, 126 cycles
4      59,411  11,911     8,590           54, 112 cycles
=====  ======  =========  ==============  =====================

The requirements plan two columns and estimate about 26,000 cells for the
partition and 14,000 for the top. Two columns are both the planned count and
the nearest to that estimate. The partition nevertheless had three columns
until commit 40b2ce6, because the top's symbol limit was then measured
on a symbol during which the next slot's corrections ran. That charged the
corrections to every one of the 13 symbols, and two columns missed it: the
top bench measured such a symbol at 52,931 cycles against 42,535 (bench run
at two columns). The limit is now the budget per slot given in Schedule and
rates, of which the schedule of two columns takes 87%, so we use two.

The synthesis at two columns (slow corner, before scan) gives the planned
size:

=========  ======  =========  ==========  ============  ==============
Level      Cells   Registers  Area um2    Requirements  Limits
=========  ======  =========  ==========  ============  ==============
Partition  49,767  11,652     11,747.7    about 26,000  52,000
Top        37,512  12,090     6,010.7     about 14,000  28,000
=========  ======  =========  ==========  ============  ==============

The partition's area includes its three SRAMs. Its standard cells take
7,478.4 um2. The top counts each of its eight partitions as one cell.

The limits' cell figures are ceilings at twice the requirements' estimates,
and synthesis must stay within 1.5 times these figures, which is 78,000
cells for the partition and 42,000 for the top. Both levels are within that.
The partition is also below its own figure, while the top is 34% above its
own. Against the estimates themselves the partition is 1.9 times as large
and the top 2.7 times.

Most of the difference is registers: in the partition the 64-entry tag FIFO,
the term and ``xhat`` registers of both contexts, the correction's
accumulators, the two-entry input slices and the output buffer, and at the
top the pin and capture registers of the two spines. The tables below break
the netlists down by RTL instance. They are generated by
``scripts/unit_cells.py`` from the netlists of the synthesis at two columns,
for example::

    python3 scripts/unit_cells.py --top mdet_part \
        --results build/synth/mdet_part/results.txt build/synth/mdet_part/mdet_part.v

Registers, clock gates, macros, the reset bypass cells and the top's
partition instances keep their RTL instance name in the netlist and are
counted under its first part. Synthesis numbers every other cell, so the
script counts such a cell with the unit whose named cells it drives,
directly or through other numbered cells. A cell that drives named cells of
several units is counted as shared. The script fails if its totals differ
from the synthesis results.

.. begin generated by scripts/unit_cells.py

Partition:

=========================  ======  =========
Unit                        Cells  Registers
=========================  ======  =========
``u_term_accum``           11,854      2,427
``u_group_correction``     11,786      2,689
``u_cmac_array``           10,370      1,650
``u_det_output``            5,838      1,611
``u_re_buffer``             3,404      1,708
``u_re_port``               1,618        559
``u_ring_node``             1,109        306
``u_gram_store``              952        191
``u_gram_port``               828        277
``u_diag_recip``              741        140
``u_series_ctrl``             261         90
``u_core_reset``                5          2
``u_ring_reset``                5          2
shared by several units       784          0
driving output ports only     212          0
Total                      49,767     11,652
=========================  ======  =========

Top:

=============================================  ======  =========
Unit                                            Cells  Registers
=============================================  ======  =========
``u_egress_spine``                             18,246      5,960
``u_ingress_spine``                            16,162      5,858
``u_ring_node``                                 1,011        268
``mdet_part`` instances and their input cells     153          0
``u_core_reset_sync``                               5          2
``u_ring_reset_sync``                               5          2
shared by several units                         1,560          0
driving output ports only                         370          0
Total                                          37,512     12,090
=============================================  ======  =========

.. end generated by scripts/unit_cells.py

The term accumulator and the correction are the largest units of the
partition, with their multipliers and the registers of both contexts, and
the two-column MAC array comes third. At the top the two spines hold 34,408
of the cells and 11,818 of the registers.

Floorplan
---------

Partition
~~~~~~~~~

The outline is derived from the synthesized area by the floorplan stage,
which writes the derivation to its outline report. For the frozen RTL (see
RTL freeze below), on the netlist of the synthesis at two columns, it
reads:

=====================================  ==============
Item                                   Value
=====================================  ==============
Standard cells after synthesis         7,478 um2
Scan flops (11,648), added area        849 um2
Macros (two banks, one RE buffer)      4,365 um2
Total                                  12,693 um2
Core at 53% utilization                23,948 um2
Height for a ratio of 1.5              126.354 um
Height on the 1.08 + 2.16k grid        126.360 um (468 rows)
Width, a multiple of 0.432 um          189.648 um
=====================================  ==============

The die is 189.648 x 126.360 um (23,964 um2, ratio 1.50:1, 52.97% at the
floorplan). The floorplan lays rows over the whole die and then removes the
two outermost rows at the south and north edges, so the core, which the
remaining rows span, is 189.648 x 125.280 um (23,759 um2 in run CS1).

The height rule comes from the flipped copies at the top. A height of an
even number of 0.27 um rows that is also 24 nm more than a multiple of the
48 nm M4 pitch keeps every west and east M4 pin on the top's tracks in both
orientations, so heights are 1.08 + 2.16k um and instances sit on a
2.16 um grid.

The two banks stand west of centre. Bank 0 is mirrored so that its pins face
east and bank 1 keeps its pins on the west, and a 12 um channel between the
pin edges holds the bank multiplexers. The RE buffer is mirrored and stands
against the north edge east of bank 1, with the tag FIFO and the input
control south of it. The MAC columns, term accumulator, correction and
output fill the east half, and the output registers line the east edge.
Data inputs are on the west edge and outputs on the east edge, both on M4.
The ring and scan inputs are on the south edge and their outputs on the north
edge, on M5. The clocks, resets and test controls enter at the west edge's
midpoint. The grid has M1 and M2 rails and M5 and M6 straps, and the M6
straps are the partition's power pins. Signals route on M2 to M6. The two
outermost rows at the south and north edges stay empty and no M6 strap runs
within 5.4 um of those edges, so that no supply metal reaches past the die
or over the ring and scan pins.

RTL freeze
~~~~~~~~~~

The partition's RTL is frozen at commit 40b2ce6, with two MAC columns
and the reset bypass as a cell of its own (see Resets). The synthesis at two
columns maps it to 49,767 cells, and the outline above is fixed with it: die
189.648 x 126.360 um (23,964 um2). The whole sign-off runs S5 and
S6 judge this netlist, and S6 ends SIGNOFF PASS. The top of run T11 places
it eight times. A later change to the partition's RTL needs a
fault that a bench or a sign-off check shows, and is made as an ECO where
the netlist allows it.

The partition was first frozen at commit b149689, with three columns and an
outline of 196.128 x 130.680 um (25,630 um2), which the whole sign-off runs
S3 and S4 judged (55,795 cells). Both changes since then answer faults
described in the design review record, section Changes after the freeze:
the column count, and the reset bypass that flat timing run F3 found.

The top's RTL is frozen at commit b3c20be, the last change that its
layout called for: the partitions' valid and ready pins are driven by flops
of their own, which took the worst of those paths at SS from -91.3 ps
(run T6) to -32.3 ps (run T7). Its netlist then had 37,439 cells, of which
12,090 were registers. ``reset_sync`` is shared by both levels, so the reset
bypass change of commit 40b2ce6 also changes the top's two reset
synchronizers after its freeze. The top's own RTL is otherwise unchanged,
and the synthesis at two columns maps it to 37,512 cells, 12,090 of them
registers. The same rule as for the partition holds for later changes.

Top
~~~

The eight instances stand in one column, ``u_part0`` at the south, with
``u_part1``, 3, 5 and 7 flipped north-south and plain channels of 5.40 um.
The ingress spine's cells lie in a band west of the column and the egress
spine's in a band east of it. Each band is as wide as its edge pins need
(418 Gram and RE ports and 372 result ports at 24.3 pins per um on M3 and
M5), 19.44 um. With the partition of run P2 the die is 238.0 x 1,105.9 um,
and the top's 4,333 um2 of cells fill about 11% of the band rows. The
outline of commit 40b2ce6 makes each instance 6.48 um narrower and
4.32 um shorter than the outline of the first freeze, and the top's die for
it is the one of run T8. The RE and
Gram ports enter at the south end of the west band and the results leave at
the north end of the east band. The clocks, resets and test controls enter
at the middle of the west edge, which halves the longest run to the end
instances.

Signals route on M2 to M7. The top's M7 straps cross the partitions' M6
straps, and an M8 and M9 mesh feeds them from source points under a 40 um
bump grid. The IR-drop limit is shared out as 0.75% in the partition and
2.25% at the top, with 6 mW per 256x128 bank and 5 mW per RE buffer.
