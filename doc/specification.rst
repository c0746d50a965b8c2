Dongola specification
=====================

Dongola demodulates and decodes Argos-3 high-data-rate bursts for a satellite data-collection instrument. The instrument's down-converter delivers 12-bit complex baseband at 384 ksps. Dongola searches 1,024 Doppler bins for burst preambles, tracks up to 32 bursts at once with one time-shared Costas engine, decodes the rate-1/2, K=7 convolutional code and sends time-tagged messages out of a byte-wide port. A host configures it, reads status and runs memory BIST over SPI. The chip is built in IHP SG13G2 with its pad ring, and runs at 117.5 MHz.

The pins, registers, message format and reset behaviour are given in *Dongola interface*. This document describes how the chip works inside, with the numeric formats that the reference model reproduces bit for bit.

Burst format
------------

A burst is binary phase-shift keyed. Bit 0 is sent as +A and bit 1 as -A, at 9,600 symbols a second by default (40 samples a symbol, set by ``DECIMATION``). A burst consists of:

1. a preamble of unmodulated carrier (symbols of bit 0), long enough to span at least two dwells,
2. a timing pattern of 32 alternating symbols, bit 1 first, which gives the symbol-timing loop its transitions,
3. the 16-symbol sync word of ``SYNC_WORD``, first symbol from bit 15,
4. the message of 32 x ``MESSAGE_WORDS`` bits followed by 6 zero tail bits, coded by the rate-1/2, K=7 code with generators 171 and 133 (octal). The most significant bit of each generator taps the newest message bit. Each message bit gives two symbols, the 171 output first.

The sync word fixes both the pairing of symbols and the carrier polarity, which the Costas loop leaves open. The tail bits return the coder to state 0, so the decoder knows where the message ends.

Frame schedule
--------------

The work caused by one sample is a frame. Frame cycle 0 is the cycle after the strobe leaves its last synchronizer stage. That stage also opens the frame path's clock gates, so cycle 0 has a clock.

.. list-table::
   :header-rows: 1

   * - frame cycle
     - event
   * - -1
     - ``frame_wake``: the frame units' root clock-gate enables are set
   * - 0
     - ``frame_start``; the sample is written to the buffer at ``frame_wptr``
   * - 1
     - buffer read for the detector
   * - 4
     - detector sample in its register; the mixer and lanes start their sweep
   * - 4 + 6c - 2
     - buffer read for the tracker's channel c (c = 0 to 31)
   * - 4 + 6c
     - tracker update of channel c starts (cycles 4 to 197 in all)
   * - from 210, or between frames
     - the tracker writes the state of new channels for the channel manager
   * - before 276
     - last bank write of every lane
   * - up to 299
     - frame ends once the detector and the tracker are done

The buffer serves one write, one detector read and 32 tracker reads in fixed cycles, one access a cycle. The frame high-water mark (``FRAME_HWM``) records the longest frame, counted from cycle 0 to the cycle in which the last unit reports done.

Numeric formats
---------------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - sample
     - I and Q, 12-bit two's complement; buffer word {I, Q} in bits 23:0, bits 31:24 zero
   * - phase
     - 10-bit, one turn = 1,024
   * - phasor
     - cos and sin, 10-bit two's complement, amplitude 511, from a quarter-wave table of 256 entries
   * - bank word
     - 16-bit I and 16-bit Q, two's complement, saturating
   * - magnitude
     - 16-bit unsigned, ``max(abs(I), abs(Q)) + min(abs(I), abs(Q)) / 2``
   * - noise floor
     - 16-bit unsigned, mean magnitude of a dump
   * - soft symbol
     - 4-bit unsigned, 0 the most certain bit 0, 15 the most certain bit 1
   * - path metric
     - 8-bit unsigned, compared modulo 256
   * - time tag
     - 16-bit seconds, 19-bit sample within the second

The phasor of phase p is (cos, sin) of 2 pi (p + 0.5) / 1,024. The half step keeps the quarter-wave table symmetric, so that it needs no entry for the quadrant edges. The table entry k (0 to 255) is round(511 sin(2 pi (k + 0.5) / 1,024)). For phase p with quadrant q = p[9:8] and index k = p[7:0], sin is T[k], T[255 - k], -T[k] and -T[255 - k] for q = 0 to 3, and cos is sin of p + 256.

.. include:: spec/detector.rst

.. include:: spec/channel_manager.rst

.. include:: spec/tracker.rst

.. include:: spec/decoder.rst

.. include:: spec/message.rst

.. include:: spec/control.rst

Units and connections
---------------------

``dongola`` holds the pad ring and the core instance ``u_core`` of ``dongola_core``. The core holds the units below. Every unit clock is gated in three levels: a root gate for each unit, whose enable comes straight from a flop beside it, a gate for each lane or engine, and a gate for each pipeline stage, enabled by that stage's valid bit.

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - clock
   * - ``u_clkrst``
     - ``dongola_clkrst``
     - all
   * - ``u_sample_if``
     - ``dongola_sample_if``
     - ``samp_clk``, ``clk``
   * - ``u_sample_buffer``
     - ``dongola_sample_buffer``
     - ``clk``
   * - ``u_detector``
     - ``dongola_detector`` with the shared ``u_mixer`` of ``dongola_detector_mixer`` and ``u_lane0`` to ``u_lane3`` of ``dongola_detector_lane``
     - ``clk``
   * - ``u_channel_manager``
     - ``dongola_channel_manager``
     - ``clk``
   * - ``u_tracker``
     - ``dongola_tracker``
     - ``clk``
   * - ``u_decoder``
     - ``dongola_decoder``
     - ``clk``
   * - ``u_message``
     - ``dongola_message``
     - ``clk``, ``msg_clk_div``
   * - ``u_spi``
     - ``dongola_spi``
     - ``spi_sclk``, ``clk``
   * - ``u_registers``
     - ``dongola_registers``
     - ``clk``
   * - ``u_bist``
     - ``dongola_bist``
     - ``clk``
   * - ``u_timebase``
     - ``dongola_timebase``
     - ``clk``

The signals between the units are these. A pulse is one ``clk`` cycle high.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - meaning
   * - ``frame_wake``
     - sample interface
     - frame units
     - pulse in frame cycle -1
   * - ``frame_start``
     - sample interface
     - frame units
     - pulse in frame cycle 0
   * - ``sample_word[23:0]``
     - sample interface
     - sample buffer
     - the new sample {I, Q}, valid from cycle 0 until the next frame
   * - ``frame_busy``
     - sample buffer
     - sample interface, BIST
     - a frame is running
   * - ``frame_cycle[8:0]``
     - sample buffer
     - detector, channel manager, tracker
     - frame cycle, 0 in cycle 0
   * - ``frame_wptr[10:0]``
     - sample buffer
     - channel manager
     - buffer index of this frame's sample
   * - ``detector_sample[23:0]``
     - sample buffer
     - detector
     - this frame's sample, valid from cycle 4
   * - ``tracker_read``, ``tracker_address[10:0]``
     - tracker
     - sample buffer
     - buffer read in the tracker's cycle
   * - ``tracker_sample[23:0]``
     - sample buffer
     - tracker
     - read data, registered, two cycles after the read
   * - ``detector_done``, ``tracker_done``
     - detector, tracker
     - sample buffer
     - level, high once the unit's work for the frame is finished
   * - ``dwell_start``
     - detector
     - channel manager
     - pulse at cycle 0 of the first frame of a dwell
   * - ``dump_valid``, ``dump_index[7:0]``, ``dump_i[4][15:0]``, ``dump_q[4][15:0]``
     - detector
     - channel manager
     - one dumped bank word of each lane: lane l, bin 256 l + ``dump_index``
   * - ``time_seconds[15:0]``, ``time_samples[18:0]``
     - timebase
     - channel manager, registers
     - time of the current frame's sample
   * - ``init_valid``, ``init_channel[4:0]``, ``init_frequency[15:0]``, ``init_pointer[10:0]`` / ``init_done``
     - channel manager / tracker
     - tracker / channel manager
     - write a new channel's state; held until done
   * - ``active[31:0]``
     - channel manager
     - tracker
     - channels updated in this frame
   * - ``assign_valid``, ``assign_channel[4:0]``
     - channel manager
     - decoder
     - a channel was assigned; its sync search restarts
   * - ``header_valid``, ``header_channel``, ``header_bin[9:0]``, ``header_seconds[15:0]``, ``header_samples[18:0]`` / ``header_ready``
     - channel manager / message port
     - message port / channel manager
     - header chunk, held until ready; ready means taken or dropped
   * - ``symbol_valid``, ``symbol_channel[4:0]``, ``symbol_soft[3:0]``
     - tracker
     - decoder
     - one soft symbol, pulse
   * - ``data_valid``, ``data_channel[4:0]``, ``data_word[31:0]`` / ``data_ready``
     - decoder / message port
     - message port / decoder
     - data chunk, held until ready
   * - ``end_valid``, ``end_channel[4:0]``, ``end_no_sync`` / ``end_ready``
     - decoder / message port
     - message port and channel manager / decoder
     - end of a burst after its last data chunk, held until ready
   * - ``release_valid``, ``release_channel[4:0]``
     - message port
     - channel manager
     - the channel's trailer is in the FIFO; the channel is free
   * - ``state_read``, ``state_address[7:0]`` / ``state_valid``, ``state_data[63:0]``
     - registers / tracker
     - tracker / registers
     - channel-state word read for ``STATE_DATA``
   * - ``register_request``, ``register_write``, ``register_address[6:0]``, ``register_wdata[15:0]`` / ``register_rdata[15:0]``
     - SPI / registers
     - registers / SPI
     - one SPI access; read data held
   * - ``bist_start`` / ``bist_busy``, ``bist_done``, ``bist_pass``, ``bist_fail[13:0]``
     - registers / BIST
     - BIST / registers
     - BIST request and result
   * - ``bist_hold``
     - BIST
     - sample interface
     - drop strobes while BIST is requested or running
   * - ``bist_active``
     - BIST
     - memory units
     - memory clock gates forced open, functional selects held low
   * - ``bist_control``
     - BIST
     - every memory wrapper
     - ``bist_control_t``: BIST_EN, select, write, read, address, data bit, check and expected bit
   * - ``bist_fail`` bits
     - each memory wrapper
     - BIST
     - sticky compare failure of that memory

Size
----

The chip holds about 38,300 cells with scan at four lanes, besides its pads and memories. Sign-off counts 38,301 in the synthesized netlist of release 1.3 (*Fourteenth full pass*), against 38,310 from commit 26d8883 to release 1.2. Scan swaps each flip-flop for its scan twin, so it adds area but no cells. Release 1.3's RTL adds the ``CONTROL.READ_CLEARS`` bit with its clear term and the message reset's flop on ``msg_clk``, and its mends change the tracker loop's dump count; with all of it the count is 9 cells lower.

The earlier plan estimated 31,000 cells. The first synthesis of the whole chip (run record *First synthesis and the lane count*, sections *Count after the shared mixer* and *Decision*) counted 36,158 cells at four lanes and estimated about 41,900 at three and 50,400 at five, so four lanes came nearest the estimate and the estimate, not the lane count, was low. The channel manager (6,960 cells against 2,700 planned), the decoder's sync search and pair FIFO (about 5,000 cells that the estimate left out) and the tracker's mixer account for most of the difference. Later RTL changes, up to commit 26d8883, brought the count to 38,310, and release 1.3 to 38,301. Sign-off's size ceiling of 62,000 cells is about 1.6 times this size.

Memory wrappers
---------------

Every macro sits in a wrapper that ties A_DLY and B_DLY high, drives the BIST pins from ``bist_control``, registers the read data in a flop with no logic in front of it, compares that register in BIST, and asserts the two macro rules: one access a cycle on a single-port macro, and no MEN or BIST_MEN in the cycle before, of or after a BIST_EN edge.

.. list-table::
   :header-rows: 1

   * - wrapper
     - macro
     - ports
   * - ``dongola_sram_512x32``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - ``clk``, ``rst_n``, ``test_mode``, ``select``, ``write``, ``address[8:0]``, ``wdata[31:0]``, ``rdata[31:0]``, ``bist_control``, ``bist_fail``
   * - ``dongola_sram_512x64``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - as above, 64-bit data
   * - ``dongola_sram_256x64``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - as above, ``address[7:0]``, 64-bit data
   * - ``dongola_sram_2p_256x32``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - ``clk``, ``rst_n``, ``test_mode``, ``read``, ``read_address[7:0]``, ``rdata[31:0]``, ``write``, ``write_address[7:0]``, ``wdata[31:0]``, ``bist_control``, ``bist_fail``

``rdata`` is valid in the second cycle after a read and holds until the next read. The other wrappers are ``dongola_clock_gate`` (``clk``, ``enable``, ``test_enable``, ``gated_clk``; sg13g2_slgcp_1), ``dongola_sync`` (two flops, ``clk``, ``rst_n``, ``d``, ``q``), ``dongola_reset_sync`` (``clk``, ``rst_n``, ``test_mode``, ``sync_rst_n``), ``dongola_clock_mux`` (``clk0``, ``clk1``, ``select``, ``selected_clk``; sg13g2_mux2_1) and ``dongola_clock_buffer`` (``clk``, ``buffered_clk``; sg13g2_buf_8, where ``msg_clk_div`` is defined). A read and a write of the same address in one cycle of the two-port wrapper is forbidden by an assertion.
