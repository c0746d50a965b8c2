Dongola implementation: floorplan, power, clocking and scan
===========================================================

Dongola is placed, routed and signed off flat, as one level. The pad ring, the core and its 14 memories are built together, and sign-off times the whole chip in one session. The layout follows the data flow of *Dongola specification*. Samples enter on the west and south edges and are written into the sample buffer along the south edge of the core. The detector takes them in the bands just above, the tracker and the decoder's add-compare-select work in the wide middle band, the survivor memories and the traceback lie along the north edge, and messages and SPI leave on the east edge. The core clock enters on the north edge, next to a 300 um square in the north-east corner that is kept free for the analog group.

You build the layout with ``make synth floorplan grid place scan cts global route eco eco-electrical eco-final finish``, and each stage prints the figures quoted below into its log under ``build/``. ``make check`` holds the placed database to the outline, keep-out, pin sides and macro orientations described here, and CI runs it on every landing. ``make check-final`` does the same on the final database, where it also traces the scan chains.

Floorplan
---------

Outline
~~~~~~~

The core is a square sized for 53% starting utilization, so its area is the synthesized cell area plus the memory area, divided by 0.53. The netlist that sized it (38,310 cells, from the synthesis of *Third full pass* to release 1.2; 38,301 in release 1.3) has 3,260,905 um2 of cells, pads and memories together. Less the 75 pads of 80 x 180 um (1,080,000 um2) and the 14 memories (1,477,256 um2), this leaves 703,649 um2 of standard cells.

.. list-table::
   :header-rows: 1

   * - step
     - value
   * - standard cells and memories
     - 703,649 + 1,477,256 = 2,180,905 um2
   * - core area at 53%
     - 4,114,916 um2
   * - exact side
     - 2,028.53 um
   * - side step
     - 30.24 um (63 sites of 0.48 um, and 4 row pairs of 7.56 um)
   * - steps
     - 2,028.53 / 30.24 = 67.08, rounded to 67
   * - core side
     - 67 x 30.24 = 2,026.08 um (536 rows), 4,105,000 um2
   * - starting utilization
     - 53.1%
   * - ring depth per side
     - bond pad 70 + seal-ring offset 70 + pad 180 + ring margin 35 = 355 um, rounded up to the grid (355.20 um west, 355.32 um south)
   * - die side
     - 2,026.08 + 2 x 355.32 = 2,736.72 um, 7.49 mm2

The step of 30.24 um is the least common multiple of the site width and the height of a row pair, so the square core holds a whole number of sites across and of row pairs up, with rails of the same net along its south and north edges. The outline is fixed at these sides from RTL freeze on, and the locked sign-off limits hold the die area as a goal. The floorplan stage prints the utilization that the outline gives (53.1% for the frozen netlist), and the floorplan check fails if a netlist moves it more than one point from 53%. Coordinates below are in um from the die's lower left corner, and the core runs from (355.20, 355.32) to (2,381.28, 2,381.40).

Macro rows
~~~~~~~~~~

The 14 memories stand in six horizontal rows, left-aligned on the core's west edge. Every memory has its signal pins on Metal2 along one long edge, so each is turned R0 (pins south) or MX (pins north) to face the band of logic that uses it. Only these two orientations are used, which keeps the memories' Metal4 supply pins upright under the Metal5 straps of *Power grid*.

.. list-table:: Memories
   :header-rows: 1

   * - memory
     - instances
     - kit macro
     - size (um)
   * - sample buffer
     - ``u_sample_buffer.u_bank0`` to ``3``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
   * - bin banks
     - ``u_detector.u_lane0.u_bins`` to ``u_lane3``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
   * - channel state
     - ``u_tracker.u_state``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
   * - path metrics
     - ``u_decoder.u_metrics``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
   * - survivors
     - ``u_decoder.u_survivor0`` to ``3``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34

Each row's pins face the unit that reads the memory, since every read lands in a collar register at the pins and the read path is the longest in the chip (see *Memory branch*).

.. list-table:: Macro rows, south to north, for the frozen netlist
   :header-rows: 1

   * - row
     - memories
     - orientation
     - pins face
     - used by
     - y, south to north edge (um)
   * - S, on the core edge
     - sample buffer 0 to 3
     - MX
     - band 1
     - written by the sample interface, read by the detector (band 1) and the tracker (band 2)
     - 355.32 to 546.66
   * - M1 lower
     - bin banks 0 and 1
     - R0
     - band 1
     - lanes 0 and 1
     - 755.58 to 892.55
   * - M1 upper, back to back
     - bin banks 2 and 3
     - MX
     - band 2
     - lanes 2 and 3
     - 902.58 to 1,039.55
   * - M2 lower
     - channel state, path metrics, and the place kept for a fifth bin bank
     - R0
     - band 2
     - tracker, add-compare-select
     - 1,659.00 to 1,850.34
   * - M2 upper, back to back
     - survivors 0 and 1
     - MX
     - band 3
     - traceback
     - 1,860.60 to 2,051.94
   * - N, on the core edge
     - survivors 2 and 3
     - R0
     - band 3
     - traceback
     - 2,189.88 to 2,381.22

Memories in a row abut or stand at least 3.2 um apart, because the buried n-layers of two memories must either merge or keep their spacing (NBL.c). Back-to-back rows stand 10 um apart. A pin side keeps a 40 um placement blockage along its row, which leaves a channel for the Metal2 pins. The slot above the channel state, which is 72.56 um lower than the path metrics beside it, is blocked too, since cells there could only be reached from its ends. The place for a fifth bin bank follows the path metrics in row M2 lower and ends at x = 2,262 um. A fifth bin bank, if the netlist has one, is placed there, and the floorplan stage stops if that place would not fit in the core.

The survivors are written by the add-compare-select part of the decoder in band 2 and read by the traceback in band 3. Their pins face the reader, and the decision words reach them over or around row M2. In the same way the tracker's reads of the sample buffer cross row M1 on Metal5 or pass its open east end (x = 1,764 to 2,381 um).

Logic bands
~~~~~~~~~~~

The rows take 1,059.30 um of the core's height (the tallest memory of each row, plus the two 10 um gaps). The remaining 966.78 um is shared between three bands in proportion to the synthesized cell area of the units that work on each band's memories. The floorplan stage sums those areas and prints the split, which you find in ``build/floorplan/floorplan.log``. For the frozen netlist it gives::

    macros: band 1 holds 116388 um2 of cells, 208.8 um high
    macros: band 2 holds 345137 um2 of cells, 619.2 um high
    macros: band 3 holds 77388 um2 of cells, 138.8 um high
    macros: rows 1059.30 um, bands 966.78 um

.. list-table:: Bands
   :header-rows: 1

   * - band
     - between rows
     - units counted
     - height (um)
     - rows of cells, halos aside (um)
   * - 1
     - S and M1
     - sample interface, sample buffer control, detector mixer, lanes 0 and 1
     - 208.8
     - 128.8
   * - 2
     - M1 and M2
     - lanes 2 and 3, tracker, decoder except the traceback
     - 619.2
     - 539.2
   * - 3
     - M2 and N
     - traceback, message port, SPI and registers, timebase, clocks and resets
     - 138.8
     - 58.8

The channel manager, the BIST controller and the chip-level glue belong to no band. They were first held in the open east end of row M1 by a placement region, in which global placement did not converge (*Flow bring-up*), so no unit has a region now. The bands only size the space between the rows, and placement puts each cell where its connections pull it.

Keep-out
~~~~~~~~

The 300 um square at the core's north-east corner (x = 2,081.28 to 2,381.28 um, y = 2,081.40 to 2,381.40 um) holds the analog group's temperature diode and process monitor. The floorplan stage gives it a placement blockage and a routing blockage on Metal1 to Metal5 over the whole square, and trims the rows at its west edge, so that no Metal1 rail enters it. After the power grid is drawn, blockages on TopMetal1 and TopMetal2 fill the space between the straps, each one spacing away from them (9 on each layer). The fill script leaves the square empty.

.. list-table:: What crosses the keep-out
   :header-rows: 1

   * - layer
     - shapes
   * - Metal1 to Metal5
     - none
   * - TopMetal1
     - 8 upright straps, 4 VDD and 4 VSS
   * - TopMetal2
     - 8 horizontal straps, 4 VDD and 4 VSS

Row N ends at x = 1,927.36 um, 153.92 um clear of the square. That gap is the only way into the core from the north below Metal5, and the ``clk`` pad stands opposite its middle.

Pad ring
~~~~~~~~

The ring holds 75 pads, 55 for signals and 20 for supplies. Each side carries three core-supply pads (VDD or VSS) and one IOVDD and one IOVSS pad, spread among its signals. Inputs are ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``. Every pad gets a 70 um bond pad outside it, and the corners and gaps take the kit's corner and filler cells. Between the corner cells each side has 2,096.72 um, room for 26 pads of 80 um.

.. list-table:: Pads by side, in order
   :header-rows: 1

   * - side
     - order
     - signal pads
     - supply pads
     - pitch (um)
   * - west
     - south to north
     - ``samp_clk``, ``samp_strobe``, ``samp_i[11:0]`` from bit 11
     - VDD 2, VSS 1, IOVDD 1, IOVSS 1
     - 110.4
   * - south
     - west to east
     - ``samp_q[0]`` to ``samp_q[11]``
     - VDD 1, VSS 2, IOVDD 1, IOVSS 1
     - 123.3
   * - east
     - north to south
     - ``msg_clk``, ``msg_data[7:0]`` from bit 7, ``msg_valid``, ``msg_ready``, ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``irq``
     - VDD 2, VSS 1, IOVDD 1, IOVSS 1
     - 99.8
   * - north
     - west to east
     - ``rst_n``, ``pps``, ``test_mode``, ``scan_en``, ``scan_in[3:0]`` from bit 3, ``scan_out[3:0]`` from bit 3, ``clk``
     - VDD 1, VSS 2, IOVDD 1, IOVSS 1
     - about 116

The sides follow the data flow. The sample port arrives at the south-west corner, where the sample buffer and band 1 begin. ``samp_clk`` and ``samp_strobe`` stand at the south end of the west edge, beside row S and band 1. The south pads face row S, and their wires cross it on Metal5, since the memories block Metal1 to Metal4. The message port and SPI leave on the east edge, where the rows end short of the core edge and the logic reaches the pads directly. ``msg_clk``, ``msg_data[7]`` and ``msg_data[6]`` stand beside the keep-out, so their wires enter the core south of it. ``spi_miso`` keeps only about 2 ns for its clock path, and its test clock mux stands at the ``spi_sclk`` pad (see *Test clock muxes*).

The north pads spread over the part of the edge west of the ``clk`` slot, except three supply pads east of it. ``clk`` is placed at x = 2,004 um, opposite the middle of the gap between row N and the keep-out, so that the clock root reaches the core on any layer. The other north pads carry reset, PPS and test signals, none of which has a tight budget in operation, and their wires cross row N on Metal5.

Power grid
----------

Rings and straps
~~~~~~~~~~~~~~~~

A core ring on TopMetal1 and TopMetal2 joins the six VDD and six VSS pads, and straps on the same layers cover the core in a mesh. Stacked vias join the straps to the Metal1 rails of the rows. The memories take their supply on Metal4 pins (VDD!, VDDARRAY! and VSS!), which run upright and which the core grid never reaches, so every memory has Metal5 straps of its own across it.

.. list-table:: Grid
   :header-rows: 1

   * - layer
     - shape
     - width (um)
     - pitch (um)
     - direction
     - joined to
   * - TopMetal1
     - core ring, VDD outside and VSS inside, 2 um apart, 4.5 um outside the core
     - 5.0
     -
     - upright sides
     - TopMetal2 ring
   * - TopMetal2
     - core ring, as above
     - 5.0
     -
     - horizontal sides
     - supply pads
   * - TopMetal1
     - straps, 27 VDD and 27 VSS
     - 2.2
     - 75.6 for each net, VDD and VSS 37.8 apart
     - upright
     - ring, TopMetal2 straps, Metal1 rails
   * - TopMetal2
     - straps, 27 VDD and 27 VSS
     - 2.2
     - 75.6 for each net
     - horizontal
     - ring, TopMetal1 straps
   * - Metal5
     - straps over each memory, 2 um beyond its outline
     - 2.0
     - 20
     - horizontal
     - memory pins on Metal4, TopMetal1 straps
   * - Metal1
     - rails along every row
     - 0.44
     - 3.78
     - horizontal
     - TopMetal1 straps

The strap pitch is 10 row pairs, so no point of a Metal1 rail lies more than 37.8 um from a strap of its own net. Signals route on Metal2 to Metal5 only, which leaves both top metals to the grid.

IR budget
~~~~~~~~~

The specification's limit is a static drop of 2% per rail at 1.25 times full-load power, fed from the core pads. Static drop scales with current, so at full-load power the drop must stay under 2% / 1.25 = 1.6%, the limit that sign-off checks. The chip is one level, so the whole budget belongs to this grid. Full load is the bench's sustained workload (bench run ``workload``) on the final netlist's activity.

.. list-table:: IR budget at full-load power, figures from *Tenth full pass*
   :header-rows: 1

   * - figure
     - value
   * - supply, typical corner
     - 1.20 V
   * - limit per rail
     - 1.6% of 1.20 V = 19.2 mV
   * - full-load power with pads (sign-off)
     - 37.01 mW
   * - full-load core power, cells and memories
     - 33.33 mW
   * - core current per rail
     - 33.33 mW / 1.20 V = 27.8 mA, 4.6 mA a core-supply pad on average
   * - measured drop, worst rail
     - 6.51 mV (0.54%)
   * - effective grid resistance
     - 6.51 mV / 27.8 mA = 0.23 ohm
   * - core power at which the drop reaches the limit
     - 33.33 mW x 19.2 / 6.51 = 98 mW, 2.9 times full load

Sign-off holds each rail ideal at its six pad connections on TopMetal2 and leaves the pads' own current out, so the drop in bond wires and package is outside this budget. The I/O rails feed no core cell and are not analysed.

Clock structure
---------------

Clocks by mode
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period (ns)
     - modes
     - setup uncertainty (ns)
   * - ``clk``
     - pad ``clk``, north
     - 8.51, 40.0 in ``shift``
     - all
     - 0.2553, 1.2 in ``shift``
   * - ``samp_clk``
     - pad ``samp_clk``, west
     - 32.55
     - ``func``, ``bist``, ``capture``
     - 0.9766
   * - ``spi_sclk``
     - pad ``spi_sclk``, east
     - 100.0
     - ``func``, ``bist``, ``capture``
     - 3.0
   * - ``msg_clk_div``
     - output of ``u_clkrst.u_msg_clock_buffer``
     - 34.04
     - ``func``, ``bist``
     - 1.0212
   * - ``msg_clk``
     - port ``msg_clk``, generated from ``msg_clk_div``
     - 34.04
     - ``func``, ``bist``
     - 1.0212

Setup uncertainty is 3% of each period and hold uncertainty 50 ps. Cell and net delays are derated by 5% either way. In ``capture`` the sample and SPI clocks still exist, but with ``test_mode`` high the test clock muxes select ``clk`` and the two clocks reach no register.

Gating levels and the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every unit clock is gated in three levels, as *Dongola specification*, section *Units and connections*, describes: a root gate for each unit, a gate for each lane or engine, and a gate for each pipeline stage. The gates are ``sg13g2_slgcp_1`` cells, and 98.5% of flops sit behind at least one (*Thirteenth* and *Fourteenth full pass*, without the 86 and 87 spare flops, whose clocks are tied low). The flops outside them are the root gates' enable registers, the reset and crossing synchronizers, the requests between units, the SPI bit counter and the message port's valid and write pointer on the divided clock (*Own sign-off checks*). The registers sit under 0, 1, 2 and 3 gates in the numbers 97, 661, 3,437 and 2,367, or 2.23 gates on average (*Thirteenth full pass*). A memory's clock comes through its own bank or read gate, and so through fewer gates than the registers that feed it.

A root gate's clock arrives early, near the top of the tree, while the flop that drives its enable sits at the full insertion delay of the registers. The enable therefore has only a period less that difference to settle, so most enables come straight from a flop. The interrupt status gate of ``u_registers`` is the exception: its enable passes eleven cells from ``u_message``'s event kind, and it kept 1.34 ns of gating setup on a clock tree stage database of the new tree. Sign-off times this gating check like any setup path.

Where the latency came from
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.0 each gate started a tree of its own. The tree builder clustered every gate's loads, lower gates included, and buffered each branch every 100 um, so a gate reached the gates below it through two to four buffers, and the clock paid a distribution across the unit at every level. *Clock paths of release 1.0* in ``runs/`` lists the clock path from the ``clk`` pad, cell by cell, for the earliest and latest register of each gate level and for one memory of each kind, on the clock tree stage's database. Read from those tables at the slow corner:

.. list-table:: Where a level-3 register's clock spent its time in release 1.0
   :header-rows: 1

   * - part of the path
     - delay (ns)
   * - pad and its 839 um wire to the first buffer
     - 0.50
   * - trunk to the unit's root gate, five buffers at up to 600 um spacing
     - 1.40
   * - each gate (``sg13g2_slgcp_1``)
     - 0.17 to 0.30
   * - each gate's own tree to the next gate, two to four buffers
     - 0.35 to 0.65
   * - the last gate's tree to its registers, four to seven buffers
     - 0.7 to 1.2
   * - balance chain, ``sg13g2_buf_2`` and ``sg13g2_dlygate4sd3_1`` cells
     - up to 2.7

Before the balance the registers saw the clock at 2.24, 2.61, 3.50 and 4.04 ns on average under 0 to 3 gates, and the balance then delayed every register to the latest one, near 4.8 ns. It did so mostly at the gates' clock inputs, so the 4,676 delay cells ran on every edge whatever the gates' enables.

Structure
~~~~~~~~~

The clock tree stage now builds the tree in this order:

1. A gate whose output drives lower gates and registers gets one ``sg13g2_buf_8`` at the centre of those registers, which takes them over. The gate's output then drives only lower gates, memories and that branch buffer. Registers of one net whose box spans more than 1,000 um of width and height together are split in halves across the wider side until each part fits, and each part gets a branch buffer of its own. The sample port's capture registers, along the west and south pads, are the case that needs this: from a single tree at their centre they saw the clock 1.0 to 1.5 ns after the mean arrival in ``capture`` on the routed wires.
2. Every gate, test clock mux and clock inverter moves to the centre of its loads, from the leaves up, as in 1.0. A mux fed by a pad stays at that pad. A gate that drives lower gates then moves beside the gate above it, so that unit and lane gates stand together where the trunk reaches their unit, and only the stage gates stand at their registers. A gate right below a test clock mux that is not held at its pad moves beside the mux, since the mux is a single-strength cell.
3. The tree builder builds only the nets from the clock pads and the nets that reach registers. The nets between gates are left to the flow. Leaves are clustered by eight sinks within 60 um, because the kit's Liberty limits fanout to 8 on clock nets too, and the trunks are buffered every 300 um, since a drive-8 buffer drives 300 um of Metal4 in about 0.2 ns at the slow corner. Buffers keep off the memories, and the tree uses no non-default rule.
4. Every buffer between the ``clk`` pad and the first gates becomes a ``sg13g2_buf_16``. This trunk toggles on every edge anyway, and the larger buffer reaches the root gates about 0.25 ns earlier. The repairs may not use ``sg13g2_buf_16``.
5. A gate keeps its loads within 60 um, such as the gates stacked beside it, and reaches the rest through one ``sg13g2_buf_8``. Where more than eight loads remain, they go in groups of eight behind further buffers, each group split across the wider side of its box.
6. Tree buffers that legalization moved more than 80 um from their nets move back, and nets over a fanout of 8 are split.

Clock nets are sized with Metal4's resistance and capacitance and routed on Metal4 and Metal5, which global routing leaves nearly empty. Routed on Metal2 and Metal3, some stages came out 0.7 ns slower than the estimate (*First route*).

The target is sign-off's mean register arrival at the slow corner (the mean over every register clock pin of the active edge's arrival midway between early and late), at most 3.5 ns. It is derived from the parts above. The trunk reaches the root gates at about 1.4 ns. Each level then costs one gate (0.2 to 0.26 ns) and, for a gate that is not stacked, one buffer (0.15 to 0.25 ns), and the last gate's register tree costs 0.45 to 0.6 ns. That puts the four levels at about 1.6, 2.2, 2.8 and 3.0 ns before any balance, 2.8 ns on average. Balancing to the 95th percentile (below) raises this to about 3.1 ns at the clock tree stage, and routed wires added about 0.1 ns in 1.0, so the aim is about 3.2 ns on sign-off's basis, with 0.3 ns in hand.

Balance
~~~~~~~

The balance step walks the tree from the ``clk`` pad and takes its target from the 95th percentile of the register latencies at the slow corner, not from the latest register. The latest 5% lie within about 0.4 ns of the target and stay where they are, and the hold and setup repairs take up the paths between them and the rest. From the root down, a gate whose registers are all earlier than the target less 0.08 ns gets a delay chain at its output, ending in a ``sg13g2_buf_8`` that drives the gate's whole net, so the chain stops whenever the gate is closed. Otherwise a register branch below it whose registers are all early is delayed at its first buffer, and registers on a net of their own are delayed on that net. Branches inside a register tree are not trimmed one by one: the tree builder's own spread within one tree stays. The detector's sample register (behind ``u_sample_buffer.u_hold_gate``) is left out of the balance and stays early. It launches the mixer's XOR paths into the lanes' product registers, which came out 0.21 ns short at global route when a 0.56 ns balance chain sat on its gate, while the paths into it from the sample banks had 3.7 ns to spare and its hold 1.07 ns. The mixer's XOR cells come in one size, so the repairs cannot shorten those paths. The tree builder's dummy loads (inverters with an open output) do not count as nodes of the walk, because they had made every leaf net that carries one a branch of its own in 1.0.

A delay chain is built from the longest cells down, at their slow-corner delays into one delay cell and a short wire, which the kit's tables put at 0.58 ns for ``sg13g2_dlygate4sd3_1``, 0.31 ns for ``sg13g2_dlygate4sd2_1``, 0.23 ns for ``sg13g2_dlygate4sd1_1`` and 0.10 ns for ``sg13g2_buf_2``, and it ends in a buffer that keeps the clock slew at the pins low. Two rounds, each measured again with the timer, take up what the first misjudged. A gate with a memory anywhere below it is never delayed as a whole, so that the memories keep their place.

The balance cells are counted together: the chains of this step, the memory lead chains below, the message divider's chain and the test muxes' chains, whatever their names (``make clock-tree`` counts every delay cell on a clock path). The aim is about 250 chains of two cells, and at most 1,000 cells in all, against 4,676 in 1.0.

The repair stages on extracted wires then change the tree in three ways. In the first repair, a clock net that reaches a sink more than 150 um from its driver, and whose worst sink has more than 0.16 ns of slew at the slow corner on the routed wires, or which reaches a sink more than 300 um away or a lockup latch more than 150 um away, gets a drive-8 repeater for every group of at most eight of its sinks, near ones included, so that the net's sinks keep their balance. The slew condition is new with this tree: its last level now reaches sinks up to 300 um away by design, and distance alone put repeaters on 531 nets and 0.37 ns on the mean arrival, while only 100 of 6,623 clock pins had more than 0.15 ns of slew. The 0.16 ns at the slow corner is about 117 ps at typical, by the ratio of 0.73 that release 1.1's worst pin gives (0.203 ns in the flow's extraction against sign-off's 148.5 ps). That pin's leaf was at 0.075 ns when the first repair judged it, and the first repair's own routing then detoured its wire from 0.056 to 0.181 pF. The second repair therefore judges every clock net again on the first repair's wires, by slew alone: a net with a sink over 0.19 ns at the slow corner, which stands for 140 ps at typical by the same ratio, gets the same repeaters, in groups that span at most 100 um. The second repair also makes the drive-2 buffers that end a balance chain at three or more clock pins, or at a memory, drive-4 buffers, which keeps the clock slew at typical under 150 ps. In 1.0 the last repair also moved two groups of registers off the balance, because the balance had clocked the product registers of lanes 1 to 3 about 1.1 ns before the detector's sample register that feeds them through the mixer (*Ninth full pass*): it took one buffer out of the sample register's delay chain and put three buffers behind each product gate. In the new tree the sample register and the product registers arrive within 0.1 ns of each other at the clock tree stage, and the sample register has no delay chain, so both moves are gone.

Memory branch
~~~~~~~~~~~~~

Every memory must see its clock well before the registers that feed it, because its input hold at the slow corner is 0.85 to 0.99 ns, plus 0.05 ns of uncertainty, and its feeders' clock-to-output covers only about 0.4 ns of that. In 1.0 the lead came from the balance, which delayed every register to about 4.9 ns while the memories stayed near 4.2 ns, and a macro clock step then held each memory 0.7 ns ahead of the mean of its feeders. With registers no longer delayed to the latest one, the lead has to be derived for each memory.

.. list-table:: Where each memory's lead comes from
   :header-rows: 1

   * - memory
     - clock path
     - feeders
     - source of the lead
   * - sample buffer banks (4)
     - root gate, bank gate, buffer
     - address and select registers on the root gate's branch, the sample word registers under the sample interface's gate
     - the memory clock reaches the stacked bank gate directly from the root gate, while the feeders sit behind the balance at the target; feeders that arrive less than 0.75 ns after the memory are delayed at their own clock pins
   * - bin banks (4, two ports)
     - detector root gate, lane bank gate, buffer
     - lane and stage registers under two or three gates
     - the same, for each port's clock pin
   * - channel state (tracker)
     - tracker root gate, memory gate, buffer
     - engine registers under two gates
     - the same
   * - path metrics and survivors (5)
     - the decoder's memory gate, directly under the trunk, and a buffer
     - decoder registers under two gates
     - one gate fewer than the feeders, about 1.2 ns

Each memory's clock pins get a ``sg13g2_buf_8`` beside the memory where their driver is more than 60 um away. A bin bank's four clock pins, reached from 400 um, had 0.53 ns of slew against the memory's limit of 0.38 ns without it, and the first repair's repeaters would then have moved the memory's clock after its lead was set.

The macro clock step measures, for each memory, the latency of its clock and of each register in its input fan-in at both corners. A feeder that arrives less than 0.75 ns after the memory's clock at the slow corner, or less than 0.35 ns after it at the fast corner, gets a delay chain at its own clock pin (one chain for each net of such feeders, named ``memory_lead_*``), in two rounds, so the lead is held against the earliest feeder, not the mean. The fast corner binds more often, because the memories' input hold there is still 0.32 to 0.40 ns while delay cells keep only 0.45 of their slow-corner delay, so a fast-corner shortfall is made up with 1/0.4 times as much slow-corner delay. The memory's own clock is never delayed. Its read data lands in a collar register at its pins with no logic in front of it, clocked with the other registers, so a larger lead only gives the read path more of the period:

.. list-table:: Memory timing at the slow corner, 8.51 ns period, with a lead of 0.75 ns or more
   :header-rows: 1

   * - path
     - with the lead
   * - input hold, 0.85 to 0.99 ns plus 0.05 ns uncertainty
     - at most 0.29 ns after the feeder's edge, which its clock-to-output of about 0.4 ns covers
   * - read, clock-to-output 6.45 ns (512x32) with 5% derate, 6.77 ns, into the collar register
     - data at 6.02 ns or earlier of the 8.51 ns period
   * - inputs, setup
     - period less the lead, 7.76 ns at most, against paths of under 3 ns

The lead set at the clock tree stage does not survive routing by itself. In release 1.1 it fell to 0.289 ns slow and 0.021 ns fast at sample bank 3 on the final wires, where ``u_sample_buffer.frame_busy`` had become the earliest feeder, and the hold repair put buffers on 81 memory input pins. The first repair therefore measures every lead again on its extracted wires, after its clock repeaters, and sets 0.75 and 0.35 ns again with more ``memory_lead_*`` chains. A delayed feeder launches its own paths later by as much, and some feeders reach across the chip (``u_bist.bist_active`` feeds every memory), so each chain is held to the setup slack of the paths that its feeders launch, less 0.3 ns for the later repairs and the 0.1 ns that ``make final-timing`` holds. The stage writes the setup of every delayed feeder to ``build/eco/lead_feeders.rpt``. A lead chain that clocks three or more feeders ends in a ``sg13g2_buf_4`` when it is built, and the second repair, which once made those ends drive-4 after the lead was set and so took part of it back, no longer touches them.

The 512x64 memories read in 6.48 ns, the two-port bin banks in 5.32 ns and the channel state in 5.22 ns. The BIST clock pins take the same gated clock as the functional ones. The fast corner is checked by sign-off's hold check in every mode and by the memory lead table of ``make clock-tree``, which gives each memory port's lead against its earliest feeder at both corners.

Message clock
~~~~~~~~~~~~~

``msg_clk`` is ``clk`` divided by four in ``u_clkrst``. A two-bit counter makes it, and ``u_msg_clock_buffer`` (``sg13g2_buf_8``) buffers it. The generated clock ``msg_clk_div`` is defined on that buffer's output, because the tree builder fails on a clock defined at a register output. The clock then passes the message test clock mux to the message port's output registers and to the ``msg_clk`` pad, where the generated clock ``msg_clk`` is defined. The pad hangs from one ``sg13g2_buf_8`` (``clock_pad_0``) beside the mux, on a net that the tree builder leaves alone. In release 1.1 the gate placement stage counted the pad as a register and put it in one group with the ungated message registers, so the tree builder gave it two levels of its own on the way to the east edge, and the fast-corner output hold of ``msg_data`` fell from 0.362 ns after ``msg_clk`` to 0.063 ns (*Twelfth full pass*, section *Message port hold at the fast corner*). The forwarded clock and its data leave through the same 16 mA pad type, so the board sees them with matched pad delays. The port budgets are those of *Dongola interface*, section *Pins*, with the outputs valid 15 ns before the next rising edge of ``msg_clk`` and ``msg_ready`` 15 ns after it.

The divider register does not count among the registers whose latencies set the balance target, but it sits on the tree of the ungated registers and is delayed with them. A last step would delay its clock pin further if the registers of ``msg_clk_div``, which lie behind its clock-to-output, the buffer and the mux, arrived before the ``clk`` target. They arrive after it: one corner at a time, about 1.6 ns after the mean ``clk`` register at the slow corner on a clock tree stage database of the new tree, against about 2.6 ns in 1.0. The flow's sessions load both corners at once, where ``msg_clk_div`` takes the slow corner's latency up to its divider at the fast corner too, which misstates its latency and shows hold misses of several nanoseconds that do not exist. Hold repair in the flow therefore leaves out ``msg_clk_div`` and the message ports, and the hold of that domain rests on fixed delay cells and on sign-off, which times one corner at a time:

- one ``sg13g2_dlygate4sd3_1`` in front of each message output pad, for the receiver's hold at the fast corner,
- four delay cells, and a fifth from the second repair, in front of each ``msg_data`` register input that comes from ``clk``, and four in front of the synchronized write pointer,
- one delay cell on ``msg_ready``'s path into the ``msg_valid`` register, for hold in ``capture``.

Test clock muxes
~~~~~~~~~~~~~~~~

Four ``sg13g2_mux2_1`` cells in ``u_clkrst`` select ``clk`` when ``test_mode`` is high, so that every register runs on ``clk`` in ``shift`` and ``capture``.

.. list-table::
   :header-rows: 1

   * - mux
     - input 0, operation
     - registers
     - placed
   * - ``u_samp_clock_mux``
     - ``samp_clk``
     - sample capture registers and the synchronizers on ``samp_clk``
     - at the centre of its loads
   * - ``u_spi_clock_mux``
     - ``spi_sclk``
     - SPI shift register, bit counter, returned read word
     - at the ``spi_sclk`` pad
   * - ``u_miso_clock_mux``
     - ``spi_sclk``
     - the ``spi_miso`` flop alone
     - at the ``spi_sclk`` pad
   * - ``u_msg_clock_mux``
     - ``msg_clk_div``
     - message output registers, ``msg_clk`` pad
     - at the centre of its loads

``spi_miso`` leaves 7 ns between the falling ``spi_sclk`` edge that launches it and the master's 40 ns window, and its 16 mA pad takes 4.5 to 4.9 ns of that. Its flop therefore has a mux of its own at the pad, and the tree's buffers are taken off the pad net, so the pad drives both SPI muxes directly. The sample clock's mux stood at its pad too until this tree, where its ``clk`` input was then reached through the far end of the trunk and a buffer back to the capture gate, and the sample port registers stood 0.28 to 0.66 ns after the mean arrival in ``capture`` on the routed wires. It now stands at the centre of its loads.

In ``test_mode`` the registers behind the muxes take ``clk`` through the muxes' ``A1`` input, far earlier than the rest of the tree. Delay goes in front of ``A1``, where it serves ``test_mode`` alone. The clock tree stage brings each mux's latest register to the balance target. The first and second repairs, which read the routed wires, then place the middle of each mux's port registers at the mean clock arrival of all ``clk`` registers, which is what sign-off measures port skew against (0.5 ns allowed in ``capture``). They also move a late port register on the tree up its delay chain, and give an early output register a delay of its own, unless an input reaches it.

Lockup latches
~~~~~~~~~~~~~~

A scan chain passes from one clock tree to the next through a lockup latch (``sg13g2_dllrq_1``, reset tied high with ``sg13g2_tiehi``). The latch is transparent while its ``GATE_N`` is low, and it takes the clock of the chain's previous flop, so it passes that flop's data half a period after the edge. Where the previous flop runs on an inverted clock (the SPI transmit register), the latch takes the clock ahead of the inverter.

The output of a latch then has half a period, less the lead of its clock over the next flop's, to reach the next flop. The first repair therefore moves every latch whose output runs through buffers or delay cells, or spans more than 150 um, beside the flop that it feeds, and drops those cells. The long wire then lies on the latch's data input, which has a whole period. Where the latch's clock still arrives more than 0.5 ns after the next flop's, the latch takes its clock from further up its own branch, through buffers and delay cells only, so that it stays on the previous flop's gating. It then closes no later than the previous flop launches, which keeps that flop's hold at the latch. Sign-off reads the setup into the lockup latches as 0 ns, with time borrowing (*Tenth full pass*). The flow's hold repair leaves out only the latches on ``msg_clk_div``.

Measured insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures below come from ``make clock-tree`` on the final database of *Twelfth full pass* (commit e48a694, release 1.1), with the flow's own extraction. Every figure is on sign-off's basis, the mean of the early and late arrival of the active edge, counted from the clock's source port, in ns. Gates are the clock gates above the sink.

.. list-table:: Measured insertion delay and skew
   :header-rows: 1

   * - clock, sinks
     - gates
     - sinks
     - slow min / mean / max
     - fast min / mean / max
   * - ``clk``, registers
     - 0
     - 77
     - 2.472 / 2.597 / 3.966
     - 1.057 / 1.122 / 1.824
   * - ``clk``, registers
     - 1
     - 582
     - 2.429 / 2.903 / 5.722
     - 1.031 / 1.247 / 2.807
   * - ``clk``, registers
     - 2
     - 3,444
     - 2.723 / 3.359 / 4.417
     - 1.130 / 1.425 / 2.069
   * - ``clk``, registers
     - 3
     - 2,369
     - 2.877 / 3.377 / 4.225
     - 1.206 / 1.432 / 1.913
   * - ``clk``, memory clock pins
     - 1 or 2
     - 36
     - 1.924 / 2.570 / 2.891
     - 0.800 / 1.145 / 1.347
   * - ``samp_clk``, registers
     - 0 or 1
     - 31
     - 1.342 / 1.986 / 2.593
     - 0.544 / 0.803 / 1.052
   * - ``spi_sclk``, registers
     - 0 or 1
     - 77
     - 1.466 / 1.818 / 2.650
     - 0.595 / 0.774 / 1.155
   * - ``msg_clk_div``, registers
     - 0 or 1
     - 25
     - 4.068 / 4.258 / 4.611
     - 1.733 / 1.813 / 1.977

Sign-off reads, on the same database, a mean ``clk`` arrival of 3.315 ns at the slow corner and 1.408 ns at the fast one, equal to the report's. The latest register under one gate (5.72 ns) is on the sample buffer's branch that feeds the sample banks, behind its memory lead chain and the first repair's repeaters. The tree holds 2,062 tree buffers, 601 dummy loads, 875 balance delay cells (98 of them for the memories' leads), 203 repeaters and 282 clock gates, and the clock network takes 7.46 mW of the 32.65 mW at full load. The memories lead their earliest feeders by at least 0.289 ns at the slow corner and 0.021 ns at the fast one on the final database, both at sample bank 3, against the 0.75 and 0.35 ns that the macro clock step sets at the clock tree stage: the memories' clocks come out later on routed wires than the placement estimate, and no later step holds the lead. Sign-off reads 148.5 ps of clock slew at typical, against 150 ps, and port skew of 0.375 ns in ``capture`` against 0.5 ns. *Eleventh full pass* (d1078fb), the tree before 33db5f4, read a mean of 3.047 ns and 7.09 mW, with 1.48 ns of port skew at the sample capture registers; the branches and repeaters that 33db5f4 added for that cost 0.27 ns of mean arrival and 0.37 mW.

Scan
----

Chains
~~~~~~

Synthesis maps every flop to a scan flop (``sg13g2_sdfrbpq_1``), and the scan stage stitches them after placement into four chains between the ``scan_in[3:0]`` and ``scan_out[3:0]`` pads on the north edge. ``scan_en`` reaches the scan enable of every flop through the buffers that the stage's design repair adds. With ``test_mode`` high every clock gate is open, every register runs on ``clk`` and every reset follows ``rst_n``.

.. list-table:: Chains in *Fourteenth full pass*
   :header-rows: 1

   * - chain
     - flops
   * - 0
     - 1,641
   * - 1
     - 1,641
   * - 2
     - 1,641
   * - 3
     - 1,641
   * - all
     - 6,564

The chains are balanced within one flop, and a full load or unload takes 1,641 shift cycles, 65.6 us at 25 MHz. Release 1.3 has two flops more than release 1.2, whose chains held 1,641, 1,641, 1,640 and 1,640 flops. The scan shift simulation (``make scan-shift``) shifts random bits through every chain of the final database and finds each bit at its ``scan_out`` after the chain's length. It passed in *Fourteenth full pass*.

Stitching order
~~~~~~~~~~~~~~~

The scan stage orders the flops by clock tree and by place:

1. Each flop is assigned to its clock tree, the cells above it from the root down to the first clock gate. The walk follows the test side of each clock mux, so that flops under one unit gate share a tree, and it keeps any inverter that it passes.
2. Trees are ordered by their centres along serpentine strips 200 um high from the south, with a tree behind an inverter first. Within a tree, flops follow serpentine strips 60 um high.
3. Each synchronizer's second stage is moved to follow its first stage, because a first stage must feed its second stage alone.
4. The ordered list is cut into four chains of equal length. Each chain then gets a flop of the ``clk`` tree itself, not behind a test mux and not a synchronizer stage, moved to its start and to its end. A scan port on the sample, SPI or message registers would be timed across a clock crossing in operation, and a chain that ended on a synchronizer's first stage would give it the ``scan_out`` pad as a second load.
5. Nets longer than 400 um are buffered, because a chain that changes tree can jump a millimetre.

Lockup points
~~~~~~~~~~~~~

A lockup latch stands wherever the chain passes from one clock tree to another, which the scan stage found at 43 points (*Third full pass*, *Fourth full pass*). The tree behind the inverter (the SPI transmit register, which runs on the inverted clock) follows the first flop of chain 0 behind a latch. That latch opens half a cycle after the flop before it launches, which is after the falling edge on which the SPI flops sample, so no bit is lost. The latches are placed and clocked as *Lockup latches* describes. The floorplan check fails on a chain that changes tree without a latch.

Tester timing
~~~~~~~~~~~~~

The tester's timing is given in *Dongola interface*, section *Pins*. In ``shift`` and ``capture`` every functional port is timed against ``clk`` at its pin, since the sample, SPI and message registers then run on ``clk``. The constraints express the tester's timing as follows.

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - tester changes inputs
     - input delay
     - tester compares outputs
     - output delay
   * - ``shift`` (``test_mode`` 1, ``scan_en`` 1)
     - 40 ns
     - 10 ns after the edge
     - 10 ns, minimum and maximum
     - 5 ns before the next edge, ``msg_clk`` included
     - 5 ns maximum, 0 minimum
   * - ``capture`` (``test_mode`` 1, ``scan_en`` 0)
     - 8.51 ns
     - half a period after the edge
     - 4.255 ns, minimum and maximum
     - once, 15 ns after the last capture edge (``spi_miso`` 15 ns after the last falling edge)
     - 2 x 8.51 - 15 = 2.02 ns maximum against the second edge after the launch (for ``spi_miso`` the second falling edge), as a two-cycle path

The tester compares ``msg_clk`` in shift only. In ``capture`` the constraints bound it to two periods (17.02 ns) from the ``clk`` pin, so that a broken or detoured path still shows.

A capture output launched by an earlier capture edge is never compared, and the first shift edge comes at least 40 ns after the last capture edge, so an output launched by the last capture edge is read once, 15 ns after its launch. This is the written reason for the two-cycle path, whose hold check stays at the launching edge. A strobe one capture period after each edge does not fit, because over the corners the outputs settle between 3.7 and 12.5 ns after the ``clk`` pin's edge.

``rst_n`` and ``pps`` stay asynchronous in every mode and are bounded to one core period up to their first register, with no hold check. In operation each ``scan_in`` reaches only the unselected input of its first flop, and each ``scan_out`` shows the last flop of its chain to nothing outside. Both are bounded to one core period in ``func`` and ``bist``, with no hold check, and the tester's budgets for them hold in ``shift`` and ``capture``.

Spare cells
-----------

Groups
~~~~~~

The base layers carry spare cells, so that a later functional change can be made in metal only. They are placed in groups of 13 gates, and every input of a group is held by one of four tie cells placed among the gates. The gates' outputs are left open. A group is two cell rows high, 33.12 um wide and 7.56 um high, with the tie cells next to the gates they hold.

.. list-table:: Contents of a group
   :header-rows: 1

   * - kind
     - cell
     - count
     - inputs held by
   * - ``inv``
     - ``sg13g2_inv_2``
     - 2
     - ``tielo0``
   * - ``nand``
     - ``sg13g2_nand2_1``
     - 2
     - ``tielo0``
   * - ``nor``
     - ``sg13g2_nor2_1``
     - 2
     - ``tielo0`` (``nor0``), ``tielo1`` (``nor1``)
   * - ``a21oi``
     - ``sg13g2_a21oi_1``
     - 1
     - ``tielo1``
   * - ``o21ai``
     - ``sg13g2_o21ai_1``
     - 1
     - ``tielo1``
   * - ``mux``
     - ``sg13g2_mux2_1``
     - 1
     - ``tiehi0``
   * - ``xor``
     - ``sg13g2_xor2_1``
     - 1
     - ``tiehi0``
   * - ``buf``
     - ``sg13g2_buf_4``
     - 1
     - ``tiehi0``
   * - ``dly``
     - ``sg13g2_dlygate4sd3_1``
     - 1
     - ``tiehi0``
   * - ``flop``
     - ``sg13g2_sdfrbpq_1``
     - 1
     - ``tielo2``
   * - ``tielo``, ``tiehi``
     - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 3, 1
     -

Every cell is named ``spare_<column>_<row>_<kind><n>``, for example ``spare_4_3_nand1`` or ``spare_4_3_tielo2``. The 13 gates take 188.70 um2 by their LEF sizes and the tie cells 29.03 um2, so a group takes 217.73 um2. The 28 gate inputs need four tie cells, because no tie cell may hold more than eight pins. The tie high cell gives every group both levels, so that a change can hold the spare input of a gate at either level with one short wire. The flop's clock is tied low, so the tree builder and the balance never see it, and its reset is held low too, so that it never shows an unknown output in simulation.

Placement
~~~~~~~~~

The spare stage (``flow/spares.tcl``) runs in ``make scan`` after the chains are stitched, and it writes ``build/scan/dongola.odb`` from the stitched ``build/scan/stitched.odb``. It finds the bands and the open east end from the macro rows and blockages, and places groups on 13 columns across the core, 155.85 um apart:

* Bands 1 and 3 have 128.8 and 58.8 um of cell rows, less than one step, so each gets one row of groups along its middle.
* Band 2 gets three rows of groups about 180 um apart.
* Beside the macro rows, only the open east end has room. The back-to-back rows M1 and M2 get two rows of groups, and rows S and N one.
* A group never touches a macro, a halo blockage or the keep-out square.
* A unit whose farthest register is more than 180 um from a group then gets one more group beside that register. The limit is 200 um, measured in x plus y from a register to the middle of a complete group, and the margin leaves room for the moves of later stages. Added groups take row numbers after those of the grid.

The spare cells are placed FIRM, so no later stage moves them, and detailed placement then makes room for them. The gates and tie cells are dont_touch. The flop is not, because the tree builder stops on a dont_touch flop (ODB-0370). The stage fails if the spares take more than 2.5% of the standard-cell area, if any input is left open, or if a unit has a register more than 200 um from a group. It prints the groups in each band, the area and its share, and each unit's largest distance to ``build/scan/spares.log``.

The scan stage leaves out every cell whose name starts with ``spare_``, so the chains and their 43 lockup latches are the same as without spares. The floorplan check, the scan shift simulation, the clock gating script and the spare map tell a used spare from an unused one by its connections (``scripts/spares.py``): a spare is unused while each input is open or on a net driven only by a tie cell and no output drives anything. They leave out the unused ones, print how many, and treat a used spare as any other cell, so a spare flop that a change connects must be in a chain and counts in the gated share. The clock gating script gives the gated share both without the unused spare flops, which is the figure that is judged, and with them, where they count as ungated. The spares' leakage is in the power figures.

.. list-table:: Spare groups in *Fourteenth full pass*, by the spare stage's rows
   :header-rows: 1

   * - band
     - groups
   * - 1
     - 13
   * - 2
     - 39
   * - 3
     - 11
   * - east end
     - 24
   * - all
     - 87, with 1,479 cells and 18,942 um2, 2.06% of the standard-cell area of the final database

Five of the groups were added beside registers that the grid left more than 180 um from a group (four in release 1.2, which had 86 groups). The farthest register of any unit is 170.4 um from a complete group on the final database (``u_channel_manager`` and ``u_decoder``; 179.5 um in release 1.2). ``make spare-map`` writes ``doc/spare_map.rst`` from the final database. It sorts the groups into bands by the band limits of ``make band-report``, so a group of the east end that lies level with band 2 or 3 counts there (13, 41, 12 and 21 groups). It lists every group with its band, its centre and whether it is still complete, the cells by kind with their area, and for every unit the largest distance from its registers to a complete group. A group is complete when all 17 of its cells are present and none is in use, and only complete groups count in the distances. You can point it at another database with ``SPARE_MAP_DB`` and write the map elsewhere with ``SPARE_MAP``.

Taking a spare in an ECO
~~~~~~~~~~~~~~~~~~~~~~~~

Pick complete groups near the logic that changes from ``doc/spare_map.rst``. To take a gate, you cut the tie wire to each input that the change needs and route the new net to that input, then route the gate's output to its loads. An input that the change does not need stays on its tie, or you move it to the other tie cell of the group where the function needs the other level. Clear dont_touch on every cell that you reconnect first, because the database refuses to change the pins of a dont_touch cell (ODB-0370).

A spare flop needs more than its data. Its clock must be connected to a clock net of the unit, its reset to the unit's reset, and its scan enable and scan data to ``scan_en`` and a place in a chain, or the flop stays out of the chains and its register is not tested. The flop then joins a tree that was balanced without it, so its clock arrival must be checked against the registers it talks to before the change is kept.

Metal-only change
-----------------

The stages below make ``READ_CLEARS`` (*Dongola interface*) in metal only, on the base layers of release 1.2. Release 1.3 carries it in ``rtl/`` and is laid out in full, because its other changes need cells that the spare groups do not hold. They are kept for a later change on a fixed base, outside ``make signoff`` and CI, and run at commit a5e33d0, on the release 1.2 database that ``make signoff`` rebuilds there. They add, move, resize or remove no cell, filler and decap included.

Source
~~~~~~

At a5e33d0, ``rtl/``, ``tb/`` and ``model/`` are release 1.2's, so the base layers rebuild from them. The change is ``eco/rtl.patch`` and ``eco/model.patch``. ``make eco-source`` copies the RTL and the model to ``build/eco_source`` and applies both patches there, with a ``design.json`` that names the copy, and ``make eco-synth`` synthesizes the copy with the flow's own script into ``build/eco_synth/dongola.v``, the reference netlist for equivalence. The test of the new bit is ``eco/tests/dongola_read_clears_tb.sv`` there (``tests/chip/`` in release 1.3), a bench of its own that drives only the chip's pins.

Patch
~~~~~

The patch is the list of connections in ``eco/read_clears.txt``, read from the release 1.2 netlist. Each drop counter's clear is one net, the output of a NOR2 of the inverted write strobe (``_26_``) and the inverted address decode, and it drives both the counter's clock gate enable and its data select. One new strobe, ``not (register_request and (register_write or READ_CLEARS))``, replaces ``_26_`` at the three NOR2 gates. Bit 2 of the read mux is 0 at the ``CONTROL`` address in release 1.2, so a mux that selects ``READ_CLEARS`` there is enough.

.. list-table:: Spares of the metal-only change, all from group ``spare_5_5`` beside the register unit's decode
   :header-rows: 1

   * - spare
     - function
     - inputs
   * - ``spare_5_5_flop0``
     - ``READ_CLEARS``
     - ``register_wdata[2]``, the ``CONTROL`` field's clock leaf and reset, scan enable ``net25976``, scan data from ``scan_lockup_1_389``
   * - ``spare_5_5_o21ai0``
     - counter clear strobe, active low
     - ``register_write``, ``READ_CLEARS``, ``register_request``
   * - ``spare_5_5_nor0``
     - ``CONTROL`` address decode
     - ``_72_`` (address bits 6:4 zero, inverted) and ``_136_`` (bits 3:0 at 0001, inverted)
   * - ``spare_5_5_mux0``
     - read data bit 2
     - the 1.2 read mux's bit 2, ``READ_CLEARS``, selected by the decode

The new flop joins chain 1 ahead of ``value[0]`` of the ``CONTROL`` field, inside the field's own tree, so no lockup latch is needed. Chain 1 then holds two flops more than chains 2 and 3, so ``channel_bin[284]`` moves from chain 1 to chain 2 ahead of ``channel_bin[174]``, both under the channel manager's root gate. The chains then hold 1,641, 1,641, 1,641 and 1,640 flops with the same 43 lockup latches.

Stages
~~~~~~

``make metal`` runs the change on ``build/final/dongola.odb`` into ``build/metal``:

* ``metal-patch`` (``flow/metal_patch.py``) checks that every listed spare is unused and every moved pin is on the net the list names, connects the list, and fails if a new load lands on a net with eight loads or more, or if a net that loses a pin has wiring above Metal4. It writes the fanout of every touched net to ``build/metal/patch/fanout.rpt``. The new and changed paths are then timed at both corners on placement estimates (``build/metal/timing_patch/new_paths.rpt``), and the floorplan check runs on the patched database.
* ``metal-route`` (``flow/metal_route.py``) routes only the changed nets, on Metal1 to Metal4. The router moves neighbours and clock trunks whatever their wire type, so every other net is held: in a session read from the patched DEF, each unchanged net becomes a special net with its own shapes, patches included. A net that only gains a pin keeps its old wire, and the router joins the new pin to the nearest old one. Its old shapes are held as another special net, since the router takes no account of a routed net's own special wiring, even for other nets. Only the shapes that touch that old pin stay the net's own, so that the router reaches the pin as before. A net that loses a pin is routed again in full.
* ``metal-splice`` (``flow/metal_splice.py``) writes the router's wiring into the patched database. A branch follows the net's old wire, in an order where each path starts on a point that the wire already holds, and the router's access via is dropped where the old wire has one on the same spot. A doubled via makes a loop, and extraction then leaves the branch behind it off the net.
* ``metal-finish`` streams, seals and fills the database with the base flow's ``flow/finish.tcl``. Fill is laid tile by tile from the shapes near each tile, so only tiles that the new wiring reaches can change, and only on the metals that it uses.
* ``metal-timing`` extracts the spliced database, times every touched net at both corners (``build/metal/timing/new_paths.rpt``) and holds the 0.1 ns setup margin with ``flow/final_timing.tcl``.

``repair_antennas`` is not run, because its diodes would be base-layer cells. At a5e33d0, ``make signoff`` rebuilds the base layers, stops unless every stage file equals ``runs/stage_checksums.csv``, runs ``make metal`` and signs off ``signoff/dongola_eco.toml``, whose ``[frozen]`` section holds the base layers, ports, pins, pin order, outline, clock tree (with the new flop as its one exception) and every layer above Metal4 to the rebuilt release 1.2 database. ``make changed-masks`` lists the masks that differ between two GDS files, and fails when one outside Metal1 to Metal4 and Via1 to Via3 does.
