Stereo decoder
--------------

The stereo decoder (``fmd_stereo``) takes the MPX samples as the discriminator makes them and
runs them, one station at a time, through a 19 kHz pilot loop and two decimating filters. The
pilot loop is a digital PLL whose NCO feeds sine and cosine from a table, the carrier recovery
of *Digital Signal Processing in Radio Receivers and Transmitters* (section 7.1, Other Receiver
Functions Implemented By DSP). The doubled NCO phase gives the 38 kHz carrier that brings L-R to
baseband. L+R and L-R are filtered and decimated by 8 to 50 kS/s, so that each station's burst
of eight MPX samples gives one audio sample, which is then matrixed to L and R and de-emphasised.
Following the same reference (section 8, Conclusions), the audio processing runs at the lowest
rate that carries it.

Every MPX sample is also passed on to the RDS decoder with the tripled pilot phase as a seed for
its 57 kHz NCO, and a pilot-present flag is kept for every station. All the arithmetic is in
integers, and the model ``fmd_model.stereo`` defines every output bit.

Operation
~~~~~~~~~

Samples come in bursts of eight (``mpx_first`` to ``mpx_last``), one station per burst, with at
least six cycles between ``mpx_valid`` pulses, also across bursts. The stations follow the
discriminator's order, 0 to 47 and round again, so the decoder always knows the next station and
reads its state during the current burst. An assertion checks the order, and another the
spacing.

For each sample x the unit does the following:

* It forwards x to the RDS decoder with ``rds_seed_phase`` = 3 x (NCO phase for this sample),
  one cycle after ``mpx_valid``.
* It multiplies x by sin 2θ, cos θ and sin θ (θ is the NCO phase). The first product is the L-R
  signal at baseband, the second is the phase error of the loop, and the third is summed over
  the burst to measure the pilot amplitude.
* It updates the loop, which sets θ for the next sample.
* It multiplies x and the L-R signal by three taps each and adds the products into the partial
  sums of three successive outputs.

At the end of a burst the finished sums give L+R and L-R, which are matrixed to L and R and
de-emphasised. ``audio_valid`` comes 14 cycles after the burst's last ``mpx_valid``, with
``pilot_valid`` and the burst's flag in the same cycle. The audio word of a station without pilot
is mono (L-R is muted).

At lock, sin θ follows the pilot, so a stereo multiplex of the usual form
(L+R)/2 + (L-R)/2 sin 2θ + p sin θ decodes with the 38 kHz carrier sin 2θ. The RDS decoder gets
3θ, so an RDS carrier in phase with sin 3θ appears at seed phase 0.

.. list-table:: Outputs
   :header-rows: 1

   * - Signal
     - Timing
     - Content
   * - ``rds_valid``, ``rds_mpx``, ``rds_first``, ``rds_last``, ``rds_station``, ``rds_fresh``
     - one cycle after each ``mpx_valid``
     - the sample and its burst flags, unchanged
   * - ``rds_seed_phase``
     - with ``rds_valid``
     - 3θ mod 2^16, 2^16 = one cycle of 57 kHz
   * - ``rds_pilot_present``
     - with ``rds_valid``
     - the burst's pilot flag, constant over the burst
   * - ``audio_valid``, ``audio_station``, ``audio_left``, ``audio_right``
     - 14 cycles after the burst's last ``mpx_valid``
     - one audio sample, signed 16 bits
   * - ``pilot_valid``, ``pilot_station``, ``pilot_present``
     - with ``audio_valid``
     - the burst's pilot flag

The pilot flag of a burst is the one stored at the end of the station's previous burst. It
mutes L-R in the burst's audio word and goes out with every sample of the burst and with
``pilot_valid``. A fresh burst has the flag at 0.

The six-cycle loop
~~~~~~~~~~~~~~~~~~

One multiplier serves the loop. Its second operand, the factor, is loaded one cycle ahead, so
that both operands come straight from registers. Cycle n counts from the cycle in which
``mpx_valid`` is high (n = 0). The sample itself sits in the input register from n = 1 on.

.. list-table:: Loop schedule of one sample
   :header-rows: 1

   * - n
     - Pilot loop
     - Decimators
   * - 0
     - factor := sin 2θ, seed := 3θ
     - operand := x, tap := h[7-j]
   * - 1
     - x sin 2θ, factor := cos θ
     - x h[7-j]
   * - 2
     - L-R value d from x sin 2θ, x cos θ, factor := sin θ
     - x h[15-j], add to sum 0 of L+R
   * - 3
     - proportional and integral terms from x cos θ, x sin θ
     - d h[7-j], add to sum 1 of L+R
   * - 4
     - phase and frequency update, burst sum += x sin θ
     - d h[15-j], add to sum 0 of L-R
   * - 5
     - table lookup of sin 2θ'
     - d h[23-j], add to sum 1 of L-R
   * - 6
     - table lookup of cos θ' (the next sample's n = 0 may fall here)
     - x h[23-j], add to sum 2 of L-R
   * - 7
     - table lookup of sin θ'
     - add to sum 2 of L+R

Here j is the sample's place in the burst (0 to 7) and θ' the updated phase. The lookup in each
cycle is needed one cycle after it is registered, so a sample every six cycles keeps the loop
closed. The multiplier is busy in cycles 1 to 3 and the decimator's multiplier in cycles 1 to 6,
so a sample every six cycles uses all of the second one. Both are 16 x 10 bits.

The frequency term of the phase update, 49807 + (F >> 12), is held in its own register, which
follows F one cycle later. The update therefore adds only three terms and the rounding carry.

Decimation, matrix and de-emphasis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two decimators are 24-tap FIR filters that span three bursts. Output n is

  y(n) = h[0] z(8n+7) + h[1] z(8n+6) + ... + h[23] z(8n-16)

for z = x (L+R) and z = d (L-R). We compute them in transposed form: a sample j of burst n adds
h[7-j] z to output n, h[15-j] z to output n+1 and h[23-j] z to output n+2. Each channel keeps
three partial sums, which rotate through one adder in a ring of six registers. After the last
sample, sum 0 of each channel is finished, sums 1 and 2 go to the state memory, and the next
station's two open sums are loaded as its sums 0 and 1. Two 32-bit partial sums take one
64-bit word, where the 16 raw samples of the direct form would take four.

The taps come from a weighted least-squares design with pass band 0 to 10 kHz and stop bands
35 to 65, 85 to 115, 135 to 165 and 185 to 200 kHz (the bands that fold onto 0 to 15 kHz at
50 kS/s), weight 30 on the stop bands. They are scaled to a DC gain of 1.5 after the 12-bit
shift (they sum to 6144) and rounded. ``decimator_design()`` in the model repeats the design,
and the unit bench checks that it still gives the taps.

The taps h[0] to h[11] are 13, 30, 59, 99, 149, 209, 275, 346, 406, 463, 502 and 521, and
h[23-k] = h[k].

.. list-table:: Decimator response, relative to DC
   :header-rows: 1

   * - Frequency
     - Gain
     - Folds to
   * - 1 kHz, 5 kHz, 10 kHz, 15 kHz
     - 0.0, -0.5, -2.1, -4.8 dB
     -
   * - 19 kHz (pilot)
     - -8.0 dB
     - 19 kHz
   * - 37, 38, 39 kHz
     - -51.5, -68.1, -52.3 dB
     - 13, 12, 11 kHz
   * - 57 kHz (RDS, and the pilot's image in L-R)
     - -64.6 dB
     - 7 kHz
   * - worst of 35 to 65, 85 to 115, 135 to 200 kHz
     - -38.0, -58.8, -51.1 dB
     -

The pass band droops by 4.8 dB at 15 kHz. We accept it for a monitoring receiver, because it
buys the stop band at 37 to 57 kHz with only 24 taps, and the de-emphasis takes 12 to 16 dB off
15 kHz anyway.

The finished sums are rounded by 12 bits to S (L+R) and D (L-R, or 0 without pilot), then
L = S + D and R = S - D are saturated to 16 bits. A mono signal of 75 kHz peak deviation (12288
MPX LSB) gives 18432 at low frequency.

The de-emphasis is the first-order low-pass y(n) = y(n-1) + a (u(n) - y(n-1)) with
a = 1 - exp(-T/τ) and T = 20 us. The state y keeps 6 fraction bits, and a is rounded to 1/64,
so that a (u - y) becomes a product with a small constant.

.. list-table:: De-emphasis coefficients
   :header-rows: 1

   * - τ
     - 1 - exp(-T/τ)
     - a used
     - τ that a gives
     - gain at 1 kHz
     - gain at 15 kHz (analog)
   * - 50 us
     - 0.3297
     - 21/64 = 0.3281
     - 50.3 us
     - 0.954
     - -12.4 dB (-13.7 dB)
   * - 75 us
     - 0.2341
     - 15/64 = 0.2344
     - 74.9 us
     - 0.905
     - -15.7 dB (-17.1 dB)

The filter matches the analog one to within 0.01 dB at 1 kHz and is 1.3 dB higher at 15 kHz,
as every one-pole filter at 50 kS/s must be. Left and right share one datapath, right one cycle
behind left.

Burst schedule and state prefetch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A station's state is read from SRAM during the burst before its own, and written back after its
burst, while the next station runs. F is the cycle of a burst's first ``mpx_valid`` and L that of
its last. The next burst's F is L+6 at the earliest.

.. list-table:: Events of a burst
   :header-rows: 1

   * - Cycle
     - Event
   * - F+1
     - a fresh burst clears the loop state, the partial sums and the flag
   * - F+9
     - read word 4 of this station in ``u_dec0`` and ``u_dec1`` (de-emphasis state), taken in F+12
   * - F+10
     - read the next station's ``u_loop1`` word and word 0 of ``u_dec0`` and ``u_dec1``; the read
       data stays at the wrapper outputs until L+7
   * - L+4
     - last phase and frequency update of this station
   * - L+5 to L+7
     - table lookups for the next station's first sample, from its phase in the read data
   * - L+6
     - pilot amplitude update
   * - L+7
     - write this station's ``u_loop1`` word and word 0 (partial sums), load the next station's
       loop state and partial sums, round the finished sums
   * - L+13
     - write this station's word 4 (de-emphasis state)
   * - L+14
     - ``audio_valid`` and ``pilot_valid``

A first sample in L+6 meets the exchange of L+7 in its own cycle, so its seed and flag are taken
from the read data, not from the loop registers. Every SRAM access of a burst falls on its own
cycle: the reads of the next burst start at L+15 at the earliest, after the writes of L+7 and
L+13. The first burst after a clear starts from the registers' reset state, which is the zero
state that the clear has written for station 0.

While ``clear_active`` is high, word ``clear_addr`` of ``u_dec0`` and ``u_dec1``, and of
``u_loop1`` for addresses below 64, is written with zero. The write data are the store words,
which are zero because ``dp_clear`` is high throughout the clear (an assertion checks it). ``dp_clear`` holds the input register,
the event pipelines, the station registers and the loop, partial-sum and de-emphasis registers
at reset, which is the zero state. A burst that ``dp_clear`` cuts off is not written back.

A fresh burst (``mpx_fresh``) starts from zero state: the loop registers, the partial sums and
the pilot flag are cleared at F+1, the factor for the first product is the table's value at
phase 0, and the de-emphasis state is taken as 0 in F+12. The stored words of the station are
overwritten at the end of the burst.

Per-station state
~~~~~~~~~~~~~~~~~

All-zero is the start state of every word: the NCO then runs at 19 kHz from phase 0, with no
pilot, empty filters and a de-emphasis output of 0.

.. list-table:: ``u_loop1`` word (address = station)
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - [19:0]
     - NCO phase θ
     - unsigned, 2^20 = one cycle of 19 kHz
   * - [41:20]
     - frequency offset F from 19 kHz
     - signed, 2^-32 cycle per sample (2^12 = one phase LSB per sample)
   * - [62:42]
     - pilot amplitude m
     - signed, 2^-8 MPX LSB
   * - [63]
     - pilot flag
     - 1 = present

.. list-table:: ``u_dec0`` (L+R) and ``u_dec1`` (L-R) words, address 5 x station + w
   :header-rows: 1

   * - w
     - Bits
     - Content
   * - 0
     - [31:0]
     - partial sum of the next output (sum 1), signed, sign-extended from 29 bits
   * - 0
     - [63:32]
     - partial sum of the output after it (sum 2), same format
   * - 1 to 3
     -
     - not used (cleared, never read)
   * - 4
     - [22:0]
     - de-emphasis state y, signed, 2^-6 LSB; left in ``u_dec0``, right in ``u_dec1``; bits
       [63:23] zero

Numerics
~~~~~~~~

Rounding is round half up, round(v / 2^s) = (v + 2^(s-1)) >> s with an arithmetic shift, and
saturation is to the range of the stated width. x is the MPX sample (signed 16 bits).

.. list-table:: Arithmetic of one sample and one burst
   :header-rows: 1

   * - Quantity
     - Definition
   * - sine table
     - T[i] = floor(511 sin(2π(i + 0.5)/1024) + 0.5), i = 0 to 255 (T[0] = 2, T[255] = 511)
   * - sine of a 10-bit phase ψ
     - T[i] with i = ψ[7:0], or 255 - ψ[7:0] when ψ[8] = 1; negated when ψ[9] = 1
   * - sin θ, cos θ, sin 2θ
     - sine of θ[19:10], of θ[19:10] + 256, and of θ[18:9]
   * - L-R value d
     - saturate16(round(x sin 2θ / 2^8)), which is 2 x sin 2θ
   * - phase error e
     - x cos θ (26 bits)
   * - loop terms
     - P = round(e / 2^(kp+10)), I = round(e / 2^(ki+6))
   * - phase update
     - θ := (θ + 49807 + (F >> 12) + P) mod 2^20
   * - frequency update
     - F := saturate22(F + I), with the old F in the phase update
   * - burst sum
     - A = sum over the burst of ((x sin θ) >> 8)
   * - amplitude, after the last sample
     - m := saturate21(m + round(A / 2^3) - round(m / 2^8))
   * - pilot flag, after the last sample
     - (m >> 8) > ``pilot_threshold``, with m signed and ``pilot_threshold`` unsigned, so a
       negative m gives 0
   * - seed
     - 3 (θ >> 4) mod 2^16
   * - decimator sums
     - y+ = sum of h[k] x(8n+7-k), y- = sum of h[k] d(8n+7-k), over k = 0 to 23, exact
   * - S, D
     - round(y+ / 2^12), and round(y- / 2^12) if the burst's flag is set, else 0
   * - u (left, right)
     - saturate16(S + D), saturate16(S - D)
   * - de-emphasis
     - y := y + K (u - (y >> 6)), K = 21 (50 us) or 15 (75 us, ``station_deemph`` set)
   * - audio
     - saturate16(round(y / 2^6))

The loop constants follow from a pilot of amplitude A_p (in MPX LSB), for which e = 255.5 A_p
sin(φ - θ) near lock. With A_p = 1106 (9% of 75 kHz) and the reset gains kp = 3 and ki = 8, the
proportional gain is 2.07e-4 rad per rad per sample and the integral gain 2.52e-8, which gives
a natural frequency of 10.1 Hz and a damping of 0.65. Each step of kp or ki halves its gain.
The NCO step 49807 is 18999.86 Hz, and F covers plus or minus 195 Hz around it. The integral
path stops moving below a phase error of about 1.7 degrees on a clean pilot, which still leaves
the 38 kHz carrier within 3.4 degrees (over 50 dB of separation).

The burst sum is about 7.98 A_p, so m / 2^8 settles at the pilot amplitude in MPX LSB, with a
time constant of 256 bursts (5.1 ms). The reset threshold of 512 LSB is 3.1 kHz of deviation,
4.2% of 75 kHz, about half the nominal pilot.

Figures
~~~~~~~

``tests/unit/stereo/quality.py`` runs the model on synthetic MPX for 0.5 s per station and
measures over the last 0.25 s. The stereo cases carry a 9% pilot, a 1 kHz tone at 90% in one
channel (L+R and L-R each 45%) and an RDS subcarrier of 4% (biphase, 1187.5 bit/s), in phase
with sin 3θ or in quadrature. The mono cases carry the tone in both channels at 100% with RDS
4 Hz off 57 kHz and no pilot. The input has no noise, so the SNR is the decoder's own: the
1 kHz tone against everything else from 20 Hz to 15 kHz in the output.

.. list-table:: Model figures at reset gains (kp 3, ki 8, threshold 512)
   :header-rows: 1

   * - Case
     - Flag set after
     - Wanted
     - Other
     - Separation
     - SNR
   * - left only, 50 us
     - 17.5 ms
     - 15760
     - 31
     - 54.2 dB
     - 61.6 dB
   * - right only, 50 us
     - 20.1 ms
     - 15788
     - 2
     - 76.2 dB
     - 61.4 dB
   * - left only, 75 us, pilot 4 Hz high
     - 9.7 ms
     - 14953
     - 32
     - 53.5 dB
     - 63.8 dB
   * - left only, RDS in quadrature
     - 14.1 ms
     - 15757
     - 34
     - 53.3 dB
     - 61.0 dB
   * - mono, no pilot, 50 us
     - never
     - 17545
     - 17545
     -
     - 90.4 dB
   * - mono, no pilot, 75 us
     - never
     - 16649
     - 16649
     -
     - 91.0 dB

The script fails if a stereo case has no flag after 0.25 s or less than 40 dB of separation, if a
mono case raises the flag or leaves the 8000 to 30000 range, or if any SNR is below 40 dB. With
``--corrupt`` it swaps the pilot between the stereo and the mono cases, and all six cases fail.

``tests/unit/stereo/run.sh`` runs the RTL in the simulator against the model on 48 stations of eight
kinds (stereo tones, a pilot 4 Hz off, mono, full-scale noise, the corners of the 16-bit range,
silence, an overdeviated stereo signal clipped at the MPX range, and RDS in quadrature), with
fresh bursts at several points. It compares every audio word, every RDS feed sample with its
seed and flag, and every pilot report bit for bit (an unknown bit counts as a mismatch), and
checks the output timing. As in the top level, ``dp_clear`` rises with the clear sequence, one
cycle after reset. The same runs also pass in a four-state simulation.

.. list-table:: Unit bench runs
   :header-rows: 1

   * - Run
     - Bursts per station
     - Gains
     - Sample spacing
     - Result
   * - fast
     - 300
     - kp 0, ki 4, threshold 256
     - 6 to 9 cycles, random gaps between bursts
     - 14400 audio words, 115200 samples, no mismatch
   * - fast, tight
     - 300
     - kp 0, ki 4, threshold 256
     - always 6 cycles, also across bursts
     - 14400 audio words, 115200 samples, no mismatch
   * - default
     - 120
     - reset gains
     - 6 to 9 cycles, random gaps
     - 5760 audio words, 46080 samples, no mismatch
   * - corrupt
     - 80
     - kp 0, ki 4, threshold 256
     - 6 to 9 cycles
     - one expected bit flipped, fails as it must

A unit synthesis at the slow corner (1.08 V, 125 C), with layout estimates and registers kept, meets
7.30 ns and gives 7,346 cells with the three SRAMs, of which 888 are the SRAM wrappers. Separately,
the pilot loop takes 2,814 cells, the decimators 1,678 and the matrix and de-emphasis 1,259. The two
16 x 10 multipliers, the ring of partial sums and about 750 registers of our own make up most of it.
The first estimate gave 6,500 cells to the stereo and RDS decoders together. In the full synthesis
of ee8a839 this unit alone has 7,628 cells, and the corrected size plan (Planned size) counts 10,668
for it as placed.
