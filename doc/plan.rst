fmd specification
=================

fmd is the FM demodulator bank of a broadcast monitoring receiver. One instance takes a 12.8 MHz
segment of the FM band as complex samples (14-bit I and Q at 12.8 MS/s), splits it into 64
channels of 200 kHz with a 2x oversampled polyphase channelizer, and demodulates 48 of them as
stereo FM with RDS. The results leave as 40-bit words on a valid/ready stream. The receiver chip
carries two instances, one for each half of the band. The block is laid out flat as one level in
IHP SG13G2, with a core clock of 137 MHz (7.30 ns).

This page is the plan of record: rates and budgets, memories, clocks, floorplan, clock tree and
power grid. What is seen at the ports and registers is in :doc:`interface`. Each unit's exact
arithmetic, schedule and memory map is in its own section below, and the reference model that
defines every output bit is described in the model section.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - SRAMs
   * - Sample FIFO
     - ``fmd_fe_fifo``
     - ``clk_fe`` to ``clk_core``
     -
   * - Commutator and polyphase filter
     - ``fmd_polyphase``
     - ``clk_core`` (gated)
     - ``u_hist0..2``, ``u_coef0..2``
   * - Transform
     - ``fmd_xform``
     - ``clk_core`` (gated)
     - ``u_xform0..1``
   * - Bin buffer and station schedule
     - ``fmd_binbuf``
     - ``clk_core`` (gated)
     - ``u_bin0..1``
   * - Discriminator
     - ``fmd_disc``
     - ``clk_core`` (gated)
     - ``u_loop0``
   * - Stereo decoder
     - ``fmd_stereo``
     - ``clk_core`` (gated)
     - ``u_loop1``, ``u_dec0``, ``u_dec1``
   * - RDS decoder
     - ``fmd_rds``
     - ``clk_core`` (gated)
     - ``u_dec2``
   * - Output stream
     - ``fmd_out``
     - ``clk_core``
     -
   * - Register port
     - ``fmd_regs``
     - ``clk_reg`` to ``clk_core``
     -
   * - Memory test access and clear sequence
     - ``fmd_bist``
     - ``clk_core``
     -

The channelizer follows the M-path structure of *Digital Signal Processing in Radio Receivers and
Transmitters* (section 7, Intentional aliasing with DSP): 64 paths with a decimation of 32, so each
frame of 32 input samples gives 64 bins at 400 kS/s. The 2x oversampling needs the path outputs
circularly shifted by 32 on alternate frames, which the transform does with its write address.

Rates and budgets
-----------------

Everything in the core works to the frame. A frame is 32 input samples, which take 2.5 us at
12.8 MS/s, or 342.5 cycles of the 137 MHz clock. Each unit is budgeted in core cycles against
342 cycles.

.. list-table::
   :header-rows: 1

   * - Unit
     - Work per frame
     - Core cycles
   * - Polyphase filter
     - 64 paths of TAPS products each, TAPS/2 lanes of one complex-by-real product a cycle
     - 64 x TAPS / (TAPS/2) = 128
   * - Transform
     - 64 reads and 64 writes in the first pass, 64 reads in the second, on one single-port half
     - 192 accesses plus pipeline latency
   * - Discriminator
     - 6 bursts of 8 samples, 6 cycles a sample plus a context switch of at most 6 cycles
     - 6 x 54 = 324
   * - Stereo and RDS decoder
     - in step with the discriminator's bursts
     - 324
   * - Output stream
     - 6 audio words and now and then an RDS word
     - 6 to 7 transfers

The discriminator is the binding budget. A burst of 54 cycles serves 8 samples, so one
discriminator handles 8 x 137 / 54 = 20.30 M station samples/s, against 48 x 400 kS/s =
19.2 M needed, a margin of 5.7%. The testbench measures it from two performance counters (bursts
completed and core cycles spent in bursts) and prints it as ``station_msps``. The specification's
goal is at least 20.2, which holds a burst to 54 cycles on average.

The bin buffer holds eight blocks of 64 bins. After block j is written, the six stations s with
floor(s/6) = j mod 8 are demodulated. Burst n of a station in group g takes the bins of frames
g-7+8n to g+8n in time order, so every station sees its own 400 kS/s stream in bursts of eight.
The oldest of those eight samples lies in the block that the next transform overwrites in the
same frame, so the bin buffer copies the six oldest samples into a holding register before the
group starts.

The output stream carries 48 x 50 kS/s = 2.4 M audio words/s and about 2,200 RDS words/s,
against a port that can move one word in every core cycle. The FIFO of 16 words rides out short
stalls of the receiving side. The demodulator never stalls, so a word that meets a full FIFO is
dropped and counted.

Sizing parameter
----------------

``TAPS`` is the number of taps per path: planned 6, accepted 4, 6 or 8. It is even because the
filter computes paths p and 63-p together from one coefficient read (the prototype is linear
phase). The filter has TAPS/2 lanes, so the 128-cycle frame holds at every setting. A step of two in
TAPS moves the synthesized design by about 2,500 cells (runs/002), one lane of two multipliers
with its registers and adders. TAPS is set to 4, the lowest accepted value, because the design
is far above the first size estimate at every setting (see Planned size).

Planned size
------------

The first estimate put the block at about 29,600 cells before repair and clock buffers, or about
31,000 as placed, at TAPS = 6. Synthesis gives 54,715, 57,177 and 59,660 cells at TAPS = 4, 6 and 8
(runs/002, SRAMs included), so no setting comes near it, and the plan is corrected here by unit at
TAPS = 4. The synthesized cells come from the synthesis that keeps the units apart
(``make unit-counts``) on the RTL of commit ee8a839. The cells that the layout adds come from the
routed database of run 009, whose RTL (d1fd9f2) differs from ee8a839 only in one more register stage
on the memory test read data. All counts are standard cells. The 15 SRAMs, fill and decap cells are
left out, and the kit has no tap or end cells, so none are placed. Figures inside a unit (wrappers,
kernel, loops, station table) come from a second counting run that also keeps those modules apart,
which adds about 600 cells at their ports.

.. list-table:: Size by unit at TAPS = 4
   :header-rows: 1

   * - Unit
     - First estimate
     - Synthesized, units kept (ee8a839)
     - Added by the layout (run 009)
     - Corrected, as placed
     - Cause of the growth
   * - ``fmd_fe_fifo``
     - 1,400 with the commutator
     - 2,147
     - 350
     - 2,497
     - The 16 entries of 28 bits are 448 flops with a 16-way read multiplexer, and the
       commutator is counted in the filter.
   * - ``fmd_polyphase``
     - 3,500 at TAPS = 6 (2,400 at TAPS = 4)
     - 7,682
     - 2,920
     - 10,602
     - Two lanes of two 16 x 14 multipliers take about 3,300 cells, and the six SRAM wrappers
       hold 825 registers (1,257 cells) and draw 923 hold buffers and 647 tie cells.
   * - ``fmd_xform``
     - 6,000
     - 11,883
     - 2,153
     - 14,036
     - Two 24 x 16 twiddle multipliers (about 2,900 cells) with 40-bit product registers, and an
       eight-point kernel of 5,745 cells with 550 registers and two 41-bit constant products.
   * - ``fmd_binbuf``
     - 600
     - 2,164
     - 1,628
     - 3,792
     - The holding register of six 32-bit samples is 192 flops, and the two two-port wrappers
       hold 402 registers and draw 724 hold buffers and 347 tie cells.
   * - ``fmd_disc``
     - 5,000
     - 7,120
     - 1,210
     - 8,330
     - The loop's derotation multipliers (1,977 cells), eight CORDIC steps (2,583) and loop
       filter (1,686) make up most of it, and the loop state wrapper adds 214 registers.
   * - ``fmd_stereo``
     - 6,500 with RDS
     - 7,628
     - 3,040
     - 10,668
     - The pilot loop with its multiplier and sine table takes about 3,000 cells and the
       decimators 1,760, and the three wrappers hold 650 registers and draw 1,214 hold buffers.
   * - ``fmd_rds``
     - with the stereo decoder
     - 5,781
     - 1,122
     - 6,903
     - Carrier and bit tracking with the station record takes 3,470 cells and the mixer 1,177,
       so RDS alone nearly fills the share planned for both decoders.
   * - ``fmd_out``
     - 1,200
     - 3,504
     - 607
     - 4,111
     - The 16-word FIFO of 40 bits is 640 flops with its read multiplexer.
   * - ``fmd_regs``
     - 3,000
     - 6,065
     - 895
     - 6,960
     - The station table keeps pending and active copies for 48 stations (816 flops, 3,647
       cells), and the counters and flags of the monitor add 1,295 cells.
   * - ``fmd_bist``
     - 2,200
     - 454
     - 615
     - 1,069
     - It is smaller than planned because each macro's memory test registers sit in its wrapper
       and count under the unit.
   * - Top level: clock gates, synchronizers, antenna diodes
     - 200
     - 316
     - 59
     - 375
     - Buffers on nets shared by several units and at the scan ports, and part of the OR of the
       wrappers' memory test read data.
   * - Units joined in the flat synthesis
     -
     - -1,278
     -
     - -1,278
     - The layout is built from the flat synthesis (53,466 cells), which merges buffers and
       logic across the unit ports.
   * - Total
     - 29,600
     - 53,466
     - 14,599
     - 68,065
     -

The corrected plan is **68,065 cells as placed at TAPS = 4**. Run 009 placed 68,052 cells, and
the difference is the 13 cells by which the flat synthesis of ee8a839 exceeds that of d1fd9f2.
Release 1.0 (run 013) placed 72,161 cells. The 4,100 more come from the closure's repair
settings, which the estimate above does not include: nets held to 0.75 ns of slew with a 0.45 ns
setup margin, and hold repaired 0.05 ns further at global route (runs/011). Release 1.0.1
(run 033) places 71,574, with the read registers at their pins and a 0.55 ns margin after the
clock tree.
Each step of two in TAPS adds about 2,500 cells of synthesis and its share of the layout's
additions.

The layout adds 14,599 cells to the flat synthesis, where the first estimate allowed about
1,400. Scan replacement swaps every flop for a scan flop and adds area but no cells.

.. list-table:: Cells added by the layout in run 009
   :header-rows: 1

   * - Kind
     - Cells
     - Note
   * - Clock tree
     - 1,748
     - trunk, SRAM clock chains and the buffers of all six clock nets
   * - Repair buffers
     - 5,484
     - 8,766 inserted, less 3,282 buffers of the synthesis removed
   * - Port buffers
     - 298
     -
   * - Hold buffers
     - 4,249
     - 4,055 of them in front of SRAM wrapper registers and macro pins, 1,082 from the hold ECO
   * - Tie cells
     - 2,771
     - of the 2,773 placed (2 came from synthesis), 1,652 serve the macros' bit mask and delay
       pins one a pin, 1,053 the reset pins of 6,812 reset-less flops and 68 constant data inputs
   * - Antenna diodes
     - 49
     -
   * - Total
     - 14,599
     -

The additions are given to units by connectivity. A buffer or gate counts for the units of the
registers and SRAMs that it drives, through logic where needed, in equal shares. A tie cell
counts for the flop or macro that it serves. The SRAM wrappers stand out. The fifteen of them
hold 2,737 registers (functional and memory test address, data and control, and the read
capture), 4,104 synthesized cells, and draw about 8,900 of the layout's additions, so about
13,000 cells as placed sit at the SRAMs. The first estimate had no line of its own for them.

Memories
--------

Every SRAM sits behind one of two wrappers (``fmd_sram_1p``, ``fmd_sram_2p``). The wrapper holds
the input registers and the read-data capture registers beside the macro, ties ``A_DLY`` and
``B_DLY`` to 1 as the datasheet requires, and ties the bit masks high because every write is a
full word. The memory test reaches every macro through its own BIST pins.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
     - Words used
   * - ``u_hist0..2``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - path history, 64 x TAPS slots, bank = (slot div 64) mod 3
     - 128 of 256 at TAPS = 6
   * - ``u_coef0..2``
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - prototype coefficients, 32 x TAPS distinct values
     - 64 of 256 at TAPS = 6
   * - ``u_xform0..1``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - transform ping-pong, one complex word of 32 + 32 bits
     - 64
   * - ``u_bin0..1``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - bin buffer, eight blocks of 64 bins of 16 + 16 bits
     - 256
   * - ``u_loop0``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - discriminator loop state, one word a station
     - 48
   * - ``u_loop1``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - pilot loop state, one word a station
     - 48
   * - ``u_dec0..2``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - L+R, L-R and RDS filter histories and state, five words a station
     - 240

Read timing
~~~~~~~~~~~

At the slow corner a macro's clock-to-output is 5.2 to 5.6 ns of the 7.30 ns period. We therefore
capture every read-data bit in a register placed at the macro's pin edge, with no logic between.
The flow puts each of these registers at a fixed site in one of the two rows nearest the pin edge,
centred on its own data pin and in bit order (``flow/read_registers.tcl``). The registers are
16.8 um wide and the data pins about 11 um apart, so neighbouring bits alternate between the two
rows. The longer wire, from the register to the unit's logic, then falls into the next cycle,
which has no macro delay in it (runs/033).
A request presented in cycle c is registered at the end of c, sampled by the macro at the end of
c+1, and its data is in the capture register during c+3. Every unit's schedule is built on this
three-cycle latency.

The read path then has 7.30 - 0.219 (uncertainty) - 5.6 - about 0.1 (setup) = 1.4 ns for the wire
from the macro pin to the capture register. The macros need 0.85 to 1.03 ns of input hold at the
slow corner and 0.34 to 0.40 ns at the fast corner, while a register's clock-to-output is about
0.35 ns at the slow corner. We clock each SRAM a few hundred picoseconds ahead of its interface
registers. With an offset of 0.3 ns the hold deficit at the slow corner shrinks from about 0.7 ns
to about 0.4 ns, which delay cells at the launching registers cover, and the read path gains the
same 0.3 ns.

The two-port macros have no collision logic. Every schedule avoids writing an address on one port
while the other port accesses it in the same cycle, and an assertion in the wrapper checks it.

Clear sequence and zero state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

SRAM words are not reset. After every core reset, and after every exit from memory test, a clear
sequence writes zero to every word of the path history, bin buffer, loop state and filter
histories (256 cycles, all macros together), with ``out_valid`` low and input samples discarded.
Every per-station state word is laid out so that all zeros is a valid start (frequencies are
stored as offsets from their nominal value). A core reset therefore restarts every station from
zero state. The coefficients are kept: the wrapper's input registers carry no reset, and the core
reset is asserted on ``clk_core`` through its synchronizer, so every register that feeds them
clears just after a clock edge. No reset changes a macro input or an input of those registers
between clock edges, and no stored word can be disturbed. In release 1.2 and earlier the core
reset was asserted asynchronously, and a reset falling just before the edge that registers a
coefficient write could corrupt another word.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Frequency
     - Period
     - Domain holds
   * - core
     - ``clk_core``
     - 137 MHz
     - 7.30 ns
     - everything but the two crossings' foreign halves
   * - front end
     - ``clk_fe``
     - 51.2 MHz
     - 19.53125 ns
     - write half of the sample FIFO
   * - register port
     - ``clk_reg``
     - 25 MHz
     - 40.0 ns
     - request and acknowledge half of the register port

The three clocks are asynchronous to each other. Each domain has its own active-low reset
(``rst_core_n``, ``rst_fe_n``, ``rst_reg_n``), released through a reset synchronizer in that
domain. ``rst_fe_n`` and ``rst_reg_n`` are asserted asynchronously, and ``rst_core_n`` through
its synchronizer on ``clk_core`` (``SYNC_ASSERT`` of ``fmd_reset_sync``), so that the core
enters reset just after the second clock edge. Only the output port and ``bist_rdata``, which the
ports must show cleared at once, take an asynchronously asserted copy (``u_port_reset``), and
nothing they drive reaches an SRAM's interface registers. Each crossing is reset as a unit. On ``clk_fe`` the whole
domain belongs to the sample FIFO's write half, so both resets clear it asynchronously. The two
ports are combined ahead of one reset synchronizer there (``u_reset`` of ``fmd_fifo_write``), so
the block has four reset synchronizers (``fmd_reset_sync``): ``u_core_reset`` and
``u_port_reset`` on ``clk_core``, that one on ``clk_fe`` and ``u_reset`` of ``fmd_regs_host`` on
``clk_reg``. Each has a bypass
multiplexer on ``test_mode``. On ``clk_reg`` only ``rst_reg_n`` clears the request half, and
``rst_core_n`` arrives through a synchronizer as a synchronous clear of the acknowledge path. On
``clk_core`` a foreign reset must never asynchronously clear registers that feed running core
logic, because the falling edge can reach one counter before a clock edge and another after it.
The foreign resets are therefore synchronized onto ``clk_core``, assertion included, and act as
synchronous clears, and the pointer and request synchronizers are one stage longer than the reset
synchronizers, so that the clear arrives first. These three level synchronizers (``rst_fe_n`` in
the FIFO's read half, ``rst_reg_n`` in the register file, ``rst_core_n`` in the register port's
host half) are plain two-stage ``fmd_sync`` instances without a bypass. Their output is data, not
a reset, and in scan their flops are loaded and captured like any other. The details, and what a
reset of each domain alone does to the ports, are in :doc:`interface`.

Two unit clock gates (``fmd_clock_gate`` on sg13g2_slgcp_1) serve the channelizer and the
demodulator. They are open while the run bit is set, during the clear sequence, during memory
test and while a coefficient access waits, and held open by ``scan_en`` in scan shift (by
``test_mode`` in release 1.1). Register groups have gates of their own, described under Clock
gating below. In memory test and in the clear sequence the units are clocked with ``dp_clear``
high, which clears their sequencers and the registers of their one-cycle events at every edge. The
units therefore make no event and no output word while memory test holds their clocks open.

There are two timing modes. ``func`` is normal operation. ``shift`` is scan shift, with all three
clock ports carrying the tester's 20 MHz clock (50 ns), ``scan_en`` high and ``test_mode`` high.
A capture cycle is an edge of the tester's clock with ``scan_en`` low and ``test_mode`` still
high, and it has no timing mode of its own. The layout flow's constraints, which leave both
inputs free, time ``scan_en`` for it (Release 1.2, Timing). ``test_mode`` bypasses the reset
synchronizers, so every reset is controlled from its port. ``scan_en`` holds every clock gate
open, so shift clocks every flop, while in capture a gated register is clocked only when its
enable is true. Release 1.1 opened the gates on ``test_mode`` instead, in capture as well (see
Release 1.2). There are eight chains: six on ``clk_core``, one on ``clk_fe`` and one on
``clk_reg``.

Clock gating
------------

Release 1.0.1 draws 81.8 mW on the testbench's workload (sign-off power, typical corner, run
033). Its two unit gates open together whenever the block runs, so all 9,021 flops are clocked in
every cycle and a register that holds does so through a feedback multiplexer. The flops take
44.0 mW, nearly all of it at their clock pins (a flop that never changes still draws about
4.7 uW), and the clock tree another 18.2 mW, while most register groups change value in a small
share of the cycles. runs/035-power-by-group.rst has the power by unit and kind and the share of
cycles in which each register group of eight flops or more changes, written by ``make
power-table`` from the sign-off's per-instance power and a trace of the workload run.

Release 1.1 gives every register group that holds for most of the workload's cycles a clock gate
on its load condition, by these rules:

* Each gate is an ``fmd_clock_gate`` (sg13g2_slgcp_1). Its enable is the group's load condition,
  and a register behind it loses its hold multiplexer where the two are the same.
* The enable is true in every cycle in which a register behind the gate must take a value:
  synchronous clears, the clear sequence, memory test and, where the registers carry an
  asynchronous reset, the synchronized reset itself. A simulator applies an asynchronous reset
  only at an edge of the reset or the clock, so a reset held low from time zero would otherwise
  set nothing behind a closed gate. The gate's latch is closed while the clock is high, so a
  change of its enable never shortens a clock pulse.
* The cell's test input (SCE) holds the gate open. In release 1.1 it is ``test_mode``, so scan
  shift and capture clock every flop as in release 1.0. Release 1.2 takes it from ``scan_en``.
* A group of fewer than about 8 flops, one of under 16 flops that loads in more than a few
  cycles in ten, or one whose enable is true in more than about half of the cycles gets no gate.
  A gate costs about 5 uW at 137 MHz, and its enable logic some more.
* Inside the units, a gate takes ``clk_core`` and the unit enable together with its own enable,
  so a gated register is one gate deep. The two unit gates stay and clock the units' ungated
  registers and the SRAMs. The unit enable is one combinational signal at both, so a group never
  stops a cycle after its unit, and it includes the core reset, so every gate that takes it is
  open throughout a core reset.
* One-cycle events that leave the units (``block_done``, ``burst_done``, ``fresh_clear``, the
  audio and RDS words) are taken by the register file and the output stream only in a cycle that
  follows an edge of the unit clocks (``gated_tick``), as in release 1.0. The gates of the
  station table, the monitor and the output FIFO open on these qualified events, so a pause
  repeats none of them.
* A data register along an SRAM's pin edge gets one gate for each 16 bits, so that each gate's
  registers lie within about 200 um.

Memory test registers in the SRAM wrappers carry no reset, and the macros must see BIST_EN low
from the first core reset on. Their gates open on a bus bit, BIST_OPEN, that the sequencer sets
during memory test (``mem_hold``) and during a core reset. The memory test address and write
data are shared by both ports of a two-port SRAM and stay; its read and write enables are
registered for each port. Functionally, port B of the two-port wrappers only reads, so its write
registers are gone and B_WEN and B_DIN are tied low; memory test still writes port B through its
BIST pins.

Each wrapper raises REN and WEN only in a cycle with an access, that is together with MEN, which
a request gets only while ``mem_hold`` is low. The memory test raises BIST_REN and BIST_WEN only
on the macro and port that it selects, together with BIST_MEN. The first 1.1 RTL (06b275d) still
raised REN or WEN without MEN for one cycle when a memory test began in a unit's burst, and gave
every macro the memory test's BIST_REN and BIST_WEN; the SRAM enable monitor of
doc/verification.rst found both. No access and no output changes with this. The macros' Liberty
views charge a clock edge by MEN, WEN and REN, and a memory test edge by BIST_MEN alone, so the
workload's power does not change either: the one-cycle enables cost about 2.6 pJ at a memory
test entry.

A wrapper's read register loads one cycle after the macro reads, on a flag registered from
either access: MEN with REN, or BIST_MEN with BIST_REN. Between reads the macro's output holds,
so the register holds the same word as before. The memory test result is still masked by the
wrapper's three-stage read pipeline (``bist_read_d1`` to ``d3``) and a selection of 15 reaches no
wrapper, so ``bist_rdata`` is unchanged.

.. list-table:: Gated groups on ``clk_core`` unless marked, with the changes and power of release 1.0.1 (run 033)
   :header-rows: 1
   :widths: 30 8 30 10 10

   * - Groups
     - Flops
     - Enable
     - Changes (% of cycles)
     - Saving expected (mW)
   * - SRAM wrappers: memory test registers (15)
     - 744
     - BIST_OPEN
     - 0
     - 3.8
   * - SRAM wrappers: read registers
     - 816
     - a read in the cycle before
     - 0.6 to 15
     - 3.3
   * - SRAM wrappers: write data
     - 656
     - request with write
     - 10 to 69
     - 2.3
   * - SRAM wrappers: addresses
     - 128
     - request
     - 3 to 30
     - 0.5
   * - memory test port (u_bist)
     - 200
     - honoured request, due read
     - 0
     - 1.2
   * - sample FIFO entries (16), on ``clk_fe``
     - 448
     - write of the entry
     - 1.2 each
     - 0.7
   * - output FIFO entries (16) and word
     - 680
     - write of the entry, a valid word
     - 0.1 each, 4.1
     - 3.2
   * - station table: pending copy, 8 active groups, fresh flags
     - 816
     - host station write, block_done of the group, block_done or fresh_clear
     - 0 to 0.1
     - 4.4
   * - monitor counters and flags
     - 224
     - the events that can change them
     - 0 to 1.4
     - 1.3
   * - register file: access, settings, table frame, the core's read data (``core_rdata``)
     - 133
     - request taken, register write, table change stamped, read or coefficient read
     - 0 to 0.3
     - 0.7
   * - bin buffer: group bins, holding copies
     - 228
     - the six copy reads of each block, the six captures three cycles later (a gate each)
     - 1.3
     - 0.9
   * - polyphase filter: lane pipeline, operands, holds, path
     - 668
     - run, and the filter's steps
     - 7 to 32
     - 2.6
   * - transform: kernel delays and stages, held and partner, twiddles, products, bins
     - 638
     - the kernel's tick and phase, the transform's steps
     - 15 to 33
     - 2.2
   * - discriminator: six loop stages, frequency update, MPX output
     - 445
     - stage of a burst, update, MPX ready
     - 11 to 25
     - 1.9
   * - stereo decoder: input, station, pilot loop, RDS seed, audio path (17 gates)
     - 485
     - sample slots and burst stages
     - 2 to 42
     - 2.0
   * - RDS decoder: carrier phase, result, mixer stages, accumulators, tracking record, error
     - 530
     - sample slots and burst steps
     - 2 to 28
     - 2.0

Together these come to about 33 mW of the flops' 44 mW, less about 5 mW for the gates and what
the tree keeps clocking, against the goal of 65 mW.

Some groups stay ungated. The stereo decimator's ring, products and operands (226 flops) load
in about 66% of cycles. The transform kernel's output register loads in half of them. The
monitor's burst cycle counter counts in 74% of cycles. The output interface registers
(``u_out.u_port``, 82 flops) sit on the early clock branch, whose 1.92 ns in release 1.0.1
(run 033; 1.896 ns in run 040) leaves no room for a gate's delay under the 2.0 ns that revision B
needs. Synchronizers, the reset synchronizers,
state machines, counters under 16 bits, pipeline valid flags and the SRAM wrappers' MEN, WEN and
REN registers are too small or change too often.

Unit sections
-------------

.. include:: plan/channelizer.rst

.. include:: plan/discriminator.rst

.. include:: plan/stereo.rst

.. include:: plan/rds.rst

.. include:: plan/model.rst

Floorplan
---------

The core is sized from the synthesized netlist at 53% utilization, counted as standard cells and
macros over the core, with a 3:2 outline. The outline was frozen at the RTL freeze of release 1.0.
Release 1.1's gating removed the hold multiplexers, so the same outline now holds its netlist at
51.3%; the floorplan check holds the core to the frozen outline and the utilization to at most
the starting 53%. The fifteen macros cover 1.047 mm2:

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (mm2)
   * - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - 5
     - 0.481
   * - RM_IHPSG13_1P_256x16_c2_bm_bist
     - 236.80 x 118.78
     - 3
     - 0.084
   * - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 784.48 x 64.36
     - 4
     - 0.202
   * - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - 3
     - 0.280

The plan assumed about 0.6 mm2 of standard cells, so that 1.65 mm2 at 53% gave a core of
3.11 mm2 and a 3:2 outline of about 2,160 by 1,440 um. The synthesized design has about 0.93 mm2
of cells at TAPS = 4 (see runs/), so the same rule gives a core of about 2,328 by 1,554 um, of
which the macros cover under a third. Their pin edges add up to
9.7 mm against a core perimeter of 7.2 mm, so they can't all stand in one ring. We stack them as
back-to-back pairs with logic channels between the pairs. The floorplan script computes the
outline from the netlist of each run and prints it.

Every macro keeps R0 or MX, so its Metal4 supply pins run north-south and Metal5 straps can cross
them. Each macro's pin edge faces the logic of its unit, and channels are at least 80 um. Macros
that stand side by side or back to back keep 3.2 um apart, because the kit's well rules need that
much p-well between their buried n-layers.

.. list-table::
   :header-rows: 1

   * - Region
     - Logic
     - Macros
   * - North edge, west of the tower
     - polyphase lanes below the history banks, placed to reach all three
     - ``u_hist0``, ``u_coef0``, ``u_coef1`` facing south, then a filter channel, then ``u_hist1``
       (MX) back to back on ``u_hist2`` (R0), with ``u_coef2`` beside them
   * - East edge, a tower from north to south
     - only the SRAM interface registers, read registers at their pins, and their hold cells in
       the channels
     - ``u_dec0`` facing south at the top, then the pairs ``u_dec1``/``u_dec2``,
       ``u_loop1`` (MX) over ``u_loop0`` (R0) so that ``u_loop0`` faces the discriminator,
       ``u_bin0``/``u_bin1``, ``u_xform0``/``u_xform1``, with channels of 125 um and a 22 um routing
       corridor along the east edge
   * - West of the tower, north to south
     - stereo and RDS decoder, discriminator, transform, each beside its memories
     -
   * - Inside those
     - the discriminator loop and the pilot loop, each in a compact placement region of its own
     -
   * - West edge
     - sample FIFO and commutator
     -
   * - South edge
     - register port, memory test fan-out, scan ports
     -
   * - North-east, at the west mouth of the top tower channel
     - output FIFO and interface registers, with the revision A pins on the north edge just west
       of the tower
     -

The six-cycle loops must each be placed compactly: a loop of sine lookup, two multipliers, phase
detector and loop filter spread over the die can't close in six stages.

The tower channels were first planned at about 100 um. Global routing then overflowed at their
west mouths, where each channel carries about 450 pin nets against about 440 tracks, so they grew
to 125 um (runs/007). The tower's west edge sits on the router's 7.2 um tiles. The corridor east
of the tower has no rows, so that it carries only the wires that pass round a pair, and the
signal layers are blocked in the 3.7 um slots between neighbouring SRAMs, where the router had
squeezed clock and data nets beside ``u_coef2`` (runs/011, runs/012).

Clock tree
----------

The core clock enters at the south-west corner, while most SRAMs lie along the north and east
edges. The far end of the tower is about 3.6 mm of Manhattan wire from the clock pin, and the
limits are 3.0 ns of insertion delay and 0.6 ns of skew at the slow corner. We build our own
trunk: a buffered route on Metal4 and Metal5 at double width from the clock pin to a tap near the
centroid of the sinks, and then a balanced tree with leaves of at most eight sinks (the library's
fanout limit). The output interface registers hang on an early branch (at most 2.0 ns), and the
rest of the tree stays within 2.6 ns, so skew stays within 0.6 ns. Each SRAM is clocked ahead of
its interface registers by the offset derived under Read timing. The flow aims at 0.18 ns on
estimated wires, which comes to 0.08 to 0.41 ns once routed, and puts the output interface
registers 0.2 ns ahead of the tree but never later than 1.95 ns (runs/012). Skew and insertion
are measured on the sign-off's extraction at the slow corner. ``clk_fe`` and ``clk_reg`` get
small local trees near their edges.

In release 1.1 the register groups' clock gates are the tree's leaves. Before the tree is built,
each group gate is copied until every copy drives at most four registers that lie within 40 um
of each other, so that its output slew stays under the 150 ps that the sign-off allows at a
register's clock pin, and each copy stands at the centroid of its registers, in their placement
region if they have one. The tree builder takes the
copies as sinks and balances through them, and the unit gates keep their place at the tap. A
single gate for a whole group needed a tree of its own behind it and put the gated registers 0.3
to 0.7 ns after the rest, and a tree that was also allowed small buffers, and to wait for the hold
of paths into another tree, came out up to 0.8 ns later again (runs/035). The tree is therefore
built from buffers and inverters of drive 4, 8 and 16 only, with no tree delayed for another's
hold paths, which the hold repair covers instead.

The early branch exists for revision B. Its output budget is 7.30 x 0.48 - 0.219 = 3.285 ns. With
clock-to-output, a buffer and up to 785 um of wire past the tower (about 0.99 ns with derate),
the output registers can have at most about 2.2 ns of insertion delay, and a tree balanced to the
tower's far end would give up to 3.0 ns. The clock tree is frozen for the revision B ECO, so the
branch must be right in revision A.

Power grid
----------

The grid has Metal1 rails, Metal5 straps east-west and TopMetal1 straps north-south, with the
block's supply pins on TopMetal1. TopMetal2 belongs to the chip, which feeds our TopMetal1 straps
where its own straps cross them. The macros' Metal4 supply pins are crossed by Metal5 straps in a
macro grid. Signals stay on Metal1 to Metal5. The static IR drop is analyzed with the TopMetal2
crossings as sources and allowed 3% per rail. The block is one level, so the 3% is its own, and
:doc:`integration` states the crossing pitch assumed, so that the chip can budget its own drop on
top.

The free area of the core is filled with decoupling cells wherever one fits (sg13g2_decap_8 and
sg13g2_decap_4, 35.5 and 17.9 fF each) and with plain fill elsewhere. They go in ahead of detailed
routing, so that the router sees their Metal1. Run 033 has 3.03 nF in all, on 1.09 mm2 or 31% of
the core, 0.38 nF of it in the tower's channels, 0.33 nF in the filter row and 0.25 nF in the two
loop regions, for about 68 uW of leakage at the typical corner (sign-off power of the workload
81.79 mW, against 81.90 mW without them in run 013). The SRAMs' decoupling is
inside the macros.

Release 1.2
-----------

Release 1.2 is a functional ECO on the signed layouts of release 1.1, which are the layouts of
run 040, built from RTL commit 59ceef0 and signed off by run 042. It fixes two faults, one at the
output port and one in scan capture. Every cell of a 1.1 layout keeps its place and size, and the
clock tree keeps its cells, places and sinks. Each layout gains three gates in the output port,
three pins move to other nets for the test inputs, and ten nets are routed again.

The RTL change is a patch in eco/ (eco/rtl-v12.patch). Make applies it to a copy of rtl/ in
build/rtl-v12 (``make rtl-v12``), and the synthesis of the patched RTL (``make synth-v12``), the
testbench runs and the proofs of 1.2 read that copy. rtl/ stays at release 1.1, so make still
rebuilds the 1.1 databases from it, and the ECO starts from those.

Output hold in a flush
~~~~~~~~~~~~~~~~~~~~~~

:doc:`interface` (Output stream) has ``out_data`` hold the last word offered while ``out_valid``
is low. The port of 1.1 breaks this at some memory test entries. The flush (``bist_active``)
drops ``out_valid`` at edge E2, and if the port would load a new word at that edge, ``out_data``
takes it all the same. The word is never transferred, and a receiver that samples ``out_data``
only with ``out_valid`` high sees no difference, but the pins change while nothing is offered
(:doc:`integration`, Known deviations).

In 1.2 ``fmd_out_port`` loads ``out_data`` only when ``load && next_valid && !flush``. A new
assertion in the port checks that ``out_data`` never changes at an edge after which ``out_valid``
is low, core resets aside.

Clock gate test inputs
~~~~~~~~~~~~~~~~~~~~~~

In 1.1 the test input (SCE) of every clock gate is ``test_mode``, which is high through the whole
test. In capture the gates are therefore open whatever their enables say, and the enable logic
decides nothing that a scan test can observe. ``make enable-cone`` finds 991 of the 51,327 logic
cells (1.9%) of run 040's final netlist that feed gate enables alone, with 10,738 uncollapsed
stuck-at faults on their pins and the GATE pins (:doc:`scan`).

In 1.2 the test input is ``scan_en``. A gate is open through shift, where ``scan_en`` is high, and
follows its enable in a capture cycle, where ``scan_en`` is low, so the registers behind it show
in the captured pattern whether the enable was true. ``test_mode`` keeps the bypass of the three
reset synchronizers (core reset, register side and the sample FIFO's write side). In function both
inputs are low, and nothing changes there.

The patch puts ``scan_en`` wherever a clock gate or ``gated_tick`` took ``test_mode``, so
``gated_tick`` takes
``unit_clock_enable | scan_en`` instead of ``unit_clock_enable | test_mode``. In 1.2 the
``scan_en`` term has no effect in any valid mode. ``gated_tick`` is a scan flop, so in shift it
takes the chain and its D is not used. In function and in capture ``scan_en`` is low, and it
takes ``unit_clock_enable``, which is also the enable of both unit gates, so after a capture edge
it shows whether the unit gates passed that edge. The term is redundant and stays because the 1.2
RTL is frozen. In 1.1 the ``test_mode`` term did act in capture, where it held ``gated_tick``
high beside unit gates that ``test_mode`` held open.

Changes in the layouts
~~~~~~~~~~~~~~~~~~~~~~

The ECO (eco/v12.tcl, ``make v12``) runs on each revision's routed 1.1 database under that
revision's functional constraints. It marks the clock tree cells and clock nets as untouchable,
edits the netlist, places the new cells in gaps left by the removed fill cells, and routes again
only the nets whose pins changed. It stops if a 1.1 cell has moved, changed its size or gone. The
figures of this section are from the log of ``make v12`` for each revision (v12.log in the
revision's ECO folder), which prints the same lines for both: 4,002 clock cells and 4,005 clock
nets kept, 3 cells added and 10 nets routed again. The 1.2 DEF differs from the 1.1 DEF in 11
nets, the figure that the sign-off reports. The eleventh (``net13484``) keeps its pins, and only
its wire changed when the router made room for the others.

Synthesis built the next state of ``out_data`` from three select nets. Each is driven by one gate
and spread over the 40 bits by an inverter tree. A new gate between each root and its tree adds
the flush, which it takes from net23854, the net of ``bist_active``'s buffer tree nearest the
roots. In a flush the two take selects are forced off and the hold select on.

.. list-table:: Select nets of ``out_data`` and the gates that add the flush
   :header-rows: 1

   * - Select
     - Root in 1.1
     - Inverters
     - New gate
   * - take the FIFO's word, active low
     - nand3 ``_072321_``, net ``_035305_``
     - 2
     - sg13g2_or2_1 ``eco12_take_fifo_gate``
   * - take the skid word, active high
     - nor2b ``_072330_``, net ``_035314_``
     - 1
     - sg13g2_nor2b_1 ``eco12_take_skid_gate``
   * - hold, active low
     - nor2b ``remap19388``, net ``net9079``
     - 5
     - sg13g2_nor2b_1 ``eco12_hold_gate`` (sg13g2_nor2b_2 in revision B)

In 1.1 ``test_mode``'s buffer tree has 857 buffers and inverters in 16 levels, traced from the
port on revision A's 1.1 final netlist (the one that ``make scan-shift`` writes). The report of
``make enable-cone`` on that netlist puts 841 of them on paths to gate test inputs alone. The
tree reaches the three bypass multiplexers, the 3,132 gate test inputs and the or2 that sets
``gated_tick``. Its first two
buffers (``load_slew20290`` and ``rebuffer15732``) each drive one of the multiplexers. The ECO cuts
the tree below the second buffer, whose net is ``net15724``. The two branches there
(``load_slew20318`` and ``rebuffer15767``) take ``scan_en`` from ``net14487``, the nearest net of
``scan_en``'s own tree, and the third multiplexer (``_073424_``, on the front-end write side),
which lay deep in one branch, moves up to ``net15724``. No cell is added, and three pins are
rewired. The script checks that the cut has two branches, that below it lie one multiplexer,
``gated_tick``'s set and gate test inputs alone, and that none of them takes ``test_mode``
inverted.

Both revisions get the same edits at the same places, and in both the router ends with no
violation and no antenna violation.

Timing
~~~~~~

The new gates lie on the paths from ``out_ready`` to the D pins of ``out_data``, between the
select roots and their inverter trees. The ECO extracts each layout before and after the change
and reports the worst slack over both corners of its functional constraints. Its log gives the
design's worst slacks to three decimals and those of the ``out_data`` endpoints to two.

.. list-table:: Timing of the ECO runs, on the ECO's own extraction (make v12)
   :header-rows: 1

   * - Figure
     - Revision A, 1.1
     - Revision A, 1.2
     - Revision B, 1.1
     - Revision B, 1.2
   * - Worst setup slack into ``out_data`` (``out_data[14]``)
     - +1.89 ns
     - +1.67 ns
     - +0.81 ns
     - +0.78 ns
   * - Worst setup slack of the design
     - +0.839 ns
     - +0.839 ns
     - +0.813 ns
     - +0.785 ns
   * - Worst hold slack of the design
     - +0.042 ns
     - +0.042 ns
     - +0.042 ns
     - +0.042 ns
   * - Worst hold slack into ``out_data``
     -
     - +0.24 ns
     -
     - +0.24 ns

The new gates cost 0.22 ns on revision A's ``out_data`` paths and 0.03 ns on revision B's, whose
repair sized ``eco12_hold_gate`` up to sg13g2_nor2b_2. The repair after the edits may size only
the new cells, and it changed nothing in revision A. Revision B has less to spare because its
``out_ready`` budget is wider (50% of the period against 40%). After the ECO its worst setup
path is an ``out_data`` path. The design's +0.785 ns and the +0.78 ns of ``out_data[14]`` are
the same slack, printed to three and to two decimals.

The sign-off's two modes hold ``scan_en`` and ``test_mode`` by case analysis, at 0 in ``func``
and at 1 in ``shift``, so they do not time the paths from ``scan_en`` to the gate test inputs, as
they did not time those from ``test_mode``. The layout flow's constraints (constraints/fmd_flow.sdc)
leave both inputs free, as core-clock inputs with the budget of the scan inputs (40% of the
``clk_core`` period as input delay, 0 as the minimum), and bound the paths into the front-end
domain to one front-end period. ``make routed-timing-v12`` times both routed 1.2 layouts with
them at both corners (the ``routed_flow`` reports in each revision's timing folder), and any
negative slack fails it:

.. list-table:: Routed 1.2 layouts under the flow's constraints
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Worst setup slack, slow corner
     - +0.039 ns
     - +0.039 ns
   * - Worst hold slack, slow corner
     - +0.157 ns
     - +0.157 ns
   * - Worst setup slack, fast corner
     - +2.396 ns
     - +2.396 ns
   * - Worst hold slack, fast corner
     - +0.033 ns
     - +0.032 ns

The worst setup path at the slow corner runs from ``scan_en`` to a gate's test input
(``u_binbuf.u_bin0.g_slice[1].u_gate_a_write.u_cell_copy6/SCE``) in both revisions, through 18
buffers and inverters of the rewired tree in revision A. Setup and hold of ``scan_en`` are thus
timed in a 7.30 ns frame at the 2,924 gate test inputs and every scan enable on ``clk_core``, and
a tester frame of 50 ns is looser. Into ``clk_fe`` and ``clk_reg`` the constraints bound setup
only and check no hold from ``clk_core``, so the 208 test inputs of the sample FIFO's entry gates
and the scan enables of chains 6 and 7 have no hold check. :doc:`interface` (Scan, Test timing)
has the tester change ``scan_en`` in the low phase of its clock, far from both edges, for that
reason. The sign-off's electrical check (slew, capacitance and fanout on every net, ``scan_en``'s
tree included) passes on revision A's 1.2 layout, in a run of its subset of checks. On revision B
it is run by ``make signoff``. No timed gate-level simulation of shift and capture is run.

Proof and tests
~~~~~~~~~~~~~~~

``make equiv-v12`` proves revision A's 1.2 final netlist equal to the patched RTL with
``scan_en`` and ``test_mode`` held at 0 (passed, 46 s). ``make equiv-revb-v12`` runs the same
proof on revision B's, and is run by ``make signoff``.

The sign-off's equiv check compares each final netlist with the netlist named as its synthesis. A
fresh synthesis of the patched RTL was tried first. Against it the check could not decide 40
registers (lane 0's products ``u_poly.product_i[0][8..27]`` and ``product_q[0][8..27]``) after 21
minutes, because a fresh synthesis is restructured throughout. The reference is therefore release
1.1's synthesized netlist with the two changes made in it by eco/v12_synth.tcl (``make
v12-ref``): a 2:1 multiplexer in front of each of the 40 ``out_data`` registers that selects the
register's own output in a flush, and the 277 gate test inputs of the synthesized netlist and
``gated_tick``'s set moved from ``test_mode`` to ``scan_en``, with the three bypass multiplexers
kept on ``test_mode``. ``make equiv-v12-ref`` proves that reference equal to the patched RTL
(passed, 47 s). With it the sign-off's equiv check on revision A passed in 21 s. The sign-off's
rtl check compares each final netlist with the patched RTL itself.

These proofs see the output hold but not the change of test inputs, because in functional mode the
test inputs and the bypasses are constant. Scan shift cannot tell the two inputs apart either,
since both are high in shift. The test inputs are covered by three checks on the final netlists
(:doc:`scan`):

* ``make scan-shift-v12`` and ``make scan-shift-revb-v12`` shift through every chain of both
  revisions with no mismatch, so the chains and the open gates survive the ECO.
* ``make scan-capture-v12`` and ``make scan-capture-revb-v12`` load 96 states by shift and
  capture each with one edge with ``scan_en`` low and ``test_mode`` high. In both revisions no
  register behind any of the 3,132 gates (8,598 registers) disagreed with its gate's enable, and
  ``make scan-capture-test`` shows the check failing on the 1.1 netlist and a stuck enable
  changing the captured state.
* ``make enable-cone-v12`` finds all 3,132 gate test inputs of revision A's 1.2 netlist driven
  from ``scan_en`` and no enable-only logic left, against 991 cells in 1.1.

The aim of the change is that the 991 enable-only cells and their 10,738 stuck-at faults become
testable. That is a structural expectation. No patterns were generated and no fault simulation
was run, so the coverage that release 1.2 gains is not measured.

On the RTL, the port's new assertion runs in every testbench run of the patched copy. ``make
out-hold`` enters memory test in four loads of the output port with a monitor on ``out_data`` and
passes, and ``make out-hold-test`` fails on the 1.1 RTL at all four. ``make lockstep-v12`` runs the
patched RTL beside release 1.1 over four seeds and compares every port in every cycle. It steers
memory test entries into cycles in which the port loads (40 entries over the four seeds), and
every port is equal apart from ``out_data`` in the window after such a flush. :doc:`verification`
(Release 1.2) lists every check of the release.

Revision B
~~~~~~~~~~

Revision B's 1.2 is the same ECO applied to revision B's 1.1 database. It is not revision B's ECO
run again on revision A's 1.2 database. Each 1.2 revision's frozen table in the sign-off is then
against its own 1.1 layout, and it holds by construction, since the ECO moves and removes no
cell. Revision B must still be revision A plus its own ECO. That is checked with the counts that
``make revb-check`` gives for 1.1, taken on revision B's 1.2 layout against revision A's: the
cells that revision B disturbs, within the limit of 1,500, and an unchanged clock tree. The hold
gate, which revision B's repair sized up, is one of the disturbed cells.

Sign-off
--------

There is one level, ``fmd``, configured in signoff/fmd.toml with the specification's limits in
signoff/fmd.limits.toml. Revision B gets its own configuration with its own port budgets, the
same limits and a frozen table against revision A. What is not yet met is listed in
tb/pending with its figure.

Release 1.2 has a configuration for each revision (signoff/fmd_v12.toml and
signoff/fmd_revb_v12.toml) with the same limits and modes, the patched RTL's design description,
the equivalence reference of ``make v12-ref`` as its synthesis (Proof and tests above), and a
frozen table against that revision's 1.1 layout, which keeps the clock tree, placement, ports,
pins and outline. Until both end ``SIGNOFF PASS``,
:doc:`integration` keeps the output hold among its known deviations.

Release 2.0: compact outline
----------------------------

Release 2.0 is fmd in a smaller outline. Function, clocks, modes, corners, port budgets, power and
throughput are those of release 1.2, and the die is a 3:2 outline of at most 3,000,000 um2, 18%
under the 3,667,000 um2 of release 1.x. The sign-off's limits (signoff/fmd_compact.limits.toml)
differ from signoff/fmd.limits.toml in that goal alone. Both revisions are built in build/compact
by the flow of release 1.x with the settings of flow/compact.mk, revision B by its ECO on revision
A's compact layout, and they are signed off by signoff/fmd_compact.toml and
signoff/fmd_compact_revb.toml. ``make compact-TARGET`` makes a target of the flow there, so
``make compact-clocks``, ``make compact-ir`` and ``make compact-decap`` are the clock, IR drop and
decoupling checks of release 1.x on the compact layout. The release run of the 1.2 RTL was run
051, with the settings of flow/compact.mk at commit 63c863b, and seven trials came before it
(runs/044 to runs/050). The outline, macro positions and region boxes below are taken from its
logs; run 053, the sign-off of the mended RTL, places the macros at the same positions. The
placement density is set to 0.52 since the trials of run 052, but the top level's cells need
76 to 80% of its free area outside the regions and held channels, and the placer raises the
target to that (run 056).

The RTL is that of release 1.2, with no further change. The change of 1.2 stays a patch
(eco/rtl-v12.patch) that ``make rtl-v12`` applies to a copy in build/rtl-v12. It is not folded
into rtl/, so that rtl/ still builds release 1.1, whose layouts the 1.2 ECO refers to by cell and
net name. The 1.2 sign-off and release 2.0 read the same patched files through design_v12.json.

Outline
~~~~~~~

A 3:2 die of 3,000,000 um2 is 2,121.3 by 1,414.2 um. With the margins of release 1.x (10.08 um
or 21 sites at the sides, 11.34 um or 3 rows at top and bottom) the core takes 368 rows of 3.78 um
and 4,378 sites of 0.48 um, which is 2,101.44 by 1,391.04 um. The die is then 2,121.60 by
1,413.72 um = 2,999,348 um2, and one more row or column would take it over the goal. Synthesis of
the 1.2 RTL gives 46,316 cells with 792,990.8 um2 of standard cells, and the 15 SRAMs cover
1,047,212.6 um2.

.. table:: Outline with the 1.2 netlist (release 2.0 from run 051)

   ======================================  ======================  ======================
   Figure                                  Release 1.x             Release 2.0
   ======================================  ======================  ======================
   Core                                    2,317.44 x 1,546.02 um  2,101.44 x 1,391.04 um
   Core area                               3,582,809 um2           2,923,187 um2
   Die                                     2,337.60 x 1,568.70 um  2,121.60 x 1,413.72 um
   Die area                                3,666,993 um2           2,999,348 um2
   Cells and macros over the core          51.36%                  62.95%
   Core area that the macros leave free    2,535,596 um2           1,875,974 um2
   Cell density in that area               31.3%                   42.3%
   ======================================  ======================  ======================

The utilization is (792,990.8 + 1,047,212.6) / 2,923,187 = 62.95%. flow/compact.mk fixes the core
and takes 63% as the starting utilization, which ``make compact-check-floorplan`` holds as a
ceiling, as it holds 53% for release 1.x. The density in the free area, 792,990.8 /
(2,923,187 - 1,047,212.6) = 42.3% against 31.3%, is what the channels below must cope with.

Macros
~~~~~~

The tower of release 1.x stacks ``u_dec0`` and the pairs ``u_dec1``/``u_dec2``,
``u_loop1``/``u_loop0``, ``u_bin0``/``u_bin1`` and ``u_xform0``/``u_xform1``. With each pair's
3.2 um gap and a row of 3.78 um for snapping, that is 118.78 + 2 x 118.78 + 2 x 64.36 + 2 x 136.97
+ 2 x 64.36 + 4 x 6.98 = 915.64 um of macros. In a core 1,391.04 um tall, with 130 um kept below
the tower for the pins of its lowest macro, the four channels would get (1,391.04 - 915.64 - 130) /
4 = 86.4 um each, where release 1.x needed at least 120 um (Channel widths below).

flow/macros.tcl therefore takes the lowest pair out of the tower wherever the channels would come
under 120 um. ``u_xform0`` (MX) over ``u_xform1`` (R0) stand as a south pair west of the tower's
foot, a channel's width west of the tower and 132.3 um above the core's foot. The tower keeps
779.94 um of macros, which leaves (1,391.04 - 779.94 - 130) / 3 = 160.4 um a channel, and the
script caps a channel at 160 um. The other rules of the Floorplan section stand: R0 or MX only,
3.2 um between neighbouring macros, the tower's west edge on the router's 7.2 um tiles (here
1,303.2 um), a corridor east of the tower (23.8 um) and the signal layers blocked in the 8 slots
between SRAMs. The second row leaves a route channel of 150 um at the core's west edge
(``ROUTE_CHANNEL``), where release 1.x leaves 100 um, and ``u_coef2`` ends 200 um west of the
tower.

.. table:: Macro positions in run 051, lower-left corners (R0 faces its pins south, MX north)

   ===========  ============  ===========  =========  =========
   Place        Instance      Orientation  x (um)     y (um)
   ===========  ============  ===========  =========  =========
   North row    ``u_hist0``   R0           10.08      1,262.52
   \            ``u_coef0``   R0           716.16     1,281.42
   \            ``u_coef1``   R0           956.16     1,281.42
   Second row   ``u_hist1``   MX           159.84     979.02
   \            ``u_hist2``   R0           159.84     835.38
   \            ``u_coef2``   MX           866.40     994.14
   Tower        ``u_dec0``    R0           1,303.20   1,281.42
   \            ``u_dec1``    MX           1,303.20   1,001.70
   \            ``u_dec2``    R0           1,303.20   876.96
   \            ``u_loop1``   MX           1,303.20   650.16
   \            ``u_loop0``   R0           1,303.20   582.12
   \            ``u_bin0``    MX           1,384.80   287.28
   \            ``u_bin1``    R0           1,384.80   143.64
   South pair   ``u_xform0``  MX           358.08     211.68
   \            ``u_xform1``  R0           358.08     143.64
   ===========  ============  ===========  =========  =========

On rows, the tower channels are 160.9, 162.4 and 157.9 um from the top, 132.3 um stay below the
tower, the south pair ends 160.6 um west of it and the north row 110.2 um short of it.

The arrangement still follows the data. Samples enter on the west edge into the sample FIFO and
the commutator. The polyphase lanes sit in the filter channel under the north row, where they read
``u_hist0`` from above and ``u_hist1`` from below, and the samples, the write controls and
``u_hist2``'s read data pass through the route channel on the west. The transform lies round the
south pair, and its bins cross one channel east into the bin buffer at the tower's foot, as they
crossed one channel up the tower in release 1.x. Above the bin buffer ``u_loop0`` faces south
towards the discriminator and ``u_loop1`` north towards the stereo decoder, whose memories and the
RDS decoder's stand at the top of the tower. The two loops have regions between the south pair and
the second row (Loop regions below). The output FIFO sits at the west mouth of the top channel,
and the output leaves through the north edge.

Channel widths
~~~~~~~~~~~~~~

A tower channel is as wide as the wires of the pins that face into it. The wrappers tie each
macro's bit masks and delay pins through a tie cell at the pin, and port B of a two-port macro
only reads, so its write pins are tied too. Every other signal pin takes a wire out of the
channel's west mouth. The counts are from the kit's LEF views.

.. table:: Signal pins of the SRAMs

   ===============================  ======================  ======  =====  =====
   Macro                            Instances               Signal  Tied   Wired
   ===============================  ======================  ======  =====  =====
   RM_IHPSG13_2P_256x32_c2_bm_bist  ``u_hist0..2``,         372     163    209
                                    ``u_bin0..1``
   RM_IHPSG13_1P_256x16_c2_bm_bist  ``u_coef0..2``          106     33     73
   RM_IHPSG13_1P_64x64_c2_bm_bist   ``u_xform0..1``,        342     129    213
                                    ``u_loop0..1``
   RM_IHPSG13_1P_256x64_c2_bm_bist  ``u_dec0..2``           346     129    217
   ===============================  ======================  ======  =====  =====

The top channel carries the wired pins of ``u_dec0`` and ``u_dec1`` (434), the next those of
``u_dec2`` and ``u_loop1`` (430) and the lowest those of ``u_loop0`` and ``u_bin0`` (422). They
leave on Metal3 and Metal5, each with a pitch of 0.42 um, which after the router's reserve of 5%
gives 2 x 0.95 / 0.42 = 4.52 tracks per um of channel. A channel of 86.4 um then has 391 tracks,
fewer than its pins, 100 um has 452, 125 um has 565 and 160 um has 723. Release 1.x planned 100
um, and its global route overflowed at the west mouths, about 450 nets against about 440 tracks
once the via stacks under the supply straps had taken their share (runs/007). It went to 125 um,
which leaves room for the interface registers' own wires and for the wires that pass the mouth.

The compact core is denser west of the tower, and the trials below brought its global route down.

.. list-table:: Floorplan trials of the compact outline
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - 044
     - tower channels of 130 um, release 1.x's cap
     - 90 tracks over, at the west ends of the tower channels
   * - 045
     - channels of up to 160 um
     - 6 tracks over with release 1.x's constraints, 512 with those of release 2.0 (the discriminator
       region at a channel mouth), 445 with the region kept out of the mouths
   * - 046
     - tower channels, and strips between a macro and a core edge within 150 um, held to 35% in
       global placement
     - 3 tracks over, routed setup -1.391 ns
   * - 047
     - route channel of 150 um
     - 27 tracks over, routed setup +0.029 ns, hold met

In run 045 the channels were 47 to 56% full of cells at placement, against 30 to 37% in release
1.x, because the placer found less free area elsewhere. From run 046 on, flow/after_macros.tcl
puts partial placement blockages of 35% (``MACRO_CHANNEL_DENSITY``) over the three tower channels,
the space below the tower and the strips west of ``u_hist1`` and ``u_hist2`` and south of
``u_xform1``, seven in all, and since run 056 (``MACRO_GAP_CHANNELS``) over the gap between
``u_hist0`` and ``u_hist1``, from the west edge to ``u_hist1``'s east end, where the placer had
put the output FIFO and the global route failed. Since run 057 they are held to 50%. At 35% the
filter lanes' multipliers, which read all three history banks and so sit west of the stack, were
spread over 200 by 600 um of the west strip, and their paths ran 1.1 mm of wire between registers
160 um apart (setup -0.81 ns once routed in run 056). At 50% they stay compact and the global
route ended 8 tracks over. They act in global placement only. flow/repair_placed.tcl removes them
before legalization, which would take them as full over the read registers fixed at the macros'
pins. Run 046 then missed setup in the history banks' write paths, because a write data net went
2,198 um round the banks for 635 um between its ends, the 100 um route channel being full. At 150
um that channel has about 590 vertical tracks on Metal2 and Metal4 (pitch 0.48 um) instead of
about 400, and run 047 met setup. Its 27 tracks lie mostly on Metal4 between ``u_coef2`` and the
tower, all within the layers' 5% reserve, and the detailed route ended with no violation.

Our rule is to route in detail only from a global route with no overflow. The release layout
breaks it. It takes run 047's settings and is routed in detail with 27 tracks of global route
overflow, because every other layout missed setup: run 046, whose global route was 3 tracks over,
by 1.391 ns, and the three trials that removed the cause of run 047's clock skew (runs 048 to 050,
Clock tree below) by 1.644, 1.860 and 0.025 ns.

Loop regions
~~~~~~~~~~~~

The two six-cycle loops get their regions as in release 1.x (flow/regions.tcl). Each is sized for
55% density round the centroid of its cells in the first global placement and then moved 50 um
clear of every macro, away from each macro on its side of least overlap. In the compact core those
moves can leave a box outside the core, on a macro or on the other region. The box then goes to
the nearest place, on a grid of 7.56 um round its centre, that lies inside the core, 50 um clear
of every macro, clear of the other region and clear of a band 200 um deep in front of the west
mouth of each tower channel and of the space below the tower. The bands keep the loops' dense
logic out of the places where the pin wires turn into the logic (run 045).

.. table:: Loop regions in run 051

   ======================  =========  =====  ==========  ==============================  ======
   Region                  Registers  Cells  Area (um2)  Box (um)                        Moved
   ======================  =========  =====  ==========  ==============================  ======
   ``discriminator_loop``  851        6,519  83,992      709.5, 328.9 to 1,100.3, 722.0  554 um
   ``pilot_loop``          363        2,794  38,874      436.7, 423.4 to 702.6, 691.7    431 um
   ======================  =========  =====  ==========  ==============================  ======

Both boxes lie between the south pair and the second row, the discriminator's 2.9 um west of the
mouth bands and the pilot loop's west of the discriminator's.

Pins
~~~~

flow/pins.tcl is unchanged, so the pins keep their edges. The front end is on the west edge from
0.30 of the die height (424.1 um), the register port, scan and memory test are on the south edge,
and ``clk_core`` is at the south-west corner (30.24 um along the south edge). Revision A's 42
output pins stand on the north edge just west of the tower, at (gap - 20) / 42 with a cap of 4 um.
Revision B's ECO (``move_output_pins`` in eco/revb_procs.tcl) puts them on the north half of the
east edge, in the top tower channel, at (channel - 10) / 41 rounded down to whole Metal3 tracks
of 0.42 um, with the same cap.

.. table:: Output pin pitch

   ==========  ================================  ==========================================
   Revision    Release 1.x                       Release 2.0
   ==========  ================================  ==========================================
   A, north    4.0 um in a gap of 326.2 um       90.2 / 42 = 2.15 um in a gap of 110.2 um
   B, east     2.52 um in a channel of 125.1 um  8 tracks = 3.36 um in a channel of 160.9 um
   ==========  ================================  ==========================================

In run 051, revision A's pins run from 1,205.28 to 1,293.12 um and snap to the 0.48 um Metal4
tracks, 1.92 and 2.40 um apart in turn. In revision B, (160.9 - 10) / 41 = 3.68 um gives 8
tracks, and the pins span 137.8 um centred in the channel, from y = 1,269.8 down to 1,132.1 um.
The release 1.x pitch of revision B is that of runs/020.

Clock tree
~~~~~~~~~~

The tree is built as in release 1.x. ``clk_core`` enters at the south-west corner, and the
farthest SRAM clock pin is still ``A_CLK`` of ``u_dec0`` at the top of the tower, 386.4 um along
its south edge, at (1,689.6, 1,281.4) um. That is 1,659 + 1,281 = 2,940 um of Manhattan wire from
the clock pin, against 3,311 um in release 1.x and the 3.6 mm that the Clock tree section allows
for the tower's far end. The limits stay 3.0 ns of insertion delay and 0.6 ns of skew at the slow
corner, with the early branch of the output registers within 2.0 ns. The tower is as wide as
before, so revision B's output wire past it and its budget are unchanged.

The clock skew of the compact layout is over the 0.6 ns limit, and this is open. In run 047 ``make
compact-clocks`` failed with a ``clk_core`` skew of 1.038 ns. The setup repair at the global route
had moved 14 registers of ``u_coef2`` from beside their gate copies at the macro's pins to behind
the 119 um tall macro, leaving gated clock nets of about 700 um with 1.0 ns of slew. Three
attempts followed, and none of them met setup.

.. list-table:: Clock trials, on run 047's floorplan
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - 048
     - no cell moves after the tree (``TREE_KEEP_PLACES`` and a setup move sequence without cell
       moves at the global route)
     - routed setup -1.644 ns. Hold buffers at the SRAM inputs, resized in the fast corner's hold
       ECO, were legalized up to 370 um away.
   * - 049
     - the same, and resized cells keep their footprint (``ECO_KEEP_FOOTPRINT``)
     - routed setup -1.860 ns. New hold buffers were placed far from the pins.
   * - 050
     - cell moves in the tree repair, none at the global route
     - routed setup -0.025 ns, skew 1.161 ns

Once no cell may move, the rows along the filter lanes have no room left for hold buffers by the
SRAM pins. ``TREE_KEEP_PLACES`` and ``ECO_KEEP_FOOTPRINT`` stay in the flow, off in
flow/compact.mk. The insertion delay and skew of the release are those of ``make compact-clocks``
on run 051.

Power grid and decoupling
~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is that of release 1.x (flow/pdn.tcl unchanged). The TopMetal1 straps keep their width
and 75.6 um pitch, fewer of them cross the narrower core, and each is 1,391 um long instead of
1,546 um. The block draws the same power on 18% less core, so the current per unit area rises by
3,582,809 / 2,923,187 = 1.23, and the static drop should rise by about that share from release
1.x's 0.22% on VDD (run 033), far under the limit of 3% per rail.

The decoupling cells fill what the standard cells leave, ahead of routing. If release 2.0 places
about as much cell area as release 1.0.1 (1.18 mm2, run 033), the cells leave 2.92 - 1.05 - 1.18
= 0.69 mm2 of the compact core, against 1.35 mm2 in release 1.x. Less the macros' 10 um
keep-outs (0.15 mm2) and the corridor east of the tower (0.03 mm2), that is about 0.51 mm2
against 1.17 mm2. Run 033 filled 1.09 mm2 of its 1.17 mm2 with 3.03 nF, and at that share the
compact core takes about 0.48 mm2 or 1.3 nF, less than half, before more repair in the denser
core takes some of it. The decoupling is the local charge for the current at each clock edge. It
does not enter the static analysis, and no dynamic drop is analyzed. The drop and the decoupling
of the release are those of ``make compact-ir`` and ``make compact-decap`` on run 051.

Timing of ``scan_en``
~~~~~~~~~~~~~~~~~~~~~

In release 1.2 the flow's constraints time ``scan_en`` and ``test_mode`` on ``clk_core`` alone.
Into ``clk_fe`` and ``clk_reg`` they bound setup only and leave hold unchecked (Release 1.2,
Timing). Release 2.0's constraints (constraints/fmd_flow_compact.sdc) set ``::fmd_scan_en_timed``
and read constraints/fmd_flow.sdc, which then gives both ports an input delay on each of the three
clocks, with the budget of that domain's scan inputs, and leaves out the bound into ``clk_fe``. A
path launched on one clock through these ports and captured on another is false. A change at the
port is thus timed once, against the clock of its endpoint, and setup and hold are checked at
every gate test input and scan enable in all three domains.

.. table:: Input delay of ``scan_en`` and ``test_mode`` in release 2.0's flow constraints

   ============  ===========  =======  =======  ====================================================
   Clock         Period       Maximum  Minimum  Endpoints
   ============  ===========  =======  =======  ====================================================
   ``clk_core``  7.30 ns      2.92 ns  0        gate test inputs, scan enables of chains 0 to 5
   ``clk_fe``    19.53125 ns  7.81 ns  0        test inputs of the sample FIFO's entry gates, scan
                                                enables of chain 6
   ``clk_reg``   40.0 ns      16.0 ns  0        scan enables of chain 7
   ============  ===========  =======  =======  ====================================================

The sign-off's modes still hold both ports by case analysis. ``make scan-en-timing`` times both
compact revisions with these constraints (:doc:`checks`, Timing of scan_en). On run 051's
layouts of the 1.2 RTL it passed; on run 053's, of the mended RTL, it fails setup into
``clk_core`` (README, What is closed and what is open).

Release 2.0: mends of the 1.2 RTL
---------------------------------

Release 2.0 also mends five faults of the 1.2 RTL, each with legal input, by a second patch
(eco/rtl-v20.patch) that make applies after the 1.2 patch. Release 1.2 keeps them. The table gives
each fault, its cause and the mend; :doc:`verification` (Release 2.0's mends) gives the tests.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Fault
     - Cause
     - Mend
   * - A pause drops the samples that wait in the sample FIFO, and every later frame takes the
       samples after them.
     - The FIFO's read half drained the FIFO while ``running`` was low, in a pause too.
     - The read half drains only in the clear sequence and memory test. The write half takes a
       sample only while ``running``, registered on ``clk_core`` (``fifo_running``) and
       synchronized by two stages on ``clk_fe``, is high, so exactly the samples presented in a
       pause are dropped, from the dividing edge of :doc:`interface` (Front-end interface).
   * - A read completed just before a core reset is acknowledged with ``reg_rdata`` = 0.
     - The core reset cleared ``core_rdata`` while its acknowledge still crossed to ``clk_reg``.
     - ``core_rdata`` has no reset, and ``reg_rdata`` loads only for a read.
   * - A write acknowledged just after a core reset is asserted is carried out again after the
       release.
     - The request stayed high until the host dropped ``reg_req``, and a short reset let the core
       out in time to take it again.
     - The request that crosses to the core (``pending`` of ``fmd_regs_host``) is withdrawn once
       an acknowledged access meets a core reset, until the host drops ``reg_req``.
   * - A register port reset does not release an access that the core holds, and that access is
       acknowledged to the next request.
     - The access sequence never looked at the request while it held an access.
     - A held access that has not started (not yet taken by the polyphase filter) is dropped when
       the request falls, and one that has started is completed without an acknowledge.
       ``coef_req`` is never withdrawn at an edge at which the filter takes the bank
       (``coef_issue``).
   * - A core reset inside the capture window of a coefficient write can corrupt another
       coefficient word.
     - Registers that the core reset cleared asynchronously fed the coefficient banks' reset-less
       interface registers and the enables of their clock gates.
     - The core reset is asserted through its synchronizer (``SYNC_ASSERT``), so every core
       register clears just after an edge. The output port and ``bist_rdata``, which the ports
       must show cleared at once, take an asynchronously asserted copy (``u_port_reset``), which
       reaches no SRAM's interface registers.

The synchronous assertion makes new timing paths from the synchronizer's last stage through the
reset tree and the clear-to-output arcs of the cleared registers to the inputs of the reset-less
interface registers. They can settle only after the next edge (2.5 ns over the period on a layout
of run 052), so the interface registers may take unsettled values at that edge, but with their
enables held low no macro acts on them. The path that must settle within one core period is the
block itself, from the last stage to the enable registers, and ``make reset-assert-timing`` times
it on the routed layout (:doc:`checks`). The assertions of the RTL are disabled while their reset is low or unknown, since
the core's registers are unknown until the second edge of a power-on reset.

Revision B of release 2.0 is timed on its own routed database and SPEF in every mode at both
corners (``make revb-timing``), and its port budget check reads that report.

Mends after run 053
~~~~~~~~~~~~~~~~~~~

A third patch (eco/rtl-v21.patch), applied after the other two, mends two faults of release 2.0
as run 053 laid it out, and a fourth (eco/rtl-v22.patch) sets when a late block's copy starts, so
that blocks keep run 053's schedule at the front-end rate bound. :doc:`verification` (Mends after
run 053) gives their tests.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Fault
     - Cause
     - Mend
   * - A pause while the front end keeps presenting samples, with the jitter that
       :doc:`interface` allows, can make the discriminator start a station group while the last
       one runs, and the output order breaks.
     - The samples taken between the stop and the dividing edge, and the first one after the
       restart, arrive closer together in the running datapath's cycles than the source spaced
       them, by up to a sample period plus a few ``clk_fe`` edges. The frame that spans the pause
       can then end up to 12 cycles inside the running group, and the bin buffer copied the next
       group's bins over the running one's at once.
     - The discriminator raises ``group_ready`` once the running group has asked for its last
       sample and is ten cycles or fewer from its end (burst cycle 43 of the sixth burst on), or
       is idle. A ``block_done`` before that waits in the bin buffer (``block_waiting``), and the
       11-cycle copy starts at ``group_ready``, so ``group_start`` comes in the first idle cycle.
       A block that ends later is copied at once, as in run 053, whose schedule the rate bound
       needs: back to back, a group takes 328 cycles, fewer than a frame at the bound (329.3),
       and the frames after a pause make up the delay by 14.5 cycles each at the nominal rate.
   * - ``bist_rdata`` can show the last memory test word after a core reset.
     - The output port and ``bist_rdata`` take the core reset through their own synchronizer,
       which may release an edge before the core's. ``bist_rdata``'s clock gate was held open by
       the core's reset, so it loaded ``read_data``, which has no reset.
     - The gate opens for ``bist_rdata``'s own reset (``read_delay[3] | ~rst_port_n``).

Three changes of the layout go with them (flow/compact.mk). Run 053's misses into ``clk_core``
from ``scan_en`` and ``test_mode`` came from the repairs' buffering of the test and reset nets as
chains of up to 25 buffers, so after the clock tree flow/test_trees.tcl takes out every buffer
behind ``scan_en``, ``test_mode``, ``rst_core_n`` and each reset bypass and builds a balanced tree
for each. A buffer splits its pins in two across the longer side while they spread over more
than 800 um and in four below that, and a leaf drives up to eight pins within 300 um. Buffers
over more than 200 um have drive 16, and the repairs keep the leaves' and inverters' sizes. Run
056's tree, with halves down to 400 um and leaves within 120 um, put the sparse write gates of
``u_hist2`` 16 stages behind ``scan_en``. In trial E1 of run 057 the reported paths from ``scan_en`` pass at most 12. The trunk's clock gates get their test
input from a buffer of their own at the root, and the few pins of a reset tree that still miss
get one too. The routed ECO now mends hold to 0.05 ns at the fast corner in two passes and then
mends slew and load at the slow corner, since run 053's single pass to 0.03 ns left -0.079 ns at
sign-off and hold buffers far from ``u_hist1`` left 1.7 ns of slew at its pins. The output
interface registers aim at 1.88 ns of insertion instead of 1.95 ns, as run 053's routed arrival
came 0.07 ns over its aim.

With the fourth patch's netlist the placer filled the gap between ``u_hist0`` and ``u_hist1``
with the output FIFO and the global route failed there, so that gap is held as a channel
(Channel widths, above). The routed ECO's slow sessions also give an input port whose net reaches
logic a buffer of its own, as the sign-off's port check asks, and legalize with the unchanged
cells locked, so that new and resized cells take the gaps that the fill left (run 056).

