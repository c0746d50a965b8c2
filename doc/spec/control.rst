Clocks, resets and BIST
-----------------------

The clock and reset unit (``u_clkrst``) takes the three clock pads and ``rst_n`` and gives every unit its clock and reset. It contains the reset synchronizers, the reset stretchers for the register-driven resets, the message clock divider and four test clock multiplexers, one each for the sample, SPI and message clocks and one that clocks only the ``spi_miso`` flop. The BIST controller (``u_bist``) runs March C- on all 14 memories at once, through a collar in each memory wrapper. Every kit cell that shapes a clock sits in a small wrapper (``dongola_clock_gate``, ``dongola_clock_mux``, ``dongola_clock_buffer``) with the cell instance ``u_cell`` inside, so that constraints can name its pins.

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - clock net
     - from
     - period
     - in ``test_mode``
     - registers
   * - ``clk``
     - pad ``clk``
     - 8.51 ns
     - ``clk``
     - every unit, through its clock gates
   * - ``samp_clock``
     - pad ``samp_clk`` through ``u_samp_clock_mux``
     - 32.55 ns, asynchronous
     - ``clk``
     - sample capture register and its request flag
   * - ``spi_clock``
     - pad ``spi_sclk`` through ``u_spi_clock_mux``
     - 100 ns, asynchronous
     - ``clk``
     - SPI shift register, bit counter and crossing flags
   * - ``msg_clock``
     - ``clk`` divided by 4 through ``u_msg_clock_mux``
     - 34.04 ns
     - ``clk``
     - message port output registers, forwarded on pad ``msg_clk``

The message clock is bit 1 of a 2-bit counter (``u_msg_divider``) that counts on ``clk`` and is reset by the core reset. The counter output drives the clock buffer ``u_msg_clock_buffer`` (sg13g2_buf_8), and the generated clock ``msg_clk_div`` is defined on its output pin. ``msg_clock`` rises two ``clk`` edges after the core reset is released and then on every fourth ``clk`` edge, and it is high for two ``clk`` periods. Because it is derived from ``clk`` with a fixed phase, the paths between ``clk`` and ``msg_clock`` are timed as synchronous paths.

The SDC objects that belong to this unit are listed below, with ``u_core.u_clkrst`` as the prefix.

.. list-table::
   :header-rows: 1

   * - object
     - pin
   * - ``msg_clk_div``, divide by 4 from ``clk``
     - ``u_msg_clock_buffer.u_cell/X``
   * - sample clock multiplexer
     - ``u_samp_clock_mux.u_cell/X`` (A0 ``samp_clk``, A1 ``clk``, S ``test_mode``)
   * - SPI clock multiplexer
     - ``u_spi_clock_mux.u_cell/X`` (A0 ``spi_sclk``, A1 ``clk``, S ``test_mode``)
   * - message clock multiplexer, drives pad ``msg_clk``
     - ``u_msg_clock_mux.u_cell/X`` (A0 divided clock, A1 ``clk``, S ``test_mode``)
   * - reset synchronizer flops
     - ``u_core_reset_sync``, ``u_samp_reset_sync``, ``u_msg_reset_sync``, flops ``first_stage`` and ``second_stage``

Every clock gate in the chip is an instance of ``dongola_clock_gate`` with the sg13g2_slgcp_1 cell ``u_cell`` inside, so ``*/u_cell`` of master sg13g2_slgcp_1 finds them all. The gate in front of each memory read register is ``u_collar.u_read_gate`` inside the wrapper, and the BIST controller's gate is ``u_bist.u_gate``.

Resets
~~~~~~

Every reset is active low and asynchronous at its flops. Each one is asserted at once and released in its own clock domain, except that ``msg_rst_n`` takes the datapath reset on a ``msg_clock`` edge.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - asserted by
     - released
     - used by
   * - ``core_rst_n``
     - ``clk``
     - ``rst_n``
     - on the second ``clk`` edge after ``rst_n`` rises
     - registers, SPI core side, timebase, BIST
   * - ``spi_core_rst_n``
     - ``spi_clock``
     - ``rst_n``
     - with ``core_rst_n``
     - SPI crossing flags and held words
   * - ``datapath_rst_n``
     - ``clk``
     - core reset, ``CONTROL.DATAPATH_RESET``, end of BIST
     - one ``clk`` edge after ``core_rst_n``, or 4 cycles after a request
     - sample buffer, detector, channel manager, tracker, decoder, message port
   * - ``msg_rst_n``
     - ``msg_clock``
     - ``core_rst_n`` at once, ``datapath_rst_n`` on the first rising ``msg_clock`` edge that finds it low
     - on the third rising ``msg_clock`` edge after it was asserted by a datapath reset
     - message port output registers
   * - ``sample_rst_n``
     - ``clk``
     - core reset, ``CONTROL.SAMPLE_RESET``
     - one ``clk`` edge after ``core_rst_n``, or 4 cycles after a request
     - sample interface, ``clk`` side
   * - ``samp_rst_n``
     - ``samp_clock``
     - ``sample_rst_n``
     - on the second ``samp_clock`` edge after ``sample_rst_n`` rises
     - sample interface, capture side

A reset request (``datapath_reset_request``, ``sample_reset_request`` or ``bist_reset_request``) is a one-cycle pulse. If the request is high in cycle t, the reset is low in cycles t+1 to t+4 and released at the start of cycle t+5. The low level comes from a flop, so it has no glitch. A request during a running stretch starts the 4 cycles again. The datapath and BIST requests share one stretcher.

What each reset alone does is given in the "Resets" section of *Dongola interface*. The datapath reset leaves the registers, the SPI side, the timebase and the BIST result untouched. The sample reset clears only the sample interface. Because ``samp_rst_n`` is asserted asynchronously, even the 4-cycle sample reset reaches the capture side when ``samp_clk`` is stopped.

The SPI crossing flags use ``core_rst_n`` directly as an asynchronous reset. It is not synchronized into ``spi_sclk``, because that clock runs only during a frame and a synchronizer would release the flags inside the next frame. The release of ``spi_core_rst_n`` is therefore an asynchronous crossing into ``spi_clock``. It is safe because a frame that begins during reset is discarded by the SPI slave.

Test mode
~~~~~~~~~

With ``test_mode`` high:

- the three clock multiplexers put the sample, SPI and message registers on ``clk``,
- every reset output follows ``rst_n`` directly, through the bypass in each ``dongola_reset_sync`` and the multiplexers after the stretchers,
- every clock gate is open, because ``test_mode`` drives the SCE pin of each sg13g2_slgcp_1.

``test_mode`` must be static in operation. The flops of ``u_clkrst`` (the synchronizers, the stretchers and the divider) are not behind a clock gate, since they must see every ``clk`` edge. They are 14 flops.

Memory wrappers
~~~~~~~~~~~~~~~

Each wrapper contains the macro ``u_macro`` and the collar ``u_collar`` (``dongola_sram_collar``). Besides the ports of the wrapper table in "Memory wrappers", every wrapper takes ``rst_n`` (the unit's reset) and ``test_mode``. The macro's A_DLY and B_DLY are tied high, the byte masks are all ones, and the BIST clock pins take the same clock as the functional ones.

.. list-table::
   :header-rows: 1

   * - wrapper port
     - macro pins
   * - ``select``, ``write`` (single port)
     - A_MEN = ``select``, A_WEN = ``write``, A_REN = ``select`` and not ``write``
   * - ``read``, ``read_address`` (two port)
     - A_MEN, A_REN, A_ADDR
   * - ``write``, ``write_address``, ``wdata`` (two port)
     - B_MEN, B_WEN, B_ADDR, B_DIN

A read presented in cycle t is registered in ``rdata`` at the end of cycle t+1, so ``rdata`` holds it from cycle t+2 until the next read. The ``rdata`` flops take the macro output with no logic in front of them. Their clock comes from ``u_read_gate``, which is opened only in the cycle after a read. A write on a single-port macro does not change ``rdata``.

The wrappers check these rules with immediate assertions:

- a single-port wrapper never sees ``write`` without ``select``,
- a two-port wrapper never reads and writes the same address in one cycle (the detector never does, so the outcome is left undefined),
- no functional access and no BIST access is made in the cycle before, the cycle of, or the cycle after a change of ``bist_control.enable``,
- no functional access is made while ``bist_control.enable`` is high.

Note that a unit which drives one ``write`` line to several single-port wrappers must keep the unselected wrappers' clocks stopped, or qualify ``write`` with ``select``, to avoid the first assertion.

BIST collar
~~~~~~~~~~~

The collar drives the macro's BIST pins from ``bist_control``:

.. list-table::
   :header-rows: 1

   * - macro pin
     - value
   * - A_BIST_EN, B_BIST_EN
     - ``enable``
   * - A_BIST_MEN (single port)
     - ``select``, for an address inside the macro
   * - A_BIST_WEN, A_BIST_REN (single port)
     - ``write``, ``read``
   * - A_BIST_MEN (two port)
     - ``select`` and ``read``, for an address inside the macro
   * - B_BIST_MEN, B_BIST_WEN (two port)
     - ``select`` and ``write``, for an address inside the macro
   * - A_BIST_ADDR, B_BIST_ADDR
     - ``address``, cut to the macro's width
   * - A_BIST_DIN, B_BIST_DIN
     - ``data`` on every bit

The two-port macros are tested through the ports that the detector uses, reading on port A and writing on port B. On the 256-word macros an access with ``address[8]`` high is not made, and the check that belongs to it is ignored, so one 512-step March serves every macro.

The controller raises ``check`` two cycles after the read, in the cycle in which ``rdata`` holds the read word, together with ``expect_data``. In that cycle the collar compares every bit of ``rdata`` with ``expect_data`` and sets its ``bist_fail`` flop on a difference. The flop is sticky and is cleared in the first cycle in which ``enable`` is seen high, at the start of each run.

BIST sequence
~~~~~~~~~~~~~

You start BIST with ``CONTROL.BIST_START``, which gives ``u_bist`` a one-cycle ``bist_start`` pulse. The controller first stops new frames and waits for the frame and the decoder to finish. It then takes the memories over, runs the March, hands them back and resets the datapath, because the memories no longer hold its state. The controller's own clock gate is open only while ``bist_busy`` is high.

The March C- elements run over addresses 0 to 511, one operation a cycle, with all-zero and all-one data.

.. list-table::
   :header-rows: 1

   * - element
     - order
     - operations
     - cycles
   * - 0
     - up
     - write 0
     - 512
   * - 1
     - up
     - read 0, write 1
     - 1,024
   * - 2
     - up
     - read 1, write 0
     - 1,024
   * - 3
     - down
     - read 0, write 1
     - 1,024
   * - 4
     - down
     - read 1, write 0
     - 1,024
   * - 5
     - up
     - read 0
     - 512

The table below gives the cycle of each step when BIST is started from idle, counted from the cycle in which ``bist_start`` is high. If a frame is running or the decoder is busy, every step from ``bist_active`` on moves later by the time it takes them to finish.

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - 0
     - ``bist_start``
   * - 1
     - ``bist_busy`` rises, and ``bist_done`` falls in cycle 2
   * - 2
     - ``bist_hold`` rises, and the sample interface drops every strobe from here on
   * - 2 to 5
     - four consecutive cycles with ``frame_busy`` low and ``decoder_idle`` high
   * - 6
     - ``bist_active`` rises, and the memory units open their memory clock gates and stop their functional accesses
   * - 8
     - ``bist_control.enable`` rises
   * - 11 to 5,130
     - March, 5,120 operations
   * - 5,132
     - ``check`` of the last read
   * - 5,133
     - ``bist_control.enable`` falls
   * - 5,136
     - ``bist_active`` falls, ``bist_reset_request`` is high and ``bist_fail`` takes the collars' flags
   * - 5,137 to 5,140
     - ``datapath_rst_n`` low
   * - 5,141
     - ``bist_done`` and ``bist_pass`` valid, ``bist_busy`` and ``bist_hold`` low, ``bist_done_event`` high for one cycle

The controller waits for four consecutive idle cycles rather than one. A strobe that passed the sample interface just before ``bist_hold`` rose raises ``frame_busy`` only in the next cycle, and the decoder's ``decoder_idle`` can fall a cycle after the frame hands it a last symbol. Around each edge of ``enable`` there are at least two cycles with no access on either side, which covers a unit that takes one cycle to react to ``bist_active``. ``bist_hold`` stays high until the datapath reset has ended, so the first strobe after BIST starts a frame on a freshly reset datapath.

``bist_pass`` is high when no bit of ``bist_fail`` is set. The bit order of ``bist_fail`` is that of ``BIST_FAIL`` in *Dongola interface*. The result holds until the next run ends. ``bist_done`` holds until the next start.

A ``bist_start`` while ``bist_busy`` is high is ignored. A chip reset during BIST stops it at once and leaves ``bist_done`` low. A datapath reset requested while BIST runs also clears the collars' flags and ``rdata``, so the result of that run is not reliable and you should run BIST again.

.. list-table:: ``dongola_bist`` ports
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ``clk``, ``rst_n``, ``test_mode``
     - in
     - core clock, ``core_rst_n``, opens the clock gate
   * - ``bist_start``
     - in
     - one-cycle start request from the registers
   * - ``frame_busy``, ``decoder_idle``
     - in
     - the controller waits for ``frame_busy`` low and ``decoder_idle`` high
   * - ``collar_fail[13:0]``
     - in
     - sticky flags of the collars, in ``BIST_FAIL`` order
   * - ``bist_hold``
     - out
     - the sample interface drops strobes
   * - ``bist_active``
     - out
     - memory clock gates open, functional accesses stopped
   * - ``bist_control``
     - out
     - ``bist_control_t`` to every wrapper, from flops
   * - ``bist_reset_request``
     - out
     - one-cycle datapath reset request to ``u_clkrst``
   * - ``bist_busy``, ``bist_done``, ``bist_pass``, ``bist_fail[13:0]``
     - out
     - status for ``STATUS`` and ``BIST_FAIL``
   * - ``bist_done_event``
     - out
     - one-cycle pulse at the end of a run, for ``IRQ_STATUS.BIST_DONE``

.. list-table:: ``dongola_clkrst`` ports
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ``clk``, ``rst_n``, ``samp_clk``, ``spi_sclk``, ``test_mode``
     - in
     - pads
   * - ``datapath_reset_request``, ``sample_reset_request``
     - in
     - one-cycle pulses from the registers
   * - ``bist_reset_request``
     - in
     - one-cycle pulse from ``u_bist``
   * - ``core_rst_n``, ``datapath_rst_n``, ``sample_rst_n``
     - out
     - resets in the ``clk`` domain
   * - ``samp_clock``, ``samp_rst_n``
     - out
     - sample clock and its reset
   * - ``spi_clock``, ``spi_core_rst_n``
     - out
     - SPI clock and the reset of its crossing flags
   * - ``msg_clock``, ``msg_rst_n``
     - out
     - message clock and its reset
