Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and who worked concrete cases through it. Each row gives the failing case, its severity, the change that answers it and the test or run that covers it. Rows 1 to 16 are the findings of the first review. Rows 17 to 22 come from a second reading of the plan and the requirements, and were settled in the specification before the RTL was written. Row 23 was found when the first lanes were synthesized, and changes the detector's structure. Rows 24 to 27 are the review of the clock tree plan of release 1.1 (*Dongola implementation*, section *Clock structure*) before it was taken up, and rows 28 to 39 come from a second reviewer who worked concrete cases through that plan on a clock tree stage database before its first full run. Rows 40 to 44 are the review of the spare cell and margin plan of release 1.2, read against the flow of release 1.1 and its run records before any design work. Rows 45 to 51 are the review of the metal-only change of release 1.3, read against the release 1.2 RTL of the register unit, its scan, spare and floorplan scripts and its run records before any design work.

Bench runs are named as in ``design.json``, and flow and sign-off runs by the title of their run record. Where no run has yet shown a case answered, the row says so and gives the reason.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - The tracker's write-back in update cycle 7 falls on the next update's first read, so the single-port state memory is booked twice in every update.
     - serious
     - Fixed slot table: reads in update cycles 0 and 2, writes in 5 and 7 (slots 0, 2, 5 and 1 modulo 6); slots 3 and 4 serve register reads.
     - Assertion in the tracker's memory port, active in every run; bench run ``workload`` with 32 channels.
   * - 2
     - A preamble that spans several dwells passes the threshold at every dump, and its sidelobes peak too, so one burst takes many channels.
     - serious
     - Candidates are compared with the bins of busy channels and dropped within K bins. With no channel free the candidate is dropped and counted.
     - Bench run ``workload``: a preamble of several dwells gives one channel and one message, and a 33rd burst is dropped and counted.
   * - 3
     - With the phase taken modulo 1,024, a fifth lane only repeats lane 0, and a fifteenth macro has no place.
     - serious
     - The bin grid follows the lane count L: 256 L bins at 384 kHz / 256 L, phase modulo 256 L. The floorplan keeps a place for a fifth bank.
     - *First synthesis and the lane count*, with the cell count and the chosen L; bench run ``workload`` has bursts in bins of every lane. The floorplan stage stops if the fifth bank's place in row M2 does not fit (*Dongola implementation*, section *Macro rows*).
   * - 4
     - BIST_EN can switch next to a lane or tracker access, which the macros forbid, and a BIST started in idle finds the memory clocks stopped.
     - serious
     - BIST is a request: the frame ends, the tracker and decoder drain, the memory gates are forced open, and MEN and BIST_MEN stay low for two cycles on each side of every BIST_EN edge. The datapath is reset afterwards.
     - Wrapper assertions of the BIST_EN rule in every run; bench run ``bist`` (mid-traffic and from idle); BIST on the final netlist in *Ninth full pass*, whose sign-off passes its gate-level simulation, bench run ``bist`` on the final netlist among the 16 items.
   * - 5
     - With balanced clocks about 1,900 macro inputs miss the macros' 0.85 to 0.99 ns input hold at the slow corner.
     - serious
     - The macro clock pins are a branch of their own, 0.7 ns ahead of the registers that feed them.
     - *Scan chains and clock tree*: the memory clocks lead their feeders by 0.69 to 0.97 ns at the slow corner, and hold meets at both corners after the tree with 584 hold buffers (``msg_clk_div`` aside). *Sixth full pass*: 186 hold buffers in the first repair on extracted wires, 280 and 1,032 in the second, none in the last. *Ninth full pass*: hold met on the routed chip in every mode and corner (worst +0.047 ns). *Tenth full pass*: ``make band-report`` on the final database counts 114 of the 2,153 hold buffers driving 117 memory input pins directly, 55 of them on the tracker's state memory.
   * - 6
     - Equal logic bands leave the middle band about 80% dense while the outer bands sit near 35% and 22%.
     - serious
     - Bands are sized from the synthesized area of their units. The channel manager and BIST controller were to sit in the open east end of row M1, but global placement did not converge in a region there (*Flow bring-up*), so they are placed freely.
     - *First placement* gives the band heights from the synthesized areas and the placement picture, and the floorplan check passes in CI and on the final database of *Ninth full pass*. *Tenth full pass*: ``make band-report`` puts the three bands at 30.6%, 41.3% and 40.6% of their free area after placement and at 38.7%, 49.2% and 56.4% on the final database, with 22.9% of the logic placed outside them, so the middle band is relieved. Equal bands were never built, so the 80% of the case was not measured.
   * - 7
     - Products at the sample's scale fill a 16-bit bank word at -36 dBFS over a 1,024-sample dwell, so a strong peak ties with its neighbours.
     - moderate
     - Products are shifted right by log2(N) - 4 bits, and ties go to the lower bin.
     - Bench run ``workload``: a strong burst at a half-bin offset and bursts over a 30 dB range.
   * - 8
     - The channel manager writes a new channel's state while that channel's update is in flight, and the write-back restores the old state.
     - moderate
     - A new channel's state is written after the frame's last tracker update, and the channel becomes active in the next frame.
     - Every assignment in the bench runs; the memory-port assertion of row 1.
   * - 9
     - A released channel is reused before its last chunks leave, so a new header can pass the old trailer, and the decoder starts from old metrics.
     - moderate
     - A channel is free only once its trailer is in the FIFO, and a channel's first pair starts from fresh metrics.
     - Bench run ``review``: back-to-back bursts on one channel, chunk order and data checked. Bench run ``reuse``: all 32 channels carry two bursts each, and every second trailer, header and state word is checked.
   * - 10
     - The buffer's clock gate opens one edge after the sample write that needs it, so the lanes read a sample 2,048 frames old after idle.
     - moderate
     - The frame path's gates open from the last synchronizer stage, and frame cycle 0 follows one cycle later.
     - Bench run ``idle``, ending with a strobe straight after idle.
   * - 11
     - A registered ``msg_ready`` lets the port move on while the receiver refuses a byte, so a byte is lost and the next is sent twice.
     - moderate
     - A byte moves on a ``msg_clk`` edge where ``msg_valid`` and ``msg_ready`` are both high, with ``msg_ready`` used as it arrives.
     - Bench run ``review``: one-cycle ``msg_ready`` drop in mid-chunk.
   * - 12
     - Without turnaround bits a read returns the previous word, a reset synchronizer on ``spi_sclk`` releases only within the next frame, and a write sent during reset is carried out after it.
     - moderate
     - Reads have 8 dummy bits, and a frame that starts during reset is discarded.
     - Bench runs ``review`` (back-to-back reads) and ``resets`` (frame during reset, first access after each reset).
   * - 13
     - Two strobes on consecutive ``samp_clk`` cycles change the held word during its read and start a second frame three cycles after the first.
     - moderate
     - Strobes are at least 64 ``samp_clk`` cycles apart, a new sample is taken only after the core's acknowledge, and a strobe during a running frame is dropped and counted.
     - Bench run ``review``: a double strobe and 305 and 307-cycle spacing.
   * - 14
     - A time tag names a sample up to 2,047 frames back, and across a ``pps`` edge its index underflows.
     - moderate
     - The time is latched at every dwell start, and the header carries the dwell's own time.
     - Bench run ``workload``: a dwell that spans a ``pps`` edge.
   * - 15
     - In ``shift`` and ``capture`` the sample and SPI clocks do not reach their registers, so the ports are unconstrained or timed on the wrong edges.
     - moderate
     - Port budgets hold in ``func`` and ``bist``. In the test modes the ports are constrained against the tester's clock, with a written reason.
     - ``signoff run --early`` in every mode in CI.
   * - 16
     - Rows S and N lie on the core edges, so most south and north pads face macros, and the only low-metal way in from the north is the gap beside the keep-out.
     - minor
     - The ``clk`` pad stands opposite that gap, and the sample wires cross row S on Metal5.
     - *First placement* (the floorplan stage's figures and the placement picture) and the routed picture of *Ninth full pass*. The floorplan check, in CI and on the final database of *Ninth full pass*, requires the ``clk`` pad between row N and the keep-out. The memories block Metal1 to Metal4 and signals route on Metal2 to Metal5, so a wire can cross row S only on Metal5, and routing, DRC and LVS pass in *Ninth full pass*.
   * - 17
     - A channel starts at its dwell's first sample, wherever the burst begins, so symbol pairs were counted from an arbitrary symbol, and a Costas loop locked 180 degrees out gave a complemented message.
     - serious
     - Each burst carries a 16-symbol sync word. The decoder searches each channel's symbols for the word and its complement, which fixes the pairing and the polarity before the first pair reaches the trellis.
     - Bench run ``review``: bursts whose start differs by one symbol and whose carrier phase differs by 180 degrees both decode.
   * - 18
     - Bins are four times finer than a dwell's resolution, so a strong burst's sidelobe six bins away passes the threshold, is found first, and takes the channel while the real peak is dropped as its duplicate.
     - serious
     - All candidates of a dump are collected first. Of candidates within K bins only the strongest is kept, and channels that are assigned but not yet active count in the duplicate test.
     - Model check ``tests/model/review_cases.py``: a strong burst in the last quarter of a dwell, three of whose sidelobes pass the threshold, takes exactly one channel at its own bin, and a model without the ranking fails the check. Bench run ``workload``: strong bursts, each with one channel. Channel manager unit bench: a channel that has ended but whose trailer waits blocks a burst three bins away until it is released, which fails on a duplicate test that takes active channels only.
   * - 19
     - The channel manager frees a channel only when its trailer is queued, and a full FIFO dropped the trailer, so the channel stayed busy until reset.
     - serious
     - Trailers are never dropped. Each channel has a pending-trailer flag, and the trailer is queued as soon as the FIFO has room.
     - Bench run ``review``: FIFO full with ``msg_ready`` held low, after which every trailer comes out and the channels are reused.
   * - 20
     - Truncating each product before the sum biases every bin by half a step per sample, hides a weak burst at one carrier phase and finds it at the opposite one.
     - moderate
     - A uniform pseudo-random value of s bits is added before the shift by s, so the mean is exact and the bank word stays 16 bits.
     - Model check ``tests/model/review_cases.py``: a burst of amplitude 59 at opposite carrier phases reads 997 and 1,011, and empty bins carry no bias; without the dither it reads 0 and 1,536. The detector unit bench holds the RTL to the model bit for bit. Bench run ``bist`` decodes a burst of amplitude 60.
   * - 21
     - Nothing ended a burst, and the last decoded bits waited for tracebacks that never came.
     - serious
     - A message has ``MESSAGE_WORDS`` words and a zero tail. After the last pair the decoder runs a final traceback from state 0, sends the last word and then the end event, which queues the trailer.
     - Every decoded message in the bench runs is checked to its last word.
   * - 22
     - Raising ``spi_cs_n`` reset the SPI toggle flag, so the core saw a second change and repeated the last write.
     - moderate
     - ``spi_cs_n`` resets only the bit counter and the shift register. The crossing flags and held words are reset by the chip reset alone.
     - SPI unit bench ``tests/unit/spi_tb.sv``, which fails on a design whose crossing flags are reset by ``spi_cs_n``; bench run ``resets``: frames cut by ``spi_cs_n`` change nothing, and the next frame is carried out once.
   * - 23
     - Lane l's phase is lane 0's phase plus ((l n) mod 4) x 256, so its product is lane 0's product turned by an exact quarter turn. Every lane still had its own phase accumulator, phasor lookup and four 12 x 10 multipliers, about 11,000 cells that serve no function (detector 17,600 cells against 11,200 planned).
     - moderate
     - One shared mixer (``u_detector.u_mixer``) forms each bin's four products once. Each lane swaps them for its rotation, registers them at its input, and applies the signs together with its dither. Frame cycles and ports are unchanged.
     - Detector unit bench, bit-exact with the model over all 1,024 bins in 8 dumps; broken copies of the sign, carry and swap each fail it. Detector synthesis: 17,573 to 7,742 mapped cells.
   * - 24
     - The memories lose their clock lead. The sample buffer banks sit behind the root gate and a bank gate while their address and select registers are on the root gate's branch or ungated, and the channel state and the bin banks sit at the same gate depth as their feeders. In 1.0 the lead came from delaying every register to 4.9 ns. Without that, a bank's clock arrives about 0.26 ns after its feeders, and address hold misses by about 0.6 ns at the slow corner.
     - serious
     - The plan derives each memory's lead and where it comes from: the memories take their gate's output directly while their feeders sit behind the balance, and any feeder less than 0.75 ns after its memory's clock is delayed at its own clock pin. Those cells count with the balance cells and in the latency figure, and the lead is held against the earliest feeder, not the mean.
     - ``make clock-tree``: each memory port's lead against its earliest feeder at both corners; ``make band-report``: hold buffers on memory inputs against 1.0's 114; sign-off's hold check in every mode (*Eleventh full pass*; *Twelfth full pass*, which signed off).
   * - 25
     - The tree builder's own latency balancing would rebuild the 1.0 tree. It balances the memories' clock nets with the registers and puts its delay buffers as high in the tree as it can, so the memories' lead falls to about zero and the delay sits above the gates again.
     - serious
     - The flow does not ask for it. In this version of the tree builder ``-balance_levels`` is reported obsolete, and the builder's latency balancer reports that it inserted no delay buffer (CTS-0036 in the clock tree stage's log). Its cells would be counted with the balance cells under their own name (``delaybuf_*``).
     - Clock path tables at the clock tree stage and the clock tree cell counts by source (*Eleventh full pass*; *Twelfth full pass*, which signed off).
   * - 26
     - The extraction probe was misquoted. With the fast-corner SPEF corrected, the repairs add about the same number of hold buffers (1,489 against 1,533), and register setup on the 1.0 tree falls to +0.104 ns.
     - minor
     - The baseline for setup margin is the probe's +0.104 ns, which the new tree has to improve on, and the flow's fast-corner SPEF is now written at 0.88 of nominal.
     - ``make final-timing`` and sign-off's slack check (*Eleventh full pass*; *Twelfth full pass*, which signed off).
   * - 27
     - Two bases for insertion delay. The clock tree report applied the 1.05 late derate and read 5.20 ns on average for the 1.0 registers, where sign-off reads 4.934 ns, so a target judged on the report is off by about 5%. The register quoted as ungated at 2.0 ns sits under one gate.
     - minor
     - The target is sign-off's mean register arrival, and ``make clock-tree`` prints that figure on the same basis (4.934 ns on the 1.0 final database, equal to sign-off's). The attribution is corrected in *Dongola implementation*.
     - The clean run's sign-off figure and ``make clock-tree`` (*Eleventh full pass*; *Twelfth full pass*, which signed off).
   * - 28
     - The database that the review worked on was not built by the scripts of the plan: its tree builder had used drive-16 buffers throughout (1,857 of them), where the plan makes only the ``clk`` trunk drive-16, so its mean arrival (3.058 ns) and any power figure belong to another tree.
     - serious
     - The plan's figures are taken again from a clock tree stage database built by the committed scripts (3.022 ns, 36 drive-16 trunk buffers), and the clean run's own figures replace them.
     - *Eleventh full pass* and *Twelfth full pass*: the clock tree stage's reports and ``make clock-tree`` on the final database, with cells counted by kind.
   * - 29
     - The memory leads were held at the slow corner only, and the fast corner binds. Leads against the earliest feeder were 0.734 / 0.213 ns (slow / fast) at lane 0's bin bank, 0.695 / 0.251 ns at sample bank 0, while the memories' fast-corner input hold is 0.32 to 0.40 ns plus 0.05 ns. Fast-corner input hold was met only by hold buffers (61 memory pins at the clock tree stage).
     - serious
     - The lead step holds 0.75 ns at the slow corner and 0.35 ns at the fast one, and makes up a fast-corner shortfall with 1/0.4 times as much slow-corner delay. On the same scan database the smallest leads became 0.754 and 0.330 ns.
     - ``make clock-tree``: lead table at both corners on the final database; ``make band-report``: hold buffers on memory inputs; sign-off's hold check at the fast corner (*Eleventh full pass*; *Twelfth full pass*, which signed off).
   * - 30
     - The message divider is not left out of the balance as *Dongola implementation* said. Its register sits on the ungated registers' tree behind their balance chain, and the ``msg_clk_div`` registers land about 1.6 ns after the mean ``clk`` register at the slow corner in a one-corner session, where the flow's two-corner session reads 0.9 ns less. The ``clk`` to ``msg_clk_div`` hold reads -1.31 ns (slow) and -0.71 ns (fast) at the clock tree stage.
     - serious
     - The document now says what the flow does. The skew is about 1 ns less than in 1.0 (-2.29 and -1.21 ns at the same stage), where the fixed delay cells of the message crossing and sign-off's one-corner timing closed it, so the structure is kept.
     - Sign-off's hold check in ``func`` and ``bist`` at each corner (*Eleventh full pass*; *Twelfth full pass*, which signed off).
   * - 31
     - The balance cells were over budget: 1,146 on the review's database, 908 of them ``sg13g2_buf_2``, because a delay under about 0.3 ns was built from buffers alone and chains were stacked at one point in each round.
     - moderate
     - Chains are built from the longest delay cell down at the kit's delays (0.58, 0.31, 0.23 and 0.10 ns), and inner branches of a register tree are not trimmed. The scripts of the plan give 616 balance cells and 99 memory lead cells on the same scan database.
     - ``make clock-tree``: delay cells by source (*Eleventh full pass*; *Twelfth full pass*, which signed off).
   * - 32
     - The clock pins of lane 0's bin bank had 0.53 to 0.57 ns of slew against the memory's 0.38 ns limit, behind a drive-8 buffer 400 um away on a six-pin net. A repeater added later would move the memory's clock after its lead was set.
     - moderate
     - Every memory whose clock pins lie more than 60 um from their driver gets a drive-8 buffer beside it before the balance (13 of 14). The clock tree stage then reports no memory pin over its limit.
     - The clock tree stage's electrical report and sign-off's ``electrical`` check (*Eleventh full pass*; *Twelfth full pass*, which signed off).
   * - 33
     - Message output hold at the fast corner reads -0.29 ns at ``msg_data[2]`` at the clock tree stage, against -0.23 ns in 1.0, and the one delay cell in front of each message output pad was sized on 1.0.
     - moderate
     - None at the clock tree stage. The hold of the message outputs rests on the fixed delay cells and on sign-off, as in 1.0.
     - Sign-off's output hold in ``func`` at the fast corner (*Eleventh full pass*; *Twelfth full pass*, which signed off).
   * - 34
     - The test clock mux step at the clock tree stage takes the latest register behind each mux, so ``u_msg_clock_mux``'s nine port registers stay 0.53 to 0.66 ns below the mean arrival in ``capture``, over the 0.5 ns port skew limit.
     - moderate
     - None at the clock tree stage. The first and second repairs place the middle of each mux's port registers at the mean arrival on the routed wires, as they did in 1.0 from -1.41 ns at the same stage.
     - Sign-off's ``clocks`` check in ``capture`` (*Eleventh full pass*; *Twelfth full pass*, which signed off).
   * - 35
     - The balance leaves the latest 5% of registers up to 0.49 ns after the mean, and a scan chain's end flop among them would keep only about 10 ps of the 0.5 ns port skew allowed in ``shift`` and ``capture``.
     - minor
     - None. The latest port register in ``shift`` and ``capture`` was 0.16 ns after the mean at the clock tree stage.
     - Sign-off's ``clocks`` check in every mode (*Eleventh full pass*; *Twelfth full pass*, which signed off).
   * - 36
     - *Dongola implementation* said that every root gate's enable comes straight from a flop. The interrupt status gate's enable passes eleven cells from ``u_message.kind[1]``.
     - minor
     - The document is corrected. That gate kept 1.34 ns of gating setup on the review's database.
     - Sign-off's gating slack (*Eleventh full pass*; *Twelfth full pass*, which signed off).
   * - 37
     - The clock power target is not shown by the flow's own estimate. With default activity, which does not model the gates, the clock group read 10.4 mW against 13.3 mW for 1.0 at the same stage, 22% less, where the target needs about 32% less.
     - moderate
     - None in the flow. Sign-off's power check with the workload's activity decides it.
     - Sign-off's ``power`` check and ``clock_power_mw`` (*Eleventh full pass*; *Twelfth full pass*, which signed off).
   * - 38
     - The lead step dropped feeders when a later memory on the same clock net needed more delay, because it reset the net's pin list.
     - minor
     - The step keeps every pin and the largest shortfall for each net.
     - The lead table of ``make clock-tree`` (*Eleventh full pass*; *Twelfth full pass*, which signed off).
   * - 39
     - Later stages climb any ``clock_delay_*`` chain, so a late port register that feeds a memory would have lost its lead chain, and the last repair's sample register and product clock moves were fixed on 1.0's timing.
     - moderate
     - Lead chains are named ``memory_lead_*``, which the test clock and lockup walks do not climb, and the last repair's two moves are gone. Their cause is answered at the clock tree stage instead (the sample register stays early).
     - The first and last repairs' logs and the lead table after the last repair (*Eleventh full pass*; *Twelfth full pass*, which signed off).
   * - 40
     - Spares inserted after global placement reach the scan stage, which stitches every ``sg13g2_sdf*`` cell: each spare flop would get ``scan_en``, a clock tree of its own behind lockup latches, and a clock held low, so the shift simulation finds no chain length. Kept out of the chains, they fail the floorplan check and the shift simulation instead, which count every ``sg13g2_sdf*`` cell.
     - serious
     - Spares go in at the end of the scan stage, after stitching and before the tree. The scan stage, the floorplan check, the shift simulation and the clock gating script leave out ``spare_*`` and print how many they left out.
     - The scan stage's log (``skipped 0 spare cells``, chains of 1,641, 1,641, 1,640 and 1,640 flops, 43 lockup latches) and ``make own-checks`` on the final database, where the floorplan check, the shift simulation and the clock gating script each left out 1,462 spare cells and passed (*Thirteenth full pass*).
   * - 41
     - A 150 um grid misses bands 1 and 3, whose cell rows are 128.8 and 58.8 um high. A change in the traceback or the timebase would then reach spares about 470 um away across a memory row that blocks Metal1 to Metal4.
     - serious
     - One row of groups along the middle of bands 1 and 3, a grid in band 2 and the open east end, and a group beside any unit's register left more than 180 um from one. The stage prints the groups in each band.
     - The spare stage's log and ``make spare-map`` on the final database: every band holds groups (13, 39, 11 and 23 by the stage's rows), and the farthest register of any unit is 179.5 um from a complete group (*Thirteenth full pass*).
   * - 42
     - The first repair's repeater threshold, 0.16 ns at the slow corner, was said to stand for 150 ps at typical, so every leaf under 300 um could sit just under the limit, and 148.5 ps would be the rule's ordinary outcome. Fixed spare groups can also push tree buffers and dummy loads further away.
     - serious
     - Measured on a rebuild of release 1.1, the threshold stands for about 117 ps (ratio 0.73), and the 148.5 ps leaf was at 0.075 ns when the first repair judged it: that repair's own routing then detoured its wire from 0.056 to 0.181 pF. The second repair repeats, by slew alone, every clock net with a sink over 0.19 ns (140 ps at typical), in groups that span at most 100 um.
     - Sign-off's clock slew at typical, 117.3 ps with no clock pin over 130 ps; mean ``clk`` arrival 3.281 ns and clock power 7.58 mW (*Thirteenth full pass*). The second repair found no net over 0.19 ns in that run, so its new step did not act there.
   * - 43
     - A lead restored in the first repair is taken back by the second, which makes every ``memory_lead_*`` chain's last drive-2 buffer a drive-4, and by routing after it. Aimed at 0.2 ns fast, sample bank 3 needs about 0.45 ns of slow-corner delay on feeders such as ``frame_busy``, whose paths across the chip then lose that much setup.
     - serious
     - The first repair sets 0.75 and 0.35 ns again on its extracted wires, holding each chain to its feeders' setup slack less 0.3 ns, and reports every delayed feeder's setup. Lead chains are built with their final drive, and the second repair leaves them alone.
     - Not met. ``make clock-tree`` on the final database gives +0.255 ns slow and -0.010 ns fast at sample bank 3, because the first repair judged the leads before its own repeater's wire onto the sample buffer's root gate was extracted; the first repair's report of delayed feeders gives +1.304 ns of setup at worst, and sign-off's register setup is +0.1505 ns (*Thirteenth full pass*, section *Margins*; ``signoff/pending``).
   * - 44
     - Spares made fixed with dont_touch on every cell would stop the tree builder on the spare flops (ODB-0370).
     - moderate
     - Spares are placed FIRM. The gates and tie cells are dont_touch, and the flop is not.
     - The clock tree stage completes, and ``make spare-map`` finds all 86 groups complete on the final database, 1,462 cells as inserted (*Thirteenth full pass*).
   * - 45
     - The routing round cannot hold the other nets or the upper masks. An incremental route with each touched net's wire destroyed moves neighbouring nets and clock trunks whatever their wire type, a touched net with Metal5 wiring would lose it, and moved clock wires shift hold, which is only +0.075 ns at the fast corner.
     - serious
     - Only the 21 touched nets are routed, on Metal1 to Metal4. Every other net is held as special wiring in a scratch session read from the DEF, and the new wiring is spliced into the patched database. A net that only gains a pin keeps its old wire and gets a branch from its nearest old pin, and the other 13 are routed again in full. The patch stage refuses a touched net with wiring above Metal4, and none of the 21 has any. The round was tried on the rebuilt 1.2 database before the first full run.
     - *Metal-only trial round*: the layer XOR changes Metal1 to Metal4 and Via1 to Via3 only, sign-off's ``frozen`` holds Via4 to TopMetal2 unchanged, and hold at the fast corner stays +0.0747 ns. The metal-only change is not released, because release 1.3 is laid out in full (*Release 1.3*), so it has no clean run.
   * - 46
     - The scan join must follow the clock tree. The ``CONTROL`` field's flops form a tree of their own between lockup latches, and joined beside them the new flop gives its chain 1,642 flops against 1,640.
     - serious
     - The new flop joins chain 1 ahead of the field's ``value[0]``, in the field's tree. ``channel_bin[284]`` moves in metal from chain 1 to chain 2 inside the channel manager's root gate tree. The floorplan check runs on the patched database before routing.
     - The floorplan check on the patched database: chains of 1,641, 1,641, 1,641 and 1,640 flops with 43 lockup latches (*Metal-only trial round*). The metal-only change is not released, because release 1.3 is laid out in full (*Release 1.3*), so it has no clean run.
   * - 47
     - A read clear of ``FRAME_HWM`` would lose a frame that ends in the read's cycle, because its clear is a registered pulse that reaches the sample buffer a cycle late.
     - serious
     - ``READ_CLEARS`` applies to the three drop counters only, and ``FRAME_HWM`` keeps its write clear, with the reason in *Dongola interface*.
     - Both runs of ``dongola_read_clears_tb`` read ``FRAME_HWM`` with the bit set and find it kept, on the patched RTL (CI, *Metal-only trial round*). Sign-off's gate simulation runs only the chip testbench, so the test did not run on the trial round's netlist.
   * - 48
     - New loads can land on nets at the kit's fanout limit of 8 (scan enable and reset leaves).
     - serious
     - Each new load goes on a net with fewer than eight loads in the 1.2 database, and the patch stage fails otherwise. It reports every touched net's loads before and after.
     - The patch stage's fanout report: at most 7 loads on any touched net after the change (``reset_tree_1_37``), none of them had 8 before; sign-off's ``electrical`` (*Metal-only trial round*).
   * - 49
     - The plan had no antenna step, and ``repair_antennas`` would add diodes, which are base-layer cells.
     - serious
     - ``repair_antennas`` is not run. The router's new nets run 1 to about 150 um, on Metal2 to Metal4, to drive-1 gate inputs. The rule of a short last hop on the net's highest layer was not built into the route stage; the stricter deck on the trial GDS decided instead.
     - Sign-off's ``antenna`` and the stricter antenna deck of sign-off's notes on closing, on the trial GDS: only release 1.2's one net, at 200.9 (*Metal-only trial round*). The metal-only change is not released, because release 1.3 is laid out in full (*Release 1.3*), so it has no clean run.
   * - 50
     - Each counter's clear drives both its clock gate enable and its data select; if synthesis split them, patching one side would break the counter. The new enable paths end at clock gates, which must settle before the early clock edge.
     - moderate
     - In the 1.2 netlist each clear is one NOR2 output (``_16_``, ``_17_``, ``_18_``) driving the gate enable and all data selects, so one new strobe into the three NOR2 gates covers both sides with four spare cells. Every touched net is timed at both corners before routing and on the routed database.
     - The patch stage's path table, worst setup +2.476 ns and hold +0.148 ns over the touched nets on the routed database; ``equiv`` of the final netlist against the patched RTL's netlist, 6 of 6 (*Metal-only trial round*).
   * - 51
     - The checks dropped spares by name, so a used spare flop would fail "every scan flop once" and the shift count, and using neighbouring groups could leave registers more than 200 um from a complete group.
     - moderate
     - The floorplan, shift and gating checks and the spare map tell used from unused spares by their connections. The change takes one group, ``spare_5_5``, chosen with the spare map's distance table.
     - The floorplan check on the patched database, with 4 spare cells in use, and ``scripts/spare_map.py`` on the final database of the trial's second round, which uses the same cells in the same places: 85 complete groups, farthest register 179.5 um from a complete group (``u_message``), ``u_registers`` 166.6 um (*Metal-only trial round*). The metal-only change is not released, because release 1.3 is laid out in full (*Release 1.3*), so it has no clean run.
