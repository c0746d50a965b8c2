Sixth full pass
===============

The flow ran in a fresh clone of commit a186e8a, on 8 threads, from the first repair stage to GDS. The clone was made at 135ae92 and brought forward while the flow ran: the first repair ran on the files of 135ae92 and the second on those of 968cffb; the last repair stopped at 968cffb (RSZ-0074, below) and ran again, with the finish, on a186e8a. Between 135ae92 and a186e8a only ``flow/eco_final.tcl``, the last repair's rule in ``flow/Makefile`` and ``flow/electrical.tcl`` changed; the first repair reads none of them, and the second reads ``flow/electrical.tcl``, whose change is an optional name prefix for a procedure that it calls with the old default, so both stages' results are those of a186e8a. Synthesis, floorplan, power grid, placement, scan, clock tree, global and detailed routing were taken from the fifth pass (copied from its clone, with their dates set in stage order): of their inputs only the constraints (67009a5, capture only, which the flow does not read) and procedures that only the repair stages call had changed since. ``signoff run signoff/dongola.toml --record`` and ``make -k own-checks`` then ran side by side on the result with the same files. The clone lay outside ``/work``, so the lock check had nothing to compare there.

Changes since the fifth full pass
---------------------------------

- 67009a5: the tester compares the capture outputs once, 15 ns after the last capture edge (see the fifth pass's record).
- 20aaf86: the second repair buffers slow logic outputs, far memory pins and long lockup outputs, delays ``msg_valid``'s input, and ends with a hold repair at 0.1 ns (see the fifth pass's record).
- 1ee6e3d: the test clock balance centres each mux's port registers on the mean clock arrival at all registers of ``clk``, which sign-off measures port skew against, and moves a port register that stands late behind a delay chain up that chain; the first repair moves each lockup latch beside the flop that it feeds, without the buffers and delay cells on its output, and gives a latch whose clock still leads that flop's by more than 0.5 ns its clock from further up its own branch (``flow/lockup.tcl``); a third repair stage (``flow/eco_final.tcl``) repairs the setup and hold left after the second repair is routed.
- 46d1649: the balance can also take delay cells out from in front of a mux whose port registers stand late.
- 135ae92, 9607b66, 968cffb, a186e8a: the flow's hold exception for lockup outputs covers only latches on ``msg_clk_div``; the last repair repairs setup to a margin of 0.1 ns by sizing and pin swaps only.

Runs that led to a186e8a
------------------------

Run of 1ee6e3d. A fresh clone of 1ee6e3d ran from the first repair on the fifth pass's routed database. Its first repair moved all 21 lockup latches beside their next flops, dropped 20 cells from their outputs and gave ``scan_lockup_0_212`` its clock 1.97 ns earlier on its own branch (5.48 to 3.52 ns, against its next flop's 3.55 ns, in the stage's own view); the test clock balance put the port registers within 4.30 to 5.08 ns of a 4.79 ns mean. The second repair's balance then read the sample port registers from 4.86 to 5.50 ns against a mean of 4.95 ns, after the first repair's clock repeaters, and could only add delay. That run was stopped in its second repair.

Run of 46d1649. The second repair, the last repair and the finish ran on the first repair database of the run of 1ee6e3d (copied: in that stage the balance had found no group late, so 46d1649 would have made the same database). The balance took 0.20 ns of delay cells from in front of the sample mux and put the 45 port registers within 4.58 to 5.40 ns of a 4.94 ns mean. The last repair read setup -0.100 ns at the slow corner and hold +0.042 ns at the fast one, resized 9 cells and swapped 18 pins, and routed 50 nets again. Sign-off's ``slack``, ``clocks`` and ``electrical`` checks on it (a run of its own; the whole sign-off that followed was stopped):

- clocks: port skew in ``capture`` 0.448 ns against 0.5 ns at the slow corner (``msg_data[5]``'s register at 5.37 ns against a mean of 4.92 ns), 0.295 ns at typical, 0.263 ns at the fast corner; 0 of 46 port registers over; clock slew at most 136 ps at typical. Every item passed, and the check failed only on the pending row that still named the capture port skew.
- slack: the two lockup paths of 20aaf86 met in capture; setup -0.059 ns at the slow corner in ``func``, ``bist`` and ``capture`` (5 endpoints, the sample buffer into detector lane 3); hold missed on one endpoint in every mode, ``scan_lockup_0_2`` into ``u_spi.transmit[14]``'s scan input: -0.45 ns at the slow corner in ``shift`` and ``capture``, -0.28 ns in ``func`` and ``bist``. That flop takes the inverted clock and captures on the edge that opens the latch; the first repair had dropped the three cells behind the latch, and the hold exception of 1ee6e3d, which took every lockup output, kept the later repairs from putting cells back. 135ae92 limits it to the latches on ``msg_clk_div``.
- electrical: one memory data input over its slew limit (``u_survivor3`` ``A_DIN[30]``, 0.70 ns against 0.60 ns) and one logic output over 300 fF (``u_lane2._1126_``, 330 fF) at the slow corner, both also in the last repair's own report.

Trial of the last repair with design repair. The last repair of 135ae92, which ran the second repair's design repair and memory pin buffering ahead of its timing repair, ran on the second repair database of the run of 46d1649 with its extracted wires. It stopped at the memory pin buffering, where the new buffer had no cell: by reading the procedure, its names were those the second repair had already used (9607b66 names them apart). Run again, it buffered 16 memory inputs and 6 outputs and ended its setup repair at -8.65 ns on ``u_spi.bit_count[3]``'s reset pin, with 212 hold misses; it was stopped before routing, and 968cffb keeps the stage to timing repair. The cause of the -8.65 ns was not read.

First attempt of the last repair at 968cffb. In the run below the last repair first ran on the files of 968cffb, with setup repair at a margin of 0.1 ns and all of the resizer's moves; it stopped with RSZ-0074 (no tree from the global routes for the mixer net ``u_mixer._1056_``) after every buffering of the mixer's outputs had failed (RSZ-0075). a186e8a sizes and swaps pins only, and the stage ran again.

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
     - taken from the fifth pass
   * - first repair
     - -2.085 ns before
     - -0.419 ns before
     - 87 buffers made drive-8; reset trees rebuilt (1,003 buffers by 1,171 in five levels, 68 by 73 in three); test clock balance: port registers 4.30 to 5.08 ns against a mean clock arrival of 4.79 ns, ``rdata[31]`` of the sample buffer's bank 3 moved up its delay chain (5.22 to 4.96 ns); 21 lockup latches moved beside their next flops, 20 cells dropped from their outputs, ``scan_lockup_0_212``'s clock taken from 5.48 to 3.52 ns; 633 clock repeaters on 268 nets; 54 buffers in 144 nets; 186 hold buffers; 13,285 nets routed again; 2,419,588 um2, 59% utilization
   * - second repair
     - -0.304 ns before
     - -0.289 ns before
     - 22 buffers made drive-8; 13 slow logic outputs buffered; balance: 0.20 ns of delay cells taken from in front of the sample mux, port registers 4.57 to 5.40 ns against 4.95 ns; 310 delay chain ends made drive-4; 6 buffers in 86 nets; 385 memory inputs and 57 outputs buffered; 280 and 1,032 hold buffers; 4,209 nets routed again, one net given guides of its own, none open; 2,450,197 um2, 60% utilization
   * - last repair
     - -0.125 ns before, -0.042 ns after
     - +0.049 ns before (fast corner)
     - 6 cells upsized, pins swapped on 22; no hold buffer; 57 nets routed again
   * - finish
     -
     -
     - seal ring, fill in 1,129 s; every density figure of the flow's own count within its limits, with the warning that Metal2 windows come within 1.5 points of theirs

The flow took 1 h 58 min from the first repair to GDS, counting the stopped first attempt of the last repair, while CI and the trial of the last repair shared the machine. Sign-off and the project's own scripts then ran side by side.

Sign-off
--------

.. list-table:: ``signoff run`` on the run at a186e8a (SIGNOFF FAIL, 25 checks passed)
   :header-rows: 1

   * - result
     - checks
   * - pass
     - design, size, bench (13 of 13; the runs took 127 s while other runs shared the machine), coverage (99.3% lines, 98.9% branches), mutants (86.7%, control 95.0%), gatesim (16 of 16, BIST on all 14 macros), equiv (6 of 6), rtl (6 of 6), structure, crossings (14 of 14), placement, macros (19 of 19), grid (11 of 11), routing (5 of 5), antenna, power, IR drop (2 of 2), DRC (3 of 3), LVS (26 of 26), corners (18 of 18), parasitics (3 of 3), sdc (40 of 40), constrained (33 of 33), exceptions, goals
   * - open under its pending row
     - slack (75 of 78 items)
   * - fail
     - clocks (32 of 33): every item passes, and the check fails on ``nothing fails under the pending row dongola:clocks``, since the row still named the capture port skew of 20aaf86; electrical (33 of 37): one memory pin over its slew limit in each mode at the slow corner, which no pending row named

With ``signoff/pending`` brought up to date (the clocks row removed, the slack row renewed and an electrical row added), ``signoff run --only slack,clocks,electrical`` on the same database, in a clone with that list, gave ``clocks`` PASS (32 of 32) and ``slack`` and ``electrical`` OPEN.

Sign-off counted 38,310 cells in the synthesized netlist, 59,088 placed cells, 4,037,017 um of wire, 0 router violations, 59.7% utilization, and 36.91 mW at full load (3.68 mW of it in the pads).

.. list-table:: Worst slack by mode at the slow corner, with the fast corner's hold
   :header-rows: 1

   * - mode
     - setup
     - hold
     - output setup
     - recovery
   * - ``func``, ``bist``
     - -0.022 ns (1 endpoint, the sample buffer through the detector mixer into lane 3)
     - met at every corner (worst +0.043 ns)
     - met
     - met
   * - ``shift``
     - met
     - met
     - met
     - met
   * - ``capture``
     - -0.022 ns (the same endpoint)
     - met
     - met (+2.4 ns against the strobe 15 ns after the last capture edge)
     - met

Port skew passes in every mode: in ``capture`` 0.447 ns against 0.5 ns at the slow corner (``msg_data[5]``'s register at 5.357 ns against a mean of 4.911 ns), 0 of 46 port registers over. Clock slew at typical is at most 126 ps (``scan_lockup_0_212``'s clock pin).

Against the fifth pass: hold meets in every mode and corner (from -0.022 ns fast and -0.357 ns in capture); capture outputs meet; capture port skew meets (from 0.87 ns); the capture setup behind the lockup latches meets; setup in ``func`` went from -0.529 ns on 17 endpoints to -0.022 ns on one; electrical misses fell from 25 pins to 1.

Remaining misses
----------------

Setup (-0.022 ns, 1 endpoint, ``func``, ``bist`` and ``capture``): ``u_sample_buffer.detector_sample[17]`` through the detector mixer's chain of ten XOR and XNOR cells and its carry chain into ``u_lane3.cosine_term_i[19]``. The last repair's buffering of the mixer's outputs failed (RSZ-0075) and its sizing and pin swaps left -0.042 ns in its own view.

Electrical: ``u_survivor3`` ``A_BIST_MEN`` at 0.625 ns of slew against 0.595 ns at the slow corner, in every mode. The last repair's own report showed it too (0.62 ns), and that stage runs no design repair (see the trial above).

DRC passes, 3 of 3 items, 0 violations. Sign-off did not count 898 Pad.fR markers where a bond pad meets its I/O cell, inside the pad cells that it checks as black boxes.

Own scripts
-----------

``make -k own-checks`` ran on the final database of this run beside the sign-off.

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
     - PASS: core power at full load 33.23 mW, partial load 4.41 mW (13.3%, limit 30%), idle 3.71 mW (11.2%, limit 15%)
   * - ``check_floorplan.py``
     - PASS on the final database

Static IR drop at full-load power, from sign-off's ``ir`` check: VDD 6.44 mV worst (0.54%), VSS 5.81 mV worst (0.48%), with ideal supplies at the 6 pads of each rail and the pads' own current left out.

Not run
-------

The run of 1ee6e3d stopped in its second repair, and the full sign-off of the run of 46d1649 was stopped after its partial run; neither went through DRC, LVS, gate-level simulation or power. The trial of the last repair with design repair was stopped before routing and wrote no database.
