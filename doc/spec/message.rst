Message port, SPI and registers
-------------------------------

The message port (``u_message``) turns headers from the channel manager and data words and burst ends from the decoder into chunks, keeps them in a 32-byte FIFO of flops and sends them one byte per ``msg_clk`` cycle. The SPI slave (``u_spi``) receives one register access per frame on ``spi_sclk`` and hands it to the register unit (``u_registers``) in the ``clk`` domain. The register unit holds the register map of *Dongola interface*, section Registers, drives the settings of the datapath units and raises ``irq``. The chunk formats, the register map and the behaviour at the pins are given in *Dongola interface*. This section gives the timing inside the chip that a unit testbench needs.

The model in ``model/message.py`` builds the chunk bytes, parses a received byte stream into chunks and bursts per channel with every format and order check, and contains a transaction model of the FIFO drop rules (``MessageFifo``). Run ``python3 -m model.message`` for its self-check.

Message port
~~~~~~~~~~~~

Each source holds its valid bit and fields until it sees its ready bit high at a rising ``clk`` edge. Ready means that the chunk was taken, either written into the FIFO or dropped. A chunk writer takes one chunk at a time and writes it one byte per cycle. It picks the next chunk in a cycle in which it is idle, in this order:

1. a pending trailer, lowest channel first, if 2 bytes are free,
2. a header,
3. a data chunk.

A header or data chunk that does not fit whole is dropped. Note that a pending trailer that does not fit blocks nothing, because a header or data chunk cannot fit either and is dropped.

.. list-table::
   :header-rows: 1

   * - chunk
     - bytes
     - cycles, the choice and the ready included
     - outputs in the last cycle
   * - header
     - 8
     - 9
     - ``header_ready``, ``header_event``
   * - data
     - 5
     - 6
     - ``data_ready``
   * - trailer
     - 2
     - 3
     - ``trailer_event``, ``release_valid`` with ``release_channel``
   * - dropped header or data
     - 0
     - 2
     - ``header_ready`` or ``data_ready``, with ``chunk_drop``

A chunk fits when used + length <= 32. The fill level used is the write pointer minus a ``clk`` copy of the read pointer. That copy lags the read side by one cycle at most, so the level that the writer sees is never below the true one and at most one byte above it. A testbench should accept a drop only when the level in the cycle of the choice, plus the chunk length, is above 32.

``end_ready`` is high whenever the unit clock runs, so an end event is taken in its first or second cycle and never waits for room. It sets the channel's pending-trailer flag and stores ``end_no_sync``. A dropped header or data chunk sets the channel's dropped flag. When the trailer has been written, its status byte carries both flags (bit 0 no sync, bit 1 dropped), and the pending and dropped flags of the channel are cleared in the same cycle as ``release_valid``. Only then is the channel free, so its next header always follows its trailer in the stream. The chunks of one channel keep the order in which their sources offered them, because the decoder raises ``end_valid`` only after its last data chunk of the burst was taken.

Message output
~~~~~~~~~~~~~~

The output registers ``msg_data`` and ``msg_valid`` and the read pointer run on ``msg_clock``. At every rising edge of ``msg_clock`` the output register is loaded with the next byte if one is available and the register is empty or its byte moves at this edge (``msg_valid`` and ``msg_ready`` both high). If no byte is available and the present one moves, ``msg_valid`` falls. ``msg_ready`` is used as it arrives at the edge, with no register in front of it, so a receiver that drops ``msg_ready`` for one cycle holds the byte in place, and no byte is lost or repeated.

A byte that the writer puts into the FIFO can appear on ``msg_data`` at the second rising edge of ``msg_clock`` after it was written. With ``msg_ready`` always high the port sends one byte every ``msg_clk`` cycle, which is 29.4 Mbyte/s.

Clock crossing
~~~~~~~~~~~~~~

The FIFO storage and the write pointer are in the ``clk`` domain. The read pointer and the output registers are in the ``msg_clock`` domain. ``msg_clock`` is ``clk`` divided by 4 in ``u_clkrst``, so each of its rising edges lies on a rising edge of ``clk`` with a fixed phase. The paths between the two domains are therefore ordinary synchronous paths that static timing checks for setup and hold, and they need no synchronizer. Each crossing is kept short:

- The write pointer goes from its ``clk`` flop straight into a ``msg_clock`` flop. The worst case is one ``clk`` period (8.51 ns).
- The read pointer goes from its ``msg_clock`` flop straight into a ``clk`` flop, within one ``clk`` period.
- The stored bytes go through a 32-to-1 byte multiplexer into ``msg_data``. A slot is read only after the ``msg_clock`` copy of the write pointer has passed it, so the slot was written at least one ``clk`` cycle before. A slot is written again only after the ``clk`` copy of the read pointer has passed it, by which time its byte is in ``msg_data``.

The clock tree must balance ``msg_clock`` with ``clk`` at these flops, because the divider flop, the clock buffer and the test multiplexer add delay in front of ``msg_clock``, and any skew eats into the hold margin of the paths from ``clk`` to ``msg_clock``.

Message port resets
~~~~~~~~~~~~~~~~~~~

The ``clk`` side is reset by ``datapath_rst_n`` and the ``msg_clock`` side by ``msg_rst_n``. A ``msg_clock`` flop in ``u_clkrst`` samples ``datapath_rst_n``, and its output asserts ``msg_rst_n`` through the message reset synchronizer. A datapath reset is therefore seen on the port just after the first rising ``msg_clock`` edge within it, one to four ``clk`` cycles after it begins, since it lasts four cycles, one ``msg_clock`` period. ``msg_valid`` and ``msg_data`` then fall to 0 just after that edge, so they change only just after a rising ``msg_clk`` edge, and ``msg_rst_n`` is released on the third rising ``msg_clock`` edge after it was asserted. Until that first edge the port keeps its byte, and a byte that the receiver takes on that edge is taken normally. The chip reset asserts ``msg_rst_n`` at once. Both pointers return to 0, so the FIFO is empty, ``msg_valid`` is low from that edge to the end of the reset and a partly sent chunk is lost. The pending, dropped and no-sync flags of every channel are cleared, which matches the channel manager and decoder, which are reset at the same time.

SPI slave
~~~~~~~~~

The SPI slave counts the rising edges of ``spi_clock`` in a frame and shifts ``spi_mosi`` into a 23-bit receive register. When the request word is complete, it is copied into a held word (``register_write``, ``register_address``, ``register_wdata``) and a request toggle flag changes.

.. list-table::
   :header-rows: 1

   * - access
     - rising ``spi_sclk`` edge that completes it
     - held word
   * - read
     - 8th (end of the address byte)
     - ``register_write`` 0, address
   * - write
     - 24th
     - ``register_write`` 1, address, data

The toggle crosses into ``clk`` through ``dongola_sync`` (two flops) and a third flop that keeps its last value. ``register_request`` is high for one ``clk`` cycle when they differ, which is two or three ``clk`` cycles after the ``spi_sclk`` edge. This is a qualified crossing: the held word changed on the same edge as the toggle, so it has been stable for at least one ``clk`` cycle when ``register_request`` rises, and it cannot change again before the 8th edge of the next frame, at least 8 ``spi_sclk`` periods later. The register unit samples the held word only in the cycle of ``register_request``.

For a read, the register unit puts the data on ``register_rdata`` at the ``clk`` edge at the end of the request cycle, and holds it until the next request. The SPI slave loads it into its transmit register on the falling edge of ``spi_sclk`` after the 16th rising edge, and shifts it out MSB first on the next 15 falling edges. This load crosses domains without a synchronizer. It is safe by timing, because the 8 dummy bits put 8.5 ``spi_sclk`` periods (more than 90 ``clk`` cycles at 10 MHz) between the request edge and the load, while the data is ready within 5 ``clk`` cycles and does not change until the next request. The transmit register shifts in zeros, so ``spi_miso`` is low before and after the 16 data bits. A write frame never loads it. The bit on ``spi_miso`` comes from a flop of its own, outside the transmit gate and clocked through its own test clock multiplexer, because the port leaves about 2 ns for the clock path from the ``spi_sclk`` pad. It takes the same enable as the transmit gate.

Bits after the 24th of a write or the 32nd of a read are ignored. The bit counter stops at 32.

SPI resets
~~~~~~~~~~

The bit counter and the receive register are reset asynchronously while ``spi_cs_n`` is high. The held word and the toggle flag are reset only by ``spi_core_rst_n`` (the core reset), so a frame cut short by ``spi_cs_n`` has no effect and never disturbs a request that is crossing. The transmit register, the read-frame flag and the ``live`` flag are reset while ``spi_cs_n`` is high or the core is in reset.

``live`` is set on the first rising ``spi_sclk`` edge of a frame, and only then, because the bit counter is past 0 at every later edge. A frame that starts while the core is in reset therefore keeps ``live`` low to its end, even if the reset ends during the frame, and makes no request and sends no data. A core reset that starts during a frame also clears ``live``. The first frame that starts after the reset is carried out normally.

The release of ``spi_core_rst_n`` is asynchronous to ``spi_sclk``. It is safe, because the flops that it resets change only on a request edge of a live frame, and no frame can be live across the release.

In ``test_mode`` every reset of this unit follows ``spi_core_rst_n``, which then follows ``rst_n``, so that the tester controls every reset from one pin.

Registers
~~~~~~~~~

Every register access takes effect at the ``clk`` edge at the end of the cycle in which ``register_request`` is high. The outputs of the register unit change at these times, counted from that edge:

.. list-table::
   :header-rows: 1

   * - output
     - change
   * - setting fields (``detect_enable`` to ``loop_gains``, ``state_address``)
     - at the edge
   * - ``register_rdata`` (reads only)
     - at the edge
   * - ``datapath_reset_request``, ``sample_reset_request``, ``bist_start``, ``hwm_clear``, ``state_read``
     - high for the cycle after the edge
   * - ``irq``
     - one cycle after the ``IRQ_STATUS`` or ``IRQ_ENABLE`` bit changes

Because ``state_read`` comes one cycle after the ``STATE_ADDRESS`` write, ``state_address`` already holds the new word when the tracker sees it. The 64-bit word arrives later on ``state_valid`` and ``state_data`` and is kept for ``STATE_DATA0`` to ``STATE_DATA3``.

A ``SECONDS`` read returns ``time_seconds`` and copies ``time_samples`` into the ``TIME_LOW`` and ``TIME_HIGH`` register at the same edge, so the three values belong to the same sample.

The drop counters add 1 for each one-cycle pulse on ``strobe_drop``, ``channel_drop`` and ``chunk_drop`` and stop at 0xFFFF. A write clears the counter, and so does a read while ``read_clears`` (``CONTROL`` bit 2, new in release 1.3) is set. The clear term of each counter drives both its clock gate enable and its data select. A clearing read loads ``register_rdata`` with the count from before the clear at the same edge. A pulse in the cycle of the clear is counted, so the counter then reads 1. ``hwm_clear`` still comes from a write only, because it is registered and reaches the sample buffer a cycle late. In the same way, an event in the cycle of a write-1-to-clear of ``IRQ_STATUS`` sets its bit again.

The ``LOOP_GAINS`` reset value is the localparam ``LOOP_GAINS_RESET`` in ``rtl/dongola_registers.sv``, 0x4317, the tracker's defaults.

Clock gating
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - gate
     - clock
     - enable
     - flops behind it
   * - ``u_message.u_root_gate``
     - ``clk``
     - flop ``active``, set one cycle after a source valid, a pending trailer or a busy writer
     - chunk writer, write pointer
   * - ``u_message.g_slot[n].u_gate``
     - root gate
     - writer writing slot n
     - FIFO byte n
   * - ``u_message.u_status_gate``
     - root gate
     - end taken, drop or trailer written
     - pending, dropped and no-sync flags
   * - ``u_message.u_output.u_load_gate``
     - ``msg_clock``
     - a byte is loaded into the output register
     - read pointer, ``msg_data``
   * - ``u_spi.u_receive_gate``
     - ``spi_clock``
     - bit counter below 23
     - receive register
   * - ``u_spi.u_capture_gate``
     - ``spi_clock``
     - a request is complete in a live frame
     - held word, toggle, read-frame flag
   * - ``u_spi.u_transmit_gate``
     - inverted ``spi_clock``
     - read frame and bit counter at 16 or more
     - transmit register, except the ``spi_miso`` flop
   * - ``u_registers.u_<field>.u_gate``
     - ``clk``
     - write strobe of the field
     - that field
   * - ``u_registers`` counter, flag, time, state and read-data gates
     - ``clk``
     - their event or access strobe
     - counters, ``IRQ_STATUS``, the time copy, the state word, ``register_rdata``

The message root gate opens one cycle after a source raises its valid bit. Nothing is lost, because every source holds its valid bit until ready. The flops that must see every cycle stay ungated: ``active``, the ``clk`` copy of the read pointer, the ``msg_clock`` copy of the write pointer, ``msg_valid``, the SPI bit counter and ``live``, the request synchronizer, and the register unit's one-cycle pulses and ``irq``. They are 30 of the 721 flops of the three units. The SPI slave and the register unit have no root gate, because their ungated flops are exactly those that must see every cycle, and every other flop sits behind the gate of its own strobe.

Note that the gates are the only enables of most of these flops. With ``test_mode`` high every gate is open, so the units work functionally only with ``test_mode`` low.

Unit benches
~~~~~~~~~~~~

Two unit benches compare these units with the rules above, using the real ``u_clkrst`` for clocks and resets. ``tests/unit/message_tb.sv`` (top ``message_tb``) sends bursts on all 32 channels and checks every received byte against the chunks that the port reported as queued. It covers plain traffic, one-cycle drops of ``msg_ready`` inside chunks, a full FIFO with dropped headers and data and waiting trailers, random traffic and a datapath reset in the middle of a chunk. ``tests/unit/spi_tb.sv`` (top ``spi_tb``) runs SPI frames at 10 MHz against the register unit. It checks every reset value and field, the status inputs, the action pulses, the counters with their clear and saturation, the interrupt flags, back-to-back frames, frames cut short or too long, and frames that start in reset or are cut by it. Each bench prints ``PASS`` as its last line when no check failed.

Build each bench with ``verilator --binary --timing --assert``, the kit's ``sg13g2_udp.v`` and ``sg13g2_stdcell.v``, ``rtl/dongola_pkg.sv``, the small wrappers, the ``dongola_clkrst`` files and the unit's own files. Note that two-state simulation starts every flop at 0, so the benches hold ``rst_n`` high for a few cycles before the first reset. A reset that is low from time 0 makes no falling edge and would leave registers with a nonzero reset value at 0.
