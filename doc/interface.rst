fmd interface
=============

fmd takes complex samples from the front end on ``clk_fe``, demodulates 48 stations on
``clk_core`` and sends audio and RDS words out on a valid/ready stream. A host reads and writes
registers through a four-phase port on ``clk_reg``, and the chip's memory test controller reaches
all 15 SRAMs through one shared port on ``clk_core``. This page specifies everything seen at these
ports and in the registers, including what each reset does and what happens when two requests
meet on one resource. Cycle numbers count rising edges of the named clock.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 6 10 58

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 137 MHz (7.30 ns)
   * - ``clk_fe``
     - in
     - 1
     -
     - Front-end clock, 51.2 MHz
   * - ``clk_reg``
     - in
     - 1
     -
     - Register port clock, 25 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``rst_fe_n``
     - in
     - 1
     - async
     - Front-end reset, active low
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - Register port reset, active low
   * - ``fe_valid``
     - in
     - 1
     - ``clk_fe``
     - A sample is presented in this cycle
   * - ``fe_i``
     - in
     - 14
     - ``clk_fe``
     - In-phase sample, two's complement
   * - ``fe_q``
     - in
     - 14
     - ``clk_fe``
     - Quadrature sample, two's complement
   * - ``reg_req``
     - in
     - 1
     - ``clk_reg``
     - Access request, held until ``reg_ack`` rises
   * - ``reg_we``
     - in
     - 1
     - ``clk_reg``
     - 1 for a write, 0 for a read, held with ``reg_req``
   * - ``reg_addr``
     - in
     - 12
     - ``clk_reg``
     - Word address, held with ``reg_req``
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - Write data, held with ``reg_req``
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - Access done, high until the core sees ``reg_req`` fall
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - Read data, valid while ``reg_ack`` is high after a read
   * - ``out_valid``
     - out
     - 1
     - ``clk_core``
     - An output word is offered
   * - ``out_ready``
     - in
     - 1
     - ``clk_core``
     - The receiver takes the word
   * - ``out_data``
     - out
     - 40
     - ``clk_core``
     - Output word (see Output stream)
   * - ``bist_en``
     - in
     - 1
     - ``clk_core``
     - Memory test mode request
   * - ``bist_sel``
     - in
     - 4
     - ``clk_core``
     - SRAM selected for the access (IDs below)
   * - ``bist_port``
     - in
     - 1
     - ``clk_core``
     - Port of a two-port SRAM, 0 for A and 1 for B
   * - ``bist_addr``
     - in
     - 8
     - ``clk_core``
     - Word address
   * - ``bist_we``
     - in
     - 1
     - ``clk_core``
     - Write request
   * - ``bist_re``
     - in
     - 1
     - ``clk_core``
     - Read request
   * - ``bist_wdata``
     - in
     - 64
     - ``clk_core``
     - Write data, low bits used for narrower SRAMs
   * - ``bist_rdata``
     - out
     - 64
     - ``clk_core``
     - Read data, zero-extended from narrower SRAMs
   * - ``scan_en``
     - in
     - 1
     - ``clk_core``
     - Scan shift enable, also holds every clock gate open (see Scan)
   * - ``test_mode``
     - in
     - 1
     - static
     - Scan mode, bypasses the reset synchronizers, low in function (see Scan)
   * - ``scan_in``
     - in
     - 8
     - chain clock
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - chain clock
     - Scan chain outputs

Every synchronous input is sampled at the rising edge of its clock and every output changes after
it. The input and output budgets are 40% of the period, except ``fe_valid``, ``fe_i`` and ``fe_q``
at 45%. Revision B changes the output budget to 52%, the ``out_ready`` budget to 50% and the front
end to 52%. Every output is driven from a register (``scan_out`` from the last flop of its chain).

Clocks and resets
-----------------

The three clocks are asynchronous to each other. Each reset is released through a two-stage
synchronizer on its own clock, so the domain leaves reset at the second rising edge after the
port rises, or the third if the first stage samples the release inside its setup window.
``rst_fe_n`` and ``rst_reg_n`` are asserted asynchronously. ``rst_core_n`` clears the output
port and ``bist_rdata`` at once, and the rest of the core through its synchronizer, just after
the second rising edge of ``clk_core`` after the port falls (the third if the first stage samples
the fall inside its setup window), so every other core register clears just after a clock edge. A reset must be held low
for at least 200 ns with all three clocks running, so that its synchronized copies reach the
other domains.

Each of the two crossings is reset as a unit. The sample FIFO's write half is cleared
asynchronously by either ``rst_fe_n`` or ``rst_core_n``. On ``clk_core`` a foreign reset never
clears a register asynchronously, because registers that feed running logic would clear at
different edges. ``rst_fe_n`` and ``rst_reg_n`` are instead synchronized onto ``clk_core``
(assertion included, two stages) and act as synchronous clears of the FIFO's read half and of the
register port's request path. The pointer and request synchronizers have three stages, one more
than those clears, so that a clear is in force no later than the first pointer or request value
changed by the same reset. In the same way ``rst_core_n`` is synchronized onto ``clk_reg`` and
clears the acknowledge path synchronously. It also withdraws from the core the request of an
access whose ``reg_ack`` has already risen, until the host drops ``reg_req``.

The SRAMs are never reset. After every core reset, a clear sequence writes zero to every state
word (path history, bin buffer, loop state and filter histories), one address per cycle for 256
cycles (see Clear sequence). The coefficient SRAMs are not cleared. Their interface registers have
no reset, and every register that feeds them clears just after an edge of ``clk_core``, because
the core reset reaches them only through its synchronizer and no other reset reaches them. What
those registers drive may settle only after the next edge, so the synchronized reset itself holds
every SRAM's access enables low from that edge on, on a path that settles within the cycle. A
reset therefore never changes a macro input between clock edges, no macro is accessed while the
core settles, and the stored coefficients survive a core reset. They do not survive a scan test (see Scan).

Core reset alone
~~~~~~~~~~~~~~~~

Asserting ``rst_core_n`` clears ``out_valid``, ``out_data`` and ``bist_rdata`` at once, and the
words in the output stream are lost. The rest of the core takes the reset at the second rising
edge of ``clk_core`` after it falls (the third if the synchronizer's first stage resolves late)
and resets every register just after that edge. Up to that edge it runs on, so an access in
progress can complete. Memory test, if active, ends (see Memory test port). The sample FIFO's write half is
cleared as ``rst_core_n`` falls, so every sample in the FIFO and every sample presented while the
reset is low is lost. ``reg_ack`` is low after at most the fourth rising edge of ``clk_reg`` that
follows the falling edge of ``rst_core_n`` (160 ns). An acknowledge can still rise within those
edges for an access that the core completed before it entered reset, with its read data for a
read. Such an access is complete and is not carried out again after the release, even while the
host still holds ``reg_req`` in the two cycles that step 4 of the handshake allows, so a register
write acknowledged this way is undone by the reset, while a coefficient write so acknowledged is
kept, as every coefficient is. No new access is acknowledged until the core is out
of reset.

After release, every register holds its reset value. That includes the station table (all
stations disabled), the gains and ``CONTROL.RUN``. The coefficients are kept. The clear sequence
starts at the third rising edge of ``clk_core`` after ``rst_core_n`` rises (the fourth if the
synchronizer's first stage resolves late) and lasts 256 cycles. Every station then restarts from
zero state once the host sets ``RUN``.

The first access after a core reset behaves as follows.

* A register access that is pending when the core leaves reset, or that is issued later, is
  served normally, also during the clear sequence. An access that the core had already completed
  before the reset, but whose acknowledge did not reach ``reg_ack``, is carried out again, so a
  write takes effect after the reset.
* The sample FIFO takes no sample until ``RUN`` is set and the clear sequence has ended, and
  then from the dividing edge given in Front-end interface.
* ``out_valid`` stays low until the first output word, which needs ``RUN``.
* A memory test entry waits until the clear sequence has ended.

Front-end reset alone
~~~~~~~~~~~~~~~~~~~~~

Asserting ``rst_fe_n`` clears the FIFO's write half at once. The read half may still deliver
words that are already in the FIFO for two or three ``clk_core`` cycles, until the synchronized
clear reaches it. It then shows empty and discards the words still held (at most 16). Samples
presented while the reset is low are lost. Nothing else in the core is reset. The register port,
the output stream and the memory test port are unaffected.

While the core is running, the FIFO ignores ``fe_valid`` at the first four rising edges of
``clk_fe`` after ``rst_fe_n`` rises. It takes it from the fifth edge, or from the sixth when a synchronizer resolves late. The
channelizer does not realign its frames, so the frames that span the gap mix samples from before
and after it, and the stations see a disturbance lasting about TAPS frames. A core reset after a
front-end reset gives an exact restart from frame 0.

Register port reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~

Asserting ``rst_reg_n`` clears ``reg_ack``, ``reg_rdata`` and the captured request at once. The
core sees the request drop and its request path is cleared within three ``clk_core`` cycles. The
core then lets go of the access it holds. A register access has started once the core has taken
it, and a coefficient access once the polyphase filter has read or written the coefficient bank.
An access that has started is completed inside the core (a write takes effect) but is not
acknowledged. An access that has not started is dropped and counts as not carried out, also a
coefficient access held by memory test or the clear sequence or waiting for a free bank cycle.
The host repeats every access that was not acknowledged. The registers, the datapath and the other
ports are unaffected.

After release, the port samples ``reg_req`` from the third rising edge of ``clk_reg`` after
``rst_reg_n`` rises (the fourth if the synchronizer resolves late). A request raised earlier is
held by the host as usual and is served from then on, so the first access after the reset is not
lost. It is served as itself and never receives the acknowledge or the read data of an access that
was in flight at the reset.

Register port
-------------

An access is a four-phase handshake on ``clk_reg``.

1. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds all four
   until it samples ``reg_ack`` high.
2. The block captures the request at the first rising edge at which ``reg_req`` is high and
   ``reg_ack`` is low, and serves it in the core.
3. ``reg_ack`` rises, with ``reg_rdata`` valid in the same cycle for a read. ``reg_rdata`` stays
   valid while ``reg_ack`` is high. After a write it holds the data of the previous read.
4. The host drops ``reg_req`` within two cycles of sampling ``reg_ack`` high, and may then change
   the other three inputs.
5. ``reg_ack`` falls after the core has seen ``reg_req`` fall. The host raises ``reg_req`` for the
   next access only after it samples ``reg_ack`` low.

``reg_rdata`` changes only at a rising edge at which ``reg_ack`` rises for a read. It then keeps
that value while ``reg_ack`` is high, after ``reg_ack`` falls and through any writes, until
``reg_ack`` rises for the next read. A register port reset clears it to 0, and a core reset leaves
it unchanged.

The request crosses to the core through a three-stage synchronizer and the acknowledge returns
through a two-stage synchronizer and the ``reg_ack`` register. For a register access, ``reg_ack``
rises at the third rising edge of ``clk_reg`` after the capture edge, and falls at the third edge
after the edge that samples ``reg_req`` low. Each can be one edge later when a synchronizer
resolves late. These figures are for ``clk_core`` at 137 MHz; a slower ``clk_core`` lengthens them.
A host that samples ``reg_ack`` and answers at the next edge completes one access in about ten
cycles of ``clk_reg`` (400 ns). A coefficient access also waits for a cycle in which
the filter leaves the coefficient bank free, which adds at most one frame (2.5 us).

Register accesses are served in the clear sequence as at any other time. Coefficient accesses are
held while memory test is active or a clear sequence runs, and are acknowledged after it ends,
because the coefficient SRAMs are then in test or being cleared around. A held access that meets
a register port reset is dropped (see Register port reset alone).

Register map
------------

Addresses are 32-bit word addresses. Reserved bits read 0 and are ignored on writes. An address
that is not listed reads 0, ignores writes and is always acknowledged. Every register is reset by
the core reset only.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 12 54

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x464D4401
     - Block identifier
   * - 0x001
     - CONTROL
     - RW
     - 0
     - [0] RUN. The datapath runs while RUN is 1 and no clear sequence or memory test is active.
       Cleared at every exit from memory test.
   * - 0x002
     - STATUS
     - RO
     - 0x400
     - [0] running, [1] clear sequence active, [2] memory test active, [15:8] taps per path
       (TAPS, 4 in this build)
   * - 0x003
     - DISC_GAINS
     - RW
     - 0x80
     - [3:0] discriminator proportional gain kp, [7:4] integral gain ki
   * - 0x004
     - PILOT_GAINS
     - RW
     - 0x83
     - [3:0] pilot loop proportional gain kp, [7:4] integral gain ki
   * - 0x005
     - PILOT_THRESHOLD
     - RW
     - 0x200
     - [15:0] pilot level above which the pilot counts as present
   * - 0x006
     - RDS_GAINS
     - RW
     - 0x63
     - [3:0] Costas loop gain, [7:4] bit timing loop gain
   * - 0x008
     - FRAME_COUNT
     - RO
     - 0
     - [31:0] frames completed (block_done) since the last clear sequence ended, wrapping. 0 in
       memory test
   * - 0x009
     - DROP_COUNT
     - RO, W clears
     - 0
     - [31:0] output words dropped at a full FIFO, saturating. Any write clears it.
   * - 0x00A
     - BURST_COUNT
     - RO, W clears
     - 0
     - [31:0] discriminator bursts completed. A read also copies BURST_CYCLES for the next read
       of 0x00B. Any write clears it and the cycle count, and BURST_CYCLES keeps its copy until
       the next read of BURST_COUNT.
   * - 0x00B
     - BURST_CYCLES
     - RO
     - 0
     - [31:0] core cycles spent in bursts, as copied by the last read of BURST_COUNT
   * - 0x00C
     - TABLE_FRAME
     - RO
     - 0
     - [31:0] frame from which the last station-table change applies
   * - 0x010
     - PILOT_PRESENT0
     - RO
     - 0
     - [s] pilot present, stations 0 to 31
   * - 0x011
     - PILOT_PRESENT1
     - RO
     - 0
     - [s-32] pilot present, stations 32 to 47
   * - 0x012
     - RDS_SYNC0
     - RO
     - 0
     - [s] RDS block sync held, stations 0 to 31
   * - 0x013
     - RDS_SYNC1
     - RO
     - 0
     - [s-32] RDS block sync held, stations 32 to 47
   * - 0x040 + s
     - STATION s (s = 0 to 47)
     - RW
     - 0
     - [5:0] bin, [8] enable, [9] de-emphasis (0 for 50 us, 1 for 75 us)
   * - 0x100 + n
     - COEF n (n < 32 x TAPS)
     - RW
     - kept
     - [15:0] prototype coefficient h[n], two's complement. Reads return it zero-extended.

The gain reset values are the model's defaults: discriminator kp 0 and ki 8, pilot loop kp 3 and
ki 8, pilot threshold 512, Costas gain 3 and timing gain 6.

PILOT_PRESENT and RDS_SYNC are updated once per burst of the station. They read 0 with
FRAME_COUNT from edge E2 of a memory test entry and are cleared with it at the start of every
clear sequence. The gain registers act at once, so a change
while ``RUN`` is 1 can take effect in the middle of a burst. For a bit-exact comparison with the
model, change them only while the datapath is stopped.

The performance figure used by the testbench is 8 x BURST_COUNT x 137 / BURST_CYCLES, in millions
of station samples per second at 137 MHz. Read BURST_COUNT first and BURST_CYCLES second, so that
both come from the same cycle. Both counters stop when BURST_CYCLES reaches 0xFFFFFFFF (after
about 31 s), so that the ratio stays right.

Station table
~~~~~~~~~~~~~

Writes to STATION s go to a pending copy, and reads return the pending copy. The active copy,
which drives the datapath and the output filter, takes station s's pending entry at the
block_done that starts the station's group, that is at the block_done of every frame m with
m mod 8 = floor(s/6). Apart from that fresh start, outputs are the same as if the whole table were
taken at every block_done, because a station's parameters are used only in its own group's bursts. Taking each group at its
own block_done keeps a station's entry fixed until its last audio and RDS words of the previous
burst have left, so a change in the middle of a frame never mixes two tables in one burst.

When a station's active bin changes at its group's block_done, the station is marked fresh. Its next burst starts from zero state
in the discriminator, the stereo decoder and the RDS decoder, so no state of the old channel is
carried into the new one. A change of enable or de-emphasis alone keeps the state.

TABLE_FRAME records the frame index m (the value FRAME_COUNT had just before that block_done) of
the first block_done after a STATION write. The model applies the new table from frame m on. A
write in the same cycle as a block_done counts as after it. For example, a host writes station 7
(group 1) while FRAME_COUNT reads 12. The next block_done ends frame 12, and TABLE_FRAME then
reads 12. The active entry of station 7 changes at the block_done of frame 17, just before its
next burst, which is also its first burst at or after frame 12.

Output stream
-------------

A word is transferred at every rising edge of ``clk_core`` at which ``out_valid`` and
``out_ready`` are both high. While a word waits to be taken, ``out_valid`` stays high and
``out_data`` keeps the word, except that a core reset or a memory test entry drops ``out_valid``
and a core reset clears ``out_data``. ``out_ready`` may be high or low in any cycle. At full ready
the port moves one word per cycle.

While ``out_valid`` is low, ``out_data`` holds the last word offered (0 after a core reset), so
``out_data`` changes only at an edge after which ``out_valid`` is high, or on a core reset. At a
memory test entry ``out_valid`` falls at edge E2 (see Entry and exit), and ``out_data`` keeps the
word offered before E2, whether or not that word was transferred at E2. A word that the port would
have loaded at E2 is flushed and never appears on ``out_data``.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Bits
     - Audio word
     - RDS word
   * - [39:38]
     - 0
     - 1
   * - [37:32]
     - station s
     - station s
   * - [31:16]
     - left, signed 16-bit
     - [31:19] 0, [18:16] offset (0 A, 1 B, 2 C, 3 C', 4 D)
   * - [15:0]
     - right, signed 16-bit
     - block information word

Each burst of a station gives one audio word, followed by an RDS word when a block completed in
that burst. Words come in the order of the model: frame by frame, the stations of the frame's
group in ascending order. Words of a station whose active enable bit is 0 are discarded and are
not counted as drops.

The stream holds 16 words in its FIFO and two more in the output stage (the offered word and a
second one behind it). A word that arrives while the FIFO holds 16 words is dropped and counted in
DROP_COUNT. With ``out_ready`` held low, the first 18 words are kept and the following ones are
dropped until the receiver takes words again. The block never waits for the receiver. Words lost
in the flush of a memory test entry are not counted in DROP_COUNT.

Front-end interface
-------------------

A sample (``fe_i``, ``fe_q``) is presented with ``fe_valid`` high for one ``clk_fe`` cycle. The
block is built for 12.8 MS/s, one sample every fourth cycle on average. The FIFO holds 16 samples
and rides out the filter's busy phase. A sample that arrives at a full FIFO is lost without
indication.

The average rate has a bound. Measured against ``clk_core`` at 137 MHz, the samples of any
stretch of frames arrive at no more than 4% above 12.8 MS/s (13.31 MS/s, one sample in 10.29
``clk_core`` cycles); the same holds for ``clk_core`` slower than 137 MHz with the front end at
its nominal rate, the ratio being what counts. The FIFO's losses at a full FIFO cover short
bursts only, not a longer excess. The discriminator takes a station group in 327 cycles, and the
bin buffer copies the next group's oldest bins in the last ten of them, so that group starts in the
first idle cycle. A frame that ends more than ten cycles before the running group ends waits for
that point, so a group takes 328 cycles when frames come back to back, fewer than a frame at the
bound (329.3), and the frames that follow make up the delay. Above the bound the delays add up
until a frame ends while another one waits, and the output words are not specified. A source clocked from the same
reference as ``clk_fe``, with one sample in every fourth ``clk_fe`` cycle and any jitter inside
the four cycles, stays far inside the bound.

The FIFO takes samples only while the core is running, as STATUS.running shows. The running
state is registered on ``clk_core`` and reaches the FIFO's write half through a two-stage
synchronizer on ``clk_fe``. Let C be the ``clk_core`` edge at which STATUS.running changes (a
write of RUN, the end of a clear sequence or E1 of a memory test entry), and F1 the first rising
edge of ``clk_fe`` after the next ``clk_core`` edge. Samples presented at F1 and F2 are taken or
dropped as before the change, and samples from F3 on as after it. When the synchronizer's first
stage resolves late, F3 still goes as before the change. At the nominal clocks a sample presented
up to 46 ns after C is therefore treated as before the change, and one presented 86 ns or more
after C as after it. Frame 0 begins with the first sample taken after the datapath starts from
zero state.

Clearing RUN pauses the datapath. The channelizer and demodulator clocks stop at the next edge,
so every unit keeps its state in the middle of whatever it was doing, words already in the output
FIFO still leave, and FRAME_COUNT, BURST_COUNT and BURST_CYCLES hold. The samples already in the
sample FIFO wait there (up to 13 while the filter is in its run), and samples presented from the
dividing edge on are dropped. Setting RUN again resumes exactly where the datapath stopped, with
the samples that waited, unless a memory test entry or a core reset came in the pause. Either
loses the datapath's state and clears RUN, and the datapath then starts from zero state after the
clear sequence. The output words of a pause are those of the same input without the samples
dropped in it, so a pause during which the front end presents no sample changes no output word.
The samples taken between the stop and the dividing edge, and the first one after the restart,
arrive closer together in ``clk_core`` cycles of the running datapath than the source presented
them, so the frame that spans a pause can end while the last station group still runs. It then
waits for that group, as above.
A coefficient access during a pause opens the unit clocks for the cycles of the access, so work in
flight moves on by those cycles. A pause that must change no output word has no coefficient
access.

For a bit-exact comparison with the model, present the first sample only after STATUS reads
running = 1. That sample is then sample 0 of frame 0. The read that returns running = 1 samples
STATUS at the edge after C or later, and ``reg_ack`` rises at least two ``clk_reg`` periods (80
ns) after that edge, when the synchronizer has passed the change (at most 59 ns after it, or 78 ns
when its first stage resolves late, which leaves 1.9 ns in hand). In the
same way no sample presented after STATUS reads running = 0 is taken.

Memory test port
----------------

The memory test port reaches the 15 SRAMs through their BIST pins. ``bist_en`` moves the block in
and out of memory test through a sequencer, because a macro allows no access in the cycle before
or after its BIST_EN pin changes. ``bist_sel`` selects the SRAM of an access and ``bist_port``
its port (two-port SRAMs only). Reads and writes are one access per cycle.

.. list-table::
   :header-rows: 1
   :widths: 8 14 12 10 10 46

   * - ID
     - Instance
     - Words
     - Bits
     - Ports
     - Use
   * - 0
     - ``u_hist0``
     - 256
     - 32
     - 2
     - path history, bank 0
   * - 1
     - ``u_hist1``
     - 256
     - 32
     - 2
     - path history, bank 1
   * - 2
     - ``u_hist2``
     - 256
     - 32
     - 2
     - path history, bank 2
   * - 3
     - ``u_coef0``
     - 256
     - 16
     - 1
     - coefficients, bank 0
   * - 4
     - ``u_coef1``
     - 256
     - 16
     - 1
     - coefficients, bank 1
   * - 5
     - ``u_coef2``
     - 256
     - 16
     - 1
     - coefficients, bank 2
   * - 6
     - ``u_xform0``
     - 64
     - 64
     - 1
     - transform buffer 0
   * - 7
     - ``u_xform1``
     - 64
     - 64
     - 1
     - transform buffer 1
   * - 8
     - ``u_bin0``
     - 256
     - 32
     - 2
     - bin buffer 0
   * - 9
     - ``u_bin1``
     - 256
     - 32
     - 2
     - bin buffer 1
   * - 10
     - ``u_loop0``
     - 64
     - 64
     - 1
     - discriminator loop state
   * - 11
     - ``u_loop1``
     - 64
     - 64
     - 1
     - pilot loop state
   * - 12
     - ``u_dec0``
     - 256
     - 64
     - 1
     - L+R filter history
   * - 13
     - ``u_dec1``
     - 256
     - 64
     - 1
     - L-R filter history
   * - 14
     - ``u_dec2``
     - 256
     - 64
     - 1
     - RDS filter history

For 64-word SRAMs, ``bist_addr[7:6]`` is ignored. For 16-bit and 32-bit SRAMs the low bits of
``bist_wdata`` are written and ``bist_rdata`` returns the word zero-extended. ``bist_sel`` = 15
selects no SRAM, and a read of it returns 0.

Accesses
~~~~~~~~

An access is honoured at a rising edge n of ``clk_core`` at which ``bist_en`` is high, at which
``bist_en`` was also high at edge n-1, and which lies at least four edges after the entry began
(edge E0+4 below). ``bist_we`` high writes ``bist_wdata`` to word ``bist_addr``. ``bist_re`` high
reads it. If both are high, the access is a write. Accesses outside that window are ignored.

A read sampled at edge n updates ``bist_rdata`` at edge n+5, and the tester samples it at edge n+6
or later. ``bist_rdata`` holds that value until the next read updates it, in every cycle, also
outside memory test, and a write never changes it. A core reset clears it to 0. Reads may be issued in
every cycle, and then ``bist_rdata`` changes in every cycle, five edges behind the requests. A
write sampled at edge n reaches the macro at edge n+2, so a read of the same word sampled at edge
n+1 or later returns the new data, on either port of a two-port SRAM.

Entry and exit
~~~~~~~~~~~~~~

Edge E0 is the first rising edge at which ``bist_en`` is sampled high while the block is neither in
memory test nor in a clear sequence. If ``bist_en`` rises during a clear sequence and is still high
at the edge at which the clear sequence ends, that edge is E0. A pulse that ends inside the clear
sequence starts no entry.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Entry
   * - E0
     - ``bist_en`` sampled high
   * - E1
     - The datapath stops, and STATUS reads memory test active. From the next edge on, the sample
       FIFO is drained, so the samples it holds and every sample presented later are discarded,
       and functional SRAM requests are blocked. The output port still loads a word
       at E1 as at any other edge.
   * - E2
     - The output FIFO, the word behind the offered one and ``out_valid`` clear, and ``out_valid``
       is low from here on. ``out_data`` keeps the last word offered. A word offered with
       ``out_ready`` high at E2 is still transferred. The last functional access a macro may see
       is at E2.
   * - E3
     - BIST_EN rises at all 15 macros. The cycle before it has every enable low.
   * - E4
     - First edge at which an access is honoured. It reaches the macro at E6.

Exit begins at edge X0, the first edge at which ``bist_en`` is sampled low in memory test. The
last access that can be honoured is sampled at X0-1.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Exit
   * - X0
     - ``bist_en`` sampled low, accesses no longer honoured
   * - X3
     - BIST_EN falls at all 15 macros, with no access in the cycle before or after it
   * - X4
     - Functional enables are released (one more cycle low after BIST_EN fell). The clear sequence
       starts with address 0, and ``CONTROL.RUN`` is cleared. Memory test active falls and clear
       sequence active rises in STATUS.
   * - X4+256
     - The clear sequence ends. The datapath starts from zero state if ``RUN`` has been set again.

A pulse on ``bist_en`` shorter than the entry still completes the entry and then exits. Exit
begins at edge X0, the first edge from E3 on at which ``bist_en`` is sampled low. A core
reset during memory test ends it as the core enters reset, at the second rising edge of
``clk_core`` after ``rst_core_n`` falls (the third if the synchronizer resolves late). A write
sampled at an earlier edge is still carried out, every later access is dropped, and read data in
flight is lost. BIST_EN falls at the macros two edges later, at the fourth edge after the fall (or
the fifth), with no access next to that change, and the clear sequence runs after release.

From E2 until the datapath starts again after the clear sequence, the channelizer and the
demodulator are held in their cleared state. Their clocks run, but they make no block_done, no
burst and no output word, so the register file takes no unit event after E2. An event that a
running datapath made at E1 is still taken at E2, and an entry in a pause makes none.

Memory test may overwrite the coefficients. The host reloads them before setting ``RUN`` again.
The registers and the station table are kept. FRAME_COUNT, PILOT_PRESENT and RDS_SYNC read 0
from E2 and restart from 0. After an entry in a pause, TABLE_FRAME, BURST_COUNT and BURST_CYCLES read after exit as
they did in the pause, and both copies of the station table (pending and active) hold what they
held in the pause. A station write that
is still pending at the entry takes effect at the first block_done of its group after ``RUN`` is
set again, counted in the new FRAME_COUNT, and the first block_done after the restart stamps
TABLE_FRAME for it.

Clear sequence
~~~~~~~~~~~~~~

The clear sequence writes zero to every word of the path history, bin buffer, loop state and
filter histories in 256 cycles, all SRAMs together. It runs after every core reset and at every
exit from memory test. While it runs, STATUS reads clear sequence active, the datapath is stopped,
``out_valid`` stays low, and the sample FIFO is drained and takes no sample. Register accesses are
served, and coefficient accesses wait until it ends.
A write of ``RUN`` during the clear sequence holds, and the datapath starts when the clear
sequence ends.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Coefficient write while the filter reads the same bank
     - The write waits for a cycle that the filter leaves free. Its order against the filter's reads
       in that frame is free, so the new value is used in that frame or, at the latest, from the
       next frame on.
   * - Register access during a core reset
     - No acknowledge while the core is in reset. The access is served after release, also during
       the clear sequence, and is then acknowledged.
   * - Coefficient access during memory test
     - Held until memory test ends, then served and acknowledged. A register port reset drops it.
   * - Memory test entered in mid-traffic
     - The datapath stops at E1 and its state is lost. Words in the output stream are flushed and
       lost, except one transferred at E2, and are not counted in DROP_COUNT. ``out_data`` keeps
       the last word offered. Samples are discarded. After exit the clear sequence runs and
       ``RUN`` must be set again.
   * - A full output FIFO
     - The arriving word is dropped and DROP_COUNT counts it. Words already held are not disturbed.
   * - A write and a read of one two-port address in one cycle
     - Not possible through the memory test port, which makes one access per cycle. A write at edge
       n followed by a read at n+1 on either port returns the new data. In function, the unit
       schedules never access one address on both ports in a cycle with a write, and an assertion
       in the SRAM wrapper checks it.
   * - A station-table change in the middle of a frame
     - The station takes the new entry at the block_done that starts its group, so no burst mixes
       two entries and a new bin starts from zero state.
   * - A station write in the cycle of a block_done
     - Counted as after that block_done.
   * - A write of RUN in the cycle that memory test exit clears it
     - The clear wins and RUN reads 0.
   * - A write to DROP_COUNT or BURST_COUNT in a cycle with a new drop or burst event
     - The counter restarts from that event, so it reads 1.

Scan
----

There are eight scan chains: chains 0 to 5 on ``clk_core``, chain 6 on ``clk_fe`` and chain 7 on
``clk_reg``, each from ``scan_in[i]`` to ``scan_out[i]``. They are stitched by location after the
first placement, so the RTL ties ``scan_out`` low and the netlist drives it from the last flop of
each chain (lengths in :doc:`scan`). Scan shift runs at 20 MHz with all three clock ports carrying
the tester's clock. A capture cycle is one edge of that clock with ``scan_en`` low and
``test_mode`` still high.

.. list-table::
   :header-rows: 1
   :widths: 12 10 12 18 24 24

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Flops take
     - Clock gates
     - Resets
   * - Function
     - 0
     - 0
     - functional input
     - follow their enables
     - released through the synchronizers
   * - Shift
     - 1
     - 1
     - scan input
     - open
     - straight from the ports
   * - Capture
     - 0
     - 1
     - functional input
     - follow their enables
     - straight from the ports

``scan_en`` drives the scan enable of every flop and the test input of every clock gate. A gate
takes its enable, or its test input, while its clock is low and passes the next clock pulse only
if either was high, so in shift every flop is clocked at every edge of its clock. In capture a
register behind a gate whose enable is low keeps its shifted-in value through the capture edge,
and the registers behind each gate show whether its enable was true. ``scan_en`` and
``test_mode`` are low in function. Release 1.1 takes the clock gates' test input from
``test_mode``, so there every gate is open in capture as well.

``test_mode`` makes the three reset synchronizers (``rst_core_n`` on ``clk_core``, ``rst_reg_n``
on ``clk_reg``, and ``rst_fe_n`` with ``rst_core_n`` for the sample FIFO's write half on
``clk_fe``) pass their reset ports through, so every register is controlled from the ports. A
domain then leaves reset as its port rises. At the first rising edge of its clock after that its
ungated registers load, and a gated register loads only if its gate's enable is true. In function
the domain leaves reset at the second or third edge (Clocks and resets). The foreign resets that
act as synchronous clears (``rst_fe_n`` and ``rst_reg_n`` on ``clk_core``, ``rst_core_n`` on
``clk_reg``) keep their two-stage synchronizers in ``test_mode``.

The two unit clock gates are open through a core reset. In the first ``clk_core`` cycle after it
ends, ``RUN`` is clear and the clear sequence has not begun, so the units miss the edge that ends
that cycle, in function and in capture alike. Only in shift does ``scan_en`` hold them open there.

Test timing
~~~~~~~~~~~

``scan_en`` is an input on ``clk_core`` with the budget of the other inputs, 40% of the period.
It may change from a rising edge of ``clk_core`` until 2.92 ns after it, and the block carries
it to every clock gate's test input and every scan enable on ``clk_core`` before the next edge at
137 MHz. Into ``clk_fe`` (the sample FIFO's entry gates and chain 6) the change is allowed one
front-end period (19.53 ns), and into ``clk_reg`` (chain 7) one core period.

On the tester the three clock ports carry one 50 ns clock, which leaves more time than these
bounds. The tester changes ``scan_en``, ``test_mode`` and the reset ports only in the low phase
of that clock and at least 19.53 ns before its next rising edge, that is 25 to 30 ns after a
rising edge at a 50% duty cycle. Every change then lies far from the rising edges, so no domain
needs a hold margin for it, and each gate's latch, transparent in the low phase, follows it.

A test runs in this order:

#. With the reset ports high, ``test_mode`` rises. The clock ports then carry the tester's clock,
   and ``scan_en`` rises at least one tester period after ``test_mode``.
#. Each pattern is shifted in with ``scan_en`` high. The reset ports are high at every shift
   edge, so that no register is reset while the chains shift.
#. After the last shift edge ``scan_en`` falls. The next rising edge is the capture edge. A
   pattern may drive a reset port low before that edge, and must release it again in the low
   phase after it.
#. ``scan_en`` rises in the low phase after the capture edge, before the first shift edge, and
   the captured state is shifted out while the next pattern is shifted in.
#. At the end ``scan_en`` falls, and ``test_mode`` falls at least one tester period later, with
   the reset ports high.

``scan_en`` high with ``test_mode`` low is not a valid mode. The resets then go through their
synchronizers, whose stages shift chain data like every other flop, so registers are reset at
random while the chains shift. ``test_mode`` high with ``scan_en`` low runs the block as in a
capture cycle on whatever clock is applied. Both cases are ended by the resets below.

Crossings in capture
~~~~~~~~~~~~~~~~~~~~

A capture edge that all three clock ports take together is not a defined event for the
crossings. The domains' clock trees differ in delay, and the paths between them are not timed
against each other, so a register that takes a crossing may see its source before or after the
same edge, and the captured value depends on the part. Pattern generation therefore treats as
unknown, after every capture edge that pulses more than one clock port, the 159 registers that
take a crossing from another domain:

.. list-table::
   :header-rows: 1
   :widths: 14 60 12

   * - Clock
     - Registers
     - Count
   * - ``clk_core``
     - path history write data, which takes the sample FIFO's words
     - 84
   * - ``clk_core``
     - access address, write data and write flag, which take the held register request
     - 29
   * - ``clk_core``
     - first stages of the FIFO's write pointer synchronizer and of the request synchronizer
     - 6
   * - ``clk_fe``
     - first stages of the FIFO's read pointer, live flag and running synchronizers
     - 7
   * - ``clk_reg``
     - ``reg_rdata``, which takes the core's read data
     - 32
   * - ``clk_reg``
     - first stage of the acknowledge synchronizer
     - 1

The sign-off's crossing check lists each of them by name with its source. A capture edge that
pulses one clock port alone, with the other two held low, needs no mask, because no source of a
crossing changes at it.

After a scan test
~~~~~~~~~~~~~~~~~

Shift opens every clock gate, so each SRAM is clocked at every shift edge with chain data in its
wrapper's request registers (enables, address, write data and BIST_EN). Any macro may be written
at random, the coefficient banks included, and BIST_EN may change next to an access. After the
test every register holds chain data, ``CONTROL.RUN`` included. For pattern generation the
contents and outputs of the 15 macros are unknown.

A scan test is therefore followed, with ``scan_en`` and ``test_mode`` low and the functional
clocks running, by all three resets asserted together for at least 200 ns (Clocks and resets).
The core reset takes BIST_EN low at every macro at the fourth rising edge of ``clk_core`` after it
is asserted (the fifth if its synchronizer resolves late), as in memory test, and the clear
sequence runs after release. The host then loads the coefficients
again before setting ``RUN``, as after memory test.
