Seventh full pass
=================

The flow ran in a fresh clone of commit 057849f, on 8 threads, from the last repair stage to GDS, on the sixth pass's databases up to the second repair (copied, with their dates set in stage order). Between a186e8a and 057849f only ``flow/eco_final.tcl`` and the last repair's rule in ``flow/Makefile`` changed, so the earlier stages' results are those of 057849f. While the finish ran, the clone was brought forward to 61bf8bc, which only takes the setup and memory slew rows out of ``signoff/pending``. ``signoff run signoff/dongola.toml --record`` and ``make -k own-checks`` then ran side by side on the result with the files of 61bf8bc. The clone lay outside ``/work``, so the lock check had nothing to compare there.

Changes since the sixth full pass
---------------------------------

057849f changes the last repair in two ways, each probed first on the sixth pass's final database with sign-off's extracted wires, one corner at a time and in every mode.

Setup. The one endpoint short of setup (-0.022 ns, ``u_lane3.cosine_term_i[19]``) and the nine next to it all start at the detector's sample register, 24 flops behind their own clock gate (``u_sample_buffer.u_hold_gate``), and run through the mixer's chain of ten XOR and XNOR cells. Those cells come in one size, and the resizer's buffering of the mixer's outputs fails (RSZ-0075). Upsizing the eight weak buffers on those paths made them worse (-0.184 ns), since the larger inputs slowed the cells in front. The clock balance, however, had put five delay buffers between that gate and its tree, which clocked the register 1.3 ns after the lane registers that capture from it, while the register's own inputs, the sample buffer's read data, had 2.1 ns of setup and 0.10 ns of hold to spare. The last repair now takes the last buffer of that chain out.

.. list-table:: Probe on the sixth pass's final database, sign-off's wires
   :header-rows: 1

   * - delay buffers taken out
     - setup, slow corner
     - hold, slow corner
     - hold, fast corner
   * - none (as signed off)
     - -0.022 ns
     - +0.149 ns
     - +0.043 ns
   * - ``clock_delay_4283``
     - met, the mixer paths at +0.108 ns
     - +0.083 ns
     - +0.035 ns
   * - ``clock_delay_4283`` and ``clock_delay_2421``
     - met, the mixer paths at +0.221 ns
     - -0.019 ns
     - -0.007 ns

One buffer is enough, and two break hold. The table's figures are for ``func``; with one buffer out the probe read the same in ``capture`` at the slow corner and in ``shift``, ``capture`` and ``bist`` at the fast corner.

Memory pin slew. ``u_survivor3`` ``A_BIST_MEN`` stood at 0.625 ns of slew against 0.595 ns behind a drive-1 buffer (``place23968``) 380 um away, and 11 more memory inputs were above 0.45 ns, all behind drive-1 buffers. The last repair makes every drive-1 or drive-2 buffer that drives a memory input over 0.45 ns a drive-4 one. In the probe this brought all 12 pins to 0.2 ns or less, with at least 0.6 ns of hold left at them at the slow corner.

Flow
----

The last repair took ``clock_delay_4283`` out, made five buffers drive-4, and then read 9 endpoints under its 0.1 ns setup margin (worst +0.080 ns). Its sizing and pin swaps (3 cells upsized, pins swapped on 9) brought all but the three zero-slack lockup latch inputs to the margin. Its hold repair found 2 endpoints under 0.05 ns at the fast corner (worst +0.048 ns) and added nothing. 38 nets were routed again, with 0 antenna violations. The finish wrote the GDS with seal ring and fill in 1,034 s. The flow took 27 min from the last repair to GDS.

Sign-off
--------

Before the whole sign-off, ``signoff run --only slack,clocks,electrical`` in a folder of its own passed all three (78, 32 and 37 items). ``signoff run signoff/dongola.toml --record`` on this run ends **SIGNOFF PASS**: 28 checks passed, and lock, frozen, rebuilt, levels, faults and record had nothing to judge (the lock check because the clone lay outside ``/work``; record because this run wrote ``runs/signoff.csv``). It took 1 h 54 min, most of it DRC (6,886 s). The last lines of its log::

    PASS  drc          3 of 3 items passed, 6886 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dongola: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table:: Against the sixth pass
   :header-rows: 1

   * - figure
     - sixth pass (a186e8a)
     - seventh pass (61bf8bc)
   * - setup, register to register, slow corner, ``func``
     - -0.022 ns (``u_lane3.cosine_term_i[19]``)
     - +0.005 ns (``u_channel_manager.half[0]`` to ``append[0]``); the mixer path into ``cosine_term_i[19]`` at +0.033 ns
   * - setup in every mode
     - -0.022 ns in ``func``, ``bist`` and ``capture``
     - met; the lowest items are 0 ns at the lockup latches' time borrowing
   * - hold, worst over modes and corners
     - +0.043 ns
     - +0.044 ns (fast corner, a scan input in lane 0)
   * - memory pin slew, slow corner
     - ``u_survivor3`` ``A_BIST_MEN`` 0.625 ns against 0.595 ns
     - no pin over its limit in any mode or corner
   * - port skew, ``capture``, slow corner
     - 0.447 ns against 0.5 ns
     - 0.448 ns against 0.5 ns
   * - clock slew at typical
     - 126 ps
     - 129 ps against 150 ps
   * - power at full load
     - 36.91 mW
     - 36.91 mW (3.68 mW in the pads)
   * - static IR drop
     - VDD 0.54%, VSS 0.48%
     - VDD 6.45 mV (0.54%), VSS 5.81 mV (0.48%)
   * - DRC, LVS
     - 0 violations, 26 of 26
     - 0 violations, 26 of 26
   * - coverage, mutants
     - 99.3% and 98.9%; 86.7% and 95.0%
     - the same, with the same five survivors
   * - bench, all eight runs
     - 127 s
     - 117 s, with the flow of the rebuild below sharing the machine

Sign-off counted 38,310 cells in the synthesized netlist, 59,086 placed cells, 4,038,419 um of wire, 0 router violations and 59.7% utilization.

The mixer path met by less than the probe's +0.108 ns: after the clock buffer came out, the last repair's sizing and pin swaps worked to its 0.1 ns margin on the flow's own two-corner view, and sign-off, one corner at a time with its own extraction, reads the register paths of the channel manager and the mixer at +0.005 and +0.033 ns. The chip meets timing with little to spare at the slow corner. DRC did not count the 898 Pad.fR markers where a bond pad meets its I/O cell, inside the pad cells that it checks as black boxes.

Own scripts
-----------

``make -k own-checks`` ran on the final database of this run beside the sign-off, and every script passed with the sixth pass's figures.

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
     - PASS: core power at full load 33.24 mW, partial load 4.41 mW (13.3%, limit 30%), idle 3.71 mW (11.2%, limit 15%)
   * - ``check_floorplan.py``
     - PASS on the final database

Rebuild from a clean clone
--------------------------

While the sign-off ran, ``make -f flow/Makefile finish BUILD=build`` ran from synthesis in another fresh clone of 61bf8bc with an empty build folder, at the lowest CPU priority beside the sign-off. It took 2 h 6 min. Its synthesized netlist and its floorplan, grid, placement, scan, clock tree, detailed routing, three repair and final databases are byte for byte those of this pass (``cmp``); only the global route database differs, and the routed one built from it does not. Its GDS differs from this pass's only in the 499 date fields of its library and cell headers (a SHA-256 over the GDS with those fields zeroed is equal for both). The databases that this pass took from the fifth and sixth passes are thus what the committed files rebuild. Sign-off was not run on the rebuild.

Not run
-------

Sign-off on the rebuilt GDS, ``signoff run --release``, and the stricter copy of the kit's antenna deck that ``signoff help closing`` describes for nets into the memories.
