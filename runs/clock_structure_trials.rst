Clock structure trials: from the 1.0 tree to the tree of release 1.1
======================================================================

Each structure below was built by the clock tree stage on the scan database of *Tenth full pass* (its placement, netlist and scan chains unchanged), in a scratch build, and judged at the clock tree stage and, for three of them, at global route. Figures at the clock tree stage come from ``make clock-tree CLOCK_TREE_OPTIONS=--placement`` on the stage's database, which estimates wires from placement as the stage does and gives every insertion delay on sign-off's basis (the mean of the early and late arrival of the active edge). The clock power is the clock group of OpenROAD's ``report_power`` at the slow corner with the default activity, which takes every gate as open, so it compares structures and is no estimate of sign-off's figure. Global route figures are the stage's own report.

Where the latency came from
---------------------------

``make clock-paths`` on the clock tree stage's database of *Tenth full pass* wrote the clock path from the ``clk`` pad, cell by cell, for the earliest and latest register of each gate level and for one memory of each kind, with each stage's delay at the slow corner and the distance from each cell to the next cell on the path. The twelve tables are in *Clock paths of release 1.0* (``runs/clock_paths_1_0.rst``). The latest register under three gates, lane 2's dither register, read:

.. list-table:: ``u_detector.u_lane2.lfsr[14]``, before the balance (``cts/tree.odb``), slow corner
   :header-rows: 1

   * - part of the path
     - cells
     - delay (ns)
   * - pad, 839 um to the first buffer
     - ``u_pad_clk``
     - 0.50
   * - trunk to the detector's root gate
     - 5 buffers, 300 to 600 um apart
     - 1.40
   * - root gate, then its own tree to the lane gate
     - gate and 3 buffers
     - 0.84
   * - lane gate, then its own tree to the weight gate
     - gate and 3 buffers
     - 0.64
   * - weight gate, its buffer and its register tree
     - gate and 7 buffers
     - 1.23
   * - arrival at the register
     -
     - 4.80

The registers under 0 to 3 gates saw the clock at 2.24, 2.61, 3.50 and 4.04 ns on average before the balance, which then brought every register to the latest one with 4,637 delay cells, most of them ``sg13g2_buf_2``. A gate's tree to the gates below it cost 0.35 to 0.65 ns at every level, and the trunk's branches were buffered every 100 um.

Structures before the balance
-----------------------------

Mean register latency before the balance (``cts/tree.odb``), slow corner, in ns, from ``scripts/clock_paths.tcl``, which counts the 6,438 registers whose clock path it can trace to the ``clk`` pad:

.. list-table::
   :header-rows: 1

   * - structure
     - mean
     - under 0 / 1 / 2 / 3 gates
     - latest
   * - release 1.0
     - 3.605
     - 2.24 / 2.61 / 3.50 / 4.04
     - 4.80
   * - trunk buffered every 300 um
     - 3.289
     - 1.79 / 2.38 / 3.17 / 3.73
     - 4.21
   * - and registers split onto branch buffers, gate nets driven directly or through grouped buffers
     - 3.051
     - 1.75 / 2.36 / 2.98 / 3.37
     - 3.84
   * - and gates that drive gates stacked beside their parent
     - 2.989
     - 1.75 / 2.33 / 2.98 / 3.20
     - 3.68
   * - and every tree buffer drive-16
     - 2.793
     - 1.59 / 2.16 / 2.79 / 2.99
     - 3.30
   * - instead, only the ``clk`` trunk drive-16 (kept)
     - 2.765
     - 1.59 / 2.14 / 2.76 / 2.96
     - 3.45

Buffers every 500 um gave no more than every 300 um (3.010 ns with the stacked gates). Drive-16 buffers throughout gave about the same latency as a drive-16 trunk alone, with 1,855 drive-16 tree buffers where the trunk needs 36, so the trunk alone was kept.

Balance and memory lead
-----------------------

.. list-table:: Clock tree stage, after the balance, the memory leads and the stage's repairs
   :header-rows: 1

   * - structure
     - mean arrival, slow / fast (ns)
     - balance cells
     - tree buffers
     - smallest memory lead, slow / fast (ns)
     - hold buffers
     - clock group, default activity (mW)
   * - release 1.0
     - 4.844 / 2.123
     - 4,637
     - 2,567
     - +0.126 / +0.049
     - 412
     - 13.3
   * - 95th percentile target, every register subtree trimmed
     - 3.136 / --
     - 3,133
     - --
     - --
     - 242
     - --
   * - dummy loads no longer nodes, drive-16 throughout, chains of ``sg13g2_buf_2``
     - 3.058 / 1.380
     - 1,146
     - 1,935
     - +0.696 / +0.212
     - 282
     - 10.4
   * - chains from the kit's delay cells, drive-16 trunk only
     - 3.020 / 1.360
     - 667
     - 1,937
     - +0.692 / +0.215
     - 297
     - 7.7
   * - leads held at both corners, memory clock buffers, sample register left early (committed)
     - 3.022 / 1.359
     - 715
     - 2,016
     - +0.754 / +0.330
     - 256
     - 7.8

In the first balance every leaf net that carried one of the tree builder's dummy loads (an inverter with an open output) counted as a branch with a node below it, so the balance trimmed those nets register group by register group, 984 chains in its first round. With dummy loads ignored the balance delays gates at their outputs and whole register branches, about 120 chains, and each chain now takes the delay cell that fits instead of a row of drive-2 buffers.

.. list-table:: Global route, slow corner
   :header-rows: 1

   * - structure
     - setup WNS / TNS (ns)
     - hold buffers added
   * - release 1.0
     - -0.321 / -3.74
     - 138
   * - drive-16 throughout, chains of ``sg13g2_buf_2``
     - -0.145 / -0.80
     - 32
   * - chains from the kit's delay cells, drive-16 trunk only
     - -0.207 / -1.57
     - 20

At global route the worst paths of the last structure were the mixer's XOR paths from the detector's sample register into the lanes' product registers (-0.207 ns into lane 3). The balance had put a 0.56 ns chain on the sample register's gate, while the paths into that register had 3.7 ns to spare and its hold 1.07 ns (placement estimate). The committed structure leaves that gate out of the balance.

Validation from global route to sign-off
----------------------------------------

The structure of 73c4d27 (drive-16 trunk, chains from the kit's delay cells, before the fixes of 1ad9610) was taken from its global route database through detailed routing, the three repairs and the finish, and sign-off's ``slack``, ``clocks``, ``electrical`` and ``power`` checks then ran on its final database (``signoff run --only``). It found five problems before the clean run, each fixed in a commit of its own:

.. list-table::
   :header-rows: 1

   * - seen
     - cause
     - fix
   * - the first repair put 1,036 clock repeaters on 531 nets and raised the mean arrival from 2.917 to 3.291 ns (flow extraction, slow corner)
     - the repeat rule took every net with a sink over 150 um from its driver, and the tree's last level now spans up to 300 um by design; on the routed wires only 100 of 6,623 clock pins had over 0.15 ns of slew at the slow corner
     - a net is repeated only where a sink is also over 0.16 ns of slew at the slow corner (3fa349e)
   * - sample port registers 0.65 to 1.15 ns after the mean in ``capture`` (sign-off ``clocks``, port skew)
     - the sample clock mux stood at its pad, at the far end of the trunk, and its registers' tree then took repeaters
     - the mux stands at the centre of its loads (3fa349e)
   * - the last repair's setup repair crashed in the resizer (``UnbufferMove``, ``stitchTrees``)
     - buffer removal, which the stage does not mean to do
     - ``-skip_buffer_removal`` (d1078fb)
   * - setup -0.160 ns on the mixer's XOR paths into lane 3 (sign-off ``slack``)
     - the balance chain on the sample register's gate
     - the gate is left out of the balance (1ad9610)
   * - lane 0's bin bank BIST clock pins at 0.73 ns of slew against 0.60 ns at the slow corner (sign-off ``electrical``)
     - a gate's buffer 400 um away
     - a buffer beside each memory's clock pins (1ad9610)

Sign-off's power check on that database read 33.61 mW with the pads, of which the clock network 8.42 mW (37.01 and 11.78 mW in 1.0), and a mean ``clk`` register arrival of 3.301 ns at the slow corner. It also found two clock pins at 219 ps of slew at typical against 150 ps (``u_sample_buffer.frame_cycle[0]`` and a neighbour), on a leaf net whose dummy load legalization had moved 378 um away from the net's registers. That case is not fixed: the clean run has 145 dummy loads more than 100 um from their driver at the clock tree stage (1.0's final database had 34), and whether one of them extends a net beyond its sinks shows only in sign-off.

Validation of 5692a02 after the eleventh pass
---------------------------------------------

The flow of 5692a02 (the changes of 33db5f4 and 5692a02 after *Eleventh full pass*) ran from that pass's scan database, which the same commit would rebuild byte for byte up to the scan stage, through the clock tree, routing, the three repairs, the finish and ``make final-timing``, and sign-off's ``slack``, ``clocks``, ``electrical`` and ``power`` checks then ran on its final database (``signoff run --only``):

.. list-table::
   :header-rows: 1

   * - figure
     - *Eleventh full pass* (d1078fb)
     - validation (5692a02)
   * - ``clocks``
     - FAIL: port skew 1.481 ns, clock slew 412 ps
     - PASS, 32 of 32: port skew 0.424 ns against 0.5 ns, clock slew 148.5 ps against 150 ps
   * - ``slack``
     - PASS, register setup +0.1044 ns, hold +0.0538 ns
     - PASS, register setup +0.1089 ns, hold +0.0134 ns
   * - ``electrical``
     - FAIL, three pins
     - FAIL, two other pins: lane 3's bin bank ``B_MEN`` at 0.651 ns of slew against 0.595 ns, and ``u_detector.weight_valid`` driving 372 fF against 300 fF
   * - mean ``clk`` register arrival, slow corner
     - 3.047 ns
     - 3.315 ns
   * - clock network power, full load
     - 7.09 mW
     - 7.45 mW
   * - total power with the pads
     - 32.27 mW
     - 32.65 mW

The sample port's branch and the repeat rule answer the ``clocks`` failures, with 0.08 ns of port skew and 1.5 ps of clock slew in hand. The extra branch buffers and the 203 repeaters cost 0.27 ns of mean arrival and 0.36 mW of clock power, still inside the targets. The ``electrical`` check still fails on single pins that the repairs leave, a different pair in each run. The checks that this run left out (DRC, LVS, gate-level simulation and the rest) were not run on it.

Validation of e48a694
---------------------

The two ``electrical`` pins of the validation above were read on its databases. Both were in the flow's own electrical report from the second repair on, and no repair stage answered them:

- ``u_detector.weight_valid`` (a drive-1 register) drives two lanes' sum gates 742 um away, 363 fF in the second repair's extraction. Antenna repair had put two diodes on the net, so the second repair kept it out of design repair (``hold_diode_fanout_nets``, which holds nets that only their diodes take past fanout 8, since sign-off does not count diodes as fanout).
- Lane 3's bin memory ``B_MEN`` and ``B_WEN`` share a net driven by a drive-1 NOR. The second repair buffered ``B_WEN`` for its slew; the timer then read ``B_MEN`` alone on the net's old wires below the 0.45 ns threshold, and on the routed net it slewed 0.651 ns. The last repair only upsized weak buffers in front of memory inputs, not logic drivers.

Commit e48a694 gives a held net whose load passes 80% of its driver's Liberty capacitance limit, or whose driver slews more than 2.0 ns, the next drive strength of its cell (the net is left to design repair when there is none), and makes the last repair buffer every memory input still over 0.45 ns. The second repair, the last repair, the finish and ``make final-timing`` ran again from the same first repair database, and sign-off's four checks then ran on the final database:

.. list-table::
   :header-rows: 1

   * - figure
     - validation (5692a02)
     - validation (e48a694)
   * - flow's actions
     - neither step
     - ``weight_valid`` made ``sg13g2_sdfrbpq_2`` (12 held nets); 2 memory inputs buffered in the last repair
   * - ``electrical``
     - FAIL, two pins
     - PASS, 37 of 37
   * - ``clocks``
     - PASS: port skew 0.424 ns, clock slew 148.5 ps
     - PASS, 32 of 32: port skew 0.424 ns against 0.5 ns, clock slew 148.5 ps against 150 ps
   * - ``slack``
     - PASS, hold +0.0134 ns
     - PASS, 78 of 78, hold +0.0134 ns (``msg_data[5]`` output hold, fast corner); +0.056 ns into registers and memories
   * - ``power``
     - PASS
     - PASS, 5 of 5: mean ``clk`` arrival 3.315 ns, clock power 7.46 mW, 32.65 mW in all
   * - ``make final-timing``
     - every register endpoint at least 0.1 ns of setup
     - every register endpoint at least 0.1 ns of setup at the slow corner; hold +0.056 ns fast, +0.235 ns slow

The clock tree and the first repair are those of the validation above, so the clock figures are unchanged. The thin margins stay as they were: the clock slew at typical is 1.5 ps inside its limit at ``u_decoder.u_sync.entries[892]``, a drive-8 leaf buffer whose four registers span 290 um, and the message port's output hold is 13 ps inside at the fast corner. The other checks of sign-off were not run on this database.

Not run
-------

The committed structure was not taken through global route on the tenth pass's scan database. Its first global route is the clean run's (*Eleventh full pass*), on the netlist that synthesis now writes in sorted order.
