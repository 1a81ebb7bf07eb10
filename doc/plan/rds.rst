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

   in_mpx ──► mix with e^-j(r + θ) ──► sum of 8 ──► two low-pass ──┬──► Costas loop ──► θ, F
   (400 kS/s)   r = 3 x pilot phase     (50 kS/s)    sections      │
                or the 57 kHz ramp                                  └──► biphase integrate and
                                                                         dump, timing loop ──► bit
   bit ──► differential decoding ──► 26-bit shift register ──► syndrome ──► block sync ──► rds_*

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

The eight products of a burst are summed to one I/Q sample at 50 kS/s. The sum is a boxcar
filter with nulls at multiples of 50 kHz. Two first-order sections (z := z + x - z/4 each) then
cut what the boxcar leaves, mostly the L-R sideband that lands 4 kHz and more from the carrier
after the mix. The filtered I/Q drives the Costas loop, whose error is Q with the sign of I, so
the loop locks with RDS in I at 0 or 180 degrees. The differential code of RDS removes the
180-degree ambiguity.

The biphase symbols come from I. A timing NCO τ (2^16 = one bit, 1556 per sample, 1187.5 bit/s)
splits each bit into quarters. The first and second halves are summed separately (A and B), and
the middle half (second and third quarters) as M. At the end of a bit (τ wraps), A - B is the
matched-filter output of the biphase symbol, and its sign is the coded bit. Every biphase symbol
changes sign in its middle, so M is zero when the timing is right and grows with the timing
error. M with the sign of A - B sets the rate correction δ for the next bit. Each sample moves τ
by 1556 + δ, with δ limited to plus or minus 512, so a bit never ends twice in a burst.

The timing loop can also settle half a bit off, with the symbol boundaries in the middle of the
windows. Then A and B have the same sign for about half the bits, while in the right place they
almost never do. A vote counter goes up by 2 for a bit whose halves have the same sign and down
by 1 otherwise. When it reaches 15 the timing moves by half a bit and the counter restarts at 0.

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
``sync_state`` change 11 cycles before the valid pulse and hold until the next burst's step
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
   * - L + 10 to L + 18
     - steps 1 to 9: low-pass I (two sections), low-pass Q, Costas error and integrate-and-dump,
       carrier phase, frequency offset, bit decision, block sync
   * - L + 19 to L + 23
     - record written back, words 0 to 4
   * - L + 25 to L + 29
     - record of the next station read, in place by L + 33
   * - L + 30
     - ``rds_valid``, ``sync_valid``

Bursts come every 54 cycles, so the next burst's sums are complete at L + 57 at the earliest,
24 cycles after its record is in place (one cycle less for each carrier phase read met on the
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

The record of station s is 260 bits in words 5s to 5s + 4 of ``u_dec2``. Word w holds record
bits 52w + 51 to 52w in bits 51 to 0, and its bits 63 to 52 are written as zero. Words 240 to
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
   * - 56:41
     - ``tau``
     - timing phase τ, 2^16 = one bit
   * - 66:57
     - ``delta``
     - timing rate correction δ, signed, per sample
   * - 70:67
     - ``ambiguity``
     - half-bit vote counter, 0 to 15
   * - 71
     - ``coded``
     - last coded bit
   * - 91:72, 111:92
     - ``z1i``, ``z2i``
     - low-pass sections of I, signed, four times the section output
   * - 131:112, 151:132
     - ``z1q``, ``z2q``
     - low-pass sections of Q
   * - 174:152, 197:175
     - ``first_half``, ``second_half``
     - sums A and B of the current bit, signed
   * - 220:198
     - ``middle``
     - sum M of the current bit's middle half, signed
   * - 246:221
     - ``block_bits``
     - last 26 data bits, newest in bit 221
   * - 247, 248
     - ``synced``, ``candidate``
     - sync state: search (0, 0), confirm (0, 1), sync (1, 0)
   * - 251:249
     - ``expected``
     - offset code expected at the next boundary
   * - 256:252
     - ``count``
     - bits since the last boundary, 0 to 25
   * - 259:257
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
     - I = (256 + Σ x sine(a + 64)) >> 9, Q = (256 + Σ x sine(a + 128)) >> 9
   * - low-pass, I and Q alike
     - z1 := z1 + I - (z1 >> 2), z2 := z2 + (z1 >> 2) - (z2 >> 2) with the new z1, u = z2 >> 2
   * - Costas error e (19 bits)
     - u_Q, negated when u_I < 0
   * - loop terms
     - P = (e 2^10) >> G, J = (e 2^10) >> (2G + 4)
   * - carrier phase
     - θ := (θ + (p ? 0 : 2348810) + F + P) mod 2^24, with the old F
   * - frequency offset
     - F := saturate17(F + J)
   * - integrate, q = τ[15:14]
     - A := A + u_I if q < 2, else B := B + u_I; M := M + u_I if q is 1 or 2
   * - timing phase
     - t = τ + 1556 + δ, τ := t mod 2^16, the bit ends when t ≥ 2^16
   * - coded bit, at the end of a bit
     - n = 1 if A < B; data = n XOR ``coded``, then ``coded`` := n
   * - rate correction
     - δ := clamp((n ? M : -M) >> T, -512, 511)
   * - vote
     - v := min(v + 2, 15) if A and B have the same sign, else max(v - 1, 0); at 15, τ := τ XOR
       2^15 and v := 0
   * - after the bit
     - A, B, M := 0; ``block_bits`` := (``block_bits`` << 1 | data) mod 2^26, then block sync
   * - syndrome
     - ``block_bits`` as a polynomial (bit i the coefficient of x^i) modulo 0x5B9
   * - offset words
     - A 0x0FC, B 0x198, C 0x168, C' 0x350, D 0x1B4

The constants 2348810 (eight samples of 57 kHz, 2^24 a cycle, modulo 2^24), 9339 (one sample,
2^16 a cycle) and 1556 (1187.5 Hz at 50 kS/s, 2^16 a bit) are rounded. The ramp and θ disagree by
less than one 2^-16 cycle over a burst, and the timing loop takes up the 0.03% rate error of
1556 with a δ of 0 or 1.

No value overflows its width. The sums I and Q are at most 8 x 2^15 x 127.3 / 2^9 = 65,200 in
magnitude, so the sections stay below 2^18 and u below 2^16. A half-bit sum covers at most 32
samples (for δ = -512), which keeps A, B and M below 2^21.

The loop gains follow from the RDS level. An injection of 2 kHz (328 MPX LSB) gives an I of
about 325 at lock. At the reset value G = 5 the proportional gain is then 0.0039 rad per rad
per burst and the integral gain 7.6e-6, a natural frequency of about 22 Hz with a damping of 0.7.
Each step of G halves the proportional gain and quarters the integral gain, which keeps the
damping. The timing loop at T = 8 corrects about 7% of the timing error per bit. A loop's
gain scales with the injection level, which ranges from 1.0 to 7.5 kHz on air.

The reset values of ``RDS_GAINS`` are ``COSTAS_RESET`` = 5 and ``TIMING_RESET`` = 8 in
``fmd_pkg``, the model's ``DEFAULT_COSTAS`` and ``DEFAULT_TIMING``.

Figures
~~~~~~~

``tests/unit/rds/model_check.py`` runs the model on test signals of 1.2 s made by
``fmd_model.rds.test_signal``: random groups, differential code, biphase symbols (one sine
period per bit) on a 57 kHz carrier at 2 kHz injection, with white noise of 600 Hz rms over the
MPX band. The mono case also has a 1 kHz tone at 30 kHz deviation and no pilot. The stereo cases
have a 6.75 kHz pilot, L+R and L-R tones of 20 and 15 kHz deviation, and RDS in quadrature to the
tripled pilot. The third case takes its seed phase and pilot flags from the stereo decoder's
model. The script fails unless every case decodes at least 80% of the blocks sent and no block
that was not sent. Run with ``--rds-hz 0`` it fails all three cases.

.. list-table:: Model on its test signals (1.2 s, reset gains)
   :header-rows: 1

   * - Case
     - Blocks sent
     - Decoded
     - Wrong
     - First block
   * - mono, RDS 57 kHz + 5 Hz, no pilot
     - 54
     - 51
     - 0
     - 87.0 ms
   * - stereo, RDS in quadrature, ideal seed
     - 54
     - 52
     - 0
     - 65.2 ms
   * - stereo, RDS in quadrature, stereo model's seed
     - 54
     - 52
     - 0
     - 65.2 ms

A block needs 21.9 ms, and sync comes with the second block after the loops settle, so the
first block leaves after three to four block times.

``tests/unit/rds/run.sh`` runs the RTL in Verilator against the model. Four stations (0, 47,
21 and 5) take turns for 6,000 bursts each, bursts 54 cycles apart with a random start delay of
0 to 6 cycles (so ``in_last`` to ``in_last`` can be as short as 48 cycles). Station 0 is mono
with RDS 5 Hz high, 47 is stereo with RDS in quadrature, 21 is stereo with its pilot flag off for
bursts 2,500 to 3,499, and 5 is mono with RDS 6 Hz low and a fresh burst at 2,000. The bench
clears the memory as the top level does, then checks every burst's ``sync_valid``,
``sync_station`` and ``sync_state`` and every block, bit for bit, and that each result comes
exactly 30 cycles after ``in_last``. With ``--corrupt`` one expected block word is changed and
the bench fails.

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
     - 8,195
     - 0
   * - ``--bursts 30000``
     - 120,000
     - 93
     - 99,256
     - 0

Synthesis of ``fmd_rds`` alone for 7.30 ns at the slow corner gives 5,424 cells, 753 of them
registers, with the clock met by the synthesis estimate. The ``u_dec2`` wrapper accounts for
218 registers and the 260-bit record for 260. The bench covers neither memory test nor a reset
in mid-burst, which the top-level testbench exercises.
