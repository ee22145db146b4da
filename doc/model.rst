Manul-DET reference model
=========================

The reference model is a bit-true Python model of ``mdet_part`` together with
the rules by which ``mdet_top`` deals groups and drops REs. It follows the
bit-true definition in the Manul-DET specification (section Arithmetic) step
by step, on NumPy ``int64`` arrays. The widest intermediate value is
``mu^2 << 12``, below 2^42, so the arrays hold every value exactly. A
floating-point reference beside it computes the exact MMSE solution and the
four-term series filter from the channel. The model writes the test vectors
that the partition and top testbenches load.

Bit-true model
--------------

``model/mdet_model.py`` holds the arithmetic and the rules. Every function
takes arrays with any number of leading axes, so a whole carrier or a batch
of channel draws goes through in one call.

==================================================  ==============================================
Function                                            Result
==================================================  ==============================================
``unpack_word``, ``pack_word``                      a 32-bit complex word and its halves (real in
                                                    bits 15:0, imaginary in bits 31:16)
``matrix_from_beats``, ``beats_from_matrix``        the sixteen 128-bit Gram beats of a matrix
                                                    and its Q1.14 elements
``side_values``                                     ``dinv``, ``inv_mu``, the SINR fields, ``mu``,
                                                    ``I``, ``N`` and the error flags of a group
``series``                                          ``xhat`` of one input vector
``detect``, ``detect_word``                         the output ``x`` of an RE, and its
                                                    ``det_data`` and ``det_sinr`` words
``sinr_field``, ``sinr_value``                      the 12-bit SINR field and its reading
``group_of``, ``instance_of``, ``local_group_of``   the group, instance and local group of a
                                                    subcarrier
``re_verdict``                                      pass, wait or drop for the RE at the head of
                                                    the top's ingress
``BeatOrder``                                       the matrix-in-full rule, beat by beat
==================================================  ==============================================

The SINR field saturates at 0xFFF, which reads ``(1 + 255/256) 2^11``, that is
4,088 (36.1 dB). A beat 0 always starts a matrix. Any other beat that arrives
out of order is dropped, and a partial matrix that is broken off is
discarded, in both cases with the beat-order flag.

The model does not cover bank ownership, markers, flow control or the discard
of a matrix for a group that is already ready. The testbenches check those
against the specification directly.

``model/reference.py`` is the floating-point side. It builds
``A = c (H^H H + I)`` from a channel, the exact filter ``A^-1`` and the series
filter ``W``, and gives the true per-layer SINR of any filter from ``H`` and
``c``, together with the two SINR formulas that can be formed from ``A`` and
``lambda`` alone.

Test vectors
------------

The vectors in ``tests/cases`` are written by

.. code-block:: sh

   python3 model/gen_cases.py

from a fixed seed, and running it twice gives identical files. Every group
and slot count has its own i.i.d. Rayleigh channel of 64 antennas and 8
layers. The per-antenna SNR of group ``g`` is 20, 15, 10 or 0 dB (``g mod
4``), and the symbols are QPSK or 16QAM. One scale ``c`` serves the carrier.
We take ``2 / (64 (1 + SNR))`` at 20 dB and lower it until no diagonal
exceeds 1.9, and ``lambda`` is ``c`` in UQ1.23. Each matrix is quantized from
its upper triangle and mirrored, so it is Hermitian after rounding. The
generated ``tests/cases/README.rst`` gives the file formats, the scale and
the error matrices.

A single scale across 20 dB leaves the 0 dB groups with diagonals near
0.02, fifty times below the strongest. The 24-bit ``dinv`` and the scaled
unit vectors of the correction keep them in range, and no generated entry
reaches a reciprocal limit.

.. code-block:: sh

   python3 model/gen_cases.py --check

regenerates into a temporary folder and exits with 1, naming each file, when
a committed file differs or is missing.

Error floor
-----------

``model/error_floor.py`` compares the four-term series with exact MMSE at 64
antennas and 8 layers, for an i.i.d. Rayleigh channel and for one with
exponential receive correlation ``R(i,k) = 0.7^|i-k|``. The per-antenna SNR
is the mean power of an entry of ``H`` over the unit noise variance. Each SNR
point has its own draws and its own scale ``c``, chosen as for the test
vectors. The table below was made by

.. code-block:: sh

   python3 model/error_floor.py --seed 7 --draws 400 --resource-elements 64

which takes about 6 s on one core.

==========  ======  =========  =====  ======  =======  =========  ==========  =====  =======  ===========  ========  ==========
Channel     SNR dB  c          Exact  Series  NMSE dB  mu/(1-mu)  mu^2/(I+N)  Field  Loss dB  Diverging %  mu out %  dinv max %
==========  ======  =========  =====  ======  =======  =========  ==========  =====  =======  ===========  ========  ==========
iid            -10  2.841e-02    7.6     7.6    -32.0        7.2         7.6    7.6     0.00          0.0       0.0         0.0
iid              0  1.562e-02   17.5    17.2    -27.9       14.1        17.2   17.2     0.00          0.0       0.0         0.0
iid             10  1.832e-03   27.5    25.0    -26.7       16.3        25.0   25.0     0.00          0.0       0.0         0.0
iid             20  1.867e-04   37.5    29.3    -27.2       16.9        29.3   29.4     0.00          0.0       0.0         0.0
correlated     -10  2.841e-02    6.8     4.9      3.3        4.2         4.9    4.9    -0.03         24.0       0.1         0.0
correlated       0  1.506e-02   16.6     6.7     13.7        6.1         6.7    6.9    -0.22         50.2       0.4         0.0
correlated      10  1.523e-03   26.6     7.7     17.2        6.6         7.7    7.9    -0.20         54.0       0.5         0.0
correlated      20  1.656e-04   36.5     7.5     20.7        6.4         7.5    7.6    -0.13         57.5       0.2         0.0
==========  ======  =========  =====  ======  =======  =========  ==========  =====  =======  ===========  ========  ==========

The columns are:

* Exact and Series: the true post-detection SINR in dB of the exact and the
  series filter, averaged in dB over layers and draws.
* NMSE: the error of the unbiased series output against the unbiased exact
  output, over its power, for random symbols and noise.
* mu/(1-mu) and mu^2/(I+N): the two SINR formulas in floating point for the
  series filter. The first is averaged over the layers whose gain lies in
  (0, 1).
* Field: the SINR field of the bit-true model, read back and averaged in dB.
* Loss: the bit-true output's mean squared error against the symbols over
  that of the float series output on the same 64 QPSK REs of each draw, in
  dB and averaged over layers and draws. A negative loss means that the
  bit-true output is the better one.
* Diverging: the draws in which ``D^-1 E`` has a spectral radius of 1 or
  more, where the series does not converge.
* mu out: the layers whose float series gain lies outside (0, 1).
* dinv max: the layers whose bit-true ``dinv`` is held at its largest value.

For the i.i.d. channel the series reaches 17.2, 25.0 and 29.3 dB at 0, 10
and 20 dB, against 17.5, 27.5 and 37.5 dB for exact MMSE, so the error floor
is near 30 dB. The shortcut ``mu/(1-mu)`` reads 14.1, 16.3 and 16.9 dB and
underestimates the series by up to 12 dB. ``mu^2/(I+N)`` agrees with the true
SINR, because with whitened noise it is the exact SINR of any linear filter.
The bit-true field follows it within 0.1 dB, and the bit-true output loses at
most 0.06 dB against the float series.

With a receive correlation of 0.7 the series diverges in about half of the
draws, and its mean SINR falls to 7 to 8 dB at every SNR from 0 dB up. The
bit-true output does slightly better there, because saturation bounds the
growing terms, and the SINR field still reports the bit-true filter's own
SINR. The four-term series is therefore only suited to channels whose layers
are nearly orthogonal. ``python3 model/error_floor.py --correlation 0.5``
(same defaults otherwise) gives 14.8, 19.0 and 19.8 dB at 0, 10 and 20 dB
with 2 to 3% of the draws diverging.

Tests
-----

.. code-block:: sh

   python3 -m pytest model/test_model.py

runs in about 20 s. It checks ``rnd`` and ``sat`` at their edges,
the word and beat packing, the reciprocal limits, the SINR field against
every code and at its limits, the error flags, the dealing, drop and
matrix-in-full rules, every line of the committed vectors against the model,
and ``gen_cases.py --check`` (that it passes on the committed files and fails
on a changed or missing one).

The bit-true series is compared with the float series built from the same
quantized matrix and the same ``dinv``, at -10, 0, 10 and 20 dB. Every
rounding of a complex value is off by at most ``sqrt(2)/2`` LSB. A product
passes an earlier error on with a gain of at most
``rho = max_j dinv(j) sum_k |E(j,k)|`` and adds its own rounding, scaled by
``dinv``, and that of the term. Summed over the four terms, this gives a
bound per matrix of 8 to 24 LSB, against observed errors of at most 7.6 LSB.
The same bound, carried through ``v = lambda w`` and ``B = u - v``, limits
``mu``, ``I``, ``N``, the SINR field and ``x``. A bound that wide cannot see a
bias, so the mean error of ``xhat`` must also stay within 0.1 LSB. Rounding
by truncation instead of half up breaks this, as well as the tests of ``rnd`` and
the committed vectors.
