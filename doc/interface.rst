.. ============================================================================
.. interface.rst  Ports, registers and protocols of Eolienne-BB
.. ============================================================================

=====================================
Eolienne-BB Interface Specification
=====================================

1. Ports
========

Eolienne-BB has 56 pads. The 32 signal pads are listed in the table below. All
inputs use ``sg13g2_IOPadIn``, the outputs ``irq`` and ``scan_out`` use
``sg13g2_IOPadOut16mA``, and ``tdo`` and ``spi_miso`` use
``sg13g2_IOPadTriOut16mA``. The pad order per edge is given in the plan,
section 8.

.. list-table:: Signal ports
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     - core
     - Core clock, 140 MHz in functional and BIST modes, 20 MHz in scan shift
   * - ``rst_n``
     - in
     - async
     - Chip reset, active low
   * - ``fe_clk``
     - in
     - sample
     - Sample clock from the front end, 35 MHz. ``clk`` must run at least
       3,216/1,024 times as fast as ``fe_clk`` (110 MHz at 35 MHz).
   * - ``fe_l1_i[1:0]``, ``fe_l1_q[1:0]``
     - in
     - sample
     - L1 samples
   * - ``fe_l2_i[1:0]``, ``fe_l2_q[1:0]``
     - in
     - sample
     - L2 samples
   * - ``fe_l5_i[1:0]``, ``fe_l5_q[1:0]``
     - in
     - sample
     - L5 samples
   * - ``spi_cs_n``, ``spi_sclk``, ``spi_mosi``
     - in
     - async
     - Host SPI, oversampled in the core clock
   * - ``spi_miso``
     - out
     - core
     - Host SPI data out, driven while ``spi_cs_n`` is low
   * - ``pps_in``
     - in
     - async
     - One pulse per second, rising edge
   * - ``irq``
     - out
     - core
     - Host interrupt, active high level
   * - ``tck``, ``tms``, ``tdi``
     - in
     - tck
     - IEEE 1149.1 test access port
   * - ``trst_n``
     - in
     - async
     - TAP reset, active low
   * - ``tdo``
     - out
     - tck
     - TAP data out, driven only in Shift-IR and Shift-DR
   * - ``test_mode``, ``scan_en``
     - in
     - static
     - Test mode and scan shift enable, low in functional use
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - core
     - Scan chains, clocked by ``clk`` in shift mode

The port timing is listed in the table below. Input delays count from the
clock at its pad.

.. list-table:: Port timing
   :header-rows: 1
   :widths: 30 70

   * - Ports
     - Requirement
   * - ``fe_l*``
     - Valid 12 ns after ``fe_clk`` rising at the latest, held 0 ns
   * - ``tdi``, ``tms``
     - Valid 40 ns after ``tck`` rising at the latest, held 0 ns
   * - ``tdo``
     - Launched on ``tck`` falling, 20 ns of output delay
   * - ``spi_miso``, ``irq``
     - Clock-to-out at most 12 ns from ``clk`` at its pad
   * - ``pps_in``
     - High and low for at least two core periods (14.3 ns) each
   * - every output
     - 8 pF board load

2. Samples
==========

Each band delivers a 2-bit I and a 2-bit Q sample on every rising edge of
``fe_clk``. A 2-bit field is coded as sign and magnitude, as listed in the
table below.

.. list-table:: Sample coding
   :header-rows: 1

   * - Bit 1 (sign)
     - Bit 0 (magnitude)
     - Value
   * - 0
     - 0
     - +1
   * - 0
     - 1
     - +3
   * - 1
     - 0
     - -1
   * - 1
     - 1
     - -3

The sample-domain reset is released through a two-stage synchronizer on
``fe_clk``. The sample present on the pins at the third rising edge of
``fe_clk`` after the raw reset rises is sample 0 of block 0. Block b holds
samples 1,024b to 1,024b + 1,023. The raw reset is ``rst_n`` or the
sample-alone reset of section 8.

A half is complete at the second ``fe_clk`` rising edge after its last
sample, so a block whose last sample comes fewer than two edges before
``fe_clk`` stops is reported when ``fe_clk`` returns.

3. Host SPI
===========

3.1 Protocol
------------

The host port is an SPI slave in mode 0 (SCLK idle low, data sampled on the
rising edge), most significant bit first. Each frame starts with
``spi_cs_n`` falling and ends with ``spi_cs_n`` rising. A frame holds a
command byte, a 16-bit word address, and data words of 32 bits. A read frame
has 8 turnaround bits between the address and the first data word, during
which ``spi_miso`` is 0. The address increments after every data word and
wraps from 0xFFFF to 0x0000.

.. list-table:: SPI commands
   :header-rows: 1

   * - Command
     - Code
     - Frame
   * - write
     - 0x02
     - command, address, data words
   * - read
     - 0x03
     - command, address, 8 turnaround bits, data words
   * - other
     - any
     - the rest of the frame is ignored

A write word takes effect when its 32nd bit has been received. A word cut
short by ``spi_cs_n`` rising is dropped. A read word is fetched during the
turnaround bits or while the previous word shifts.

3.2 Timing
----------

The SPI inputs are synchronized by two flip-flops in the core clock, so every
level must last long enough to be seen. The timing that the host must keep is
listed in the table below (T is the core period, 7.142 ns).

.. list-table:: SPI timing
   :header-rows: 1
   :widths: 60 20 20

   * - Parameter
     - Min
     - Max
   * - SCLK frequency
     -
     - 17.5 MHz
   * - SCLK high or low level
     - 3T (21.4 ns)
     -
   * - ``spi_cs_n`` falling to first SCLK rising
     - 41 ns
     -
   * - last SCLK falling to ``spi_cs_n`` rising
     - 3T
     -
   * - ``spi_cs_n`` high between frames
     - 4T
     -
   * - ``spi_cs_n`` high after ``rst_n`` rises
     - 4T
     -
   * - MOSI setup and hold around SCLK rising
     - 3T
     -

``spi_miso`` is driven from the synchronized ``spi_cs_n`` falling edge and
changes 2T to 3T plus at most 12 ns after each SCLK rising edge (one more T if
the synchronizer resolves late). At 17.5 MHz it is therefore valid about 24 ns
before the host samples it on the next rising edge. The 41 ns lead covers the
synchronizer and the first bit's register (at most 4T) and the 12 ns
clock-to-out before the first rising edge.

``spi_miso`` is released within 4T after ``spi_cs_n`` rises. A register
write takes effect within 6T after its 32nd SCLK rising edge (7T if the
synchronizer resolves late), and ``irq`` follows one T later.

The synchronized ``spi_cs_n`` resets to its asserted level, so that a frame cut
by a chip reset is never continued. The host must therefore hold ``spi_cs_n``
high for 4T after ``rst_n`` rises before it starts a frame.

4. Address maps
===============

4.1 Host address map
--------------------

Host addresses count 32-bit words. The host address map is listed in the table
below.

.. list-table:: Host address map
   :header-rows: 1
   :widths: 25 25 50

   * - Word address
     - Target
     - Access
   * - 0x0000 to 0x03FF
     - instruction memory (4 KB)
     - read and write
   * - 0x0400 to 0x05FF
     - data memory (2 KB)
     - read and write
   * - 0x0800 to 0x09FF
     - context store
     - read and write, address 0x0800 + 2w + h for half h of word w
   * - 0x0C00 to 0x0DFF
     - accumulation bank readable by software
     - read only, address 0x0C00 + 2w + h
   * - 0x0E00 to 0x0E1F
     - registers (section 5)
     - per register
   * - any other
     - none
     - reads return 0, writes are ignored

Half 0 of a 64-bit word is bits [31:0] and half 1 is bits [63:32].

4.2 Processor address map
-------------------------

The loop processor uses byte addresses, listed in the table below. Accesses to
the context store, the bank and the registers are 32 bits wide.

.. list-table:: Processor address map
   :header-rows: 1
   :widths: 35 65

   * - Byte address
     - Target
   * - 0x0000_0000 to 0x0000_0FFF
     - instruction memory, fetch only, reset PC 0
   * - 0x1000_0000 to 0x1000_07FF
     - data memory, byte, halfword and word access
   * - 0x2000_0000 + 8w + 4h
     - context store word w, half h
   * - 0x3000_0000 + 8w + 4h
     - accumulation bank readable by software, read only
   * - 0x4000_0000 + 4r
     - register at offset r

4.3 Shared resources
--------------------

Where requests meet on one resource, the outcome is listed in the table below.

.. list-table:: Arbitration and ordering
   :header-rows: 1
   :widths: 30 70

   * - Resource
     - Outcome
   * - context store
     - The engine is served first, then the processor, then the host. Each
       access completes whole. A write to an engine-owned field of a channel
       that is enabled or not idle is dropped and sets STATUS.ctx_error.
   * - accumulation banks
     - The engine writes one bank and the processor and host read the other.
       The processor is served before the host. A read never sees the bank
       being written. The two halves of a 64-bit word are separate reads, so
       a word or a burst that spans a swap can mix two integrations, and the
       reader compares INTEGRATION_COUNT before and after.
   * - swap
     - A swap waits for the dump writer to be idle. It happens at a block
       start, so it never falls within one channel's dump.
   * - instruction memory
     - The processor's fetch is served first and the host waits. A host write
       while the processor runs takes effect at once, and the processor
       executes whichever word it fetches, so code is normally loaded with
       CONTROL.cpu_reset set.
   * - data memory
     - The processor is served first and the host waits. The order of a
       processor and a host write to one word in the same cycle is processor
       first, then host.
   * - registers
     - The processor's access is applied first and the host's in the next
       cycle.
   * - BIST against functional traffic
     - While BIST runs (STATUS.bist_active), host accesses to the memories
       return 0 and writes are dropped, register accesses work, the engine
       stops at a block boundary and the processor stops at an instruction
       boundary. The context store and the banks are held only after the
       engine and the processor have stopped.
   * - reset during a transfer
     - A chip reset ends any SPI frame, and the host must start a new frame
       after the reset. A processor-alone reset drops the processor's
       outstanding access. A sample-alone reset takes effect at a block end.

5. Registers
============

5.1 Register map
----------------

All registers are 32 bits wide. The host reaches register r at word address
0x0E00 + r and the processor at byte address 0x4000_0000 + 4r. The register
map is listed in the table below. Bits not listed read 0 and ignore writes.

.. list-table:: Register map
   :header-rows: 1
   :widths: 8 26 12 18 36

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ID
     - RO
     - 0x454F_00xx
     - [31:16] 0x454F, [7:0] number of taps
   * - 0x01
     - CONTROL
     - RW
     - 0x0000_0004
     - see 5.2
   * - 0x02
     - STATUS
     - RO
     - 0
     - see 5.3
   * - 0x03
     - STATUS_CLEAR
     - W1C
     - 0
     - 1 clears the sticky STATUS bit of the same position
   * - 0x04
     - CHANNEL_ENABLE
     - RW
     - 0
     - [23:0] one bit per channel
   * - 0x05
     - CHANNEL_IDLE
     - RO
     - 0x00FF_FFFF
     - [23:0] channel not in the current block's active set
   * - 0x06
     - BLOCKS_PER_INTEGRATION
     - RW
     - 34
     - [7:0] blocks per integration, 0 acts as 1
   * - 0x07
     - INTEGRATION_COUNT
     - RO
     - 0
     - swaps since reset, bit 0 selects the bank that the engine writes
   * - 0x08
     - BLOCK_COUNT
     - RO
     - 0
     - block-ready events since reset
   * - 0x09
     - SWAP_ACK
     - WO
     -
     - a processor write acknowledges the last swap, host writes are ignored
   * - 0x0A
     - IRQ_STATUS
     - R/W1C
     - 0
     - [0] swap, [1] 1PPS, [2] sample loss
   * - 0x0B
     - PPS_BLOCK
     - RO
     - 0
     - BLOCK_COUNT at the last 1PPS rising edge (section 5.5)
   * - 0x0C
     - PPS_OFFSET
     - RO
     - 0
     - core cycles from the block-ready event that PPS_BLOCK counted to the
       1PPS rising edge, taken 2 to 3 cycles after the pin's rising edge
       (section 5.5)
   * - 0x0D
     - LAST_BLOCK_CYCLES
     - RO
     - 0
     - [15:0] cycles from the last block-ready event to its last sums
   * - 0x0E
     - MAX_SWITCH_CYCLES
     - RO, write clears
     - 0
     - [7:0] largest gap between two channels of a block
   * - 0x0F
     - SCRATCH
     - RW
     - 0
     - mailbox between host and processor
   * - 0x10
     - BIST_RESULT
     - RO
     - 0
     - [0] done, [1] fail, [5:2] first failing SRAM, [6] busy

STATUS_CLEAR and SWAP_ACK read 0. Offsets 0x11 to 0x1F read 0 and ignore
writes.

5.2 CONTROL
-----------

The CONTROL bits are listed in the table below.

.. list-table:: CONTROL bits
   :header-rows: 1
   :widths: 8 25 67

   * - Bit
     - Name
     - Function
   * - 0
     - engine_run
     - Channels run at each block start. With 0, block-ready events are
       counted, the block's active set is empty (CHANNEL_IDLE all ones), and
       no channel runs.
   * - 1
     - sample_reset
     - Requests the sample-alone reset while 1 (section 8)
   * - 2
     - cpu_reset
     - Holds the loop processor in reset while 1. It is 1 after a chip reset
       so that the host can load the instruction memory.
   * - 3
     - irq_swap_enable
     - IRQ_STATUS[0] drives ``irq``
   * - 4
     - irq_pps_enable
     - IRQ_STATUS[1] drives ``irq``
   * - 5
     - irq_sample_lost_enable
     - IRQ_STATUS[2] drives ``irq`` (release 1.2; reads 0 and ignores
       writes in release 1.1)

5.3 STATUS
----------

The STATUS bits are listed in the table below. Sticky bits stay set until
STATUS_CLEAR clears them.

.. list-table:: STATUS bits
   :header-rows: 1
   :widths: 8 22 12 58

   * - Bit
     - Name
     - Kind
     - Set when
   * - 0
     - sample_in_reset
     - level
     - the core holds the sample domain and the core side of its crossing in
       reset, or has released them and waits for the sample domain's
       acknowledge
   * - 1
     - engine_busy
     - level
     - a block is being processed
   * - 2
     - overrun
     - sticky
     - a swap came while the processor had not acknowledged the previous one
   * - 3
     - ctx_error
     - sticky
     - a write to an engine-owned context field was dropped
   * - 4
     - block_overrun
     - sticky
     - a block-ready event came while the engine was still busy, and that
       block was skipped. Below the core clock rate that section 1
       requires, the event is skipped, and the sums of the block in
       progress are undefined.
   * - 5
     - bist_active
     - level
     - memory BIST holds the functional users
   * - 6
     - sample_lost
     - sticky
     - no block-ready event for 8,192 core cycles (section 5.5; release
       1.2, reads 0 in release 1.1)

5.4 Interrupts
--------------

The processor's machine external interrupt is pending from a swap until the
processor writes SWAP_ACK. The ``irq`` pin is high while any bit of IRQ_STATUS
is set whose enable bit in CONTROL is set. A swap sets IRQ_STATUS[0], a
1PPS rising edge sets IRQ_STATUS[1], and the sample-clock loss monitor of
section 5.5 sets IRQ_STATUS[2]. ``irq`` is registered: it follows a change of
IRQ_STATUS or of an enable bit at the next core clock rising edge.

5.5 Sample-clock loss monitor
-----------------------------

Release 1.2 tells the host and the processor within about 60 us that the
front end has stopped delivering samples. The monitor counts core cycles
since the last block-ready event, the core-side event of the block-ready
crossing that BLOCK_COUNT counts. Blocks come every 4,096 core cycles at the
nominal rates of ``clk`` and ``fe_clk``, and the first block after a release
of the sample domain follows the release by 4,096 cycles plus about 30 cycles
of handshake and synchronizers.

Count
   The count is a core-cycle counter on the ungated core clock. At each core
   clock rising edge it becomes 0 when, before that edge, the hold of this
   section is asserted or a block-ready event was registered; otherwise it
   grows by one, and it saturates at 8,192. It counts whether or not
   CONTROL.engine_run is set.

Block-ready event
   Let E be the core clock rising edge at which BLOCK_COUNT increments. The
   engine registers a block's start at the same edge, so a swap at that
   block's start sets IRQ_STATUS[0] at edge E + 1 (``irq`` follows at
   E + 2). The PPS_OFFSET count restarts at edge E, whether or not the block
   starts: it is 0 after edge E and k after edge E + k. The monitor's count
   is 0 after edge E + 1 and, with no further event or hold, k after edge
   E + 1 + k.

1PPS stamp
   Let P be the first core clock rising edge after which the synchronized
   ``pps_in`` level is high. A rising edge of ``pps_in`` between edges
   P - 2 and P - 1 gives edge P. At edge P + 1, PPS_BLOCK and PPS_OFFSET
   load BLOCK_COUNT and the PPS_OFFSET count as they stand after edge P. If
   BLOCK_COUNT last stepped to n at edge E, the pair is (n, P - E). A pin
   edge between E - 2 and E - 1 therefore gives (n, 0), and one a core
   period earlier gives (n - 1, E - 1 - E'), where E' is the edge at which
   BLOCK_COUNT stepped to n - 1 (4,095 at the nominal clocks). The count
   saturates at 0xFFFFFFFF.

Hold
   The count is held at 0 while the core itself holds the sample side: while
   the chip reset is asserted, while CONTROL.sample_reset is 1, and while
   memory BIST holds the sample side. It is not held by STATUS[0]: while the
   core waits for the sample domain to acknowledge a release, which needs
   ``fe_clk`` edges, the count runs, so a front end that is dead at a release
   is still reported.

   - Chip reset: the core reset is released at the second core clock rising
     edge after ``rst_n`` rises (edge R). The count is 0 after edge R and k
     after edge R + k.
   - Sample-alone reset: let W be the edge at which a write that clears
     CONTROL.sample_reset takes effect (CONTROL reads the new value after W,
     and ``irq`` follows an enable bit written by the same write at W + 1).
     The count is 0 after edge W and k after edge W + k.
   - BIST: memory BIST holds the sample side from its start until its release
     step, which ends the hold at the edge two core cycles before the one at
     which STATUS.bist_active falls (edge D + 1 of section 7.2, whatever the
     state of ``fe_clk``). The count is 0 after the edge that ends the hold
     and k after k more edges.

Set
   In every core cycle in which the count is 8,192, the monitor requests a
   set, and STATUS[6] ``sample_lost`` and IRQ_STATUS[2] are 1 after the next
   core clock rising edge. With the count last cleared as above at edge C and
   no event or hold since, both bits are therefore 1 after edge C + 8,193
   (58.5 us at 7.142 ns), and ``irq``, where CONTROL[5] is 1, is high after
   edge C + 8,194. After a chip reset with ``fe_clk`` stopped, that is the
   8,195th and the 8,196th core clock rising edge after ``rst_n`` rises.

Clear
   A 1 written to bit 6 of STATUS_CLEAR clears STATUS[6], and a 1 written to
   bit 2 of IRQ_STATUS clears IRQ_STATUS[2]; each bit is cleared alone. A set
   request in the cycle of a clear wins, as for every sticky bit, so the bit
   stays 1. While the count is saturated the set is requested in every
   cycle, so a clear while ``fe_clk`` is still absent leaves both bits at 1.
   Once block-ready events come again, the count restarts at each event and
   a clear takes effect.

Resets and BIST
   The chip reset clears the count, STATUS[6], IRQ_STATUS[2] and CONTROL[5]
   asynchronously. The sample-alone reset and BIST hold the count at 0 and
   leave the three bits as they are. The processor-alone reset changes
   nothing in the monitor or its bits.

Writes
   CONTROL[5] is written with the rest of CONTROL. Where the host and the
   processor write registers in the same cycle, the processor's write is
   applied first and the host's in the next cycle (section 4.3); a set
   request wins over either write's clear.

The loss changes nothing else: the engine, the processor's interrupt, the
other STATUS and IRQ_STATUS bits and every other register behave as in
release 1.1.

6. Context Store and Banks
==========================

6.1 Context words
-----------------

Channel c owns context words 8c to 8c + 7. Their fields are listed in the table
below. Rates and phases are fractions of 2^32 (cycles or chips). The engine
reads words 0 to 5 before the channel's turn in each block and writes back its
own fields of words 0, 2 and 3 after it.

.. list-table:: Context fields of one channel
   :header-rows: 1
   :widths: 8 12 28 16 36

   * - Word
     - Bits
     - Field
     - Owner
     - Contents
   * - 0
     - [31:0]
     - carrier_phase
     - engine
     - carrier phase, cycles x 2^32
   * - 0
     - [63:32]
     - code_fraction
     - engine
     - fraction of the current chip, x 2^32
   * - 1
     - [31:0]
     - carrier_rate
     - software
     - signed, cycles per sample x 2^32
   * - 1
     - [63:32]
     - code_rate
     - software
     - chips per sample x 2^32, below 2.5/7 chip
   * - 2
     - [26:0]
     - lfsr_a
     - engine
     - G1, CM or XA register
   * - 2
     - [53:27]
     - lfsr_b
     - engine
     - G2, CL or XB register
   * - 2
     - [58:54]
     - overlay_count
     - engine
     - L5 overlay index of the chip at chip_count
   * - 3
     - [20:0]
     - chip_count
     - engine
     - index of the chip that the register state produces next (chip n+4)
   * - 3
     - [35:21]
     - cm_count
     - engine
     - chip_count modulo 20,460, L2C only
   * - 3
     - [45:36]
     - window
     - engine
     - chips n-1 to n+3, chip i at [37+2i:36+2i] as {valid, value}
   * - 4
     - [26:0]
     - start_a
     - software
     - CM start state
   * - 4
     - [53:27]
     - start_b
     - software
     - CL or XB start state
   * - 5
     - [1:0]
     - band
     - software
     - 0 L1, 1 L2, 2 L5, 3 acts as L1
   * - 5
     - [3:2]
     - code_type
     - software
     - 0 C/A, 1 L2C, 2 L5, 3 no code: every new chip is invalid, so the
       sums are 0 once the window that software loaded has shifted out
   * - 5
     - [5:4]
     - l2c_slots
     - software
     - 0 CL only, 1 CM only, 2 both, 3 acts as 0
   * - 5
     - [6]
     - l5_q5
     - software
     - 0 I5, 1 Q5
   * - 6, 7
     - [63:0]
     - loop state
     - software
     - free for the loop code

Unlisted bits read as written. The engine writes only its own fields, with the
SRAM's bit mask. Software writes to words 0, 2 and 3 are accepted only while
the channel's CHANNEL_ENABLE bit is 0 and its CHANNEL_IDLE bit is 1. Words
192 to 255 belong to no channel and accept every write.

6.2 Loading a channel
---------------------

Software loads a channel with its CHANNEL_ENABLE bit at 0 and its CHANNEL_IDLE
bit at 1. It then sets the enable bit. Enables are sampled at each block start,
so the loaded state applies to the first sample of the first block that starts
after the enable is written. BLOCK_COUNT tells software which block that is.

6.3 Bank layout
---------------

A bank word holds three 21-bit signed tap sums at bits [20:0], [41:21] and
[62:42]. Bit 63 is 0. With T taps, a channel uses W = ceil(2T/3) words, starting
at word cW. Sum j = 2t + q (tap t, q = 0 for I and 1 for Q) is held in word
cW + floor(j/3), slot j mod 3. Tap 0 is the -0.5 chip tap and tap T-1 the
+0.5 chip tap. A sum saturates at +1,048,575 and -1,048,576.

The first block of a channel after a swap overwrites its bank words, and later
blocks of that integration add to them. Words of a channel that has not run
since the swap keep their old contents.

6.4 Integrations
----------------

In the testbench's workload run the loop code took at most 15,930 cycles of
an integration for 24 channels at 7 taps, so BLOCKS_PER_INTEGRATION must be
at least 4 (16,384 cycles) while it runs.

After a chip reset the engine writes bank 0. Every block start counts, with
or without CONTROL.engine_run. A block start at which at least
BLOCKS_PER_INTEGRATION blocks have started since the last swap first swaps
the banks. The swap increments INTEGRATION_COUNT, sets IRQ_STATUS[0] and raises
the processor's interrupt. So integration 0 holds blocks 0 to N-1 in bank 0,
and bank 0 becomes readable at the start of block N.

7. Test Access Port and Memory BIST
===================================

7.1 Instructions
----------------

The TAP follows IEEE 1149.1 (IEEE Standard Test Access Port and Boundary-Scan
Architecture) with a 4-bit instruction register. There is no boundary-scan
register, so EXTEST and SAMPLE/PRELOAD are not implemented. The instructions
are listed in the table below. Every other opcode selects BYPASS.

.. list-table:: Instructions
   :header-rows: 1
   :widths: 20 15 65

   * - Instruction
     - Opcode
     - Data register
   * - IDCODE
     - 0001
     - 32-bit identification register, selected after Test-Logic-Reset
   * - MBIST
     - 1000
     - 8-bit BIST result register, and starts memory BIST
   * - BYPASS
     - 1111
     - 1-bit bypass register

Capture-IR loads 0001. The IDCODE value is 0x1E01_B001 (version 1, part number
0xE01B, manufacturer field 0 to be assigned at integration, bit 0 set). TDO
changes on the falling edge of TCK and is driven only in Shift-IR and
Shift-DR. ``trst_n`` resets the TAP asynchronously and must rise with TMS held
high. Five TCK cycles with TMS high also reach Test-Logic-Reset.

The MBIST result register is captured in Capture-DR and holds, from bit 0:
done, fail, the first failing SRAM index (4 bits), busy, and a constant 1.
Bits 6 to 0 are the same bits as BIST_RESULT, taken through a two-stage
synchronizer on TCK.

7.2 BIST run
------------

A run tests the twelve SRAMs with March C-, one at a time, in the order listed
in the table below. Every BIST port, the sample buffers' write ports included,
runs on ``clk``, so a run needs no ``fe_clk`` edge.

.. list-table:: BIST order
   :header-rows: 1

   * - Index
     - SRAM
   * - 0 to 2
     - ``u_sb_l1``, ``u_sb_l2``, ``u_sb_l5``
   * - 3
     - ``u_ctx``
   * - 4, 5
     - ``u_acc0``, ``u_acc1``
   * - 6 to 9
     - ``u_imem0`` to ``u_imem3``
   * - 10, 11
     - ``u_dmem0``, ``u_dmem1``

The TAP raises its start level at the falling TCK edge of the Update-IR that
makes MBIST the current instruction, and the level crosses to the core through
a two-stage synchronizer. A run starts only on a rise of that level, so an
instruction that was already current when a chip reset ended starts nothing.
Edge S is the core clock rising edge at which the synchronizer's first stage
takes the high level: the first core edge after the TCK edge, or the second if
the synchronizer resolves late. Core edges are counted from S, and "after edge
N" is the value that a register holds from edge N to edge N + 1.

A run first holds every functional user of the SRAMs: the processor stops at
an instruction boundary, the engine finishes a block in progress, a host
memory access in progress completes, and the sample side is held in reset.
Then the context store and the banks are held, and the test starts. Each SRAM
takes 2,592 core cycles: 8 quiet cycles, 8 cycles with its BIST_EN set, 2,560
March C- accesses (ten to each of its 256 words), 8 cycles with its BIST port
idle, and 8 cycles after its BIST_EN has cleared. The twelve SRAMs take
31,104 cycles. The events of a run are listed in the table below. H is the
time that the hold takes.

.. list-table:: Events of a BIST run
   :header-rows: 1
   :widths: 30 70

   * - After edge
     - Event
   * - S + 3
     - STATUS.bist_active and BIST_RESULT.busy rise, and done, fail and the
       index clear. The hold starts.
   * - S + 3 + H
     - The test of SRAM 0 starts. SRAM k starts 2,592 k cycles later.
   * - D = S + 3 + H + 31,104
     - BIST_RESULT.done rises. BIST_RESULT.fail and the index name the
       first SRAM that gave a wrong word, if any.
   * - D + 1
     - The hold ends.
   * - F = D + 3
     - STATUS.bist_active and BIST_RESULT.busy fall.

H depends on the state of the sample side when the hold starts, as listed in
the table below, for a run in which the processor is held by
CONTROL.cpu_reset and no block or host memory access is in progress. A run
with the processor running takes longer by the cycles until its next
instruction boundary, and one that meets a block in progress by the rest of
that block (at most 3,216 cycles). ``fe_clk`` itself does not change H or the
test, whether it runs, stopped before the run or stops or starts during it.

.. list-table:: Hold time by the state of the sample side
   :header-rows: 1
   :widths: 40 12 8 20 20

   * - Sample side at edge S + 3
     - STATUS.sample_in_reset
     - H
     - done after edge
     - bist_active falls after edge
   * - running (released and acknowledged), with ``fe_clk`` running or
       stopped since
     - 0
     - 8
     - S + 31,115
     - S + 31,118
   * - in reset since a chip reset, ``fe_clk`` stopped with fewer than three
       rising edges since ``rst_n`` rose
     - 0
     - 6
     - S + 31,113
     - S + 31,116
   * - released by CONTROL.sample_reset or by the end of an earlier BIST
       run, the acknowledge not yet seen
     - 1
     - 5
     - S + 31,112
     - S + 31,115
   * - held by CONTROL.sample_reset
     - 1
     - 4
     - S + 31,111
     - S + 31,114

With the processor held, done therefore rises after the 31,112th to the
31,117th core edge that follows the TCK edge of Update-IR. Where the
acknowledge of a release reaches the core in the cycle in which the hold
starts, H lies between 5 and 9.

While a run is active, BIST_RESULT reads busy (0x40), with fail and the index
set from the first wrong word on. After a run, it reads done (0x01), or done
and fail with the index of the first failing SRAM, until the next run starts
or a chip reset clears it.

7.3 Sample side during a run
----------------------------

The run holds the sample side in reset from the hold's start until edge
D + 1. The sample domain enters reset asynchronously, so holding it needs no
``fe_clk`` edge, and only its release needs one. A run that starts while the
core waits for the sample domain to acknowledge a release (three ``fe_clk``
rising edges and the core's two-stage synchronizer, section 8) asserts the
sample reset again at once and does not wait for that acknowledge.

STATUS.sample_in_reset is 1 after edge S + H at the latest and stays 1
through the run. Where it was 1 before the run (the last two rows of the
table in section 7.2), it never reads 0 between that release or request and
the run.

After edge D + 1 the core releases the sample side as after a sample-alone
reset, unless CONTROL.sample_reset is 1, in which case the sample side stays
in reset until the bit is cleared. The sample-domain reset rises after edge
F - 1, and STATUS.sample_in_reset falls once the core sees the acknowledge.
The sample present on the pins at the third rising edge of ``fe_clk`` after
that reset rises is the first sample of the next block. BLOCK_COUNT keeps
counting from its value before the run. What the run does for each state of
``fe_clk`` is listed in the table below.

.. list-table:: BIST run and ``fe_clk``
   :header-rows: 1
   :widths: 30 70

   * - ``fe_clk``
     - Run and sample side
   * - running
     - The run ends as in section 7.2. STATUS.sample_in_reset falls after
       the third core edge that follows the third ``fe_clk`` rising edge
       after the release (the fourth if the synchronizer resolves late), and
       blocks follow.
   * - stopped before the start, for good
     - The run ends as in section 7.2. After it the sample side stays in
       reset, waiting for the acknowledge, and STATUS.sample_in_reset stays 1
       for as long as ``fe_clk`` stays stopped. The sample-loss monitor
       counts from edge D + 1, so STATUS[6] and IRQ_STATUS[2] are 1 after
       edge D + 8,194 (section 5.5). When ``fe_clk`` returns, the sample side
       restarts as after a sample-alone release.
   * - stopped in the middle of a release, with fewer than three edges since
       it
     - As stopped before the start. The partial release is taken back.
   * - stopping during the run
     - The run ends as in section 7.2. After it, as stopped before the start.
   * - restored during the run
     - The run ends as in section 7.2. The edges during the run find the
       sample domain in reset and change nothing. After the run, as running.

7.4 Aborts
----------

A run ends early when the start level falls, whatever the state of ``fe_clk``
and of the sample side. The level falls at the falling TCK edge of an
Update-IR that loads another instruction, at the falling TCK edge in
Test-Logic-Reset reached by TMS, as soon as ``trst_n`` falls, and at no other
time.
Edge A is the core edge after which the synchronized level is low, the second
core edge after the TCK edge or the third. BIST_RESULT.busy and
STATUS.bist_active then fall after edge A + 4 when the level falls during the
hold or the quiet cycles before an SRAM's BIST_EN is set, after edge A + 20
when it falls during an SRAM's March, and after an edge between the two in
the other quiet and settle cycles, which clear BIST_EN first. The hold ends
two edges before that fall, and the sample side is released as in
section 7.3. An aborted run leaves BIST_RESULT.done at 0, while fail and the
index keep what the run found before it stopped. MBIST must be loaded again to start a
new run.

A chip reset ends a run at once. It clears BIST_RESULT and STATUS.bist_active
and every BIST_EN asynchronously, and resets the sample side as every chip
reset does.

8. Resets
=========

The resets are listed in the table below. No port accepts a transfer while the
logic behind it is in reset.

.. list-table:: Resets
   :header-rows: 1
   :widths: 18 22 32 28

   * - Reset
     - Source
     - Clears
     - Minimum length
   * - chip
     - ``rst_n`` low
     - core and sample domains, not the TAP
     - 2 ``fe_clk`` periods plus 2 core periods (72 ns)
   * - sample alone
     - CONTROL.sample_reset
     - sample domain and the core side of the block-ready crossing
     - held until STATUS.sample_in_reset is 1
   * - processor alone
     - CONTROL.cpu_reset
     - loop processor
     - one register write
   * - TAP
     - ``trst_n`` low, or five TCK cycles with TMS high
     - TAP domain
     - ``trst_n`` low 10 ns

A chip reset is asserted asynchronously and released through a two-stage
synchronizer in each domain. It needs no ``fe_clk`` edge, so ``fe_clk`` may be
stopped while ``rst_n`` is low, and sample 0 of block 0 is then the sample at
the third ``fe_clk`` rising edge after ``rst_n`` rises (section 2). The first
SPI frame may start 4T after its release (section 3.2).

The sample-alone reset stops the engine at the end of the current block, then
resets the sample domain and the core side of the crossing together. When
CONTROL.sample_reset returns to 0, the sample domain is released, and the core
side is released only after the sample domain acknowledges through a
synchronizer. The acknowledge comes at the third rising edge of ``fe_clk``
after the release, so with ``fe_clk`` stopped the core waits for it with
STATUS.sample_in_reset at 1. Both then restart at half A of the buffers, and
the next sample becomes sample 0 of the following block as in section 2.

A memory BIST run that starts during that wait asserts the sample reset again
at once (section 7.3). A write that sets CONTROL.sample_reset during the wait
takes effect only after the acknowledge, and then as in the first paragraph.
