Fifth full pass
===============

The flow ran in a fresh clone of commit ef00c58, on 8 threads, from the first repair stage to GDS. Synthesis, floorplan, power grid, placement, scan, clock tree, global and detailed routing were taken from the fourth pass's clone: of their inputs only ``flow/incremental.tcl`` had changed since, by procedures that only the repair stages call, so their outputs were copied and their dates set in stage order. ``signoff run signoff/dongola.toml --record`` and then ``make -k own-checks`` ran on the result with the same files. The clone lay outside ``/work``, so the lock check had nothing to compare there.

Changes since the fourth full pass
----------------------------------

- Repair stages (8bf28ee, e321f26, bfaf8fd): the second repair keeps the design repair off nets that only their antenna diodes take past fanout 8, routes any net that the incremental router left without a wire over guides of its own and stops if one stays open, and adds a fifth delay cell in front of each message output register; the test clock balance gives no delay of its own to an output register that an input reaches through buffers; the clock repeaters repeat every sink of a net that reaches over 150 um; lockup latch outputs that span over 150 um get a drive-4 buffer.

Flow
----

.. list-table:: Stage figures, slow corner, flow's own timing (two corners in one session)
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS
     - other figures
   * - synthesis to detailed route
     -
     -
     - taken from the fourth pass
   * - repair on extracted wires
     - -2.085 ns before
     - -0.419 ns before
     - 87 buffers made drive-8; reset trees rebuilt (1,003 buffers by 1,171 in five levels, 68 by 73 in three); port registers 4.53 to 5.22 ns in the flow's view after the test clock balance, which still gave ``msg_valid``'s register 0.57 ns of its own; 618 clock repeaters on 263 nets; 18 lockup latch outputs buffered; 54 buffers in 142 nets; 186 hold buffers; 13,291 nets routed again, 0 router violations, 112 antenna diodes
   * - second repair
     - -0.624 ns before
     - -0.612 ns before
     - 18 buffers made drive-8; port registers 4.70 to 5.79 ns after the second balance; 314 delay chain ends made drive-4; 8 buffers in 95 nets; 316 hold buffers; 1,590 nets routed again, no open net, 0 router and 0 antenna violations; 2,427,312 um2, 59% utilization
   * - finish
     -
     -
     - seal ring, fill in 1,011 s; every density figure of the flow's own count within its limits, with the warning that Metal2 windows come within 1.5 points of theirs

The flow took 1 h 13 min from the first repair to GDS (39, 17 and 18 min), and sign-off 1 h 54 min, ending with DRC, while other runs shared the machine.

Sign-off
--------

.. list-table:: ``signoff run`` on the run at ef00c58 (SIGNOFF FAIL, 22 checks passed)
   :header-rows: 1

   * - result
     - checks
   * - pass
     - design, size, placement, structure, bench (116 s), antenna, equiv (6 of 6), crossings (14 of 14), corners (18 of 18), coverage (99.3% lines, 98.9% branches), exceptions, constrained (33 of 33), sdc (40 of 40), grid (11 of 11), gatesim (16 of 16, BIST on all 14 macros), macros (19 of 19), power, mutants (86.7%, control 95.0%), IR drop, rtl (6 of 6), DRC (3 of 3), goals
   * - fail only on their pending rows
     - parasitics (3 of 4), routing (5 of 6) and LVS (26 of 27): every item of the three passes, and each fails on ``nothing fails under the pending row``, since the rows still named the fourth pass's open clock net
   * - open under their pending rows
     - slack (69 of 78 items), clocks (30 of 32), electrical (21 of 37)

Sign-off counted 38,310 cells in the synthesized netlist, 57,610 placed cells, 3,999,161 um of wire and 0 router violations, 0 open nets, and 36.82 mW at full load (3.68 mW of it in the pads).

.. list-table:: Worst slack by mode at the slow corner, with the fast corner's hold
   :header-rows: 1

   * - mode
     - setup
     - hold
     - output setup
     - recovery
   * - ``func``, ``bist``
     - -0.529 ns (17 endpoints, the sample buffer into detector lane 3)
     - +0.045 ns slow, -0.022 ns fast (``u_sample_buffer.frame_wptr``, 2 endpoints)
     - met
     - met (+1.97 ns)
   * - ``shift``
     - met
     - +0.045 ns slow, -0.022 ns fast
     - met
     - met
   * - ``capture``
     - -0.529 ns (19 endpoints)
     - -0.357 ns slow (``msg_ready`` into ``msg_valid``'s register), -0.022 ns fast
     - -1.246 ns (12 of 16 outputs, ``scan_out[0]``)
     - met

Against the fourth pass: no open net, so parasitics, routing and LVS pass item by item; recovery meets in every mode (from -5.66 ns on 3,031 pins); no clock pin over 150 ps at typical (from 5); setup in ``shift`` and ``capture`` no longer fails from ``rst_n`` into the reset tree, and the capture setup behind ``scan_lockup_0_212`` meets; slew misses at the slow corner fell from 65 to 21 pins and capacitance misses from 11 to 4, none of them on the reset tree. Setup in ``func`` went from -0.18 ns to -0.53 ns.

Remaining misses
----------------

Setup in ``func``, ``bist`` and ``capture`` (-0.53 ns, 17 endpoints), the same paths as in the fourth pass's second trial. On that trial's database a session read the worst one: ``u_detector.u_mixer``'s drive-1 XOR that feeds all four lanes drives 158 fF at 2.03 ns of slew, which the resizer's setup repair could not buffer (RSZ-0075, makeBufferedNet failed), and its slew stays within the cells' 2.51 ns limit, so the design repair leaves it too. This run's own database was not read for it.

Hold at the fast corner (-0.022 ns, 2 endpoints): ``u_sample_buffer.frame_wptr[7]`` into ``frame_wptr[9]``, with 0.78 ns of clock skew between the two registers; the stage's last step is a setup repair.

Capture: the outputs miss the strobe 3 ns after the next edge by up to 1.25 ns, for which no strobe time fits every corner (see the fourth pass); ``msg_ready`` misses hold by 0.36 ns into ``msg_valid``'s register, since the test clock balance still gave that register 0.57 ns of clock delay of its own: ``msg_ready`` reaches it through the message unit's logic, which the trace of e321f26 did not follow.

Port skew in ``capture``: 0.87 ns against 0.5 ns at the slow corner (12 of 46 port registers) and 0.62 ns at typical, ``u_sample_if.held_word[1]`` at 5.82 ns against a mean of 4.95 ns.

Electrical: 21 memory address and BIST address pins over the memories' 0.6 ns slew limit at the slow corner (worst 1.05 ns, ``u_lane0.u_bins`` ``A_ADDR[3]``), 4 at the fast corner (worst 0.52 ns against 0.38 ns), and 4 memory data outputs over their 64 fF (worst 72 fF, ``u_survivor3`` ``A_DOUT[31]``). On the database of the fourth pass's second trial, with the same worst pins, that address pin was driven by a drive-2 buffer 340 um away and that data output's collar register stood 200 um from it.

DRC passes, 3 of 3 items. Sign-off did not count 898 Pad.fR markers where a bond pad meets its I/O cell, inside the pad cells that it checks as black boxes. The decks' own reports hold 603 M1.b and 6 NW.b1 markers, the counts of the third and fourth passes; their places were not read again for this run, and no check item counted them.

Own scripts
-----------

``make -k own-checks`` ran on the final database of this run after the sign-off.

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``scan_shift.py``
     - PASS, 4 chains of 1,641, 1,641, 1,640 and 1,640 flops, every bit out of its ``scan_out``
   * - ``reset_xcheck.py``
     - PASS, no unknown control output in 2,601 core cycles from reset
   * - ``clock_gating.py``
     - PASS, 98.5% of flops behind a clock gate, three levels
   * - ``power_ratios.py``
     - PASS: core power at full load 33.14 mW, partial load 4.40 mW (13.3%, limit 30%), idle 3.70 mW (11.2%, limit 15%)
   * - ``check_floorplan.py``
     - PASS on the final database

Static IR drop at full-load power, from sign-off's ``ir`` check: VDD 6.53 mV worst (0.54%), VSS 5.89 mV worst (0.49%), with ideal supplies at the 6 pads of each rail and the pads' own current left out.

Trials after the run
--------------------

Commits 67009a5 and 20aaf86 followed from this run. 67009a5 has the tester compare the capture outputs once, 15 ns after the last capture edge, timed as a two-cycle path with its proof in the constraints; sign-off's ``sdc``, ``exceptions`` and ``slack`` checks on the routed database of the fourth pass's second trial passed the capture outputs with 2.47 ns to spare, and ``sdc`` 40 of 40. 20aaf86 changes the second repair stage (``flow/electrical.tcl``); it ran four times on this run's first-repair database, each followed by sign-off's ``slack``, ``clocks``, ``electrical``, ``parasitics`` and ``sdc`` checks:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - 1
     - drive-8 buffer behind every logic output over 1.0 ns of slew (115), memory inputs over 0.45 ns and outputs over 0.19 ns buffered (69 and 30), one delay cell in front of ``msg_valid``'s register, a last hold repair at 0.05 ns
     - setup ``func`` -0.11 ns (7 endpoints, behind a drive-1 XNOR at 0.71 ns); capture setup -0.36 ns behind ``scan_lockup_0_212``'s buffer (389 fF over 430 um); hold -0.009 ns fast (``frame_wptr``); capture hold and outputs met; 3 BIST address pins over their slew limit (up to 0.91 ns) and 1 data output over its capacitance (69 fF)
   * - 2
     - outputs over 0.6 ns, memory pins also by distance, after the design repair; lockup outputs over 300 um repeated; last hold repair at 0.1 ns
     - 554 outputs buffered; stopped in the last hold repair: 1,027 endpoints within its 0.1 ns, over its limit of 1% of the cells in buffers (RSZ-0060)
   * - 3
     - only outputs also under 0.5 ns of setup slack (17)
     - 17 outputs buffered; stopped in the last hold repair in the same way (985 endpoints)
   * - 4
     - last hold repair allowed 3% of the cells
     - electrical passes; hold met in every mode and corner (+0.020 ns); setup ``func`` -0.06 ns (3 endpoints), capture setup -0.18 ns (5 endpoints, behind ``scan_lockup_3_1372``); port skew in ``capture`` 0.87 ns as in the run

These figures come from partial sign-off runs on trial databases that went through no GDS, DRC, LVS, gate-level simulation or power check.

Run of 20aaf86 from the first repair
------------------------------------

The flow then ran again in a fresh clone of commit 20aaf86, on 8 threads, from the first repair stage to GDS, on the fifth pass's databases up to detailed routing (copied, with their dates set in stage order: of their inputs only the constraints had changed since, in the capture mode that the flow does not read). It took 1 h 12 min. In the first repair the test clock balance gave ``msg_valid``'s register no delay of its own, only ``irq``'s (0.47 ns). The second repair buffered 15 slow logic outputs, 14 lockup latch outputs, 381 memory inputs and 58 memory outputs, put in 303 and then 991 hold buffers, routed 4,189 nets again and gave five nets that the incremental router had left without a wire guides of their own, after which none was open; 2,450,453 um2, 60% utilization. Only part of the sign-off ran on it: ``slack``, ``clocks``, ``electrical``, ``parasitics``, ``sdc``, ``exceptions``, ``constrained``, ``routing``, ``antenna``, ``placement`` and ``structure``.

- electrical passes: no pin over its slew or capacitance limit in any mode or corner (from 21 and 4 in the fifth pass).
- parasitics and routing pass every item (59,082 placed cells, 4,040,363 um of wire, 0 router violations, 0 open nets), and fail only on the pending rows left from the fourth pass; antenna, placement, structure, sdc (40 of 40), exceptions and constrained pass.
- slack: setup -0.023 ns at the slow corner in ``func`` and ``bist`` (3 endpoints, the sample buffer into detector lane 3); hold -0.056 ns at the fast corner in every mode (2 endpoints, ``u_bist.bist_active`` into ``u_sample_buffer.tracker_pending``); capture setup -0.36 ns (5 endpoints) from ``scan_lockup_0_212`` into ``u_sample_if.u_acknowledge_sync``'s scan input, where the latch's clock comes 10.9 ns after the edge at the slow corner, behind the sample buffer's memory branch and the delay cells of its balance; capture outputs and capture hold meet; recovery meets. In the trial databases that latch stood beside the flop before it and 430 um from the flop after it, so the long wire lies on the side that has half a cycle less the skew between the two trees. By reading the path, not by a run: its data input is launched a full cycle before the latch closes, so a latch placed beside the next flop would move that wire to the side with time to spare; this was not tried.
- clocks: port skew in ``capture`` 0.79 ns against 0.5 ns at the slow corner (12 of 46) and 0.57 ns at typical; clock slew at typical at most 116 ps.

DRC, LVS, equivalence, gate-level simulation, power, IR drop and the project's own scripts did not run on this database.

Not run
-------

The trial databases above went through no DRC, LVS, gate-level simulation or power check, and no GDS was written from them.
