Reference model
---------------

The reference model is the Python package ``fmd_model`` in model/. It computes every output word
of the block, and the final PILOT_PRESENT and RDS_SYNC flags, from the front-end samples, the
station table and the coefficients. All arithmetic is in numpy integers with the RTL's rounding
and saturation, so the testbench compares the output stream with it word for word. Each unit
model is checked bit for bit against its RTL unit in the unit's own bench, and the top level joins
them with the bin buffer's station schedule and the output order of ``fmd_out``.

.. list-table::
   :header-rows: 1

   * - Module
     - Models
     - Entry points
   * - ``channelizer``
     - ``fmd_polyphase``, ``fmd_xform``
     - ``prototype(taps)``, ``channelize(x_re, x_im, coef_half, taps)``
   * - ``disc``
     - ``fmd_disc``
     - ``demodulate(z_re, z_im, kp, ki, fresh)``
   * - ``stereo``
     - ``fmd_stereo``
     - ``decode(mpx, deemph75, kp, ki, threshold, fresh)``
   * - ``rds``
     - ``fmd_rds``
     - ``decode(mpx, seed_phase, pilot_present_per_sample, costas, timing, fresh)``
   * - ``top``
     - ``fmd_binbuf`` schedule, ``fmd_out`` order
     - ``run(fe_re, fe_im, table, taps, gains, retune)``
   * - ``stimulus``
     - test band
     - ``workload()``, ``band(stations, samples, seed)``
   * - ``quality``
     - audio, pilot and RDS figures
     - ``python3 -m fmd_model.quality``

Whole chain
~~~~~~~~~~~

``top.run`` channelizes the samples into frames (32 samples each, a partial frame at the end is
dropped) and then plays the station schedule. Station s belongs to group g = floor(s/6), and its
burst n starts at the block_done of frame g+8n and takes the bins of frames g-7+8n to g+8n, with
zeros before frame 0. A station's bursts therefore tile its bin's stream from frame g-7 on, and we
hand each unit model all 48 stations at once as rows of samples in burst order. Only bursts whose
newest frame exists are kept. With 128 frames, station 0 has bursts at frames 0, 8, ..., 120 and
station 47 at frames 7, 15, ..., 127, sixteen each.

The output words then follow ``fmd_out``: frame by frame, the six stations of group m mod 8 in
ascending order, each with its audio word and then its RDS word if the RDS decoder completed a
block in that burst. Stations whose enable bit is 0 give no words, although they are demodulated
like any other. The final flags are those of each station's last burst, and 0 for a station that
has had none. The word layout is given under Output stream in :doc:`interface`.

``table`` holds the 48 entries (bin, enable, deemph75), and ``gains`` the register fields by name
(``disc_kp``, ``disc_ki``, ``pilot_kp``, ``pilot_ki``, ``pilot_threshold``, ``rds_costas``,
``rds_timing``), each defaulting to its reset value. A retune is given as (F, table). Bursts that
start at the block_done of frame F or later use the new table, and a station whose bin changed is
fresh in its first such burst, so the discriminator, the stereo decoder and the RDS decoder start
it from zero state. This is the table change that TABLE_FRAME reports as frame F. The stereo model
takes one de-emphasis flag per station for the whole run, so the model rejects a retune that
changes de-emphasis, although the RTL accepts it.

Stimulus
~~~~~~~~

The test band is a sum of 48 FM stations at 12.8 MS/s. Each carrier sits exactly on its bin
centre (bin k at k x 200 kHz, bins 32 to 63 being the negative half), with an amplitude of 300 LSB
and a random start phase. The stations take every bin that is not a multiple of 4, so the 16 empty
bins include DC (bin 0) and the band edge (bin 32). In the workload table slot s is tuned to the
occupied bin with index 7s mod 48, counting from 0 in ascending order, so that consecutive slots, and the six slots of a
group, lie far apart in frequency. All 48 slots are enabled, and slots with s mod 3 = 0 use 75 us
de-emphasis, the rest 50 us.

A stereo station's multiplex signal is built from the left and right tones as usual, with the
levels below in units of the 75 kHz peak deviation. Pilot, subcarrier and RDS carrier are all
sines of multiples of one pilot phase p, so they cross zero together as in a stereo transmitter.

.. list-table::
   :header-rows: 1

   * - Component
     - Signal
     - Level
   * - L+R
     - (L+R)/2
     - tones of 0.65 each before pre-emphasis
   * - Pilot
     - sin(p), 19 kHz
     - 0.09
   * - L-R
     - (L-R)/2 x sin(2p)
     -
   * - RDS
     - biphase data x sin(3p)
     - 0.02, 0.03 or 0.04 for s mod 3 = 0, 1, 2

The left channel carries 1 kHz on every station, the right channel 1,250, 1,375, 1,500 or
1,625 Hz (s mod 4), so that separation can be measured in both directions. Each tone is
pre-emphasized with the station's time constant (we apply the gain and phase of 1 + j2πfτ to the
tone), so it leaves the de-emphasis as a plain tone of 0.65 of full deviation. The peak of the
sum stays below 0.95.

Two slots differ from the rest. Slot 9 is a mono station: its signal is the 1 kHz tone alone,
without pilot or L-R, and its RDS subcarrier is free-running at 57,005 Hz, with the bit clock at
57,005/48 Hz as a transmitter that derives it from its own carrier would have. Slot 22 is stereo
with its RDS subcarrier in quadrature, cos(3p).

The RDS data are real groups with check words and offset words. Each station repeats a cycle of
17 groups, starting at a random point: 0A (programme service name "FMD nn") and 2A (radiotext)
alternately for eight segments, then 15B, whose third block is the PI code with offset C'. The
check word is the remainder of the information word times x^10 modulo
x^10 + x^8 + x^7 + x^5 + x^4 + x^3 + 1, plus the offset word (A 0FC, B 198, C 168, C' 350,
D 1B4, hexadecimal). The bits are differentially encoded and sent as biphase symbols, each an
impulse pair shaped with cos(πf·td/4) up to f = 2/td (td is the bit period). The encoder was
checked once by sampling the baseband of 60 blocks, undoing the differential code and applying
the parity check matrix of the RDS standard (IEC 62106): every block gave its offset's syndrome.

To keep the run time down, each station's modulation phase (the running sum of its multiplex
signal) is computed at 1.6 MS/s and interpolated to 12.8 MS/s by a cubic. Against a band-limited
interpolation of the same phase, the error was below 2 x 10^-5 rad, far under the 1/300 rad that
one LSB of a carrier is. The sum of the stations is rounded to 14 bits and saturated, and the
saturated values are counted. The workload band of the figures below peaks at 6,897 LSB and
never saturates. Every random choice (carrier, tone and pilot phases, RDS start) comes from a
generator seeded with the run's seed (default 1) and the slot number, so a band is reproducible
and a shorter band is a prefix of a longer one.

Test cases
~~~~~~~~~~

The top-level testbench reads its cases from tests/cases/, written by

.. code-block:: sh

   python3 model/make_cases.py            # TAPS = 4, workload and retune of 128 frames
   python3 model/make_cases.py --check    # fails if a committed case differs from the model

Options are ``--taps`` (the cases hold for one value of TAPS, and must be regenerated when the
RTL's default changes), ``--frames`` (length of workload and retune), ``--variants`` (further
workload lengths, default 64 and 256 frames) and ``--seed``. All cases are prefixes of one band,
so the expected words of a shorter case are a prefix of those of a longer one.

.. list-table::
   :header-rows: 1

   * - Case
     - Frames
     - Content
   * - ``workload``
     - 128
     - the workload band and table
   * - ``workload_64``, ``workload_256``
     - 64, 256
     - the same, shorter and longer
   * - ``retune``
     - 128
     - the workload, with a retune at frame 64: slot 2 (group 0) moves from bin 19 to the empty
       bin 12, and slot 45 (group 7) from bin 37 to bin 30, which slot 10 also receives
   * - ``rds``
     - 26,664
     - the workload band from frame 6,850 on, long enough for RDS block sync, with one block of
       station 44 corrupted while it is in sync. It is written into tests/rds by
       ``model/make_rds_case.py`` and committed there (8 MB), since the rds run is in the
       sign-off's list; ``--check`` compares the committed files with the model

Each case NAME has five files. Every line is one hexadecimal value, and the first line of each
file is a comment with the command that wrote it.

.. list-table::
   :header-rows: 1

   * - File
     - Line format
     - Content
   * - NAME.fe.hex
     - 7 digits, {fe_i[13:0], fe_q[13:0]}
     - input samples in order, sample 0 first
   * - NAME.regs.hex
     - 11 digits, {addr[11:0], data[31:0]}
     - register writes before RUN is set: COEF 0x100+n for n < 32 x TAPS, then STATION 0x040+s
   * - NAME.retune.hex
     - 11 digits, {addr[11:0], data[31:0]}
     - the retune's STATION writes (none for a workload case)
   * - NAME.expect.hex
     - 10 digits, the 40-bit output word
     - expected output words in order
   * - NAME.count.hex
     - 8 digits
     - nine fixed lines, below

.. list-table::
   :header-rows: 1

   * - Line
     - Count
   * - 0
     - input samples
   * - 1
     - expected output words
   * - 2
     - register writes in NAME.regs.hex
   * - 3
     - retune frame F, or FFFFFFFF for none
   * - 4
     - register writes in NAME.retune.hex
   * - 5, 6
     - expected PILOT_PRESENT, stations 0-31 and 32-47
   * - 7, 8
     - expected RDS_SYNC, stations 0-31 and 32-47

The gain registers keep their reset values. The first sample must be sample 0 of frame 0, so the
bench presents it only once STATUS shows running. The retune writes must all fall between the
block_done of frame F-1 and that of frame F, which TABLE_FRAME then reports as F. The simplest
way is to hold ``fe_valid`` low after sample 32F-1 until FRAME_COUNT reads F and both writes are
acknowledged, because a pause in the input changes no result. The flags are read after the last
expected word.

A case of 128 frames lasts 320 us of signal, much less than one RDS block (21.9 ms) or the time
the pilot detector needs, so the workload cases carry no RDS word and expect all flags clear. RDS
and the flags are covered by the figures below, on the model alone.

Quality figures
~~~~~~~~~~~~~~~

``fmd_model.quality`` runs the chain on a longer workload band and measures each slot. The first
100 ms are left out of the audio and pilot figures, so that the loops and the de-emphasis have
settled. The figures are:

* SNR: the 1 kHz left tone against everything else in the left channel between 20 Hz and 15 kHz,
  after a least-squares fit has removed the two tones and DC (noise and distortion together).
* Separation: the left tone in the left channel against the left tone in the right channel, and
  the same for the right tone.
* Pilot: the fraction of bursts whose pilot-present flag is right (set for stereo, clear for mono),
  and the time after which it was never wrong again.
* RDS: blocks decoded with the right offset and word against the blocks sent within the run. A
  decoded block is matched to a block sent whose end lies up to two blocks before, or one bit
  after, the burst that reported it. Anything else counts as a wrong block.

The figures below come from ``python3 -m fmd_model.quality --seconds 1.0`` (TAPS = 4, the RTL's
default), run in model/ at commit c704918, with every unit model as committed there. The band
lasts 1,000 ms (400,000 frames), and the run takes about 4 minutes on one thread (band 30 s,
channelizer 40 s, demodulators 145 s). Where two values are given they are the worst and the
median station.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stereo, RDS locked (46 slots)
     - Mono, RDS at 57,005 Hz (slot 9)
     - Stereo, RDS in quadrature (slot 22)
   * - Audio SNR at 1 kHz
     - 40.7 / 46.3 dB
     - 75.0 dB
     - 43.3 dB
   * - Separation, left into right
     - 32.3 / 33.0 dB
     -
     - 33.4 dB
   * - Separation, right into left
     - 32.3 / 33.4 dB
     -
     - 33.7 dB
   * - Pilot flag right after 100 ms
     - 100%
     - 100%
     - 100%
   * - Pilot flag last wrong at
     - 38.6 ms
     - never
     - 11.0 ms
   * - RDS blocks right / sent
     - 1,938 / 2,070
     - 43 / 45
     - 43 / 45
   * - RDS blocks wrong
     - 0
     - 0
     - 0
   * - First RDS block, latest station
     - 149 ms
     - 61 ms
     - 62 ms
   * - RDS_SYNC set at the end
     - 46 of 46
     - yes
     - yes

At TAPS = 6 the same run (commit cbc8cff) gave a stereo SNR of 42.0 / 48.3 dB and a separation of
36.1 / 37.3 dB, so the shorter prototype costs about 2 dB of SNR and 4 dB of separation, through
its weaker rejection of the neighbouring channel (38.6 dB at 200 kHz against 67.4 dB, see the
channelizer section).

The left tone of 0.65 of full deviation comes out at 11,845 LSB on the stereo stations and 12,007
on the mono one, so a tone at the full 75 kHz would peak near 18,200 LSB, inside the 8,000 to
30,000 that the audio scale allows.

One finding is closed. At TAPS = 6 (commit cbc8cff) slot 18 (bin 41, RDS at 2%) decoded no RDS
block in the whole second, although the blocks are in its signal: a plain coherent decoder, run
once on the same discriminator output, recovered 12 of the 13 blocks sent in the first 0.3 s.
With ``--seconds 0.5 --seed 2`` and ``--seed 3``, which draw other start phases, every station
decoded RDS. The cause was the RDS mixer's phase: both standard RDS phases started the Costas loop
near its unstable point. The mixer now runs 45 degrees behind the carrier phase (see the RDS
section), and in the run above every station decodes.

The stereo SNR is modest. At TAPS = 6 it was 42 to 50 dB with seed 1, and slot 47 fell to 33.1 dB
with seed 2. In a run of 0.3 s with only slots 0, 9 and 10 in the band, slot 10 reached 51.8 dB (42.0 dB in the full
band), slot 0 53.3 dB and the mono slot 83.1 dB. The neighbouring stations therefore cost up to
10 dB, and the rest of the noise arises in the chain itself, because the input quantization lies
some 75 dB below each carrier in its channel.
