Dongola integration
===================

Dongola demodulates and decodes Argos-3 high-data-rate bursts for a satellite data-collection instrument (see *Dongola specification*). It is a square IHP SG13G2 die with a ring of 75 wire-bond pads, 55 for signals and 20 for supplies. This document is written for you if you place the chip on a package and a board, bring it up or test it. The pins, registers and data formats are given in *Dongola interface*, and only what integration adds to them is given here. The chip is release 1.3, laid out anew from its RTL (section *Release 1.3*). Figures come from *Fourteenth full pass* (commit b7f18f0), the clean run of release 1.3, unless another source is named. The base layers hold 87 groups of spare cells for changes in metal only, which *Dongola implementation*, section *Spare cells*, describes and ``doc/spare_map.rst`` maps.

Outline
-------

The die is 2,736.72 um square and the core 2,026.08 um square (*Fourteenth full pass*). The core side is 67 steps of 30.24 um, chosen for a starting utilization of 53%, and is fixed in the floorplan. Around it, each edge holds these bands, from the die edge inward, as ``flow/floorplan.tcl`` sets them:

.. list-table::
   :header-rows: 1

   * - band
     - depth (um)
   * - seal ring, from the kit's seal ring generator
     - 70
   * - bond pads (``bondpad_70x70``, 70 um square)
     - 70
   * - pad cells
     - 180
   * - margin to the core
     - 35, rounded up to the cell grid

The margin is rounded up to a whole number of sites (0.48 um) on the west and of rows (3.78 um) on the south, so the core starts at (355.20, 355.32) um. The die side is then the core side plus twice 355.32 um. Every coordinate in this document is in um from the die's lower left corner, with the die seen from above as it is drawn in the GDS.

Pad order
---------

The sample port lies on the west and south sides, the message port and SPI on the east side, and the core clock, reset, PPS and scan pins on the north side (see *Dongola interface*). The clock pad ``clk`` sits on the north side opposite the gap between the top macro row and the keep-out, which is the only way into the core below Metal5 on that side. Supply pads are spread along every side.

.. include:: pad_order.rst

Every signal pad is a ``sg13g2_IOPadIn`` or a ``sg13g2_IOPadOut16mA``. The 16 mA output pads were chosen because every output drives a board load of 10 pF (see *Dongola interface*, section "Pins").

Supplies
--------

.. list-table::
   :header-rows: 1

   * - rail
     - pad cell
     - pads
     - pad numbers
     - supply at the sign-off corners
   * - VDD
     - ``sg13g2_IOPadVdd``
     - 6
     - 3, 16, 28, 40, 46, 60
     - core, 1.08, 1.20 and 1.32 V
   * - VSS
     - ``sg13g2_IOPadVss``
     - 6
     - 9, 22, 34, 54, 58, 73
     - core ground
   * - IOVDD
     - ``sg13g2_IOPadIOVdd``
     - 4
     - 12, 31, 50, 68
     - pad ring, 3.0, 3.3 and 3.6 V
   * - IOVSS
     - ``sg13g2_IOPadIOVss``
     - 4
     - 6, 25, 43, 59
     - pad ring ground

The pad numbers are those of the pad order table. Each side has three core supply pads and one pad each of IOVDD and IOVSS. The supplies of each corner are those of the cell and pad Liberty files that sign-off reads (``signoff/dongola.toml`` and ``signoff/dongola.limits.toml``).

The four rails run without a break round the ring, through every pad, corner and filler cell, so the pads of one rail are joined on the die. The core grid is a ring and straps on TopMetal1 and TopMetal2, and it is fed only by the six VDD and the six VSS pads, which the grid's ring joins directly. The IR drop figures below assume that all six pads of each core rail are bonded and supplied, so you must bond every supply pad.

Analog keep-out
---------------

A 300 um square in the core's north-east corner is kept for the analog group's temperature diode and process monitor. In the final database of *Fourteenth full pass* it spans (2,081.28, 2,081.40) to (2,381.28, 2,381.40) um, with its north and east edges on the core's edges. The flow leaves it as follows (``flow/floorplan.tcl``, ``flow/grid.tcl`` and ``flow/finish.tcl``):

- No cell, row or Metal1 rail lies in it. A placement blockage and a routing blockage on each of Metal1 to Metal5 cover the whole square.
- TopMetal1 and TopMetal2 cross it with the core grid's straps only: four VDD and four VSS straps on each layer, 2.2 um wide, alternating every 37.8 um, with vias where straps of one net cross. Routing blockages fill the space between the straps, so no signal crosses the square.
- No fill is drawn in it on any layer.

You may draw the analog cells in the square on every layer up to Metal5, and on TopMetal1 and TopMetal2 between the straps, keeping the layout rules' spacing to them. The straps and their vias must stay, because they join the core grid to the north and east sides of its ring, and the IR drop figures include them. No pad of the ring and no signal of the core is assigned to the square, so how the analog cells are connected is outside this design. DRC, density, antenna and LVS ran on the chip with the square empty. After you add the analog layout and its fill, run them again on the merged GDS.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pad
     - frequency
     - relation
   * - ``clk``
     - input, north
     - 117.5 MHz (8.51 ns)
     - the core clock
   * - ``samp_clk``
     - input, west
     - 30.72 MHz (32.55 ns)
     - asynchronous to ``clk``, forwarded by the down-converter with the samples
   * - ``spi_sclk``
     - input, east
     - 10 MHz at most (100 ns)
     - asynchronous to ``clk``, runs only during an SPI frame
   * - ``msg_clk``
     - output, east
     - ``clk`` divided by 4 (34.04 ns)
     - fixed phase to ``clk``, forwarded with the message bytes

The periods are those of *Dongola specification*, section "Clocks", and the constraints time every clock at these periods. The sample and SPI clocks are taken into ``clk`` through synchronizers, so you need not relate them to ``clk`` on the board. ``msg_clk`` is high for two ``clk`` periods and first rises two ``clk`` edges after the core reset is released. Timing was closed with a setup uncertainty of 3% of each period (0.2553 ns on ``clk``) and a hold uncertainty of 50 ps (``constraints/dongola.sdc``). Keep the jitter of your clock sources well inside that margin.

With ``test_mode`` high every register runs on ``clk``, and ``msg_clk`` is ``clk`` itself passed through the chip. Scan shift runs ``clk`` at 40 ns (25 MHz).

Reset sequence
--------------

``rst_n`` asserts every reset at once, without a clock. Each clock domain releases its reset through its own two-stage synchronizer, so ``clk`` must run for the chip to leave reset (*Dongola specification*, section "Resets"). Bring the chip out of reset as follows:

1. Hold ``rst_n`` low while the supplies come up, and keep ``test_mode`` and ``scan_en`` low.
2. Start ``clk``, then raise ``rst_n``. The core reset is released on the second ``clk`` edge after ``rst_n`` rises, and the datapath reset one edge later.
3. The message port leaves reset on the third rising ``msg_clk`` edge after the datapath. ``msg_valid`` stays low and ``msg_data`` reads 0 until the first byte is sent.
4. The capture side of the sample port leaves reset on the second ``samp_clk`` edge after the sample reset is released. Strobes up to and including that edge are ignored.
5. Begin the first SPI frame only after the core reset is released, for example 1 us after ``rst_n`` rises. An SPI frame whose first rising ``spi_sclk`` edge comes while the chip is in reset is discarded, even if the reset ends during the frame, and the next frame is carried out normally.

The register-driven resets of the datapath and of the sample interface, and what each reset keeps, are given in *Dongola interface*, section "Resets".

SPI bring-up
------------

SPI is the only way to configure the chip and read its status. Frames are mode 0, MSB first, one access a frame (see *Dongola interface*, section "SPI"). On a byte-wide SPI master, the frames look like this:

.. list-table::
   :header-rows: 1

   * - access
     - bytes on ``spi_mosi``
     - bytes on ``spi_miso``
   * - write 0x0003 to ``CONTROL`` (0x01)
     - 0x01, 0x00, 0x03
     - 0x00, 0x00, 0x00
   * - read ``ID`` (0x00)
     - 0x80, 0x00, 0x00, 0x00
     - 0x00, 0x00, 0xD0, 0x6A

A read frame is handed to the core at the end of its address byte, and the eight dummy bits give the core at least 90 ``clk`` cycles to return the data at 10 MHz. If you run ``clk`` slower than 117.5 MHz during bring-up, slow ``spi_sclk`` in proportion, to at most one 11.75th of ``clk``.

Bring the chip up in this order:

1. Read ``ID``. A value of 0xD06A shows that SPI, ``clk`` and the core reset work.
2. Write and read back ``IRQ_ENABLE`` to check writes.
3. Run BIST as described below, before any burst is tracked.
4. Write any of ``DWELL``, ``THRESHOLD``, ``NEIGHBOURS``, ``DECIMATION``, ``MESSAGE_WORDS``, ``SYNC_TIMEOUT``, ``SYNC_WORD`` and ``LOOP_GAINS`` that you want away from their reset values. Do this while no channel is busy, because some of them act at once.
5. Write ``IRQ_ENABLE`` for the events that the host wants on ``irq``, such as ``HEADER`` and ``TRAILER``.
6. Write 0x0003 to ``CONTROL`` to set ``DETECT_EN`` and ``TRACK_EN``, then start the strobes on the sample port. Write 0x0007 instead if the host keeps its drop sums with ``READ_CLEARS``.
7. Check that ``STATUS`` bit 3 shows frames running, that ``STROBE_DROPS`` stays 0 and that ``FRAME_HWM`` stays under 300. Apply ``pps`` and check that ``SECONDS`` counts.

The registers and their reset values are listed in *Dongola interface*, section "Registers", and the order in which register writes take effect in section "Where requests meet".

Memory BIST
-----------

BIST runs March C- on all 14 memories at once, at the core clock. Run it as follows:

1. Write ``CONTROL`` with bit 10 (``BIST_START``) set. Bits 0 to 2 of the same write set ``DETECT_EN``, ``TRACK_EN`` and ``READ_CLEARS``, so write 0x0400 to run BIST with detection and new assignments stopped, or 0x0404 to keep ``READ_CLEARS`` set.
2. Wait until ``STATUS`` bit 1 (done) is set, or set ``IRQ_ENABLE`` bit 5 beforehand and wait for ``irq``. From idle, BIST takes 5,141 ``clk`` cycles, 43.8 us at 8.51 ns (*Dongola specification*, section "BIST sequence"). A running frame and the decoder's queued work are finished first.
3. Read ``STATUS`` bit 2. It is set when every memory passed. Otherwise ``BIST_FAIL`` names the memories that failed.
4. Write 0x0020 to ``IRQ_STATUS`` to clear ``BIST_DONE``.

Strobes that arrive while BIST runs are dropped and counted in ``STROBE_DROPS``. BIST ends with a datapath reset, so every burst in progress ends without a trailer and the message FIFO is emptied. A datapath reset requested during BIST makes its result unreliable, so run BIST again after one. The bench run ``bist``, which runs BIST on all 14 memories, passes on the final netlist in sign-off's gate-level simulation (*Thirteenth full pass*).

Scan test
---------

The chip has four scan chains from ``scan_in[3:0]`` to ``scan_out[3:0]``, of 1,641 flops each (*Fourteenth full pass*, ``scripts/scan_shift.py``), so one load takes 1,641 shift cycles, 65.6 us at 40 ns. Lockup latches join the clock trees along the chains and add no shift cycle. Hold ``test_mode`` high for the whole test. It puts every register on ``clk``, opens every clock gate and takes every reset straight from ``rst_n``. Hold ``rst_n`` high through shift and capture, and change it only while ``clk`` is stopped.

The tester times every functional pin against ``clk`` at its pin (*Dongola interface*, section "Pins"):

.. list-table::
   :header-rows: 1

   * -
     - shift
     - capture
   * - ``scan_en``
     - 1
     - 0, falling at least 8.51 ns after the last shift edge and before the first capture edge, and rising at least 8.51 ns after the last capture edge
   * - ``clk`` period
     - 40 ns
     - 8.51 ns
   * - inputs change
     - 10 ns after each rising edge
     - half a period (4.255 ns) after each rising edge
   * - outputs are compared
     - 5 ns before the next rising edge
     - once, 15 ns after the last capture edge (``spi_miso`` 15 ns after the last falling edge)
   * - ``msg_clk``
     - compared like the data outputs
     - not compared
   * - after the last capture edge
     -
     - the first shift edge comes no sooner than 40 ns later

``scan_en`` reaches every scan flop within 6.6 ns of its pin at the slow corner, setup time included (*Fourteenth full pass*), so one capture period on each side of the capture edges covers it at every corner. A strobe one capture period after each edge does not fit, because over the corners the outputs settle between 3.7 and 12.5 ns after the edge at the ``clk`` pin. The constraints of modes ``shift`` and ``capture`` give the reasons in full.

Port budgets
------------

These are the external delays that ``constraints/dongola.sdc`` sets in modes ``func`` and ``bist``, and that the chip meets at every corner (*Fourteenth full pass*). For an input, the maximum is the latest time after the clock edge at the chip's pin at which the board's signal settles, and the minimum the earliest at which it may change. For an output, the maximum is the time that the chip leaves to the board and the receiver before the next clock edge at the chip's pin, and the minimum is the hold that the receiver may ask for.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - clock edge at the chip's pin
     - maximum (ns)
     - minimum (ns)
   * - ``samp_strobe``, ``samp_i[11:0]``, ``samp_q[11:0]``
     - input
     - ``samp_clk`` rising
     - 13.0
     - 0.0
   * - ``msg_data[7:0]``, ``msg_valid``
     - output
     - ``msg_clk`` rising
     - 15.0
     - 0.0
   * - ``msg_ready``
     - input
     - ``msg_clk`` rising
     - 15.0
     - 0.0
   * - ``spi_mosi``, ``spi_cs_n``
     - input
     - ``spi_sclk`` rising
     - 40.0
     - 0.0
   * - ``spi_miso``
     - output
     - ``spi_sclk`` rising
     - 40.0
     - 0.0

Every output is timed into a 10 pF load, and every input is driven as if by a ``sg13g2_buf_4``. ``rst_n`` and ``pps`` are asynchronous. ``pps`` passes through two flops on ``clk``, and each clock domain releases ``rst_n`` through its own synchronizer. ``irq`` has no clock at the board, so the host samples it as an asynchronous level. In operation ``scan_in[3:0]`` reach only the unselected input of each chain's first flop, so any fixed level will do, and ``scan_out[3:0]`` may be left open.

Message port timing
-------------------

The message port is source-synchronous. ``msg_clk`` leaves the chip through its own output pad, and the same divided clock inside the chip launches ``msg_data[7:0]`` and ``msg_valid`` and captures ``msg_ready``. The Liberty views have no arcs for the message port, because its clocks start inside the chip, so its timing is given here against the rising edge of ``msg_clk`` at its pad.

For each output, the table gives the latest time after the edge at which the new value is valid and the earliest time at which the old value changes. For ``msg_ready``, it gives how long before the edge your signal must settle and how long after the edge it must hold. A negative hold means that ``msg_ready`` may change that long before the edge. The figures include the on-chip derates of the constraints and the 10 pF board load. They leave out the clock uncertainty of the constraints (1.0212 ns for setup and 0.05 ns for hold), because it is a margin of the budget and not a delay of the chip.

The table comes from sign-off's timing of *Fourteenth full pass* (commit b7f18f0). Sign-off's output hold of the message port at the fast corner is +0.178 ns in release 1.3 (``msg_data[2]``) and was +0.170 ns in release 1.2, against +0.013 ns in release 1.1, where the ``msg_clk`` pad hung below two tree levels of its own (*Twelfth full pass*, section *Message port hold at the fast corner*). It now hangs from one buffer beside the message clock mux, as in release 1.0. Check your receiver's hold time and the board's skew between ``msg_clk`` and ``msg_data`` against this figure. Sign-off's reports give the slack of the message paths but the arrival times of only the worst few, so ``scripts/message_timing.py`` times the message port again in OpenSTA from the same final database, the parasitics that sign-off extracted and the same constraints in mode ``func``, one corner at a time. It fails unless its slack on every message path agrees with sign-off's within 1 ps. Run ``make message-timing`` to rebuild the table from a finished build.

.. include:: message_timing.rst

Release 1.3
-----------

Release 1.3 changes release 1.2 in four ways that a user of the chip can see:

- A new bit, ``CONTROL.READ_CLEARS``, lets a read of a drop register clear it, so that the host can keep lossless sums of the drops (*Dongola interface*, sections "Registers" and "Drop sums"). The bit resets to 0.
- A ``DECIMATION`` of 0 acts as 1 in every case. In release 1.2 a lengthen timing step closed a decimated value on its one sample, so the soft symbols and data words at 0 differed from those at 1.
- A datapath reset, including the one that ends BIST, moves ``msg_valid`` and ``msg_data`` only just after a rising ``msg_clk`` edge (*Dongola interface*, section "Resets"). In release 1.2 they could fall 8.51, 17.02 or 25.53 ns after the edge, inside your receiver's setup window.
- ``scan_en`` has a timing in capture (section *Scan test*).

Release 1.3 is laid out anew from its RTL, so every mask is made again. The pinout, the pad order, the die and core outline, the analog keep-out square, the macro places and the supply pads are those of release 1.2, and so are the reset value of every register and the ``ID`` value 0xD06A. To tell release 1.3 from release 1.2, write bit 2 of ``CONTROL`` and read it back. The chain lengths of section *Scan test*, the hand-off views and the tables in this document and beside it are taken from the release 1.3 database (*Fourteenth full pass*, *Release 1.3*).

Hand-off views
--------------

``make views`` builds every view afresh from the final database and GDS of a build folder into its ``views`` folder (``build/views/`` by default, ``make views BUILD=folder`` for another), then reads each view back with ``scripts/read_back_views.py``:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``dongola.gds``
     - the final layout with pad ring, seal ring and fill
   * - ``dongola.lef``
     - abstract with the die outline, a pin on the bond pad of every signal and supply pad, and the whole die blocked on every routing layer
   * - ``dongola_slow_1p08V_125C.lib``, ``dongola_typ_1p20V_25C.lib``, ``dongola_fast_1p32V_m40C.lib``
     - timing model of mode ``func`` at each corner, with the wires of that corner's RC extraction
   * - ``dongola.v``
     - the final netlist without supply ports, and without the cells that have no signal pin, such as fillers and the supply pads
   * - ``dongola.pg.v``
     - the final netlist with supply ports and supply pads, without filler cells
   * - ``dongola_max.spef``, ``dongola_nom.spef``, ``dongola_min.spef``
     - parasitics for each RC corner
   * - ``dongola_func.sdc``, ``dongola_bist.sdc``, ``dongola_shift.sdc``, ``dongola_capture.sdc``
     - constraints of each mode, with propagated clocks

The Liberty models have no arcs for the message port, because its clocks start inside the chip. Its timing at the pads is in section *Message port timing* above. The pad order table is rebuilt from the same database with ``make pad-order``.

Power and IR
------------

Power is computed by sign-off's power check on the final netlist with extracted parasitics, in mode ``func`` at the typical corner (1.20 V, 25 C) and the signed-off clock periods. The activity of each load comes from one testbench run on the final netlist (``signoff/dongola.toml`` and ``scripts/power_ratios.py``):

- Full load is the testbench's sustained workload, with 32 channels tracking while detection runs.
- Partial load tracks 4 channels with detection paused.
- Idle stops the sample strobe and keeps every state.

Core power counts every cell and memory inside the pad ring, and the limits compare core power only. The chip's total adds the pad cells. The static IR drop is computed on VDD and on VSS at the core power of full load, with each rail fed at its six core pads. The requirement is a drop under 2% of the supply at 1.25 times full-load power, so the limit at full-load power is 1.6% (``signoff/dongola.limits.toml``). Drops at partial load and idle are not computed, since they are lower. The breakdown by cell group and the worst points of the grid are in *Power and IR drop*.

.. list-table:: Power and static IR drop, *Fourteenth full pass* (commit b7f18f0)
   :header-rows: 1

   * - load
     - testbench run
     - core power (mW)
     - share of full load
     - share limit
     - with pads (mW)
     - static IR drop, VDD and VSS
   * - full load
     - ``workload``
     - 28.80
     - 100%
     -
     - 32.48
     - VDD 5.66 mV (0.471%), VSS 5.38 mV (0.449%); 7.07 mV (0.59%) on VDD at 1.25 times, scaled
   * - partial load
     - ``partial``
     - 2.76
     - 9.6%
     - under 30%
     - 6.42
     - not computed
   * - idle
     - ``idle``
     - 2.28
     - 7.9%
     - under 15%
     - 5.94
     - not computed

Not signed off, or only estimated
---------------------------------

*Fourteenth full pass*, one clean ``make signoff`` of commit b7f18f0, ends SIGNOFF PASS, and ``signoff run --release`` on its databases also passes (*Release 1.3*). The flow's own final timing check in that run found two register paths under its 0.1 ns margin of setup slack, at +0.080 and +0.090 ns at the slow corner, which sign-off reads alike and passes. Sign-off does not cover everything that integration depends on. These items are open, or rest on estimates:

- Power is an estimate for the typical corner alone. The activity comes from a simulation without cell delays, so glitch power is left out, and the workloads are the testbench's, not the instrument's.
- The IR drop is static and covers VDD and VSS only. IOVDD and IOVSS, dynamic drop and current density are not analysed, and the pad cells' own current is left out. The figure at 1.25 times full load is the full-load figure scaled, not a separate analysis.
- The 10 pF board load lies above the output pads' Liberty limits (1.2 ns slew and 2.1 pF at the slow corner). Their delays come from tables that reach 10 to 30 pF, and sign-off's limit check is waived for those pins (``signoff/dongola.toml``). No package or bond-wire model is part of the timing.
- Simultaneous switching of the 16 outputs on four IOVSS pads, ESD and latch-up are not checked by the project beyond the kit's own pad cells and rules.
- The memories' fast corner is their -55 C Liberty, because the kit has no -40 C view (``flow/setup.tcl``).
- The keep-out square is empty in every check that ran. The merged chip with the analog layout is not checked.
- No test patterns and no fault coverage are part of the hand-off. ``scripts/scan_shift.py`` shows that every chain shifts, not what the patterns detect.
- Sign-off's antenna check passes. The stricter copy of the kit's antenna deck described in sign-off's help on closing marks two places on the GDS of *Fourteenth full pass*, both under the 220 that those notes allow to stand: the gate inputs of ``u_detector.u_lane3.u_bins.u_collar._76_`` at a cumulative ratio of 200.5 against 200, and two gate areas at (547.2, 505.2) to (547.2, 507.8) um, inside the outline of sample bank 0's macro, at 213.7 (*Release 1.3*). The net of the second was not traced. In release 1.2 it found one net, at 200.9, and in release 1.1 none.
- The memory clock leads fall short of their aim of 0.5 ns slow and 0.2 ns fast: in release 1.3 the smallest is +0.228 ns slow and +0.006 ns fast, at lane 0's bin bank (port B, against ``u_bist.bist_control[15]``), and in release 1.2 it was +0.255 and -0.010 ns at sample bank 3. Sign-off's hold check passes in every mode and corner, with hold buffers on 51 memory input pins, so this is a margin, not a failure (*Fourteenth full pass*).
- The flow repeats across machines: a clean ``make signoff`` of a375e2b on another machine, at another path, gave the same checksums as *Twelfth full pass* for all 32 stage files, from the synthesized netlist to the GDS, and ended SIGNOFF PASS (*Twelfth full pass*, section *Rebuilds*).
- The Liberty views are timing models written by OpenSTA from the final netlist and parasitics. Their output delays carry neither the constraints' 1.05 derate nor the shortest path, so the fast model's clock-to-output is later than the chip's earliest (2.60 ns against 2.16 ns for ``spi_miso`` at 10 pF in release 1.1's views) and is optimistic for hold at the next level. The message port (``msg_clk``, ``msg_data``, ``msg_valid``, ``msg_ready``) has no arcs, because its clocks are generated inside the chip, and ``scan_en`` and ``test_mode`` have none in ``func``. Time the message port from *Dongola interface* and section *Message port timing*.
- The RC corners of the SPEF views are one nominal extraction, with capacitance scaled by 1.12 for max and 0.88 for min (``flow/views_spef.tcl``).
