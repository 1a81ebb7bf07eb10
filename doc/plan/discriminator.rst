Discriminator
-------------

The discriminator (``fmd_disc``) is one phase-locked loop, time-shared over the 48 stations. Its
NCO derotates each bin sample by a complex product, a CORDIC measures the angle that is left, and
a proportional and integral loop filter steers the NCO. The loop's frequency term is the MPX. This
is the all-digital carrier loop of *Digital Signal Processing in Radio Receivers and Transmitters*
(section 7.1, Other Receiver Functions Implemented By DSP), with the DDS output applied by a
complex product.

Each station keeps its loop state in ``u_loop0`` between bursts. A burst loads the state, runs the
station's eight samples through the loop and writes the state back. All the arithmetic is in
integers and the model ``fmd_model.disc`` defines every output bit.

Operation
~~~~~~~~~

``group_start`` with ``group`` = g starts six bursts back to back, for stations 6g to 6g+5 in
order. Each burst takes ages 0 (oldest) to 7 (newest) of its station from the bin buffer's
sample port, at one sample every six cycles, and gives one MPX sample for each. A burst is 54
cycles and a group 324, against a frame of 342.5, so a group always ends before the next
``group_start``. A ``group_start`` that arrives while a group runs is ignored, and an assertion
flags it.

Let G be the cycle in which ``group_start`` is high. The unit reads the first station's state
and asks for its age-0 sample in G+1, and burst 0 starts in G+4. Burst b then covers cycles
G+4+54b to G+57+54b, and the last burst ends in G+327. Within a burst, t counts the cycles from 0
to 53.

.. list-table:: Events of a burst
   :header-rows: 1

   * - t
     - Event
   * - 0
     - loop state loaded (zero for a fresh station), age-0 sample captured, ``fresh_clear`` high for a fresh station
   * - 6k, k = 1..7
     - sample k captured, loop updated with sample k-1's phase error
   * - 6k+3, k = 0..6
     - ``sample_req`` for age k+1
   * - 6k+8, k = 0..7
     - ``mpx_valid`` for sample k, with ``mpx_first`` at k = 0 and ``mpx_last`` at k = 7
   * - 48
     - final loop update, which gives the state after sample 7
   * - 49
     - state written to ``u_loop0`` at the station's address
   * - 51
     - next station's state read and its age-0 sample requested (bursts 0 to 4)
   * - 53
     - ``burst_done`` high, next station's ``station_fresh`` bit taken

``burst_active`` is high in every cycle from t = 0 to t = 53, so it stays high for all 324
cycles of a group. ``mpx_valid`` pulses are six cycles apart within a burst and twelve apart across
a context switch. ``mpx_station`` and ``mpx_fresh`` hold the burst's station and fresh flag.

A station is fresh when its ``station_fresh`` bit is set in the cycle before its burst (t = -1,
which is G+3 for the first burst). The burst then starts from zero state instead of the stored
word, ``fresh_clear`` is high in the burst's first cycle with ``fresh_station`` set to the
station, and the burst's eight outputs carry ``mpx_fresh``. The state written back at t = 49 is
the fresh loop's, so the old state is gone.

While ``clear_active`` is high and ``clear_addr`` is below 64, word ``clear_addr`` of ``u_loop0``
is written with zero. ``dp_clear`` holds the sequencer, the fresh flag and the output registers at
their reset values, and a group in progress is dropped without write-back.

The six-cycle loop
~~~~~~~~~~~~~~~~~~

One sample takes six cycles from one NCO phase to the next. Only one sample is in the loop at a
time, so every stage has its own logic and the stage registers load in every cycle. The loop
registers (phase, integrator, frequency) load only in cycle 0.

.. list-table:: Loop schedule of sample k (cycle 6k+n of the burst)
   :header-rows: 1

   * - n
     - Module
     - Work
   * - 0
     - ``fmd_disc_filter``, ``fmd_disc_nco``
     - phase and integrator update (or load), sine and cosine lookup from the new phase, sample captured with both signs
   * - 1
     - ``fmd_disc_derotate``
     - real part of the derotated sample (two multipliers and their sum), phase plus integrator for the next update
   * - 2
     - ``fmd_disc_derotate``
     - imaginary part on the same multipliers, turned a half cycle if the real part is negative, and the magnitude of the real part
   * - 3
     - ``fmd_disc_cordic``
     - CORDIC steps 0 to 2
   * - 4
     - ``fmd_disc_cordic``
     - CORDIC steps 3 to 5
   * - 5
     - ``fmd_disc_cordic``, ``fmd_disc_filter``
     - CORDIC step 6 and the sign of step 7, phase error, gain shifts

``fmd_disc_loop`` holds these four modules and nothing else, so it can be given a placement
region of its own. The last CORDIC step needs only the sign of y, so both of its angle sums are
formed beside the y adder and the sign selects one. The CORDIC's angle steps are summed three at
a time from small constant tables.

Numerics
~~~~~~~~

Phase and frequency share one scale, 2^32 for a whole cycle (of phase, or of phase per sample).
The NCO phase P is 32 bits unsigned and the integrator I is 32 bits two's complement, both
wrapping. A frequency of 1 Hz is 2^32 / 400,000 per sample. The MPX output keeps the upper 16
bits, so its LSB is 400 kHz / 2^16 = 6.1035 Hz and 75 kHz is 12,288.

For each sample (z_re, z_im), with the gain fields kp and ki:

#. A part equal to -32768 is taken as -32767.
#. The table index is P[31:24]: quadrant q = P[31:30] and step i = P[29:24]. The table holds
   T[i] = round(1023 sin(2 pi (i + 0.5) / 256)) for i = 0 to 63 (10 bits unsigned), so
   s = T[i] and c = T[63 - i] are the sine and cosine at the middle of step i.
#. The sample is turned back by q quarter cycles, (u, v) = (z_re + j z_im) (-j)^q, which needs
   only the sign changes captured in cycle 0.
#. re = floor((u c + v s) / 2^9). If re is negative, x0 = -re, h = 1 and
   y0 = floor((u s - v c) / 2^9), else x0 = re, h = 0 and y0 = floor((v c - u s) / 2^9). Both
   fit 18 bits signed (the sum of products stays below 2^26 in magnitude).
#. The angle starts at a = 2^15 h + 128 - P[23:16], modulo 2^16. The 128 is half a table step,
   and P[23:16] is the part of the phase below the table step, so a measures the input's angle
   against P itself.
#. Eight CORDIC vectoring steps, i = 0 to 7, in 19-bit signed x and y and a 16-bit angle: if
   y >= 0, x += y >> i, y -= x >> i (both from the old values) and a += A[i], else the opposite
   signs. The shifts are arithmetic (floor). A[i] = round(2^16 atan(2^-i) / (2 pi)) =
   8192, 4836, 2555, 1297, 651, 326, 163, 81. Step 7 adds its angle only.
#. The phase error e is a taken as 16 bits signed (2^16 is one cycle).
#. I' = I + e 2^(16 - ki) modulo 2^32. The frequency is f = I' + e 2^(16 - kp) in 33 bits,
   and P' = P + f modulo 2^32.
#. MPX = floor((f + 2^15) / 2^16), saturated to -32768 .. 32767. The integrator and the
   proportional term can each reach 200 kHz, so f can pass the 16-bit range on noise or on a
   carrier far off its bin, and the MPX then saturates.

The gain shifts never lose a bit, because e has 16 bits and is shifted left by 1 to 16 places.
The phase P[15:0] is kept for the update but not measured against, so e is the angle against
floor(P / 2^16).

Loop state
~~~~~~~~~~

.. list-table:: ``u_loop0`` word (address = station, 48 of 64 words used)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - phase
     - NCO phase P after the burst's last sample, unsigned, 2^32 = one cycle
   * - 63:32
     - integrator
     - I after the burst's last sample, signed, 2^32 = one cycle per sample

All-zero is the start state of every station: phase 0 and no frequency offset. The clear
sequence and a fresh start give exactly this state.

Gains
~~~~~

DISC_GAINS[3:0] is kp and DISC_GAINS[7:4] is ki. The proportional gain is 2^-kp and the integral
gain 2^-ki, both applied to e. The reset values, ``fmd_pkg::DISC_KP_RESET`` and
``DISC_KI_RESET``, are the model's ``DEFAULT_KP`` = 0 and ``DEFAULT_KI`` = 8.

With kp = 0 the loop puts the NCO on the measured phase plus the integrator's predicted step in
every sample. The MPX is then the full per-sample phase step, and its response is
(z - 1 + Ki z) / (z - 1 + Ki) with Ki = 2^-ki. This is 1 at DC and 1 + Ki above the
integrator's corner (Ki x 400 kHz / 2 pi, 249 Hz at ki = 8), a step of 0.034 dB, flat to 60 kHz.
A larger kp narrows the loop and filters the MPX. At kp = 1 the response is already -2.2 dB at
38 kHz and -3.9 dB at 57 kHz, which would take the stereo subcarrier and RDS down with it.

The integrator follows the carrier offset, so the phase error stays near the deviation from the
mean frequency (at most 75 kHz / 400 kHz = 0.19 cycle for broadcast FM on frequency), well inside
the CORDIC's half-cycle range. It settles in about 2^ki samples. A smaller ki settles faster but
raises the high-frequency step (1 + Ki), a larger one leaves more of a carrier offset in e for
longer.

No amplitude normalization is needed. The CORDIC's angle does not depend on the amplitude, so the
loop gain is set by kp and ki alone. The amplitude sets only the precision: after the derotation
the vector is about twice the bin magnitude (1023 / 2^9), so a weak station of 300 still gives a
vector of about 600 LSB.

Quality
~~~~~~~

The CORDIC's angle error (at most about atan(2^-7), 81 LSB) dominates. It enters the MPX as a
first difference, because the next sample's error measures it again, so its noise rises with
frequency and is low in the audio band. We measured the model on synthetic FM stations at 400
kS/s: a tone or a stereo multiplex (1 kHz at 30 kHz deviation, pilot at 6.75 kHz, L-R tones at
37 and 39 kHz at 15 kHz each, RDS at 57 kHz at 3 kHz) as 16-bit bins. The signal is fitted by
least squares at the known tone frequencies, and the rest is counted as noise over the whole band
and within 60 kHz and 15 kHz. The run was ``tests/unit/disc/quality.py`` with kp = 0, ki = 8,
32,768 samples a station and seed 1.

.. list-table:: MPX quality of the model (SNR in dB against the fitted signal)
   :header-rows: 1

   * - Station
     - Whole band
     - 0 to 60 kHz
     - 0 to 15 kHz
     - Gain
   * - tone 1 kHz, 75 kHz deviation, amplitude 3,000
     - 42.2
     - 55.9
     - 74.5
     - 1.0037
   * - tone 15 kHz, 75 kHz deviation, amplitude 3,000
     - 42.4
     - 54.7
     - 79.7
     - 1.0039
   * - stereo multiplex, amplitude 3,000
     - 37.2
     - 51.9
     - 69.3
     - 1.0037
   * - stereo multiplex, amplitude 300
     - 35.7
     - 50.3
     - 70.0
     - 1.0037
   * - stereo multiplex, amplitude 20,000
     - 36.5
     - 50.3
     - 67.9
     - 1.0037
   * - tone 1 kHz, carrier 20 kHz off
     - 42.1
     - 55.8
     - 74.1
     - 1.0037

The gain is the 1 + Ki step above. The carrier offset leaves no error in the MPX mean (below 0.1
LSB). These figures have no channel noise, so they are the discriminator's own limit. A ninth
CORDIC step, tried in the model, gave about 5 dB more in each band.

Verification
~~~~~~~~~~~~

``tests/unit/disc/run.sh`` runs the RTL unit in the simulator (``--binary --timing``) against the
model. ``gen.py`` makes the cases with the model: 48 stations with FM tones and multiplexes from
amplitude 300 to 20,000 and carrier offsets up to 120 kHz, full-scale noise, samples at the
corners of the 16-bit range, and silence, with fresh restarts at the first burst, in the middle
and at the last burst. The bench answers sample requests with the three-cycle latency and drives
garbage on ``sample_data`` in every other cycle. It compares every MPX sample bit for bit and
checks ``mpx_first``, ``mpx_last``, ``mpx_station``, ``mpx_fresh``, the spacing of
``mpx_valid``, 324 cycles of ``burst_active`` per group, ``burst_done`` in each burst's last cycle
and the number of sample requests. Groups start 328, 342, 343 or 400 cycles apart, 328 being the
first cycle in which a new group is taken. In one case the bench runs a clear sequence (``dp_clear``
and ``clear_active``) in the middle of a group's second burst. The model then restarts every
station at its next burst, while the RTL must get the zero state from the cleared ``u_loop0``,
because ``station_fresh`` is not set for it. The script also checks that the committed sine table
matches its generator, and runs a case with one flipped expected bit, which must fail.

.. list-table:: Unit bench results
   :header-rows: 1

   * - Case
     - Bursts
     - MPX samples
     - Errors
   * - kp 0, ki 8, first group 3
     - 480
     - 3,840
     - 0
   * - kp 2, ki 4, first group 6
     - 384
     - 3,072
     - 0
   * - clear sequence in frame 21, first group 5
     - 283 (5 cut off)
     - 2,270 (34 cut off)
     - 0
   * - one expected bit flipped
     - 192
     - 1,536
     - 1 (fails, as it must)

Not covered by the unit bench: ``mem_hold`` and the memory test path through ``u_loop0``, and
gain changes within a run. These are left to the top-level testbench. The bench runs in about
10 seconds, most of it compiling.

Size and timing
~~~~~~~~~~~~~~~

Synthesis of ``fmd_disc`` at the slow corner (1.08 V, 125 C) for 7.30 ns gave 6,264 cells, 671 of
them registers (the ``u_loop0`` wrapper included), with the clock met by the synthesis estimate of
the layout. This is above the first estimate of 5,000. The loop (``fmd_disc_loop``) is 5,552 of
them: derotation 1,953, CORDIC about 1,750, loop filter about 1,450, NCO table 255. The loop alone
still meets 5.50 ns, with 11% more cells, so at 7.30 ns each of its stages has about 1.8 ns for
wires inside its region. The slowest stages are the three CORDIC steps of cycles 3 and 4, and the
phase update with the table lookup of cycle 0. These are synthesis estimates, not placed timing. In
the full synthesis of ee8a839 the unit has 7,120 cells, and the corrected size plan (Planned size)
counts 8,330 for it as placed.
