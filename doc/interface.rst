Dongola interface
=================

Dongola is seen from outside through four ports: the sample port on the west and south edges, the message port and the SPI slave on the east edge, and the clock, reset, time and test pins on the north edge. This document gives every pin, register and data format that you need to drive the chip and to check what it does.

Pins
----

Every signal pin has its own pad. Inputs use ``sg13g2_IOPadIn``. Outputs use ``sg13g2_IOPadOut16mA``, because every output drives a 10 pF board load.

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - clock and edge
     - use
   * - ``clk``
     - in
     - 
     - core clock, 117.5 MHz (8.51 ns)
   * - ``rst_n``
     - in
     - asynchronous
     - chip reset, active low
   * - ``pps``
     - in
     - asynchronous
     - one pulse a second, rising edge counts
   * - ``test_mode``
     - in
     - static
     - 1 for scan; 0 in operation
   * - ``scan_en``
     - in
     - ``clk``
     - scan shift enable
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - ``clk`` rising
     - scan chains; ``scan_out`` is low until the chains are stitched
   * - ``samp_clk``
     - in
     - 
     - forwarded sample clock, 30.72 MHz
   * - ``samp_strobe``
     - in
     - ``samp_clk`` rising
     - one cycle high for each new sample
   * - ``samp_i[11:0]``, ``samp_q[11:0]``
     - in
     - ``samp_clk`` rising
     - sample, two's complement, valid with ``samp_strobe``
   * - ``msg_clk``
     - out
     - 
     - ``clk`` divided by 4 (34.04 ns), forwarded
   * - ``msg_data[7:0]``, ``msg_valid``
     - out
     - launched on ``msg_clk`` rising
     - message byte and its valid bit
   * - ``msg_ready``
     - in
     - ``msg_clk`` rising
     - receiver can take a byte
   * - ``spi_sclk``
     - in
     - 
     - SPI clock, 10 MHz at most, mode 0
   * - ``spi_cs_n``
     - in
     - ``spi_sclk``
     - frame select, active low
   * - ``spi_mosi``
     - in
     - ``spi_sclk`` rising
     - command and write data, MSB first
   * - ``spi_miso``
     - out
     - launched on ``spi_sclk`` falling
     - read data, MSB first; low outside read data
   * - ``irq``
     - out
     - ``clk``
     - high while an enabled interrupt flag is set

The sample and SPI clocks are asynchronous to ``clk``. The chip meets these budgets at the slow corner: sample inputs 13 ns after ``samp_clk``, message outputs valid 15 ns before the next ``msg_clk`` rising edge at the receiver and ``msg_ready`` 15 ns after it, SPI 40 ns each way.

With ``test_mode`` high, the sample, SPI and message registers run on ``clk``, and the tester times every functional pin against ``clk`` at its pin. In scan shift (``scan_en`` high, ``clk`` at 40 ns) inputs change 10 ns after each rising edge and outputs are strobed 5 ns before the next one. In capture (``scan_en`` low, ``clk`` at 8.51 ns) inputs change half a period after the edge; the outputs are compared once, 15 ns after the last capture edge (``spi_miso``, which changes on the falling edge, 15 ns after the last falling edge), and the first shift edge comes no sooner than 40 ns after the last capture edge. Outputs that an earlier capture edge launched are not compared, and the values that the last shift edge launched are compared before the capture edge, as in shift. A strobe one capture period after each edge does not fit: over the corners the outputs settle between 3.7 and 12.5 ns after the ``clk`` pin's edge, since the 16 mA pads alone take 4.3 to 5.4 ns into the board load. ``msg_clk`` is ``clk`` itself in ``test_mode``; its delay through the pads spans more than a capture cycle over the corners, so the tester compares it in shift only. Change ``scan_en`` only at least one capture period (8.51 ns) away from every ``clk`` edge at its pin: fall after the last shift edge and before the first capture edge, and rise after the last capture edge. It reaches the last scan flop 6.2 ns after its pin at the slow corner, and 6.6 ns with that flop's setup time (*Fourteenth full pass*).

Sample port
-----------

A sample is taken on a rising ``samp_clk`` edge where ``samp_strobe`` is high. Strobes must be at least 64 ``samp_clk`` cycles apart. The nominal spacing is 80 cycles (384 ksps), which gives the core 306 cycles for each sample.

The work that a sample causes is a frame. A frame starts a few ``clk`` cycles after the strobe and ends within 300 cycles. A strobe that arrives while the previous frame is still running is dropped: its sample is not written, ``STROBE_DROPS`` counts it and ``IRQ_STATUS.STROBE_DROP`` is set. A second strobe before the chip has taken the first sample (closer than about 6 ``samp_clk`` cycles) is ignored and not counted.

When the strobe stops, the chip is idle: the frame logic stops, every unit clock gate closes and every memory is deselected. All state is kept, so the next strobe continues where the last one left off.

Message port
------------

The message port sends decoded data in chunks. Each chunk names its channel, so chunks of different channels can interleave, but the chunks of one channel always come in order: one header, the data chunks, one trailer.

A byte moves on a rising ``msg_clk`` edge where both ``msg_valid`` and ``msg_ready`` are high. ``msg_data`` and ``msg_valid`` change only just after a rising ``msg_clk`` edge. ``msg_data`` reads 0 from a chip or datapath reset until the first byte is sent. The chip uses ``msg_ready`` as it arrives at that edge, so the receiver can drop and raise it in any cycle, including in the middle of a chunk, and no byte is lost or repeated.

The first byte of every chunk is a tag:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 7:6
     - chunk type: 1 header, 2 data, 3 trailer
   * - 5
     - 0
   * - 4:0
     - channel

.. list-table::
   :header-rows: 1

   * - chunk
     - bytes
     - contents after the tag, most significant byte first
   * - header
     - 8
     - bin (16 bits, value 0 to 1,023), seconds (16 bits), sample within the second (24 bits)
   * - data
     - 5
     - 32 decoded message bits; the first bit of the message is bit 7 of the first byte
   * - trailer
     - 2
     - end status: bit 0 no sync word found, bit 1 a header or data chunk of this burst was dropped

The header is sent when a channel is assigned. Its time tag names the first sample of the dwell in which the burst was found: seconds is the number of ``pps`` rising edges since reset, modulo 65,536, and the sample count restarts at 0 on each ``pps`` edge. The bin is the signed Doppler offset in units of 375 Hz, with bins 512 to 1,023 standing for -512 to -1.

Every message has ``MESSAGE_WORDS`` data chunks. The trailer follows the last data chunk, or follows the header directly when no sync word was found within ``SYNC_TIMEOUT`` symbols.

The message FIFO holds 32 bytes, and the output register one more. A header or data chunk that does not fit whole is dropped, counted in ``CHUNK_DROPS``, and flagged in the trailer and in ``IRQ_STATUS.CHUNK_DROP``. A trailer is never dropped: it waits until there is room, and its channel is free for a new burst only once the trailer is in the FIFO.

SPI
---

The SPI slave uses mode 0: ``spi_mosi`` is sampled on the rising edge of ``spi_sclk`` and ``spi_miso`` changes on the falling edge. Data is sent MSB first. Each frame starts with ``spi_cs_n`` falling and carries one access.

.. list-table::
   :header-rows: 1

   * - access
     - bits on ``spi_mosi``
     - bits on ``spi_miso``
   * - write
     - 0, address (7 bits), data (16 bits)
     - low
   * - read
     - 1, address (7 bits), 8 dummy bits
     - low for 16 bits, then data (16 bits)

A write takes effect after its 24th bit. A write frame that ends earlier has no effect. Bits after the end of an access are ignored. A read is taken by the core at the end of its address byte, so the 8 dummy bits leave the core at least 90 ``clk`` cycles to return the data. Reads have no side effect, except that reading ``SECONDS`` copies the sample count into ``TIME_LOW`` and ``TIME_HIGH``, and that a read of a drop register clears it while ``CONTROL.READ_CLEARS`` is set. Frames can follow each other with ``spi_cs_n`` high for one ``spi_sclk`` period.

Registers
---------

Registers are 16 bits wide. Unused bits read 0 and ignore writes. An address that is not listed reads 0 and ignores writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x00
     - ``ID``
     - R
     - 0xD06A
     - chip identifier
   * - 0x01
     - ``CONTROL``
     - R/W
     - 0x0000
     - bit 0 ``DETECT_EN``, bit 1 ``TRACK_EN``, bit 2 ``READ_CLEARS``, with which a read of ``STROBE_DROPS``, ``CHANNEL_DROPS`` or ``CHUNK_DROPS`` clears that register; candidates are assigned to channels while ``TRACK_EN`` is set, and busy channels are tracked to their end whatever its value; writing 1 to bit 8 ``DATAPATH_RESET``, bit 9 ``SAMPLE_RESET`` or bit 10 ``BIST_START`` starts that action, and these bits read 0
   * - 0x02
     - ``STATUS``
     - R
     - 0x0000
     - bit 0 BIST busy, bit 1 BIST done, bit 2 BIST passed, bit 3 frame running, bits 13:8 busy channels (0 to 32)
   * - 0x03
     - ``IRQ_STATUS``
     - R/W1C
     - 0x0000
     - bit 0 ``HEADER``, bit 1 ``TRAILER``, bit 2 ``CHUNK_DROP``, bit 3 ``STROBE_DROP``, bit 4 ``CHANNEL_DROP``, bit 5 ``BIST_DONE``
   * - 0x04
     - ``IRQ_ENABLE``
     - R/W
     - 0x0000
     - one enable for each ``IRQ_STATUS`` bit
   * - 0x05
     - ``DWELL``
     - R/W
     - 0x000A
     - bits 3:0 ``DWELL_LOG2``: a dwell lasts 2^DWELL_LOG2 samples, 8 to 10; other values read back as written and act as the nearest limit
   * - 0x06
     - ``THRESHOLD``
     - R/W
     - 0x0060
     - bits 7:0, the detection threshold as a multiple of the noise floor, in sixteenths
   * - 0x07
     - ``NEIGHBOURS``
     - R/W
     - 0x0008
     - bits 5:0 ``K``: candidates within K bins of a stronger one or of a busy channel are dropped
   * - 0x08
     - ``DECIMATION``
     - R/W
     - 0x000A
     - bits 3:0, samples per decimated value, 1 to 15; a symbol lasts 4 decimated values (40 samples by default)
   * - 0x09
     - ``MESSAGE_WORDS``
     - R/W
     - 0x0008
     - bits 5:0, 32-bit words in each message, 1 to 63
   * - 0x0A
     - ``SYNC_TIMEOUT``
     - R/W
     - 0x0100
     - bits 11:0, symbols after assignment within which the sync word must be found
   * - 0x0B
     - ``SYNC_WORD``
     - R/W
     - 0xEB90
     - the 16-symbol sync word, first symbol in bit 15
   * - 0x0C
     - ``LOOP_GAINS``
     - R/W
     - 0x4317
     - bits 3:0 carrier proportional shift, bits 7:4 carrier integral shift, bits 11:8 timing shift, bits 15:12 soft-decision shift; the tracker section of the specification gives their use
   * - 0x0E
     - ``NOISE_FLOOR``
     - R
     - 0x0000
     - mean bin magnitude of the last dwell
   * - 0x0F
     - ``FRAME_HWM``
     - R, write clears
     - 0x0000
     - longest frame since the last clear, in ``clk`` cycles
   * - 0x10
     - ``STROBE_DROPS``
     - R, write clears, read clears with ``READ_CLEARS``
     - 0x0000
     - strobes dropped while a frame was running, saturating
   * - 0x11
     - ``CHANNEL_DROPS``
     - R, write clears, read clears with ``READ_CLEARS``
     - 0x0000
     - candidates dropped because no channel was free or their lane kept 4 stronger candidates in that dwell, saturating; nothing is counted while ``TRACK_EN`` is 0
   * - 0x12
     - ``CHUNK_DROPS``
     - R, write clears, read clears with ``READ_CLEARS``
     - 0x0000
     - header and data chunks dropped because the FIFO was full, saturating
   * - 0x13
     - ``SECONDS``
     - R
     - 0x0000
     - ``pps`` edges since reset; a read copies the sample count into ``TIME_LOW`` and ``TIME_HIGH``
   * - 0x14
     - ``TIME_LOW``
     - R
     - 0x0000
     - bits 15:0 of the copied sample count
   * - 0x15
     - ``TIME_HIGH``
     - R
     - 0x0000
     - bits 2:0, bits 18:16 of the copied sample count
   * - 0x16
     - ``BIST_FAIL``
     - R
     - 0x0000
     - one bit for each memory that failed its last BIST (see the memory table)
   * - 0x17
     - ``BUSY_LOW``
     - R
     - 0x0000
     - busy flags of channels 0 to 15
   * - 0x18
     - ``BUSY_HIGH``
     - R
     - 0x0000
     - busy flags of channels 16 to 31
   * - 0x19
     - ``STATE_ADDRESS``
     - R/W
     - 0x0000
     - bits 7:0, a channel-state word (channel times 8 plus word); a write reads that word into ``STATE_DATA``
   * - 0x1A to 0x1D
     - ``STATE_DATA0`` to ``STATE_DATA3``
     - R
     - 0x0000
     - bits 15:0 to 63:48 of the word last read

Memory bits in ``BIST_FAIL``: bits 0 to 3 sample buffer banks 0 to 3, bits 4 to 7 bin banks of lanes 0 to 3, bit 8 channel state, bit 9 path metrics, bits 10 to 13 survivor banks 0 to 3.

``READ_CLEARS`` is new in release 1.3. With it at 0, its reset value, a read leaves every drop register as it was, as in release 1.2. With it at 1, a read of a drop register clears that register in the cycle in which the core takes the read, in the same way as a clearing write, and returns the value from before the clear. A write still clears a drop register with the bit at either value. ``FRAME_HWM`` is cleared by a write only, whatever the bit. It is a high-water mark rather than a sum, and its clear reaches the sample buffer one cycle after the access, so a clear on a read would lose a frame that ends in the read's cycle.

``ID`` reads 0xD06A in both releases. To tell release 1.3 from release 1.2, write bit 2 of ``CONTROL`` and read it back. Release 1.2 returns it as 0.

Interrupts
----------

``irq`` is high while any bit of ``IRQ_STATUS`` is set whose bit in ``IRQ_ENABLE`` is set. ``HEADER`` and ``TRAILER`` are set when such a chunk enters the FIFO, so the host can wait for bursts without polling. Write 1 to a bit of ``IRQ_STATUS`` to clear it. An event in the same cycle as the clearing write sets the bit again, so no event is lost.

Drop sums
---------

Each drop register counts from its last clear. If you clear a register with a write after reading it, every drop that arrives between the read and the write is lost from your sums, because the read and the clearing write are two SPI frames apart. To keep lossless sums, set ``READ_CLEARS`` once and add every value that you read to your running sum:

1. Write ``CONTROL`` with bit 2 set, for example 0x0007 with detection and tracking running.
2. Read ``STROBE_DROPS``, ``CHANNEL_DROPS`` and ``CHUNK_DROPS`` at regular intervals and add each value to its sum. Each read returns the drops since the previous read, and a drop in the cycle of the read is kept for the next one.
3. Keep bit 2 set in every later write of ``CONTROL``, such as a BIST start (0x0404) or a datapath reset, because a write with bit 2 at 0 turns read-to-clear off.

With the bit set, every read of a drop register consumes its count. Route all such reads through the code that keeps the sums, and do not read the registers for display elsewhere. The core takes a read at the end of its address byte, so a read frame that is cut short after that byte, or whose data is corrupted on the way, clears the register and loses its count. Read each register often enough that it cannot reach 0xFFFF, since drops beyond that are not counted.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - cause
     - what it resets
     - what it keeps
   * - chip
     - ``rst_n`` low
     - everything
     - memory contents
   * - datapath
     - ``CONTROL.DATAPATH_RESET``
     - sample buffer control, detector, channel manager, tracker, decoder and message port, for 4 ``clk`` cycles (the message port from the first rising ``msg_clk`` edge in them, for three ``msg_clk`` periods)
     - registers, counters of ``STATUS`` and the drop registers, the timebase, the SPI slave
   * - sample interface
     - ``CONTROL.SAMPLE_RESET``
     - the sample capture register and its crossing, for 4 ``clk`` cycles
     - everything else
   * - SPI frame
     - ``spi_cs_n`` high
     - the SPI bit counter and shift register
     - the SPI crossing flags and the held words, which only the chip reset clears

``rst_n`` acts at once and is released in each clock domain by its own two-stage synchronizer. In ``test_mode`` every reset follows ``rst_n`` directly.

No port accepts a transfer while the logic behind it is in reset:

- Strobes during a chip, datapath or sample-interface reset are ignored and not counted. The first strobe after the reset ends starts a frame normally. A frame that has started when a sample-interface reset begins runs to its end with its own sample, since the sample-interface reset does not reach the frame logic. For a sample-interface reset requested in cycle t (low in t+1 to t+4), a strobe whose frame cycle -1 falls in t+1 to t+4 is lost and not counted, and one whose cycle -1 is t or earlier runs its frame. For a datapath reset requested in cycle t, a strobe whose cycle -1 is t is lost and not counted. After a datapath reset, the detector starts a new dwell with the first frame that runs, and the first dwell's dump produces no candidates.
- A chip reset clears ``msg_valid`` and ``msg_data`` at once. A datapath reset clears them just after the first rising ``msg_clk`` edge within it, one to four ``clk`` cycles after it begins, so that they change only just after a rising edge. ``msg_valid`` then stays low for at least three ``msg_clk`` periods, and the FIFO is empty after the reset. A chunk that was partly sent is lost. The first byte after the reset is the tag of a new chunk.
- An SPI frame whose first rising ``spi_sclk`` edge comes while the chip is in reset is discarded, even if the reset ends during the frame. The first frame that starts after the reset is carried out normally. A frame cut short by ``spi_cs_n`` has no effect, and the next frame is carried out normally.

Where requests meet
-------------------

Several requests can meet on one resource. The outcome in each case is fixed:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - sample buffer accessed by the sample write, the detector read and 32 tracker reads in one frame
     - each has a fixed cycle of the frame, so they never meet
   * - channel-state word read by the tracker, written by the channel manager and read over SPI
     - the tracker uses fixed slots; the channel manager writes a new channel's words after the frame's last tracker update; an SPI read waits for the next free slot, at most 6 cycles
   * - SPI write to a register that a unit is using
     - ``DWELL`` takes effect at the next dwell; ``THRESHOLD`` and ``NEIGHBOURS`` at the next dump; ``DECIMATION``, ``LOOP_GAINS``, ``SYNC_WORD``, ``SYNC_TIMEOUT`` and ``MESSAGE_WORDS`` at once, for channels in progress too; change them with no channel busy
   * - a candidate with all 32 channels busy
     - dropped; ``CHANNEL_DROPS`` counts it and ``IRQ_STATUS.CHANNEL_DROP`` is set
   * - a candidate within K bins of a stronger candidate of the same dwell (ties go to the lower bin)
     - dropped without a count
   * - a candidate within K bins of a busy channel (a burst found again in a later dwell)
     - dropped without a count
   * - several candidates in one dwell
     - a lane keeps its 4 strongest candidates of the dwell (larger magnitude first, then lower bin): the inner bins come in bin order, then the lane's first and last bins, and once the lane holds 4, a new candidate takes the slot of the weakest one if it is stronger; the candidate left out is dropped and counted in ``CHANNEL_DROPS``; the kept candidates are assigned one at a time, lane by lane and slot by slot, each to the lowest free channel
   * - FIFO full
     - header and data chunks dropped whole and counted; trailers wait
   * - strobe during a running frame
     - dropped and counted
   * - BIST requested while bursts are in progress
     - the running frame ends, the decoder finishes its queued symbol pairs, and strobes are dropped and counted until BIST ends; BIST then resets the datapath as ``DATAPATH_RESET`` does, so every burst in progress ends without a trailer and the message FIFO is emptied
   * - BIST requested while BIST runs
     - ignored
   * - ``IRQ_STATUS`` cleared in the cycle of a new event
     - the bit stays set
   * - a drop register cleared in the cycle of a new drop, by a write or by a read with ``READ_CLEARS`` set
     - the register reads 1 afterwards; a clearing read returns the count without that drop
   * - a write to a drop register while ``READ_CLEARS`` is set
     - the register is cleared as by a write with the bit at 0; the core takes one SPI access at a time, so a read clear and a write clear never fall in the same cycle
   * - a read of ``FRAME_HWM`` while ``READ_CLEARS`` is set
     - the value is returned and kept; only a write clears it
