Manul-DET partition design
==========================

The partition ``mdet_part`` holds one detector instance. Gram beats fill one
of two banks, the correction turns each accepted matrix into its side words
(``dinv``, ``inv_mu`` and SINR), and REs pass from the RE buffer through the
series engine and the unbias stage to the output buffer. Every unit runs on
``clk`` except the ring side of the ring node. The arithmetic is the bit-true
definition of the Manul-DET specification (section Arithmetic), and the
ports are those of the Manul-DET interface specification.

Units
-----

=====================  ========================================================
Module                 Function
=====================  ========================================================
``mdet_part``          ports, reset synchronizers, input port slices, ring node
``mdet_pkg``           ``MAC_COLUMNS`` and the sizes derived from it
``gram_store``         two 256x128 banks, beat holding register, owners,
                       slot counts at the pins and current (sums of the
                       markers' spans), late-beat drop, group flags,
                       matrix order, port arbitration
``re_buffer``          64-entry RE FIFO (y in the 64x256 macro, tags in flops)
                       and the head register
``series_ctrl``        slot timer, contexts A and B, takes, bank read plan,
                       marker release
``cmac_array``         ``MAC_COLUMNS`` instances of ``mac_column``
``mac_column``         one complex MAC, one Gram row at a time
``term_accum``         t0 unit, scale by ``-dinv``, term and ``xhat`` registers
``group_correction``   ``dinv``, the pairs ``e(k)`` and ``a(k)``, ``mu``, ``I``,
                       ``N``, ``inv_mu`` and SINR, side-word writes
``diag_recip``         shared sequential divider,
                       ``q = min(N // D, 2^W - 1)`` for ``W`` = 16, 24 or 25
``det_output``         unbias, output buffer with reserved places, ``det_*``
                       registers
``split_multiplier``   signed multiplier over two register stages
=====================  ========================================================

The wrappers ``sram_256x128``, ``sram_64x256``, ``clock_gate``,
``reset_sync``, ``sync_2ff``, the input slice ``port_slice`` and
``ring_node`` are shared with the top.

Every multiplier is a ``split_multiplier``. It splits the second operand in
two halves, registers both half products and registers their sum, so that
a 16x16 or 20x24 product takes two stages of about 12 gate levels each.
Where an operand is picked from a register array by an index (the term and
Gram elements of a column, the t0 and unbias operands, the correction's
operands), the pick is registered first, because the select and the first
multiplier stage together do not fit in a cycle. The scale unit picks
``dinv`` of a row alongside ``q`` for the same reason. An operand that feeds
two multipliers is registered once for each, which halves its load, and the
t0 and scale units put ``dinv`` first, so that the shorter word is split.

Word map
--------

Each bank holds the matrices of eight local groups and their side words.

==================  =======================================================
Word                Contents
==================  =======================================================
``16 g + 2 r``      row ``r`` of group ``g``, elements 0 to 3
``16 g + 2 r + 1``  row ``r`` of group ``g``, elements 4 to 7
``128 + 2 g``       ``dinv`` of layers 0 to 3, 24 bits each, bits 95:0
``129 + 2 g``       ``dinv`` of layers 4 to 7, 24 bits each, bits 95:0
``144 + g``         ``inv_mu`` of layers 0 to 7, 16 bits each
``152 + g``         SINR fields of layers 0 to 7, 12 bits each, bits 95:0
==================  =======================================================

Words 160 to 255 are not used. Unused bits of a side word are written as 0.

Schedule
--------

The engine works in slots of ``L`` cycles that alternate between contexts A
and B. Each context runs one vector over three of its own slots (products
``t1``, ``t2`` and ``t3``). A's vectors start in slots 0 mod 6 and B's in
slots 3 mod 6, so a new vector can start every ``3 L`` cycles and results
leave evenly spaced. A vector is taken in the slot before its first one, at
``TAKE_CYCLE``. Its two ``dinv`` words are read in the next two cycles, and
the t0 unit writes ``t0(k)`` into the context's term register one element a
cycle, just before the columns need it.

At two and three columns ``t0(k)`` is written in the cycle before its first
read, with no cycle to spare, so the t0 unit picks its operands one cycle
ahead of the multiplier and takes ``dinv`` of element 0 straight from the
read data of the first side read. An assertion in ``mac_column`` fails if a
first product reads an element that the t0 unit has still to write.

A context is freed when its last row leaves the scale unit, one cycle before
its last ``xhat`` element. At four columns that is two cycles before the
take cycle of its next vector. An assertion in ``series_ctrl`` fails if a
context that has run its three products is still busy at its take cycle,
which would skip the take and halve the rate.

==========  ======  ==============  ==============  ==============
``C``       ``L``   ``TAKE_CYCLE``  cycles/vector   reads per slot
==========  ======  ==============  ==============  ==============
2           28      21              84              18
3           21      14              63              18
4           18      8               54              18
==========  ======  ==============  ==============  ==============

Column ``c`` serves rows ``c``, ``c + C`` and so on. Each row takes seven
cycles because the diagonal is skipped, and column ``c`` runs ``c`` cycles
behind column 0, so the row sums leave the array one at a time in row order
and a single scale unit handles them. A column reads its term and Gram
elements in the step's own cycle into operand registers, and its row sum
leaves four cycles after the row's last step. The columns load their rows
straight from the bank: each column has two word registers (elements 0 to 3
and 4 to 7), and a word is read after the last use of the word it replaces
and before its own first use.

The bank reads of a slot follow a fixed plan. For two and three columns,
column ``c`` reads half ``h`` of its row set ``m`` at slot cycle
``7 m - 4 + c + 3 h``, where ``m = ROWS_PER_COLUMN`` stands for row set 0
of the next slot. Four columns use every cycle of the slot and have a plan
of their own. The side reads are the ``dinv`` words at ``TAKE_CYCLE + 1``
and ``TAKE_CYCLE + 2`` of the slot before a vector's first slot, and the
``inv_mu`` and SINR words of an RE in the first side cycle of the third and
fourth slot after its first one.

Example, one slot at ``C = 2``: the slot starts at cycle 0 and the
context's vector is in its first product slot.

=========  ==================================================================
Cycle      Work
=========  ==================================================================
0 to 6     column 0 row 0 (``k`` = 1 to 7), column 1 row 1 from cycle 1
3, 4       read row 2 half 0 (column 0) and row 3 half 0 (column 1)
6, 7       read row 2 half 1 and row 3 half 1
7 to 13    column 0 row 2, column 1 row 3 from cycle 8
10 to 27   rows 4 to 7 in the same way, read at 10, 11, 13, 14, 17, 18,
           20 and 21
10         row sum of row 0 leaves the array, row 1 at 11 and so on
21         next vector taken (at a slot 2 or 5 mod 6)
22, 23     its ``dinv`` words read
24, 25     next slot's row 0 half 0 and row 1 half 0 read
27, 0      next slot's row 0 half 1 and row 1 half 1 read
=========  ==================================================================

The other cycles (1, 2, 5, 8, 9, 12, 15, 16, 19 and 26) are free for the
correction's reads and writes and for Gram beats. A beat waits for a free
cycle in the holding register of ``gram_store``, which takes one beat every
two cycles at most, so that the input slice's ready does not wait for the
port arbitration.

Each row sum ``s`` becomes ``q = sat20(rnd(s, 14))``, is multiplied by
``dinv`` and rounded to the new term, and is added into ``xhat``. The new
term and the ``xhat`` value of its row are registered before the add. New
terms are collected in a separate register while the slot still reads the
old ones, and are copied into the context's term register with the last row.
The first product's sums add to ``t0``, which the term register still holds.
The last product's ``xhat`` elements leave on the done stream, to
``det_output`` for an RE or to ``group_correction`` for a correction vector.
The loop from the last row sum of a slot to the fed-back term takes five
cycles, well inside the other context's slot.

Correction
----------

The correction works on one group at a time, in round-robin order over the
pending flags of both banks. The search for the next pending group is
registered, and a group is started only if its flag is still set in the
start cycle. The correction samples the core's copy of ``lambda`` (kept in
the ring node) when it starts the group, and starts no group while that copy
is still following the ring register after a core reset.
It reads the eight diagonal elements, divides for ``dinv`` and writes the two
``dinv`` words, then derives ``shift`` from the largest ``dinv``.

The pairs then run through the engine: ``e(k)`` in context A, and ``a(k)``
in context B three slots later. ``a(k)`` is row ``k`` of the stored matrix,
so we capture it from the row reads of ``e(k)``'s first slot instead of
reading the row again. Both are taken ahead of any RE. The result ``w`` of
``e(k)`` gives ``v = sat16(rnd(lambda w, 23 - shift))``, one product a cycle
on the correction's own 25x18 multiplier, and the result ``u`` of ``a(k)``
then gives the column ``B(j, k)`` and its terms of ``mu``, ``I`` and ``N``,
four products per layer. The multiplier has an operand register ahead of
its two stages, and ``v`` takes one more register between the rounding add
and the shift. Both steps finish within the ``3 L`` cycles before the next
result arrives.

After the eighth column the divider makes ``inv_mu`` (16 bits) and the SINR
quotient (25 bits) of each layer, the SINR field is packed, and the
``inv_mu`` and SINR words are written. The group is then ready in its bank.

Pipeline and latency
--------------------

The latency of an isolated RE at two columns is 165 cycles from the transfer
at the pins to ``det_valid``, within the specification's limit of 180.

=====================================================  ==============
Step                                                   Cycles
=====================================================  ==============
input slice, macro write, two-cycle head read, take     4
``dinv`` reads and t0 ahead of the first slot           7
three product slots, to the last row sum                144
``q``, two multiplier stages, term, ``xhat`` write     5
unbias (operand register, two multiplier stages,       5
round), output buffer, ``det_*`` registers
=====================================================  ==============

An idle engine waits at the take cycle of the slot before an A slot, so an
RE that reaches the head of an empty buffer is taken at once. At three
columns the latency is 130 cycles and at four 116. With ``det_ready`` high
and ready groups the RE interval is ``3 L``: 84 cycles at two columns, 63 at
three and 54 at four.

The output buffer has two places (three at four columns), enough for every
RE in flight at full rate. A place is reserved when the RE is taken and is
freed when its result moves into the ``det_*`` registers.

Clock gates
-----------

The ``clock_gate`` wrapper, with ``scan_en`` as its test enable, drives the
register groups that load rarely.

=====================================  ======================================
Registers                              Enable
=====================================  ======================================
64 tag entries of the RE buffer        write to that entry
``dinv`` words of contexts A and B     side read of that word and context
pending ``inv_mu`` and SINR words      side read of that word
output buffer places                   unbias write into that place
``a(k)`` register                      capture of a row half of row ``k``
correction's result register           done element of a correction vector
``v`` register                         ``v`` product written
=====================================  ======================================

Where requests meet
-------------------

=============================================  ==================================
Case                                           Resolution in the RTL
=============================================  ==================================
Gram write and row or side-word read, same     the engine's read always has the
bank                                           port; the beat stays in the
                                               holding register and
                                               ``gram_ready`` falls when the
                                               slice behind it fills
Correction access and engine read, same bank   the engine's read goes first, the
                                               correction retries next cycle
Correction access and Gram write, same bank    the correction goes first
Gram beat for a bank owned by another slot     the beat waits in the holding
count                                          register until a marker frees
                                               the bank
Gram beat four or more counts past the         the beat waits in the holding
current count (its slot from the pins'         register until releases bring it
count at its transfer)                         within three counts
Gram beat of a slot before the current count   dropped from the holding register
                                               without a flag or a count
Beat 0 after a partial matrix whose count a    starts a new matrix and ends the
marker taken at the pins has left              partial one without a flag
Beat 0 for a group that is pending or ready    dropped with the beat-order flag,
in its bank                                    so its other beats are dropped too
RE buffer write and head take in one cycle     both happen, because the engine
                                               takes the head register; a head
                                               refill read goes ahead of a write,
                                               which then waits one cycle
Full RE buffer                                 the write is refused and the
                                               slice fills
RE whose group is not ready                    waits in the head register; later
                                               REs queue behind it
Correction and RE ready at a take              the correction is taken
Marker at the head                             released once no RE is in either
                                               context and the correction is not
                                               working on a bank that it frees;
                                               it frees the banks of the counts
                                               from the current one up to its
                                               own, its own excluded, and ends a
                                               partial matrix in them;
                                               no beat is written in that cycle,
                                               and the pending flags of the
                                               freed banks are cleared, so their
                                               queued matrices are never
                                               corrected and set no error flag
=============================================  ==================================

The ring cases are those of ``ring_node``.

Resets and settings
-------------------

``reset_sync`` makes the core reset from ``rst_n`` and the ring reset from
``ring_rst_n``, and both go to ``ring_node``. Every other control flop
resets synchronously from the core reset. Data registers qualified by a valid
bit have no reset. The input slices hold ``gram_ready`` and ``re_ready`` low
while the enable is low and while the core is in reset. The events to the
ring node are ``event_re`` (a result transfers at ``det``), ``event_matrix``
(a matrix accepted) and the error bits 0 (non-positive diagonal), 1 (gain
outside (0, 1)) and 2 (beat order). ``scan_out`` is tied to 0, because the
flow stitches the chains.
