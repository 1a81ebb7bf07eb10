RDS decoder
-----------

The RDS decoder (``fmd_rds``) takes every MPX sample from the stereo decoder and recovers the
RDS blocks of each station. It mixes the 57 kHz subcarrier to I and Q with its own NCO, filters
and decimates to 50 kS/s, tracks the carrier with a Costas loop and the bit clock with a timing
loop, and then decodes the biphase symbols, removes the differential code and finds the block
boundaries with the offset words A, B, C, C' and D. The carrier and timing recovery are the
all-digital form of *Digital Signal Processing in Radio Receivers and Transmitters* (section 7.1,
Other Receiver Functions Implemented By DSP): a complex product with a direct digital synthesizer
for the carrier, and a timing loop that moves the sampling instants rather than a clock.

The unit is time-shared like the rest of the demodulator. One station is served per burst, and
everything a station needs between bursts lives in its record of five words in ``u_dec2``. All
arithmetic is in integers, and the model ``fmd_model.rds`` defines every output bit.

.. code-block:: text

   in_mpx ──► mix, e^-j(r + θ - 45°) ──► sum of 8 ──► two low-pass ──► biphase integrate and dump
   (400 kS/s)   r = 3 x pilot phase      (50 kS/s)    sections         of I and Q, once per bit:
                or the 57 kHz ramp                                     Costas loop ──► θ, F
                                                                       timing loop ──► τ, δ
                                                                       bit ──► differential decoding
   26-bit shift register ──► syndrome ──► block sync ──► rds_*

Operation
~~~~~~~~~

Samples arrive in bursts of eight (``in_first`` to ``in_last``), one station per burst, at least
six cycles apart. Each sample is mixed with a phase made of two parts:

* The reference phase r. When the burst's pilot flag is set, r is ``in_seed_phase``, three times
  the pilot NCO phase. Otherwise r is a free-running 57 kHz ramp that starts at zero with every
  burst and advances 9339 (57 kHz at 400 kS/s) per sample.
* The station's tracked carrier phase θ, which the Costas loop keeps. Without a pilot, θ also
  advances by the nominal 57 kHz over the eight samples at every burst, so that the free-running
  NCO is continuous from burst to burst.

So a stereo station is demodulated in step with its pilot, and the loop only has to find the
phase of the RDS carrier against the tripled pilot (0 or 90 degrees in practice). A mono station
has no pilot, and the loop tracks the subcarrier's frequency error too (a few hertz). θ and its
frequency offset F are both offsets from these references, so the all-zero record is a valid
start.

The mixer works 45 degrees behind r + θ. From the all-zero record, RDS in phase with the tripled
pilot's sine and RDS in quadrature to it then both start 45 degrees from a lock point of the
Costas loop. Without the offset one of them would start on the loop's unstable point, which it
can take long to leave.

The eight products of a burst are summed to one I/Q sample at 50 kS/s. The sum is a boxcar
filter with nulls at multiples of 50 kHz. Two first-order sections (z := z + x - z/4, then
z := z + x - z/8) cut what the boxcar leaves, mostly the L-R sideband that lands 4 kHz and more
from the carrier after the mix.

The biphase symbols come from the filtered I and Q. A timing NCO τ (2^18 = one bit, 6226 per
sample, 1187.5 bit/s) splits each bit into quarters. The first and second halves of I are summed
separately (A and B), likewise for Q (A_Q and B_Q), and the middle half of I (second and third
quarters) as M. At the end of a bit (τ wraps), A - B is the matched-filter output of the
biphase symbol, and its sign is the coded bit. The same matched filter on Q gives the Costas
error, A_Q - B_Q with the sign of A - B, which is zero when RDS lies in I, at 0 or 180 degrees.
The differential code of RDS removes the 180-degree ambiguity. Taking the carrier error from the
matched filter rather than from every 50 kS/s sample keeps the loop on the RDS spectrum, so a
strong L-R sideband 4 kHz away does not pull it. The Costas loop therefore updates once per bit,
while θ advances by the frequency offset F at every burst.

Every biphase symbol changes sign in its middle, so M is zero when the timing is right and grows
with the timing error. M with the sign of A - B sets the rate correction δ for the next bit.
Each sample moves τ by 6226 + δ, with δ limited to plus or minus 512, so a bit never ends twice
in a burst.

The timing loop can also settle half a bit off, with the symbol boundaries in the middle of the
windows. Then the sign bits of A and B are equal for about half the bits, while in the right
place they almost never are. A vote counter goes up by 2 for a bit whose halves have equal sign
bits (0 counts as positive) and down by 1 otherwise. When it reaches 15 the timing moves by half
a bit and the counter restarts at 0.

The data bit is the coded bit XOR the previous coded bit. It enters a 26-bit shift register, and
the syndrome (the register's content modulo the RDS generator polynomial
x^10 + x^8 + x^7 + x^5 + x^4 + x^3 + 1) is compared with the five offset words. A block in
sync leaves on ``rds_*`` with its 16-bit information word (the oldest 16 bits of the register)
and its offset code.

.. list-table:: Outputs
   :header-rows: 1

   * - Signal
     - Timing
     - Content
   * - ``rds_valid``, ``rds_station``, ``rds_block``, ``rds_offset``
     - 30 cycles after the burst's ``in_last``, at most one per burst
     - a block in sync, offset code 0 A, 1 B, 2 C, 3 C', 4 D
   * - ``sync_valid``, ``sync_station``, ``sync_state``
     - with ``rds_valid``, once per burst
     - 1 while block sync is held, after this burst's step

The stereo decoder forwards each sample one cycle after the discriminator's ``mpx_valid``, so
the results come 31 cycles after the burst's last ``mpx_valid``, after the burst's audio word
(14 cycles) and before the next burst's. ``rds_station``, ``rds_block``, ``rds_offset`` and
``sync_state`` change 8 cycles before the valid pulse and hold until the next burst's step
ends. ``sync_station`` is the same register as ``rds_station``.

Block sync
~~~~~~~~~~

Block sync is decided once per bit. A block boundary is expected 26 bits after the last one, and
the offset that follows offset X is next(X): A to B, B to C or C', C and C' to D, D to A. Where C
is expected, C' is accepted too, and the offset sent is the one found.

.. list-table:: Sync states, evaluated at the end of every bit
   :header-rows: 1

   * - State
     - Condition
     - Next state
     - Action
   * - search
     - syndrome equals an offset word X
     - confirm
     - expect next(X), bit count 0
   * - search
     - no offset word
     - search
     -
   * - confirm
     - fewer than 26 bits since the candidate
     - confirm
     - count the bit
   * - confirm
     - 26th bit, expected offset found
     - sync
     - send the block, expect the next offset, misses 0
   * - confirm
     - 26th bit, expected offset not found, other offset word X found
     - confirm
     - new candidate: expect next(X), bit count 0
   * - confirm
     - 26th bit, no offset word
     - search
     -
   * - sync
     - fewer than 26 bits since the last boundary
     - sync
     - count the bit
   * - sync
     - 26th bit, expected offset found
     - sync
     - send the block, expect next(found offset), misses 0
   * - sync
     - 26th bit, expected offset not found, fewer than 4 misses in a row
     - sync
     - expect the offset after the missed one, misses + 1
   * - sync
     - 26th bit, fourth miss in a row
     - search
     - misses 0

So the first block sent is the second of the pair that acquired sync. Sync holds through three
errored blocks in a row and drops at the fourth. Blocks are not corrected, so an errored block
is never sent. A block that the channel turns into another valid block with the expected offset
cannot be told apart, which is a property of the code.

Burst schedule
~~~~~~~~~~~~~~

One ``u_dec2`` port serves three kinds of access: the carrier phase read when a burst starts, the
record read into the tracking unit, and the record write-back. The carrier phase read takes the
port first, and a record transfer waits a cycle for it. Cycle numbers count from the cycle in
which ``in_valid`` and ``in_first`` are high (F) or ``in_valid`` and ``in_last`` are high (L).

.. list-table:: Schedule of one burst
   :header-rows: 1

   * - Cycle
     - Work
   * - F + 1
     - read of word 0 of the station (θ) for the mixer
   * - F + 5
     - θ[23:8] in ``carrier_phase``
   * - n + 5, n + 6
     - a sample that arrived in cycle n is mixed (cosine, then minus sine)
   * - L + 9
     - burst sums complete, step of the tracking unit starts
   * - L + 10 to L + 21
     - steps 1 to 12: low-pass I (two sections), low-pass Q, integrate-and-dump, bit decision,
       Costas error, carrier phase, frequency offset, timing and bit, offset word, block sync
   * - L + 22 to L + 26
     - record written back, words 0 to 4
   * - L + 28 to L + 32
     - record of the next station read, in place by L + 36
   * - L + 30
     - ``rds_valid``, ``sync_valid``

Bursts come every 54 cycles, so the next burst's sums are complete at L + 57 at the earliest,
21 cycles after its record is in place (one cycle less for each carrier phase read met on the
way). The port carries 11 accesses per burst. Assertions check that the record is in place when
the sums are, and that every burst's result is ready at its output time.

Every station's carrier phase is read at the start of its own burst, before the previous burst's
record is written back. A station must therefore never follow itself. The group schedule keeps a
station 48 bursts from its next burst, and an assertion checks it.

Special cases:

* A burst with ``in_fresh`` starts from the all-zero record and θ = 0, whatever the memory holds.
* While ``clear_active`` is high, zero is written to word ``clear_addr``. Nothing else uses the
  port then, because ``dp_clear`` holds the unit idle.
* When a station's pilot flag changes between bursts, θ and F are kept and the reference
  changes, so the carrier phase steps and the Costas loop takes it up again.

Per-station state
~~~~~~~~~~~~~~~~~

The record of station s is 305 bits in words 5s to 5s + 4 of ``u_dec2``. Word w holds record
bits 61w + 60 to 61w in bits 60 to 0, and its bits 63 to 61 are written as zero. Words 240 to
255 are not used. The tracking unit loads the record by shifting it in, word 0 first, and writes
it back the same way.

.. list-table:: Station record (fields in ``fmd_rds_track``)
   :header-rows: 1

   * - Bits
     - Field
     - Content
   * - 23:0
     - ``theta``
     - carrier phase θ, 2^24 = one cycle of 57 kHz
   * - 40:24
     - ``freq``
     - carrier frequency offset F, signed, 2^-24 cycles per burst (0.003 Hz), plus or minus 195 Hz
   * - 58:41
     - ``tau``
     - timing phase τ, 2^18 = one bit
   * - 68:59
     - ``delta``
     - timing rate correction δ, signed, 2^-18 bit per sample
   * - 72:69
     - ``ambiguity``
     - half-bit vote counter, 0 to 15
   * - 73
     - ``coded``
     - last coded bit
   * - 93:74, 114:94
     - ``z1i``, ``z2i``
     - low-pass sections of I, signed, four and eight times the section output
   * - 134:115, 155:135
     - ``z1q``, ``z2q``
     - low-pass sections of Q
   * - 177:156, 199:178
     - ``first_half``, ``second_half``
     - sums A and B of the current bit, I, signed
   * - 221:200
     - ``middle``
     - sum M of the current bit's middle half, I, signed
   * - 243:222, 265:244
     - ``first_q``, ``second_q``
     - sums A_Q and B_Q of the current bit, Q, signed
   * - 291:266
     - ``block_bits``
     - last 26 data bits, newest in bit 266
   * - 292, 293
     - ``synced``, ``candidate``
     - sync state: search (0, 0), confirm (0, 1), sync (1, 0)
   * - 296:294
     - ``expected``
     - offset code expected at the next boundary
   * - 301:297
     - ``count``
     - bits since the last boundary, 0 to 25
   * - 304:302
     - ``misses``
     - errored blocks in a row while in sync, 0 to 3

Numerics
~~~~~~~~

Shifts are arithmetic (floor), except where a rounding constant is added first. x is the MPX
sample (signed 16 bits), k its place in the burst (0 to 7), and p the pilot flag of the burst's
first sample. G is ``costas_gain`` and T is ``timing_gain``.

.. list-table:: Arithmetic of one burst
   :header-rows: 1

   * - Quantity
     - Definition
   * - sine table
     - S[j] = floor(127 sin(2π(j + 0.5)/256) + 0.5), j = 0 to 63 (S[0] = 2, S[63] = 127)
   * - sine of an 8-bit angle a
     - S[a[5:0]], or S[63 - a[5:0]] when a[6] = 1, negated when a[7] = 1
   * - reference r
     - ``in_seed_phase`` if p, else 9339 k mod 2^16
   * - mixing angle a
     - ((r + θ[23:8]) mod 2^16) >> 8
   * - burst sums I, Q (17 bits)
     - I = (256 + Σ x sine(a + 32)) >> 9, Q = (256 + Σ x sine(a + 96)) >> 9, which is
       x cos and -x sin of the mixing angle less 45 degrees
   * - low-pass, I and Q alike
     - z1 := z1 + I - (z1 >> 2), z2 := z2 + (z1 >> 2) - (z2 >> 3) with the new z1, u = z2 >> 3
   * - integrate, q = τ[17:16]
     - if q < 2: A := A + u_I, A_Q := A_Q + u_Q, else B := B + u_I, B_Q := B_Q + u_Q;
       M := M + u_I if q is 1 or 2
   * - timing phase
     - t = τ + 6226 + δ, τ := t mod 2^18, the bit ends (w = 1) when t ≥ 2^18
   * - coded bit n
     - 1 if A < B
   * - Costas error e (23 bits)
     - B_Q - A_Q if n, else A_Q - B_Q
   * - loop terms
     - P = ((4e) >> G) x 2^6, J = (4e) >> 2G
   * - carrier phase, every burst
     - θ := (θ + (p ? 0 : 2348810) + F + (w ? P : 0)) mod 2^24, with the old F
   * - frequency offset, if w
     - F := saturate17(F + J)
   * - if w: data bit
     - data = n XOR ``coded``, then ``coded`` := n
   * - if w: rate correction
     - δ := clamp((n ? M : -M) >> T, -512, 511)
   * - if w: vote
     - v := min(v + 2, 15) if the sign bits of A and B are equal (0 counts as positive), else
       max(v - 1, 0); at 15, τ := τ XOR 2^17 and v := 0
   * - if w: after the bit
     - A, B, M, A_Q, B_Q := 0; ``block_bits`` := (``block_bits`` << 1 | data) mod 2^26, then
       block sync
   * - syndrome
     - ``block_bits`` as a polynomial (bit i the coefficient of x^i) modulo 0x5B9
   * - offset words
     - A 0x0FC, B 0x198, C 0x168, C' 0x350, D 0x1B4

The constants 2348810 (eight samples of 57 kHz, 2^24 a cycle, modulo 2^24), 9339 (one sample,
2^16 a cycle) and 6226 (1187.5 Hz at 50 kS/s, 2^18 a bit) are rounded. The ramp and θ disagree
by less than one 2^-16 cycle over a burst, and the rate error of 6226 is 13 ppm.

No value overflows its width. The sums I and Q are at most 8 x 2^15 x 127.3 / 2^9 = 65,200 in
magnitude, so u stays below 2^16. A half bit covers at most 23 samples (for δ = -512), which
keeps A, B, M, A_Q and B_Q below 2^21 and e below 2^22. The frequency offset saturates whatever
J is beyond 18 bits, so the RTL clamps J to 18 bits before the addition.

The loop gains follow from the RDS level. An injection of 2 kHz (328 MPX LSB) gives u_I of about
300 at its peak and a matched-filter output A - B of about 8,000 in magnitude. At the reset
value G = 3 the Costas loop then corrects 0.096 rad per rad of phase error at every bit, and its
integral gain is 0.0079 per bit, which makes a natural frequency of about 17 Hz with a damping
of 0.54. Each step of G halves the proportional gain and quarters the integral gain, which keeps
the damping. The timing loop at T = 6 corrects about 6% of the timing error per bit. Both loops'
gains scale with the injection, which ranges from 1.0 to 7.5 kHz on air.

The reset values of ``RDS_GAINS`` are ``COSTAS_RESET`` = 3 and ``TIMING_RESET`` = 6 in
``fmd_pkg``, the model's ``DEFAULT_COSTAS`` and ``DEFAULT_TIMING``.

Figures
~~~~~~~

``tests/unit/rds/model_check.py`` runs the model on test signals of 1.2 s made by
``fmd_model.rds.test_signal``: random groups, differential code, biphase symbols (one sine
period per bit) on a 57 kHz carrier at 2 kHz injection, with white noise of 600 Hz rms over the
MPX band. The mono case also has a 1 kHz tone at 30 kHz deviation and no pilot. The stereo cases
have a 6.75 kHz pilot, an L+R tone at 20 kHz deviation, an L-R tone and RDS in quadrature to the
tripled pilot. The L-R tone is 3 kHz at 15 kHz deviation, except in the last case, where it is
15 kHz at 30 kHz deviation, so that its upper sideband (53 kHz) lies 4 kHz from the RDS carrier
and is 17 dB above it. The third case takes its seed phase and pilot flags from the stereo
decoder's model. The script fails unless every case decodes at least 80% of the blocks sent and
no block that was not sent. Run with ``--rds-hz 0`` it fails all four cases. It takes about a
minute, most of it in the stereo model.

.. list-table:: Model on its test signals (1.2 s, reset gains)
   :header-rows: 1

   * - Case
     - Blocks sent
     - Decoded
     - Wrong
     - First block
   * - mono, RDS 57 kHz + 5 Hz, no pilot
     - 54
     - 52
     - 0
     - 43.8 ms
   * - stereo, RDS in quadrature, ideal seed
     - 54
     - 52
     - 0
     - 65.3 ms
   * - stereo, RDS in quadrature, stereo model's seed
     - 54
     - 52
     - 0
     - 65.3 ms
   * - stereo, L-R 15 kHz at 30 kHz, ideal seed
     - 54
     - 52
     - 0
     - 65.5 ms

A block takes 21.9 ms, and sync comes with the second block after the loops settle, so the
first block leaves after two to four block times. The blocks counted as sent include those that
went by while the loops settled.

On the whole chain, with the model section's 48-station test band of 1 s, the decoder found RDS
on every station: 2,027 of 2,160 blocks right and none wrong, both at TAPS = 6 with seed 1 and
at TAPS = 4 with seed 2. The latest station's first block came at 149 ms and 128 ms. These runs
used the quality script's block matching on the RDS decoder's output alone and are not part of
any script in the repository.

``tests/unit/rds/run.sh`` runs the RTL in the simulator against the model. Four stations (0, 47,
21 and 5) take turns for 6,000 bursts each, bursts 54 cycles apart with a random start delay of
0 to 6 cycles (so ``in_last`` to ``in_last`` can be as short as 48 cycles). Station 0 is mono
with RDS 5 Hz high, 47 is stereo with RDS in quadrature, 21 is stereo with its pilot flag off for
bursts 2,500 to 3,499, and 5 is mono with RDS 6 Hz low and a fresh burst at 2,000. The bench
clears the memory as the top level does, then checks every burst's ``sync_valid``,
``sync_station`` and ``sync_state`` and every block, bit for bit, and that each result comes
30 cycles after ``in_last``. With ``--corrupt`` one expected block word is changed and the
bench fails.

.. list-table:: Unit bench
   :header-rows: 1

   * - Run
     - Bursts
     - Blocks
     - Bursts in sync
     - Mismatches
   * - default (about 10 s)
     - 24,000
     - 8
     - 7,081
     - 0
   * - ``--bursts 30000``
     - 120,000
     - 95
     - 101,435
     - 0

Synthesis of ``fmd_rds`` alone for 7.30 ns at the slow corner gives 5,797 cells, 806 of them
registers, with the clock met by the synthesis estimate. The ``u_dec2`` wrapper accounts for 218
registers and the station record for 305. In the full synthesis of ee8a839 the unit has 5,781 cells,
and the corrected size plan (Planned size) counts 6,903 for it as placed. The unit bench covers
neither memory test nor a reset in mid-burst, which are left to the top-level testbench.
