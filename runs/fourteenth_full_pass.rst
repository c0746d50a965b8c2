Fourteenth full pass: release 1.3, one clean run
================================================

``make signoff`` ran once in a fresh clone of commit b7f18f0 beside the project's usual place, so that the lock check compared the limits, the testbench and its cases with the locked copy. ``build/`` was an empty folder, and no database came from any other build. The flow took 112 minutes from synthesis (00:35) to the last timing check (02:27). The final timing check failed (below), and ``make signoff`` went on, as it is written to, with the stage checksums, ``signoff run signoff/dongola.toml --out build/signoff/full --record`` and the project's own scripts. Sign-off ended at 04:10::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        13 of 13 items passed, 73 s
    PASS  electrical   37 of 37 items passed, 153 s
    PASS  slack        78 of 78 items passed, 168 s
    PASS  exceptions   3 of 3 items passed, 255 s
    PASS  clocks       32 of 32 items passed, 260 s
    PASS  gatesim      16 of 16 items passed, 973 s
    PASS  power        5 of 5 items passed, 1635 s
    PASS  mutants      2 of 2 items passed, 1712 s
    PASS  ir           2 of 2 items passed, 1773 s
    PASS  lvs          26 of 26 items passed, 2435 s
    PASS  drc          3 of 3 items passed, 6204 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS dongola: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The lines above are an excerpt; every one of the 29 checks passed. ``make -k own-checks`` then ran, and every script passed. ``make signoff`` ended at 04:37, 242 minutes after it began, with exit status 2, because the final timing check had failed. The hand-off views (``make views``) and the stricter antenna deck ran on the final database beside sign-off, which took ``drc`` to 6,204 s against 3,492 s in *Thirteenth full pass*. Release 1.3 is made from this run (*Release 1.3*).

What changed since release 1.2
-------------------------------

- The RTL holds ``CONTROL.READ_CLEARS`` and the mends of three faults: ``DECIMATION`` 0 after a lengthen step (5cb4fa1), the message port under a datapath reset (0bda3d6), and the collars' ``BIST_EN`` edge check, in checking code only (f709d47). The unit benches, the reference model and three chip benches of ``tests/chip/`` came with them.
- The constraints free ``scan_en`` in ``capture`` and bound it to one capture period from its pin to every scan flop (28dea59, ddeb9f7), and bound the scan path from the SPI tree into the sample tree in operation once the chains exist (efa13bb).
- The last repair upsizes logic drivers past 80% of their capacitance limit, moves a dummy load beside its driver when a clock pin on its net slews over 0.19 ns, aims at 0.15 ns of setup (c15a698), and repairs register paths with ``test_mode`` high, with the ports left out (f5493b4).

*Release 1.3 trials* records the five trials that led to these flow changes. This run's synthesized netlist and its floorplan, grid, placement and scan databases have the same checksums as trial 1's, which was built from the same RTL; from the clock tree stage on they differ, since the constraints changed after trial 1.

Final timing
------------

``make final-timing`` on the last repair's wires::

    final slow: setup WNS 0.000 ns TNS 0.00 ns, hold WNS 0.191 ns TNS 0.00 ns
    final fast: setup WNS 0.000 ns TNS 0.00 ns, hold WNS 0.067 ns TNS 0.00 ns
    final: 2 latch endpoints under 0.1 ns left out
    Error: final_timing.tcl, 42 final: 2 register endpoints under the 0.1 ns setup margin: {u_core.u_detector.u_lane2.weight_q[6]$_DFF_PN0_/D} 0.08 {u_core.u_channel_manager.append[0]$_DFF_PN0_/D} 0.09

Sign-off reads the same two paths at +0.0801 and +0.0901 ns in ``func`` at the slow corner, and its ``slack`` check passes. The next register path is lane 2's ``weight_q[8]`` at +0.142 ns.

- ``weight_q[6]`` is launched by lane 2's ``negate_cosine_i`` and passes two long buffered wires (``wire24147`` with 0.39 ns, ``place19364`` with 0.55 ns).
- ``append[0]`` is launched by the channel manager's ``half[3]`` and passes a chain of three wire buffers (``wire24199`` to ``wire24201``, 0.99 ns together).

The last repair read ``append[0]`` at -0.046 ns on the second repair's wires. Its setup repair, with sizing and pin swaps only and a margin of 0.15 ns, resized 3 cells and swapped pins on 3, and ended with ``RSZ-0062`` (unable to repair all setup violations) and 3 endpoints under the margin, its worst being ``scan_lockup_0_2/D``, a lockup latch that reads 0 ns with time borrowing and that no sizing changes. The register-only repair with ``test_mode`` high resized 2 more cells. After routing, the two paths came out at +0.080 and +0.090 ns. The trials of c15a698 and f5493b4 on trial 1's databases had met the 0.1 ns margin with the same repair. The miss is listed in ``signoff/pending`` as ``final_setup_margin``; a trial after the release that left the latch endpoints out of the repair is trial 6 of *Release 1.3 trials*.

``scan_en`` in capture
----------------------

Sign-off's ``constrained`` check notes that ``pps``, ``rst_n`` and ``scan_en`` are timed by ``set_max_delay`` alone, with no port budget. The arrival was read from sign-off's own setup of mode ``capture`` at the slow corner (its script, final database and Liberty views, with the slow parasitics of the release run), with ``report_checks -from [get_ports scan_en]``::

    u_core.u_sample_buffer.u_bank2.u_collar.rdata[28]$_DFF_PN0_/SCE (sg13g2_sdfrbpq_1)    8.08    6.15    1.93 (MET)

``scan_en`` reaches the last scan flop, a collar register of sample bank 2, 6.15 ns after its pin, through the pad and 12 buffers; with the flop's setup time of 0.43 ns that is 6.58 ns, against the bound of one capture period, 8.51 ns. In trial 2 it was 6.36 ns. The fast corner was not read, since the bound has no hold side and the slow corner is the latest.

Margins and the clock tree
--------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (*Thirteenth full pass*)
     - this run
   * - register setup, sign-off, slow corner
     - +0.1505 ns
     - +0.0801 ns (lane 2's ``weight_q[6]``)
   * - hold, sign-off, fast corner
     - +0.0747 ns (survivor 1's ``A_DIN[27]``)
     - +0.0636 ns (removal of ``u_clkrst.msg_datapath_n``, the message reset's new flop), +0.0668 ns on a data path (``frame_cycle[1]``)
   * - output hold of the message port, fast corner, sign-off
     - +0.1696 ns (``msg_valid``)
     - +0.1784 ns (``msg_data[2]``)
   * - ``spi_miso`` output setup, slow corner
     - +0.248 ns
     - +0.216 ns
   * - clock slew at typical, sign-off
     - 117.3 ps
     - 109.9 ps (``u_decoder.u_sync.entries[569]``)
   * - port skew in ``capture``, slow corner
     - 0.422 ns
     - 0.308 ns (survivor 3's collar ``rdata[62]``)
   * - mean ``clk`` register arrival, slow, typical and fast, sign-off
     - 3.281, 2.083, 1.394 ns
     - 3.316, 2.108, 1.415 ns
   * - clock network power at full load, sign-off
     - 7.58 mW
     - 7.35 mW
   * - balance delay cells on the final database (``make clock-tree``)
     - 937: 758 balance and test clock, 179 memory lead
     - 988: 802 balance and test clock, 186 memory lead
   * - clock repeaters (``make clock-tree``)
     - 208
     - 225
   * - smallest memory lead against the earliest feeder, slow and fast (``make clock-tree``)
     - +0.255 and -0.010 ns at sample bank 3
     - +0.228 and +0.006 ns at lane 0's bin bank, port B, against ``u_bist.bist_control[15]``
   * - hold buffers by name, and on memory inputs (``make band-report``)
     - 1,231; 35 on 39 pins
     - 1,198; 51 on 51 pins (21 at lane 0's bin bank, 30 at the channel state)

The memory lead still misses its target of 0.5 and 0.2 ns; this job took no attempt at it (``signoff/pending``, ``memory_lead``).

Spare cells and scan
--------------------

The spare stage's log::

    spares: band 1 holds 13 groups
    spares: band 2 holds 39 groups
    spares: band 3 holds 11 groups
    spares: east end holds 24 groups
    spares: 1479 cells, 1392 dont_touch
    spares: 18942 um2 in 87 groups, 2.35% of 806780 um2 of standard cells

Five groups were added beside registers that the grid left more than 180 um from a group, one more than in release 1.2. ``make spare-map`` on the final database found all 87 groups complete, 1,479 cells and 18,942.3 um2, 2.06% of the standard-cell area; the farthest register of any unit is 170.4 um from a complete group (``u_channel_manager`` and ``u_decoder``). The scan stage stitched four chains of 1,641 flops with 43 lockup latches (6,564 flops, two more than release 1.2: ``READ_CLEARS`` and ``msg_datapath_n``).

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``scan_shift.py``
     - PASS, 4 chains of 1,641 flops
   * - ``reset_xcheck.py``
     - PASS, no unknown control output in 2,601 core cycles from reset
   * - ``clock_gating.py``
     - PASS, 98.5% of flops behind a clock gate without the unused spare flops (97.2% with them), 3 levels
   * - ``power_ratios.py``
     - PASS, core power full 28.799 mW, partial 2.757 mW (9.6%), idle 2.275 mW (7.9%)
   * - ``check_floorplan.py``
     - PASS
   * - ``clock_tree.py``
     - PASS, mean ``clk`` register arrival 3.316 ns (slow) and 1.415 ns (fast), equal to sign-off's
   * - ``band_report.py``
     - PASS, 1,198 hold buffers by name, 51 of them on 51 memory input pins

``make stage-checksums`` wrote this build's checksums, now ``runs/stage_checksums.csv``. Its comparison with the table of *Thirteenth full pass* reported a difference from the synthesized netlist on (``DIFFERS, first at stage synth``), as expected with the new RTL.

Not run
-------

No rebuild of this commit on another machine was made. The chip's own benches of ``tests/chip/`` did not run on its netlist, since sign-off's gate simulation runs the chip testbench alone. The hand-off views, the regenerated tables, the stricter antenna deck and ``signoff run --release`` ran on this build and are recorded in *Release 1.3*.
