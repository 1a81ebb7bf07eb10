Channelizer
-----------

The channelizer turns the 12.8 MS/s complex input into 64 bins of 200 kHz at 400 kS/s. It is the
M-path filter of *Digital Signal Processing in Radio Receivers and Transmitters* (section 7,
Intentional Aliasing with DSP) with M = 64 and a decimation of 32, so the bins are 2x oversampled.
``fmd_polyphase`` commutates the samples into a path history and computes the 64 path outputs of
each frame, ``fmd_xform`` sums them phase-coherently with a 64-point transform, and ``fmd_binbuf``
keeps the last eight frames of bins for the discriminator. The model ``fmd_model.channelizer``
defines every bit of the path values, the bins and the samples that the discriminator reads.

A frame is 32 input samples, 342.5 core cycles. Frame m holds samples 32m to 32m+31, counted from
the first sample taken after the datapath starts from zero state, and history before sample 0 is
zero.

Operation
~~~~~~~~~

The commutator pops a sample from the sample FIFO in any cycle in which the filter is not reading
the history, and writes it into the next history slot. When the 32nd sample of a frame is written,
the filter starts its run. It reads the coefficients and the history for 128 cycles, and the
commutator waits. The path values leave one per cycle or less, in the order 63, 0, 62, 1, ..., 32,
31, and ``frame_done`` follows the last.

``fmd_xform`` writes the path values into one half of its ping-pong buffer as they come. On
``frame_done`` it swaps halves and transforms the frame just written, while the filter fills the
other half with the next frame. Bins leave in the order 0, 8, ..., 56, 1, 9, ..., 63 and
``block_done`` follows the last.

``fmd_binbuf`` writes the bins of frame m into block j = m mod 8. Two cycles after
``block_done`` it copies the oldest sample of each station of group j into a holding register and
then raises ``group_start``. The discriminator then reads the group's six stations over the next
324 cycles.

The polyphase filter
~~~~~~~~~~~~~~~~~~~~

The prototype is a linear-phase low-pass h[0..N-1] with N = 64 TAPS, symmetric (h[n] =
h[N-1-n]) and 16 bits signed. The host loads its first half, h[0] to h[32 TAPS - 1], at
coefficient index n. Path p, tap k uses h[p + 64k], and by the symmetry this is also the
coefficient of path 63-p, tap TAPS-1-k. The filter therefore computes paths p and 63-p together,
and one coefficient read feeds two products.

For frame m, with x[n] the complex input and x[n] = 0 for n < 0, the path values are

    v_m[p] = rs( sum_{k=0..TAPS-1} h[p + 64k] x[32m + 31 - p - 64k], 10 )

for p = 0 to 63, computed for I and Q separately. Here rs(a, s) = floor((a + 2^(s-1)) / 2^s),
that is round half up by an arithmetic shift.

The filter has TAPS/2 lanes, and each lane makes one 16 x 14 bit product of a coefficient and a
sample, for I and for Q, in every cycle. A frame needs 64 TAPS products, so the run takes 64 TAPS
/ (TAPS/2) = 128 cycles at every TAPS. Pair j (j = 0 to 31) covers paths j and 63-j in four
cycles, and lane l (l = 0 to TAPS/2-1) takes the two coefficients A = h[j + 64l] and B = h[63 - j
+ 64l]:

.. list-table:: Products of lane l in pair j
   :header-rows: 1

   * - Cycle of the pair
     - Path
     - Tap
     - Coefficient
   * - 0
     - j
     - l
     - A
   * - 1
     - 63-j
     - TAPS-1-l
     - A
   * - 2
     - 63-j
     - l
     - B
   * - 3
     - j
     - TAPS-1-l
     - B

The lane products of a cycle are summed, and the two sums of a path (cycles 1 and 2 for path
63-j, 0 and 3 for path j) are added and rounded. Every sum is exact, so the result is the formula
above whatever the order.

.. list-table:: Widths in the filter
   :header-rows: 1

   * - Value
     - Width (signed)
     - Note
   * - sample I, Q
     - 14
     - from ``fifo_data`` = {I, Q}
   * - coefficient
     - 16
     - any value the host loads
   * - product
     - 30
     - at most 2^28 in magnitude
   * - sum of one cycle
     - 32
     - at most TAPS/2 products
   * - path sum before rounding
     - 33
     - at most 8 x 2^28 = 2^31
   * - v_m[p]
     - 23
     - sign-extended to 32 bits on ``path_re`` and ``path_im``

The default prototype, ``prototype(taps)`` in the model, is a Kaiser-windowed sinc with beta 6
and a cut-off of 120 kHz, scaled so that its largest tap is 30,000. The figures below are the
model's ``quality()``: the response of the full prototype of 64 TAPS taps is evaluated on a grid
of 500 Hz and taken relative to its DC gain. Ripple is over 0 to 80 kHz. The adjacent channel's
centre and everything above it start at 200 kHz, and 320 kHz is the lowest frequency that the
decimation to 400 kS/s folds into the +-80 kHz passband.

.. list-table:: Default prototype
   :header-rows: 1

   * - TAPS
     - Taps
     - DC gain G
     - Passband ripple
     - Attenuation from 200 kHz
     - Attenuation from 320 kHz
   * - 4
     - 256
     - 1,600,910
     - 1.45 dB
     - 38.6 dB
     - 66.5 dB
   * - 6
     - 384
     - 1,601,556
     - 0.51 dB
     - 67.4 dB
     - 70.8 dB
   * - 8
     - 512
     - 1,599,872
     - 0.11 dB
     - 70.5 dB
     - 77.5 dB

The transform
~~~~~~~~~~~~~

The transform takes the path values in the order u_m[q] = v_m[(q + 32 (m mod 2)) mod 64]. This
circular shift by 32 on odd frames undoes the alternating sign that the decimation by 32 (half of
M) leaves on odd bins, and it costs nothing because it is done by the write address. The bins are

    Y_m[k] = sum_{q=0..63} u_m[q] exp(+j 2 pi q k / 64) / 64

computed as radix 8 in two passes, with q = 8 q1 + q0 and k = k0 + 8 k1:

#. Pass 1: Z[q0][k0] = rs( sum_{q1} u[8 q1 + q0] C8[(q1 k0) mod 8], 17 ).
#. Twiddle: Z'[q0][k0] = rs( Z[q0][k0] T[q0 k0], 14 ).
#. Pass 2: Y[k0 + 8 k1] = sat16( rs( sum_{q0} Z'[q0][k0] C8[(q0 k1) mod 8], 17 ) ).

C8[r] = round(16384 exp(+j 2 pi r / 8)) and T[r] = round(16384 exp(+j 2 pi r / 64)) are complex
integers (C8[1] = 11585 + 11585j), the products are complex, and sat16 clips each part to -32768
.. 32767. Each sum is exact before its single rounding. Bin k is centred at k x 200 kHz, and bins
32 to 63 are the negative frequencies -6.4 MHz to -200 kHz.

.. list-table:: Widths in the transform, for any path values the filter can give
   :header-rows: 1

   * - Value
     - Largest magnitude
     - Width (signed)
   * - u
     - 2^21
     - 23
   * - pass-1 sum
     - 3.32e11
     - 40
   * - Z
     - 2,531,456
     - 23
   * - Z'
     - 3,579,930
     - 23
   * - pass-2 sum
     - 5.67e11
     - 41
   * - Y
     - 32,767 after saturation
     - 16

Both passes use one streaming eight-point kernel (``fmd_xform_kernel``), a radix-2
decimation-in-frequency pipeline with delay feedback. Its first two stages work on 24 to 26 bit
values: the weights 16384 j^n of C8 are a shift and sign changes, and the weight 11585 (1+j) of
the odd entries is applied as (1+j) when d1 and d3 leave the first stage and as 11585 in the last
stage. The last stage forms 16384 h + 11585 w or 16384 (h + w) in one sum, which is also where the
41 bits appear. The rounding constant 2^16 of rs(., 17) is added as 4 to element 0 of each group,
because element 0 enters every output with weight exactly 16384.

The twiddle uses one complex multiplier built from two 24 x 16 multipliers over two cycles: the
real part of Z times T in the first, the imaginary part in the second, and the two sums with
the rounding constant in the third.

The access schedule on the working half is:

.. list-table:: Transform schedule, in steps from the cycle after ``frame_done``
   :header-rows: 1

   * - Steps
     - Access or event
   * - 0, 2, ..., 126
     - pass-1 reads of u[8 q1 + q0], q0 from 0 to 7 and q1 fastest
   * - 25, 27, ..., 151
     - pass-1 writes of Z'[q0][k0] in place, at address 8 k0 + q0
   * - 152 to 215
     - pass-2 reads, address 8 k0 + q0 in order
   * - 166 to 229
     - ``bin_valid``
   * - 230
     - ``block_done``

That is 192 accesses in 216 steps, and ``block_done`` comes 231 cycles after ``frame_done``, well
inside the 342-cycle frame. Reads and writes of pass 1 alternate, so the kernel takes one sample
every other cycle there and one every cycle in pass 2.

The bin buffer
~~~~~~~~~~~~~~

The bin buffer holds blocks 0 to 7, one frame each. The discriminator takes every station in
bursts of eight samples, one from each of eight consecutive frames. Group g = j runs after block j
is written. Station s = 6g + slot (slot = 0 to 5) reads age a (0 = oldest, 7 = newest) from block
(j + 1 + a) mod 8, that is the bin of frame m - 7 + a at bin ``station_bin[6s +: 6]``. The
oldest block, j + 1, is the one that the next frame overwrites while the group still runs, so its
six samples are copied into a holding register before ``group_start``.

With ``block_done`` in cycle t, the copy reads slots 0 to 5 through port A in cycles t+2 to t+7,
with the station table as it is in those cycles, and ``group_start`` is high in cycle t+11 with
``group`` = j. The six bins are kept with the copy, so a later change of the station table does
not affect the running group. A sample request in cycle c (``sample_req``, ``sample_slot``,
``sample_age``) gives ``sample_data`` = {re, im} in cycle c+3. Ages 1 to 7 are read through port
B, and age 0 comes from the holding register on the same latency. Slots 6 and 7 read as slot 0.

The discriminator's group ends 327 cycles after ``group_start``, and the next ``block_done``
comes about 331 cycles after it, so the copy for the next group never overlaps it.

Frame schedule
~~~~~~~~~~~~~~

Let W be the cycle in which the 32nd sample of frame m is written to the history, and s the step
counted from W+1.

.. list-table:: Filter run, in steps after the 32nd write
   :header-rows: 1

   * - Steps
     - Event
   * - 0 to 127
     - coefficient reads for pair s div 4, one pair ahead of the history reads
   * - 4 to 131
     - history reads for pair (s-4) div 4
   * - 13 + 4j, 14 + 4j
     - ``path_valid`` for paths 63-j and j
   * - 132
     - the commutator may write again
   * - 139
     - ``frame_done``

The commutator stops for 132 cycles per frame. At 10.7 core cycles a sample, 13 samples at most
arrive meanwhile, so the 16-entry sample FIFO does not fill. The unit bench saw at most 12 in its
FIFO, which has no crossing delay.

.. list-table:: Cycle budget of a frame (342.5 cycles)
   :header-rows: 1

   * - Unit
     - Cycles used
     - From
   * - Commutator
     - 32 writes
     - the 214 cycles that the filter leaves free
   * - Filter
     - 128 of history reads, ``frame_done`` at W+140
     - the 32nd write
   * - Transform
     - 192 accesses, ``block_done`` 231 cycles after ``frame_done``
     - ``frame_done``
   * - Bin buffer
     - 6 copy reads, ``group_start`` 11 cycles after ``block_done``
     - ``block_done``

The latency from the last sample of frame m to its ``group_start`` is therefore 382 cycles.

Gain
~~~~

For a carrier of amplitude A (input LSB) at the centre of bin k, the bin magnitude is A G /
2^16, where G is the prototype's DC gain (the sum of all 64 TAPS taps): 2^10 comes from the
path rounding and 64 from the transform. With the default prototype at TAPS = 6 this is 24.44, so
a carrier of amplitude 300 gives a bin magnitude of 7,331 (the model gives 7,330 to 7,332 over bins 0, 1, 5,
31, 32, 47 and 63). A single carrier saturates the bin above an amplitude of about 1,340. The bin
also carries a fixed phase of 2 pi 31 k / 64, because the newest sample of a frame is x[32m+31].

Host coefficient access
~~~~~~~~~~~~~~~~~~~~~~~

The host's access (``coef_req`` with ``coef_we``, ``coef_index`` and ``coef_wdata``) is issued in
the first cycle in which no other host access is in flight and the filter leaves the access's bank
free. At TAPS = 8 every bank is free once in every four cycles, and all the time between runs. With
the issue in cycle c, ``coef_ack`` is high in cycle c+3 with ``coef_rdata`` valid for a read. The
next access can be issued in c+5 at the earliest, so ``coef_req`` must be low in c+4. A write
between the filter's reads of the same coefficient in one frame may or may not be seen by that
frame. No access is issued while ``dp_clear`` is high.

Memory maps
~~~~~~~~~~~

.. list-table:: Path history, ``u_hist0..2`` (sample n in slot n mod 64 TAPS)
   :header-rows: 1

   * - Slot
     - Bank
     - Address
     - Word
   * - block b = slot div 64, offset slot mod 64
     - b mod 3
     - 64 (b div 3) + offset
     - {4'b0, I[13:0], Q[13:0]}

At TAPS = 6 each bank holds two blocks (addresses 0 to 127). At TAPS = 4 bank 0 holds blocks 0 and
3 and the others one each, and at TAPS = 8 banks 0 and 1 hold three blocks and bank 2 two.

.. list-table:: Coefficients, ``u_coef0..2`` (index n of the first half)
   :header-rows: 1

   * - Index
     - Bank
     - Address
   * - block c = n div 32, offset n mod 32
     - c mod 3
     - 32 (c div 3) + offset

Pair j reads blocks 2l (offset j) and 2l+1 (offset 31-j) for lane l. In slot s of the four
reads of a pair, blocks {s[0], k, s[1]} for k = 0 and 1 are read, two reads on two different
banks. Words above the loaded coefficients are not used.

.. list-table:: Ping-pong buffer, ``u_xform0`` (even frames) and ``u_xform1`` (odd frames)
   :header-rows: 1

   * - Contents
     - Address
     - Word
   * - path value v_m[p]
     - p xor 32 (m mod 2), which is q
     - {re[31:0], im[31:0]}, sign-extended
   * - Z'[q0][k0] after pass 1
     - 8 k0 + q0
     - {re[31:0], im[31:0]}, sign-extended

.. list-table:: Bin buffer, ``u_bin0`` (blocks 0 to 3) and ``u_bin1`` (blocks 4 to 7)
   :header-rows: 1

   * - Contents
     - Address
     - Word
   * - bin k of block j
     - 64 (j mod 4) + k
     - {re[15:0], im[15:0]}

Port A of the bin buffer writes the bins and reads the copy, and port B serves the discriminator.
Port A of the history takes the commutator's writes and the lanes in the lower half, port B the
lanes in the upper half (l >= TAPS/4). The lanes of one cycle read consecutive blocks, so a bank
sees at most two reads, one on each port.

Reset, clear and memory test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``dp_clear`` holds the commutator's slot counter, the run, the host access, the transform's
frame counter and step, and the bin buffer's block and copy counters at their reset values. A
frame or transform in progress is dropped. While ``clear_active`` is high, word ``clear_addr`` of
``u_hist0..2`` and ``u_bin0..1`` is written with zero through port A, which clears every word of
both in 256 cycles. The coefficients and the ping-pong buffer are not cleared: the next frame
overwrites every word of the buffer that the transform reads. The holding register and the
latched bins are data and take no reset. They are loaded before the first ``group_start``.

While RUN is clear the channelizer clock is stopped, so the filter, the transform and the bin
buffer keep their state and resume exactly where they stopped once RUN is set again
(:doc:`../interface`). The commutator pops nothing while ``running`` is low, so the samples in
the sample FIFO wait through a pause. The FIFO's write half takes no sample from the dividing
edge after ``running`` falls (:doc:`../interface`, Front-end interface), and only ``dp_clear``
drains the FIFO. A coefficient access
during a pause opens the clock for the cycles of the access, and work in flight moves on by those
cycles.

Size
~~~~

Synthesis at the slow corner (1.08 V, 125 C) with a 7.30 ns clock gave the figures below. They
include the SRAM wrappers' interface and memory-test registers, about 1,000 cells in the filter
and 600 in each of the other two. The products dominate: one 16 x 14 lane multiplier is about 830
cells and one 24 x 16 twiddle multiplier about 1,430, so a step of two in TAPS (one lane of two
multipliers, their registers and adders) costs about 2,500 cells. The slack is the synthesis
estimate of the layout, before placement.

.. list-table:: Synthesized size
   :header-rows: 1

   * - Unit
     - TAPS
     - Cells
     - Registers
     - Slack at 7.30 ns
   * - ``fmd_polyphase``
     - 4
     - 7,081
     - 996
     - 0.10 ns
   * - ``fmd_polyphase``
     - 6
     - 9,609
     - 1,143
     - 0.04 ns
   * - ``fmd_polyphase``
     - 8
     - 12,118
     - 1,287
     - 0.13 ns
   * - ``fmd_xform``
     -
     - 10,716
     - 1,188
     - 0.07 ns
   * - ``fmd_binbuf``
     -
     - 1,924
     - 490
     - 1.76 ns

These are runs of each unit alone. In the full synthesis of ee8a839 at TAPS = 4, counted by unit,
the filter, the transform and the bin buffer have 7,682, 11,883 and 2,164 cells, and the
corrected size plan (Planned size) counts 10,602, 14,036 and 3,792 cells for them as placed.

Assertions
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Module
     - Property
   * - ``fmd_polyphase``
     - at most one access per history port and per coefficient bank in a cycle
   * - ``fmd_polyphase``
     - at most two coefficient reads by the filter in a cycle
   * - ``fmd_polyphase``
     - the commutator writes only while the filter is not reading, and a run starts only after
       the previous one, so no slot is written before its last read in the frame
   * - ``fmd_xform``
     - ``frame_done`` never comes while a transform runs
   * - ``fmd_xform``
     - every word that the kernel reads is sign-extended from 24 bits
   * - ``fmd_binbuf``
     - ``sample_req`` only while a group runs (from ``group_start`` to the next ``block_done``)
   * - ``fmd_binbuf``
     - while group j runs, bins are written only to block j+1, whose age-0 samples are already
       held, so no slot of ages 1 to 7 is overwritten

Unit bench
~~~~~~~~~~

``tests/unit/channelizer/run.py`` builds the three units in the simulator with the kit's SRAM models,
clears the memories, loads and reads back the coefficients, and runs a sample stream at 12.8 MS/s
against the 137 MHz clock. The stimulus has five carriers with noise and then full-scale random
samples. A second case uses random full-scale coefficients, to reach the widths above. The
discriminator's reads are played in its burst timing, and the host reads coefficients while the
filter runs. The path values, bins and group samples are compared with the model bit for bit.

.. list-table:: Unit bench results (20 frames a case)
   :header-rows: 1

   * - TAPS
     - Case
     - Path values
     - Bins
     - Group samples
   * - 4, 6, 8
     - prototype
     - 1,280 equal
     - 1,280 equal
     - 960 equal
   * - 4, 6, 8
     - random coefficients
     - 1,280 equal
     - 1,280 equal
     - 960 equal

A change of one coefficient by one LSB on the model's side made 15 path values, 67 bins and 31
group samples differ in a 14-frame run, and the bench failed as it should.
