Third full pass
===============

The flow ran from synthesis to GDS in a fresh clone of commit ef4c982, on 8 threads from the scan stage on. Commits e49cae1, fee3094, 46c9e73, a7cea1f and 26d8883 were pulled into the clone before the stages that they change had started, so every stage ran on the files of commit 26d8883. The one exception is the list of changed nets in ``flow/incremental.tcl`` (a7cea1f), which the routing stage does not use. The repair stage was stopped once part-way and run again from the routed database. ``signoff run signoff/dongola.toml --record`` and ``make -k own-checks`` then ran on the result side by side. The clone lay outside ``/work``, so the lock check had nothing to compare there.

Changes since the second full pass
----------------------------------

- RTL (c5f7abf): ``frame_start`` and the loaded sample take the datapath reset, not the sample-interface reset. A bench probe had found that a sample-interface reset beginning on the edge of frame cycle 0 left the frame running for ever. The ``resets`` run now checks that case (fee3094).
- Floorplan (574273d): memories in a row abut or stand 3.2 um apart, for NBL.c, NBL.d and NW.b1.
- Clock tree (e08fdb0): tree buffers more than 80 um from the mean of their driver and load pins move back there.
- Repair (46c9e73, e08fdb0, a7cea1f): the reset trees are rebuilt as clustered trees, a second repair stage works on a fresh extraction of the repaired chip, and the drive-2 buffers that end the clock balance's delay chains at a leaf become drive-4 ones.
- Fill (26d8883): Activ under GatPoly squares and metal squares and bars, counted as the kit's density deck counts them.
- Constraints (ef4c982): outputs are strobed 5 ns before the edge in scan shift.
- Power ratios (e417572): core power without the pads, and partial load over its own window.

Flow
----

.. list-table:: Stage figures, slow corner, flow's own timing (two corners in one session)
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS
     - other figures
   * - synthesis
     -
     -
     - 3,260,905 um2 of cells
   * - placement
     - +0.17 ns
     - not judged
     -
   * - scan
     - -0.09 ns
     - not judged
     - chains of 1,641, 1,641, 1,640 and 1,640 flops; 43 lockup latches
   * - clock tree
     - met
     - +0.061 ns (fast -0.004 ns)
     - 288 gates and muxes moved to their loads; 395 of 2,535 tree buffers moved back to their nets (64 mm in all); register insertion delay 3.86 to 5.03 ns (mean 4.72) slow, 1.71 to 2.21 ns fast; macro clock advance 0.61 to 0.98 ns; 4,488 balance cells
   * - global route
     - -0.136 ns
     - fast -0.126 ns
     - overflow 0 on every layer
   * - detailed route
     - met
     - -0.427 ns
     - 0 router violations; 12 antenna nets repaired in one round
   * - repair on extracted wires
     - -2.842 ns before (the sample-interface reset into ``strobe_drop``)
     - -0.062 ns before
     - datapath reset: 990 buffers replaced by 1,171 in five levels (6,065 reset pins); core reset: 64 by 73 in three levels; 98 buffers and 67 resizes for slew and capacitance; 159 hold buffers; 8,480 nets routed again, 0 router violations
   * - second repair
     - -0.764 ns before, met in its own view after
     - -0.172 ns before
     - 402 delay chain ends made drive-4; 57 buffers and 5 resizes; 28 hold buffers; 997 nets routed again, 0 router and 0 antenna violations
   * - finish
     -
     -
     - 2,381,123 um2 of cells in the core, 58% utilization; fill took 1,101 s

Sign-off
--------

.. list-table:: ``signoff run`` on the run at 26d8883 (SIGNOFF FAIL, 23 checks passed)
   :header-rows: 1

   * - result
     - checks
   * - pass
     - design, size, structure, bench, placement, antenna, parasitics, corners, grid, coverage, equiv (6 of 6), exceptions, constrained, sdc (40 of 40), routing, gatesim (16 of 16, BIST on all 14 macros), power, macros (19 of 19), mutants, IR drop, rtl, LVS (26 of 26), goals
   * - fail
     - crossings (13 of 14), drc (3 of 4, on a stale pending row alone); open under their pending rows: slack (73 of 78 items), clocks (30 of 38), electrical (13 of 37)

Sign-off counted 38,310 cells in the synthesized netlist and 34.82 mW at full load (31.14 mW without the pads). The flow took about 2 h 30 min, including the restart of the repair stage, and sign-off 2 h 14 min, most of it DRC.

.. list-table:: Worst slack by mode at the slow corner, with the fast corner's hold
   :header-rows: 1

   * - mode
     - setup
     - hold
     - output setup
     - recovery
   * - ``func``, ``bist``
     - -0.375 ns (8 endpoints, TNS -0.82 ns)
     - +0.049 ns slow, +0.022 ns fast
     - met
     - met
   * - ``shift``
     - met
     - +0.049 ns slow, +0.022 ns fast
     - met (``spi_miso`` included)
     - met
   * - ``capture``
     - -2.206 ns (9 endpoints, TNS -3.03 ns)
     - +0.049 ns slow, +0.022 ns fast
     - -4.246 ns (4 ports, ``msg_clk`` worst)
     - met

Against the second pass: recovery is met in every mode (it was -0.68 ns on 59 endpoints), ``spi_miso`` meets the shift strobe (it was -1.21 ns), setup in ``func`` went from -0.50 ns on 47 endpoints to -0.375 ns on 8, clock pins over 150 ps from 95 to 22, slew misses from 60 to 24, and the power ratios pass. DRC has no counted marker (it had 11 failing rules). Crossings, which passed before, now fail.

Remaining misses
----------------

Setup in ``func`` and ``bist`` (-0.375 ns, 8 endpoints). The paths run from ``u_bist.bist_active`` to the address pins of sample buffer bank 3, whose slews the repair stages left over the memories' 0.595 ns limit (up to 1.06 ns on the bin banks' address pins, which also fail ``electrical``).

Setup in ``capture`` (-2.21 ns, 9 endpoints). The scan lockup latch ``scan_lockup_0_212`` drives 411 fF of chain wire into the scan input of ``u_sample_if.u_acknowledge_sync``, and capture times that input at the full 8.51 ns clock. Neither repair stage buffered the latch outputs, which are the worst capacitance misses too (up to 470 fF on ``scan_lockup_1_599``).

``capture`` outputs (-4.25 ns). As in the second pass, the tester strobes ``msg_clk`` at the edge and data outputs 3 ns after it, while the tree and the 16 mA pads put them 10 to 13 ns after the edge at the slow corner, so no strobe time fits every output.

Clock slew at typical (22 pins over 150 ps, worst 832 ps on ``u_detector.u_lane1.u_bins.u_collar.read_pending``) and port skew in the test modes (``msg_valid``'s register 1.47 ns before the mean of the 46 port registers at the slow corner, against 1.2 ns in ``shift`` and 0.5 ns in ``capture``, where 37 of the 46 are over).

Crossings (``reset/rst_n``). ``flow/scan.tcl`` orders each clock tree's flops by place and puts a lockup latch wherever a chain changes tree. In this run the chain ran from the second stage of ``u_clkrst.u_samp_reset_sync`` into its first stage, the last flop of its tree's run, so the first stage drove the lockup latch ``scan_lockup_0_216`` as well as its second stage. Three more first stages drove a second scan flop's scan input, which the check did not flag. Commit da09fbe moves each second stage to follow its first stage; on this run's placed database the scan stage then left every one of the 7 first stages driving its second stage alone.

DRC. Every rule of the kit's main, extra and density decks passes as sign-off counts it. The ``drc`` check failed on one item only: the pending row ``dongola:drc`` of the second pass still stood, and nothing failed under it, so sign-off asks for the row to be removed, which this record's commit does. Sign-off did not count 898 Pad.fR markers where a bond pad meets its I/O cell. The decks' own reports also hold 603 M1.b and 6 NW.b1 markers at the three seams where the sample buffer memories abut (x = 771.8, 1,188.5 and 1,605.1 um), inside the memories' outlines, which sign-off checks as black boxes. They were there in the second pass too, and no check item counted them. The density deck read no global or window marker.

Own scripts
-----------

``make -k own-checks`` ran on the final database of this run beside the sign-off.

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``scan_shift.py``
     - PASS, 4 chains of 1,641, 1,641, 1,640 and 1,640 flops, 43 lockup latches, every bit out of its ``scan_out``
   * - ``reset_xcheck.py``
     - PASS, no unknown control output in 2,601 core cycles from reset
   * - ``clock_gating.py``
     - PASS, 98.5% of flops behind a clock gate, three levels
   * - ``power_ratios.py``
     - PASS: core power at full load 31.14 mW, partial load 3.79 mW (12.2%, limit 30%), idle 3.14 mW (10.1%, limit 15%)
   * - ``check_floorplan.py``
     - PASS on the final database

The power ratios are now taken on core power, sign-off's total less its ``pad_power_mw`` (3.68 mW at full load, 3.66 to 3.67 mW at the other loads), since the targets are set on cells and memories. Partial load is measured from the first frame with detection off to the end of the four bursts (1.547 to 2.693 ms of the ``partial`` run). With the same script, the reports of the second pass give partial load 15.90 mW of 31.32 mW (50.8%, the whole run with detection on for its first half) and fail, which was the script's failing input.

Static IR drop at full-load power, from sign-off's ``ir`` check: VDD 6.04 mV worst (0.50%), VSS 5.56 mV worst (0.46%), with ideal supplies at the 6 pads of each rail and the pads' own current left out.

Not run
-------

Commit da09fbe, which runs each scan chain from a synchronizer's first stage straight into its second, came after this run and has been run only through the scan stage on this run's placed database. The second pass's record says that sign-off counts density with the memories and pad cells left out; that was wrong, since the density deck reads the whole GDS and merges each layer, and fill.py had counted overlapping shapes twice. The flow's own timing figures above mix both corners in one session, as the earlier records say; the sign-off figures are the ones that count.
