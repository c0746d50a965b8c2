Twelfth full pass: the clock tree of release 1.1, one clean run that signs off
=============================================================================

``make signoff`` ran once in a fresh clone of commit e48a694 beside the project's usual place, so that the lock check compared the limits, the testbench and its cases with the locked copy. ``build/`` was an empty folder, and no database came from any other build. The flow took 56 minutes from synthesis (11:04) to the last timing check (12:00), and ``signoff run signoff/dongola.toml --out build/signoff/full --record`` then ended, at 12:56::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  electrical   37 of 37 items passed, 114 s
    PASS  slack        78 of 78 items passed, 124 s
    PASS  clocks       32 of 32 items passed, 182 s
    PASS  power        5 of 5 items passed, 760 s
    PASS  ir           2 of 2 items passed, 855 s
    PASS  lvs          26 of 26 items passed, 1320 s
    PASS  drc          3 of 3 items passed, 3336 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS dongola: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The lines above are an excerpt; every one of the 29 checks passed. ``make -k own-checks`` then ran, every script passed, and ``make signoff`` exited with 0 at 13:11, 127 minutes after it began. Release 1.1 is made from this run (*Release 1.1*).

What changed since the eleventh pass
------------------------------------

The RTL is that of c5f7abf, as in releases 1.0 and 1.1's earlier runs, and the testbench and cases are those of the lock. Four commits changed the flow after *Eleventh full pass*, each for a failure of that run or of its validation (*Clock structure trials*):

- 33db5f4 splits widely spread register nets into branches of their own, stacks the gates right under test clock muxes beside the mux, and repeats every clock net that reaches a sink more than 300 um away or a lockup latch more than 150 um away. It answers the eleventh pass's port skew in ``capture`` and ``shift`` and its lockup latch clock slew.
- 5692a02 numbers the antenna diodes again after the lockup latches move, because antenna repair crashed on a gap in their names.
- e48a694 sizes up the driver of a net that antenna diodes keep out of design repair when the net loads it past 80% of its Liberty capacitance limit or 2.0 ns of slew, and the last repair buffers every memory input still over 0.45 ns of slew. It answers the two ``electrical`` pins of the validation of 5692a02. In this run the second repair made ``u_detector.weight_valid`` a drive-2 register (363 fF), and the last repair buffered two memory inputs.

The synthesized netlist has the same bytes as *Eleventh full pass*'s, and the scan, clock tree, first repair, second repair and last repair databases have the same bytes as those of the validation of e48a694, which started from *Eleventh full pass*'s scan database; the other stages were not compared.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (*Tenth full pass*)
     - *Eleventh full pass*
     - this run
   * - mean ``clk`` register arrival, slow corner, sign-off
     - 4.934 ns
     - 3.047 ns
     - 3.315 ns
   * - the same at typical and fast
     - 3.068 ns, 2.024 ns
     - 1.937 ns, 1.295 ns
     - 2.104 ns, 1.408 ns
   * - clock network power at full load, sign-off
     - 11.78 mW
     - 7.09 mW
     - 7.46 mW
   * - balance delay cells on the final database (``make clock-tree``)
     - 4,676
     - 735
     - 875: 777 of the balance and test clock steps, 98 of the memory leads
   * - clock repeaters of the first repair
     - 633
     - 77
     - 203
   * - hold buffers by name (``make band-report``), and those on memory inputs
     - 2,153, and 114 on 117 pins
     - 1,247, and 117 on 126 pins
     - 1,340, and 81 on 89 pins
   * - smallest memory clock lead against its earliest feeder, slow and fast (``make clock-tree``)
     - -0.318 ns and -0.161 ns
     - +0.291 ns and 0.000 ns
     - +0.289 ns and +0.021 ns
   * - clock slew at typical, sign-off
     - 126 ps
     - 412 ps
     - 148.5 ps
   * - port skew, sign-off, worst mode
     - 0.467 ns (``capture``)
     - 1.481 ns (``capture``)
     - 0.424 ns (``spi_sclk`` in ``func``); 0.375 ns in ``capture``

``make clock-tree`` reads the mean arrival as 3.315 ns at the slow corner and 1.408 ns at the fast one, equal to sign-off's. By gate level the registers see the clock at 2.60, 2.90, 3.36 and 3.38 ns on average under none to three gates at the slow corner. The latest register (5.72 ns, under one gate) is on the sample buffer's branch that feeds the sample banks, behind its memory lead chain. The smallest memory leads are at sample bank 3, whose earliest feeder is ``frame_busy``; the lead step's targets (0.75 ns slow, 0.35 ns fast at the clock tree stage) are not held on the routed wires, but the hold repair needed fewer buffers on memory inputs than in 1.0.

The clock slew keeps 1.5 ps of its 150 ps limit, at ``u_decoder.u_sync.entries[892]``: a drive-8 leaf buffer of the tree builder whose four registers span about 290 um. It passes, and it is the thinnest margin of the run.

.. list-table::
   :header-rows: 1

   * - clock tree cells (``make clock-tree``)
     - count
     - area (um2)
   * - tree buffers
     - 2,062
     - 49,420
   * - tree dummy loads
     - 601
     - 3,719
   * - balance delay cells (``clock_delay_*``, ``memory_lead_*``)
     - 875
     - 13,441
   * - repeaters
     - 203
     - 4,788
   * - clock gates
     - 282
     - 8,698
   * - scan lockup latches
     - 43
     - 1,248
   * - hold buffers, on data paths (``hold*``)
     - 1,340
     - 21,882

Timing
------

``make final-timing`` on the last repair's wires::

    final slow: setup WNS 0.000 ns TNS 0.00 ns, hold WNS 0.235 ns TNS 0.00 ns
    final fast: setup WNS 0.000 ns TNS 0.00 ns, hold WNS 0.056 ns TNS 0.00 ns
    final: 2 latch endpoints under 0.1 ns left out
    final: every register endpoint has at least 0.1 ns of setup slack at the slow corner

Sign-off's ``slack`` check passed in every mode and corner. Its worst register path at the slow corner is again ``u_channel_manager.half[0]`` to ``append[0]``, at +0.1069 ns, against +0.1278 ns in release 1.0 and +0.1036 ns with the corrected fast SPEF on the 1.0 tree; the lockup latches read 0 ns with time borrowing. The worst hold is +0.0134 ns, the output hold of ``msg_data[5]`` at the fast corner, and +0.056 ns into registers and memories (``u_acs.decisions[31]`` into survivor 3's ``A_DIN[31]``). At the message port, ``msg_data`` is now held 0.063 ns after ``msg_clk`` at its pad at the fast corner, against 0.362 ns in 1.0 (*Dongola integration*, section *Message port timing*); sign-off's output hold keeps the 13 ps above over the constraints' budget. Its cause is read below.

Message port hold at the fast corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Read after the release from sign-off's fast-corner hold report in mode ``func`` of this run (``msg_data[5]``) and of *Tenth full pass* (``msg_data[0]``, the worst message bit there). The launch register and the ``msg_clk`` pad share the clock path up to the point where their branches split; the data's earliest arrival at its pad and the clock's latest arrival at its pad are counted from that point. The launch side uses early delays, the capture side late ones, as the report does. Times in ns:

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.0
     - release 1.1
     - change
   * - split point
     - ``clkbuf_0_msg_clk_core``
     - ``u_msg_clock_mux`` output
     -
   * - split point to the ``msg_data`` register's clock pin (early)
     - 0.412
     - 0.304
     - -0.108
   * - register clock pin to the ``msg_data`` pad output (early)
     - 1.954
     - 1.949
     - -0.005
   * - split point to the ``msg_clk`` pad's input (late)
     - 0.064
     - 0.262
     - +0.198
   * - ``msg_clk`` pad (late)
     - 1.939
     - 1.928
     - -0.012
   * - held after ``msg_clk`` at the pads
     - 0.362
     - 0.063
     - -0.299

Two thirds of the loss is on the clock side. In release 1.0 the ``msg_clk`` pad hung one buffer below the split. In release 1.1 the gate placement stage (``flow/gate_placement.tcl``) counts the pad's input as a register sink of the mux output's net, because it is neither a clock gate nor a memory. It puts the pad in one group with the ungated message registers, drives that group through ``clock_node_buffer_7`` and ``clock_branch_65``, and the tree builder then gives the pad two tree levels of its own (``clkbuf_0_clock_branch_65_clk``, ``clkbuf_1_0__f_clock_branch_65_clk``) on its way to the east edge, about 830 um from the mux (Manhattan, between cell origins). The rest is on the data side. Below the split, the output registers' clock now passes their gate, a node buffer, a branch buffer and two tree levels; in 1.0 it passed a tree buffer and a repeater above the gate, and three tree levels and a repeater below it. The data path from the register to the pad is unchanged, with its ``message_hold_*`` delay cell.

A fix would keep the forwarded clock's pad out of the register groups and drive it from the mux output with one buffer, as in release 1.0, which gives back about 0.2 ns. It was not made: it changes the clock tree of the released design, and needs a full run and a release of its own.

Power and area
--------------

``scripts/power_ratios.py`` and sign-off's ``power`` check, typical corner, ``func``:

.. list-table::
   :header-rows: 1

   * - load
     - cells (mW)
     - memories (mW)
     - clock network (mW)
     - core (mW)
     - pads (mW)
     - total (mW)
     - core, share of full load
   * - full load
     - 10.567
     - 10.941
     - 7.456
     - 28.964
     - 3.688
     - 32.651
     -
   * - partial load
     - 0.726
     - 0.023
     - 2.151
     - 2.900
     - 3.668
     - 6.568
     - 10.0% (under 30%)
   * - idle
     - 0.449
     - 0.003
     - 1.961
     - 2.413
     - 3.668
     - 6.081
     - 8.3% (under 15%)

Static IR drop at full load: VDD 5.52 mV (0.46%), VSS 5.38 mV (0.45%), against 1.6%. Standard cell area is 903,613 um2 (973,466 in 1.0), 38,310 cells in the synthesized netlist and 53,528 placed cells, 58.0% of the core after routing.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``scan_shift.py``
     - PASS, 4 chains of 1,641, 1,641, 1,640 and 1,640 flops, every bit shifts through
   * - ``reset_xcheck.py``
     - PASS, no unknown control output in 2,601 core cycles from reset
   * - ``clock_gating.py``
     - PASS, 98.5% of flops behind a clock gate, 3 levels
   * - ``power_ratios.py``
     - PASS, core power full 28.964 mW, partial 2.900 mW (10.0%), idle 2.413 mW (8.3%)
   * - ``check_floorplan.py``
     - PASS
   * - ``clock_tree.py``
     - PASS, mean ``clk`` register arrival 3.315 ns (slow) and 1.408 ns (fast), equal to sign-off's
   * - ``band_report.py``
     - PASS, 1,340 hold buffers by name, 81 of them on 89 memory input pins

``make stage-checksums`` wrote the checksums of this build, now ``runs/stage_checksums.csv``. Its comparison with the table then committed, which was *Tenth full pass*'s, reported a difference from synthesis on, as expected since synthesis sorts its netlist (607cf70). The synthesized netlist has the same bytes as *Eleventh full pass*'s.

Rebuilds
--------

After the release, a clean ``make signoff`` of a375e2b (release 1.1 with documents only added) ran on another machine, in a fresh clone at another path beside the project's usual place and with an empty build folder. The flow took 60 minutes, and ``make stage-checksums`` printed ``SAME as runs/stage_checksums.csv, 32 files``, from the synthesized netlist to the GDS and the final timing reports. Sign-off ended SIGNOFF PASS with 29 checks and the lock at 3 of 3. It is the first rebuild on another machine since synthesis began sorting its netlist (607cf70), and it shows that the flow repeats there byte for byte.

a375e2b was then built once more in the project's usual place, with an empty build folder, from synthesis to the final timing check. ``make stage-checksums`` reported 31 of the 32 files the same. The global route database differed in its bytes at the same size, while the routed database, every repair, the GDS and the final timing reports were the same as this run's. The cause of that one difference was not read. ``signoff run --only clocks`` on that build gave the same clock slew as this run (148.485 ps at ``u_decoder.u_sync.entries[892]``).

Not run
-------

The hand-off views, the regenerated tables, the stricter antenna deck and ``signoff run --release`` ran on this build afterwards and are recorded in *Release 1.1*.
