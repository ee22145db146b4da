Manul-DET interface specification
=================================

This document gives what is seen at the ports and registers of both levels,
``mdet_part`` and ``mdet_top``. The arithmetic that turns inputs into outputs
is the bit-true definition in the Manul-DET specification (section
Arithmetic), which the reference model implements.

Streams
-------

Every stream is a valid/ready interface on ``clk``. A beat transfers in a
cycle where valid and ready are both high at the rising edge. Once valid is
high it stays high, with its data unchanged, until the beat transfers. Ready
may rise and fall at any time, and every ready output comes from a flop. All
inputs are registered at the pins and all outputs come from flops.

Gram input
~~~~~~~~~~

=================  ====  ====  ==================================================
Port               Dir   Bits  Meaning
=================  ====  ====  ==================================================
``gram_valid``     in    1     beat valid
``gram_ready``     out   1     beat accepted
``gram_data``      in    128   four complex elements ``A(r, 4h + i)``, element
                               ``i`` in bits ``32i + 31 .. 32i``
``gram_grp``       in    3/6   local group (partition, 0 to 7) or group (top,
                               0 to 45)
``gram_beat``      in    4     ``2r + h``: row ``r``, half ``h``
``gram_slot``      in    2     slot count
=================  ====  ====  ==================================================

A matrix is beats 0 to 15 in order. Beats of different matrices may follow
each other without a gap.

RE input
~~~~~~~~

=================  ====  ====  ==================================================
Port               Dir   Bits  Meaning
=================  ====  ====  ==================================================
``re_valid``       in    1     beat valid
``re_ready``       out   1     beat accepted
``re_mark``        in    1     partition only: the beat is a slot marker
``re_data``        in    256   ``y(j)`` in bits ``32j + 31 .. 32j``
``re_grp``         in    3     partition only: local group
``re_sc``          in    12    subcarrier, 0 to 3,275
``re_sym``         in    4     symbol
``re_slot``        in    2     slot count (of a marker: the new count)
=================  ====  ====  ==================================================

The top derives the group from the subcarrier: ``g = re_sc / 72``. Group
``g`` goes to instance ``g mod 8`` as local group ``g / 8``. A marker's
``re_data``, ``re_grp``, ``re_sc`` and ``re_sym`` are ignored.

Result output
~~~~~~~~~~~~~

=================  ====  ====  ==================================================
Port               Dir   Bits  Meaning
=================  ====  ====  ==================================================
``det_valid``      out   1     result valid
``det_ready``      in    1     result accepted
``det_data``       out   256   ``x(j)`` in bits ``32j + 31 .. 32j``
``det_sinr``       out   96    SINR field of layer ``j`` in bits
                               ``12j + 11 .. 12j``
``det_sc``         out   12    the RE's subcarrier
``det_sym``        out   4     the RE's symbol
``det_slot``       out   2     the RE's slot count
=================  ====  ====  ==================================================

An instance returns its results in the order its REs arrived. The top merges
the eight instances. Between instances the order is free, and each result
carries its tag. After a core reset ends, the Gram and RE ports accept a beat
within eight cycles of the pin rising (two for the reset synchronizer, two
for the enable's synchronizer, one for the ready flop, and margin).

Ring, scan and clocks
~~~~~~~~~~~~~~~~~~~~~

===================  ====  ====  ================================================
Port                 Dir   Bits  Meaning
===================  ====  ====  ================================================
``clk``              in    1     core clock, 904 ps
``rst_n``            in    1     core reset, active low, asynchronous at the pin
``ring_clk``         in    1     ring clock, 8 ns, asynchronous to ``clk``
``ring_rst_n``       in    1     ring reset, active low
``ring_in_valid``    in    1     ring beat valid, on ``ring_clk``
``ring_in_data``     in    16    ring beat
``ring_out_valid``   out   1     ring beat valid
``ring_out_data``    out   16    ring beat
``scan_en``          in    1     shift enable
``scan_mode``        in    1     test mode: reset synchronizers bypassed
``scan_in``          in    9     chain inputs, chains 0 to 7 on ``clk``, 8 on
                                 ``ring_clk``
``scan_out``         out   9     chain outputs
===================  ====  ====  ================================================

In function mode ``scan_en`` and ``scan_mode`` are 0.

Ring
----

The ring carries frames of three beats on consecutive ``ring_clk`` cycles:
a header, then bits 15 to 0 and bits 31 to 16 of the data. The master keeps
one frame outstanding and sends the next only when the last has come back.

=====  =======  ================================================================
Bits   Field    Meaning
=====  =======  ================================================================
15:12  hop      nodes still to pass; the node that receives 0 executes the frame
11     write    1 for a write, 0 for a read
10:9   status   0 request, 1 done, 2 unavailable, 3 no such register
8      -        0
7:0    address  register address
=====  =======  ================================================================

A node that receives a request with hop 0 executes it and sets the status.
A read returns the register in the data beats, and a write returns the data
it was given. A node that receives a request with another hop forwards it
with the hop reduced by one. Frames that are no longer requests pass
unchanged. The top's ring node is hop 0, and ``u_part0`` to ``u_part7`` are
hops 1 to 8. Every node forwards a frame after it has taken all three beats,
and a node that executes a core read or write holds the frame until the core
answers.

Partition registers
~~~~~~~~~~~~~~~~~~~

=======  ================  ======  =====  ======================================
Address  Name              Access  Reset  Meaning
=======  ================  ======  =====  ======================================
0x00     ``scratch``       RW      0      ring domain, 32 bits
0x01     ``control``       RW      0      ring domain, bit 0 enable
0x02     ``lambda``        RW      0      ring domain, bits 23:0, UQ1.23;
                                          a write also sets the core's copy
0x04     ``re_count``      RO      0      core, REs detected, wraps
0x05     ``matrix_count``  RO      0      core, matrices accepted, wraps
0x06     ``errors``        RW1C    0      core, sticky: bit 0 non-positive
                                          diagonal, bit 1 gain outside (0, 1),
                                          bit 2 beat order
=======  ================  ======  =====  ======================================

Top registers
~~~~~~~~~~~~~

=======  ================  ======  =====  ======================================
Address  Name              Access  Reset  Meaning
=======  ================  ======  =====  ======================================
0x00     ``scratch``       RW      0      ring domain, 32 bits
0x01     ``control``       RW      0      ring domain, bit 0 enable
0x04     ``re_count``      RO      0      core, REs passed to the instances
0x05     ``matrix_count``  RO      0      core, matrices passed in full
0x06     ``drop_count``    RO      0      core, REs dropped
0x07     ``errors``        RW1C    0      core, sticky: bit 0 subcarrier out of
                                          range, bit 1 missing matrix, bit 2
                                          beat order, bit 3 group out of range
=======  ================  ======  =====  ======================================

Bits that the tables do not name read 0, and writes to them are ignored.
Writes to read-only registers are ignored and return status 1. Other
addresses return status 3. Core registers are reached through a request and
acknowledge handshake between the domains. While the core is in reset, a
core read or write completes with status 2 and data 0.

Where requests meet
-------------------

=================================================  ============================
Case                                               Outcome
=================================================  ============================
Gram write and row or side-word read, same bank    the read goes first, the
                                                   beat waits (``gram_ready``
                                                   low that cycle)
Gram beat for a bank owned by another slot count   waits until a marker
                                                   releases the bank; up to
                                                   three beats may transfer
                                                   first at the partition's
                                                   pins, and up to 8 + 2p at
                                                   the top's pins for
                                                   instance 2p or 2p + 1 (8,
                                                   10, 12 or 14 beats); none
                                                   is written before the
                                                   release
Gram beat four or more counts past its            waits at the instance
instance's current count (read against the         until releases bring it
markers taken at the pins before it)               within three counts; the
                                                   same beats transfer first
                                                   as above
Gram beat of the count just before the RE slot     dropped, not counted, no
count at the pins (a slot whose next marker has    flag; at an instance once
been sent)                                         it has released that
                                                   marker, and written as
                                                   usual before
Marker at the top's RE head while a Gram beat      waits, with the RE stream
that it would leave two or more counts behind is   behind it, until the beat
between the Gram check and its instance's pins,    is taken at its instance's
or at the check                                    pins
Gram beat for an instance with one marker on its   waits at the top's ingress
way, more than two counts ahead of the last        until the instance has
marker that the instance has taken, or after a     taken the marker
late beat has cut a matrix of that instance
Gram beat for an instance with two or more         waits at the top's ingress
markers on their way, or none taken since reset    until the instance has
                                                   taken every marker sent
Partial matrix whose count the RE stream has left  ended by the next beat 0
at the pins (its last beats dropped as late)       without a flag; the top
                                                   holds that beat until the
                                                   instance has the marker
Marker at the head and a bank that holds its       the bank is kept; only the
slot count or a later one                          banks of the counts that the
                                                   RE stream has left are freed
RE buffer write and read in one cycle              both happen; a full buffer
                                                   refuses the write
RE whose group is not ready                        waits at the head of the RE
                                                   buffer; later REs queue
                                                   behind it
Correction vector and RE vector ready together     the correction goes first
Egress merge of the south stream and two           round robin in the order
instances                                          south, even, odd
Ring access during a core reset                    core registers: status 2;
                                                   ring registers as usual
                                                   (a ``lambda`` write sets the
                                                   ring register, which the
                                                   core's copy then follows)
``lambda`` write and a correction start            the correction takes the
                                                   core's copy whole, the old
                                                   word or the new one
Ring access during a ring reset                    frames are lost; the master
                                                   sends again after reset
=================================================  ============================
