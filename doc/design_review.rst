Design review
=============

The plan was reviewed before any design work by reviewers who had no part
in it and had only the requirements and the plan. They worked concrete cases
through it and recomputed its budgets. Each fault below was shown with a
failing case, and the plan now carries its fix. A second reading of the plan
gave the cases in the second table, which were run against the design as it
stands.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A slot whose REs cover only PRBs 0 to 23 leaves instances 4 to 7 with
       no RE of the new parity, so they never release their serving bank. The
       next slot's Gram beat for group 4 waits, the Gram spine stalls, and
       REs are detected with matrices two slots old until the RE spine
       deadlocks.
     - high
     - A 2-bit slot count on both streams. The top broadcasts a marker to
       all eight instances when the RE slot count changes, and an instance
       releases a bank on the marker once its earlier REs are done. Reset
       leaves both banks free.
     - Top bench run ``partial_band``, partition bench run ``slots``.
   * - An RE waiting at the port enters one cycle after the sixteenth beat
       of its group and is detected with the previous slot's side words,
       because the reciprocals and the correction take hundreds of cycles.
     - high
     - A group is ready only when its side words are written, and
       correction vectors go ahead of RE vectors.
     - Partition bench run ``early_re``.
   * - ``SINR = mu / (1 - mu)`` holds only for the exact inverse. At 64x8
       i.i.d. Rayleigh it reads up to 12 dB below the true SINR of the
       four-term filter.
     - high
     - ``SINR = mu^2 / (I + N)``, with ``I`` and ``N`` from sixteen
       correction vectors per group.
     - Reference model comparison (model document), SINR fields checked
       bit-exact in every bench run.
   * - ASAP7 has no scan flop with an asynchronous reset, so flops on the
       asynchronous resets would map to non-scan cells and full scan would
       be missed while a shift simulation still passes.
     - high
     - Only the two flops of each reset synchronizer lack a scan twin. They
       stay off the chains and ``scan_mode`` bypasses them. Every other flop
       resets synchronously.
     - Floorplan and scan check in CI (every flop but the synchronizers on a
       chain).
   * - After a core reset in mid-slot, for a subcarrier of 3,400, or for a
       group whose matrix never comes, an RE waits for ever and stops all
       eight instances.
     - high
     - The top keeps a mask of passed matrices per slot count and drops,
       counts and flags an RE whose subcarrier is out of range or whose
       matrix is missing once the Gram stream carries a later slot.
     - Top bench runs ``core_reset`` and ``drops``.
   * - A core copy of the configuration, written only by ring events, goes
       back to its default on a core reset while the ring register keeps the
       written value.
     - medium
     - The core reads the settings as levels through synchronizers, so
       both sides agree within three cycles after either reset.
     - Partition bench runs ``core_reset`` and ``ring_reset``, each with the
       enable written beforehand.
   * - At four columns a 14-cycle product slot needs 16 row reads from a
       single-port bank.
     - medium
     - The slot is the longer of ``7 ceil(8 / C)`` cycles and its reads,
       18 cycles at four columns (16 row reads and two side words, since
       ``dinv`` takes two words).
     - Specification, section Schedule and rates, and the partition bench
       run ``workload`` (``re_interval_cycles``).
   * - A partition 103.68 um tall, flipped north-south, puts its M4 and M6
       pins off the top's tracks.
     - medium
     - Every west and east signal pin on M4, a height of an even number of
       rows and 24 nm above a multiple of 48 nm, instances on a 2.16 um
       grid.
     - Floorplan check in CI (height rule and pin layers). The top's track
       check comes with the top floorplan.
   * - At about 2 W/mm2 a 1.5% IR share for the top leaves almost no margin
       while the partition uses little of its own.
     - medium
     - 0.75% in the partition and 2.25% at the top, with the top fed under
       the bump pads.
     - The locked limits of both levels, judged by the sign-off IR check.
   * - Egress depth ``8 - d`` does not follow from four ingress stages and a
       merge per instance, and 12 um channels make the column taller than
       the die.
     - medium
     - One merge stage per pair, pair ``p`` at ingress stage ``p + 1`` and
       egress stage ``4 - p``, so every instance sees the same top latency.
       Channels of 5.40 um.
     - Top bench run ``latency`` (``latency_min_cycles`` equals
       ``latency_cycles``).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - After a core reset with all of slot 1's matrices loaded and none of
       slot 2's, the next RE (slot 1) has no matrix but the drop rule does
       not yet apply. It enters the spine and waits at its instance for
       ever.
     - high
     - The RE at the head of the top's ingress waits there, after any
       marker, until its group's matrix has passed, and is dropped if a
       later Gram slot appears first.
     - Top bench run ``core_reset`` (case b).
   * - ``reset_sync`` with asynchronous assertion can drop ``re_ready`` in
       the setup window of a running neighbour.
     - medium
     - ``reset_sync`` is two plain flops, so reset asserts and releases on a
       clock edge. The reset pulse must last at least three cycles.
     - Partition bench runs ``core_reset`` and ``ring_reset`` (ready changes
       only on clock edges in simulation); the crossing check of sign-off.
   * - A matrix cut in two by a core reset counts as delivered at the top
       but never becomes ready in its instance, and its REs block the spine.
     - high
     - A matrix counts only when beats 0 to 15 arrive in order since reset,
       at both levels. Any other matrix is discarded, so its REs are dropped
       as missing.
     - Top bench run ``core_reset`` (case c), partition bench run
       ``errors``.
   * - A ring reset alone clears the enable under load, and what a low
       enable does is not defined.
     - medium
     - A low enable closes only the Gram and RE inputs, and accepted work
       finishes. The correction samples ``lambda`` when it starts a group.
     - Partition and top bench runs ``enable`` and ``ring_reset``.
   * - A ring read of a core register has no outcome while the core is in
       reset, and the ring cannot hold off the next frame.
     - medium
     - Each ring node sees the core's reset through a synchronizer and
       completes core accesses with status "unavailable" meanwhile. The
       master keeps one frame outstanding.
     - Partition and top bench runs ``ring``.

Changes after the freeze
------------------------

The faults below were found after both levels had been frozen: the first
by the reading of the symbol limit against the requirements, the second by
flat timing, and the last six by cases at the top's ports. Each changed the
RTL after its freeze (specification, section RTL freeze).

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The top's symbol limit of 42,535 cycles was measured on a symbol
       during which the next slot's corrections run, so the corrections
       were charged to each of the 13 symbols of a slot. Two columns miss
       it (52,931 cycles, top bench run at two columns), although the
       busiest instance needs 13 x 432 x 84 + 6 x 16 x 84 = 479,808 of the
       slot's 552,960 cycles (87%). Three columns were taken for this alone, at 52,310
       cells against 46,462 for two at the first synthesis, and ended at
       55,795 cells, above the partition's figure of 52,000.
     - medium
     - ``MAC_COLUMNS`` is 2. The top's limits give the symbol alone, on
       loaded matrices with no Gram traffic (at most 42,535 cycles), and
       the slot as 13 symbols and one slot's corrections (at most 552,960
       cycles).
     - Partition bench run ``workload`` at two columns (RE interval 84
       cycles) and the bench runs at two columns of both levels. The top
       bench's symbol and correction figures come with run T8, and
       the partition's whole sign-off with run S5.
   * - Flat timing of both routed levels (run F3) misses setup at SS by
       139.2 ps over 313 ends, on paths from the ``rst_n`` pin through the
       partition's reset bypass into ``u_part0``, ``u_part1``, ``u_part6``
       and ``u_part7``. Synthesis had folded the bypass multiplexer into an
       OA222 consensus term of the logic behind it, which case analysis on
       ``scan_mode`` cannot switch off, so the ``rst_n`` arc stayed live in
       function mode.
     - medium
     - The bypass select of ``reset_sync`` is an OA22 library cell in the
       RTL, which synthesis keeps whole, so that ``scan_mode`` at 0 removes
       the ``rst_n`` arc. ``reset_sync`` is shared, so the change applies
       at both levels, at the top after its RTL freeze.
     - The synthesis at two columns keeps both bypass cells at each level.
       Bench runs at two columns of both levels (``core_reset`` and
       ``ring_reset`` among them), and the sign-off runs S5 and
       T8. Flat timing has not been run on the new netlists.
   * - After a reset, slot 0's and slot 1's matrices are all loaded before
       any RE. Slot 0's marker frees bank 1, which holds slot 1's matrices,
       so no RE of slot 1 is ever answered. An instance that gets nothing in
       one slot hangs the same way when the next two slots' matrices arrive
       before the first of them has its REs.
     - high
     - A marker of count ``m`` frees only the banks of the counts that the
       RE stream has left, from the last marker's count up to ``m``, and
       keeps a bank that holds ``m`` or a newer count. The marker's wait for
       the correction follows the same rule.
     - Top bench run ``slot_rules``, case ``marker_keep``.
   * - An RE of a new slot whose count was used four slots earlier passes the
       top on that slot's mask bit before any matrix of its own slot, and
       waits at its instance for ever, or is answered with the old slot's
       side words.
     - high
     - The top clears the mask of every count that its RE stream leaves,
       when it sends the next marker.
     - Top bench run ``slot_rules``, case ``stale_mask``.
   * - Matrices of a slot that arrive after the next slot's marker has
       released their bank take the bank back under the old count. The next
       slot with that bank's parity then cannot load until its own marker,
       and the Gram port stalls meanwhile.
     - medium
     - A Gram beat of the count just before the RE stream's is dropped at the
       top, and at an instance once that instance has taken the marker and
       no newer marker waits behind it. It is not counted and sets no flag.
       A release also ends a partial matrix in a bank that it frees.
     - Top bench run ``slot_rules``, case ``late_matrix``.
   * - A ring reset alone clears lambda, which the core reads as a level, so
       the corrections queued before the reset run with lambda 0, without a
       flag. Writing lambda again while corrections start can give one of
       them a word of mixed old and new bits.
     - high
     - The core keeps its own copy of lambda, which each lambda write sets
       as one word through the ring node's handshake and which a ring reset
       leaves alone. During a core reset, and for 63 cycles after it, the
       copy follows the ring register, and no correction starts until then.
     - Top bench run ``ring_reset``, case ``ring_lambda``; partition bench runs ``core_reset``
       and ``ring``.
   * - A matrix two counts ahead of the top's RE count is dropped at an
       instance whose newer marker still waits in the ingress or in its RE
       input slice behind a full RE buffer, since the instance reads the
       count as the one before its current count. Its REs wait for ever.
     - high
     - An instance counts a marker as waiting from its transfer at the
       pins, and the top holds a Gram beat while its instance has not taken
       the markers that it needs to read the beat's count.
     - Top bench run ``slot_rules``, case ``waiting_marker``; partition
       bench run ``slots``, case ``slice_marker``.
   * - A matrix whose last beats the top drops as late has its first beats
       at the instance, and the next beat 0 there sets the beat-order flag.
     - low
     - A new beat 0 ends without a flag a partial matrix whose count the RE
       stream has left at the pins, and the top holds that beat until the
       instance has the marker.
     - Top bench run ``slot_rules``, cases ``late_cut`` and
       ``cut_waiting``; partition bench run ``slots``, case
       ``left_partial``.
   * - An instance whose RE input holds the markers of two counts past its
       current one reads a beat two counts ahead of its pins as one of its
       current count, since the two bits wrap. The beat goes into the bank
       of the current slot, the release of the first marker frees it with
       that slot, and its REs wait for ever.
     - high
     - An instance keeps its pins' count and its current count as sums of
       the markers' spans, and each beat takes along the pins' count from
       its transfer, which gives its slot exactly. A beat four or more
       counts past the current one waits until releases bring it within
       three, so bank owners always lie within three counts past the
       current count, and a beat of a slot before the current one is
       dropped.
     - Top bench run ``slot_rules``, case ``lagging_pins``; partition bench
       run ``slots``, cases ``lagging_pins`` and ``late_bank``.
   * - A marker can pass a Gram beat in the top's stages, for example while
       the beat stands behind a beat of another instance that waits for its
       bank. An instance that takes the marker first reads the beat as one
       of a slot four counts later, and its REs wait for ever.
     - high
     - A marker waits at the top's RE head while a Gram beat that it would
       leave two or more counts behind is at the Gram check or on its way to
       its instance. The ingress keeps the counts of each pair's beats on
       their way in the order they passed the check.
     - Top bench run ``slot_rules``, case ``overtaken_beat``.
