Fourth full pass
================

The flow ran in a fresh clone of commit 25116a2, on 8 threads, from placement to GDS. Synthesis, floorplan and power grid were taken from the third pass's clone, since none of their inputs had changed since commit 26d8883. The first repair stage was started once on the files of 25116a2 and stopped; commits f46f9a5 to 9ce961e were then pulled into the clone, and the repair stages and the finish ran on the files of commit 9ce961e. Placement, scan, clock tree and routing ran on the constraints of 25116a2; commit ef4131c, which bounds ``scan_in`` with a maximum delay in ``func`` and ``bist`` in place of an input delay against ``clk``, came after them, and their databases were kept. Routing and then placement were started a second time by ``make``, after pulls that touched ``flow/incremental.tcl`` and the constraints, and stopped within two minutes; their databases of the first run were kept, since routing does not use the procedure that the pull added and ``scan_in`` reaches no flop before the scan stage. The restarts overwrote the two stages' own log files; their output stands in the clone's make log. ``signoff run signoff/dongola.toml --record`` and ``make -k own-checks`` then ran on the result side by side, on the files of commit f7fb849, which changes only the pending list and the interface document. The clone lay outside ``/work``, so the lock check had nothing to compare there.

Changes since the third full pass
---------------------------------

- Scan (da09fbe, c5929ab): each chain runs from a synchronizer's first stage straight into its second stage, and the scan stage buffers every net over 400 um (2,657 buffers in 1,101 nets).
- Repair (f46f9a5, 8066ac1, eae99c4, 9ce961e): the test clock muxes are balanced on the extracted wires, in both repair stages, against the port registers on the rest of the tree; early output registers get their own delay; clock sinks over 150 um from their driver get drive-8 repeaters; buffers over 0.8 ns of slew become drive-8; delay chain ends that clock a memory become drive-4; hold is repaired with ``test_mode`` high in the second stage too, with a margin of 0.05 ns.
- Constraints (25116a2, ef4131c): in capture ``spi_miso`` is strobed after the falling edge and ``msg_clk`` is bounded to two periods; ``scan_in`` is bounded in operation.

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
     - taken from the third pass, 3,260,905 um2 of cells
   * - placement
     - +0.17 ns
     - not judged
     - as in the third pass
   * - scan
     - -0.08 ns
     - not judged
     - chains of 1,641, 1,641, 1,640 and 1,640 flops; 43 lockup latches; 2,657 buffers on nets over 400 um
   * - clock tree
     - met
     - +0.061 ns (fast -0.004 ns)
     - register insertion delay 3.92 to 5.23 ns (mean 4.84) slow, 1.74 to 2.29 ns fast; 4,537 balance cells
   * - global route
     - -0.321 ns
     - +0.052 ns (fast +0.025 ns)
     - overflow 0 on every layer
   * - detailed route
     - met
     - -0.335 ns (fast -0.183 ns)
     - 0 router violations
   * - repair on extracted wires
     - -2.085 ns before
     - -0.419 ns before
     - 87 buffers made drive-8; reset trees rebuilt (1,003 buffers by 1,171 in five levels, 68 by 73 in three); test clock muxes delayed by 0.84 to 1.57 ns, port registers 4.53 to 5.22 ns in the flow's view; 315 clock repeaters on 263 nets; 177 hold buffers; 11,738 nets routed again, 0 router violations
   * - second repair
     - -0.309 ns before
     - -0.459 ns before
     - 23 buffers made drive-8; test clocks balanced again (port registers 4.68 to 5.74 ns in the flow's view); 23 buffers in 104 nets, 11 of them for fanout; 358 hold buffers; 1,576 nets routed again, 0 router and 0 antenna violations; 2,420,706 um2, 59% utilization
   * - finish
     -
     -
     - seal ring, fill in 1,094 s; every density figure of the flow's own count within its limits, Metal2 windows down to 25.9% against 25%

Sign-off
--------

.. list-table:: ``signoff run`` on the run at 9ce961e (SIGNOFF FAIL, 22 checks passed)
   :header-rows: 1

   * - result
     - checks
   * - pass
     - design, size, placement, structure, bench, antenna, equiv (6 of 6), crossings (14 of 14), corners (18 of 18), coverage, exceptions, constrained (33 of 33), sdc (40 of 40), grid (11 of 11), gatesim (16 of 16, BIST on all 14 macros), macros (19 of 19), power, mutants, IR drop, rtl (6 of 6), DRC (3 of 3), goals
   * - fail
     - parasitics (0 of 3), routing (4 of 5) and LVS (25 of 26), all on the open clock net ``clock_delay_4692_clk``; open under their pending rows: slack (58 of 78 items), clocks (26 of 32), electrical (13 of 37)

Sign-off counted 38,310 cells in the synthesized netlist and 36.36 mW at full load (32.67 mW without the pads). The flow took about 1 h 50 min from placement to GDS on 8 threads, leaving out the stopped runs, and sign-off 2 h 25 min, most of it DRC.

.. list-table:: Worst slack by mode at the slow corner, with the fast corner's hold
   :header-rows: 1

   * - mode
     - setup
     - hold
     - output setup
     - recovery
   * - ``func``, ``bist``
     - -0.180 ns (12 endpoints, TNS -0.80 ns)
     - -0.0002 ns slow, -0.049 ns fast (``msg_data[4]``)
     - met
     - -5.658 ns (3,031 endpoints)
   * - ``shift``
     - -3.884 ns (46 endpoints, ``rst_n`` into the reset tree)
     - -0.010 ns fast
     - met
     - -5.899 ns (3,032 endpoints)
   * - ``capture``
     - -3.884 ns (61 endpoints)
     - -0.425 ns slow (``msg_ready``), -0.010 ns fast
     - -1.221 ns (12 of 16 ports, ``scan_out[0]`` worst)
     - -5.899 ns (3,032 endpoints)

Against the third pass: crossings pass, the setup path from the BIST active flag into sample buffer bank 3 meets, clock pins over 150 ps at typical went from 22 to 5 (worst 197 ps), port skew passes in ``shift``, and in ``capture`` it went from 37 to 13 registers over. Recovery, which met in the third pass, fails on half the reset pins, and one clock net is open.

Remaining misses
----------------

Recovery (-5.66 ns, 3,031 endpoints) and the slew and capacitance misses on the reset tree (up to 5.74 ns and 912 fF). Antenna repair put up to 18 diodes on nets of the rebuilt datapath reset tree that drive eight buffers each. The resizer counts the diodes as fanout, so the second repair split those nets behind drive-1 buffers, which it sized without their wires: ``fanout27986`` drives 912 fF. Commit 8bf28ee keeps the second repair off nets that only their diodes take past the fanout limit.

The open net ``clock_delay_4692_clk``, from the last delay cell that the second repair's test clock balance put in front of ``u_tracker.u_pointers.entries[124]`` (a chain's last flop) to its clock pin. The incremental global route gave the net no guide, and the detailed router left it unrouted; ``parasitics`` and ``routing`` fail on it. The flop's clock pin is floating in the layout. Commit 8bf28ee gives such nets guides and routes them, and stops the stage if one stays open.

Setup in ``func`` and ``bist`` (-0.18 ns, 12 endpoints), from the sample buffer's detector sample into detector lane 3.

Hold in ``func`` at the message output registers (-0.049 ns at the fast corner). The message clock stays out of the flow's hold repair, as before; commit 8bf28ee adds a fifth delay cell in front of each of those inputs.

Capture: ``msg_ready`` 0.42 ns short of hold at the slow corner. The tester changes inputs half a period after the edge, and the test clock balance had given ``msg_valid``'s register, which ``msg_ready`` reaches, a delay of its own, so that its clock came 5.2 ns after the edge. Commit d9aacb4 moved the input change to three quarters of a period, and the trial below then met that hold, but sign-off's ``sdc`` check wants each capture input delay to span the half period, and commit 949bc79 reverted it. Commit e321f26 keeps the balance from delaying a register that an input reaches; it has not run through a repair stage. Outputs miss the strobe 3 ns after the next edge by up to 1.22 ns. With every output at its slow-corner latest (12.48 ns after the edge, ``scan_out[0]``) and its fast-corner earliest (3.70 ns, ``irq``), no strobe time after the next edge fits both, so this miss stands until the capture outputs are strobed on another protocol, for which the constraints would need a multicycle path with its proof. Capture setup (-1.94 ns) into ``u_sample_if.u_acknowledge_sync``'s scan input behind ``scan_lockup_0_212``, whose output still drives 433 fF over 445 um: the scan stage's repair did not buffer it.

Port skew in ``capture``: the sample port registers span 4.96 to 5.77 ns at the slow corner, where the third pass had them within 0.3 ns, and 13 of the 46 port registers lie over 0.5 ns from their mean. In the second trial below they sit on three leaf nets of the sample tree, 5.07 to 5.13, 5.36 and 5.68 to 5.74 ns; the test clock balance moves each mux's registers together, and nothing in the flow balances those leaves against each other in ``test_mode``.

Clock slew at typical: 5 pins over 150 ps, worst 197 ps at ``u_sample_buffer.frame_busy``.

Electrical besides the reset tree: memory BIST address pins up to 0.61 ns against 0.38 ns at the fast corner, memory address and BIST address pins up to 0.97 ns against 0.60 ns at the slow corner, and lockup latch outputs up to 433 fF.

DRC passes, 3 of 3 items: every rule of the kit's main, extra and density decks as sign-off counts it. Sign-off did not count 898 Pad.fR markers where a bond pad meets its I/O cell, inside the pad cells that it checks as black boxes. The decks' own reports hold 603 M1.b and 6 NW.b1 markers, the same counts as in the third pass, where they lay at the seams of the abutting sample buffer memories, inside the memories' outlines; their places were not read again for this run, and no check item counted them. The flow's own fill count had Metal2 windows down to 25.9% against 25%; the density deck's report holds no marker.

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
     - PASS: core power at full load 32.67 mW, partial load 4.26 mW (13.0%, limit 30%), idle 3.57 mW (10.9%, limit 15%)
   * - ``check_floorplan.py``
     - PASS on the final database

The scan shift simulation passed although one chain's last flop, ``entries[124]``, has an open clock net in the layout: the script simulates the database's netlist, in which the net connects the delay cell to the flop.

Static IR drop at full-load power, from sign-off's ``ir`` check: VDD 6.60 mV worst (0.55%), VSS 5.94 mV worst (0.50%), with ideal supplies at the 6 pads of each rail and the pads' own current left out.

Trials after the run
--------------------

Commit 8bf28ee's second repair stage ran again on this run's first-repair database (the same input as the run's own second repair), and sign-off's ``slack``, ``clocks``, ``electrical`` and ``parasitics`` checks ran on its result, with the constraints of 8bf28ee and, for ``slack`` a second time, of d9aacb4. Recovery met in every mode, the message output hold met, slew misses at the slow corner fell from 65 to 26 and capacitance misses from 11 to 6, and with the constraints of d9aacb4, since reverted, capture hold met. The trial's result still had the open clock net: a session on it with guides over that net's pins and a detailed route routed it with no violation, which ``route_open_nets`` now does in every repair stage. Setup in ``func`` (-0.18 ns), capture setup and outputs, port skew and clock slew were as in the run. These figures come from partial sign-off runs on a trial database, not from a full pass.

Commit bfaf8fd's repair stages, which repeat every sink of a far-reaching clock net and buffer long lockup latch outputs, ran as a second trial on this run's routed database, both stages in a row, without e321f26, and the same four sign-off checks ran on the result. The first stage put 618 repeaters on 263 nets and 18 buffers behind lockup latches, and neither stage left an open net. ``parasitics`` passed but for the stale pending row; no clock pin was over 150 ps at typical; no lockup latch output was over 300 fF; recovery met in every mode. Setup in ``func`` missed by 0.53 ns (14 endpoints, the same sample buffer to detector lane 3 paths), hold by 0.027 ns at the fast corner (``u_sample_buffer.frame_wptr``), capture outputs by up to 1.02 ns and ``msg_ready``'s capture hold by 0.36 ns; port skew in ``capture`` was 0.79 ns (12 of 46); 23 memory address pins were over their slew limits at the slow corner, and two memory data outputs drove up to 72 fF against their 64 fF, into collar registers that placement left 200 um away.

Not run
-------

The trial databases above went through no DRC, LVS, gate-level simulation or power check, and no GDS was written from them.
