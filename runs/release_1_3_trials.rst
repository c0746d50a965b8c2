Release 1.3 trials: READ_CLEARS and three mends, laid out in full
==================================================================

Release 1.3 holds ``CONTROL.READ_CLEARS`` in ``rtl/`` with the mends of three faults of the delivered design (``DECIMATION`` 0 after a lengthen step, the message port under a datapath reset, and the collars' ``BIST_EN`` edge check), and times ``scan_en`` in capture. The mends need cells that the spare groups do not hold, so the chip is laid out anew. These trials ran in the project's usual checkout with ``build/`` on a folder of its own. None is a clean run, and the release figures will come from one.

Trial 1: the flow of 75ae3a3
----------------------------

``make finish final-timing stage-checksums`` ran from synthesis in 112 minutes, beside CI and the unit benches. The final timing check failed, and ``signoff run --only sdc,constrained,exceptions,slack,clocks,electrical`` on its databases failed three checks::

    FAIL  electrical   33 of 37 items passed
          fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_core.u_detector.u_lane1.u_bins.u_collar.rdata[13]$_DFF_PN0_/Q 314.4 fF (at most 300)
    FAIL  slack        69 of 78 items passed
          fail setup/func/slow_1p08V_125C: -3.7148 ns (at least 0), scan_lockup_0_17/Q to u_core.u_sample_if.u_acknowledge_sync.first_stage$_DFF_PN0_/SCD
          fail setup/capture/slow_1p08V_125C: -2.3429 ns (at least 0), scan_en to u_core.u_spi.transmit[1]$_DFF_PN0_/SCE; 17 of 21600 endpoints miss
    FAIL  clocks       25 of 32 items passed
          fail slew/func/typ_1p20V_25C: 160.1 ps (at most 150), u_core.u_sample_buffer.frame_cycle[0]$_DFFE_PN0P_/CLK
          fail port_skew/capture/slow_1p08V_125C/clk: 1.5788 ns (at most 0.5), ...; 978 of 6564 port registers over

The causes, read from the paths:

- 75ae3a3 timed ``scan_en`` in capture as a clocked tester input, half a period after a ``clk`` edge. That made every scan flop a port register, so port skew failed on 978 of them, and it left the SPI transmit flops, which capture on the falling edge, no time at all.
- The new netlist has two more flops (``READ_CLEARS`` and the message reset's ``msg_clock`` flop), and the chains, cut by length, now pass from an SPI register through ``scan_lockup_0_17`` on ``spi_sclk`` into the sample interface's acknowledge synchronizer on ``samp_clk``. The two clocks have no relation in the constraints, so the timer aligned them at their worst. The path carries data only in ``test_mode``, where both trees run on ``clk``.
- ``clkload560``, a dummy load of the tree builder, stood 374 um from the buffer that drives it, and its wire slowed ``frame_cycle[0]``'s clock. The tree builder leaves its dummy loads where it clustered a leaf's sinks: 180 stood more than 50 um from their driver and 21 more than 200 um.
- Three bin collar registers of lane 1 drove about 400 um of wire to a repeater of the second repair.
- The final timing check also found lane 2's ``weight_i[4]`` at +0.05 ns against its 0.1 ns margin, and the same scan path.

Fixes of 28dea59 and later
--------------------------

- ``scan_en`` is free in capture, unclocked and bounded to one capture period from its pin to every scan flop, with no hold check, for a tester that changes it at least one capture period from every capture edge. *Dongola interface* and *Dongola integration* state that rule.
- The scan path from the SPI tree into the sample tree is bounded to one core period in operation, through the lockup latches' outputs only, and has no hold check. An exception between the two clocks alone matched no path before the chains are stitched, which the early sign-off of CI rejected.
- The last repair upsizes every logic driver loaded past 80% of its slow-corner capacitance limit (five bin collar registers), and moves a dummy load beside its driver when a clock pin on its net slews over 0.19 ns at the slow corner (only ``clkload560``). Moving every dummy load over 50 um away, in trial 2, took that much wire off the sample buffer's branches that bank 3 missed setup by 0.19 ns, the sample interface's request synchronizer missed hold in shift and capture by 0.24 ns, and port skew in capture reached 0.66 ns.
- The last repair aims at 0.15 ns of setup margin instead of 0.1 ns, since the final timing check, on the wires routed after it, read ``weight_i[4]`` at +0.0996 ns in trial 3.

Trials
------

Trials 2 to 4 ran the last repair, finish and final timing again on trial 1's second repair database (``make eco-final finish final-timing`` with that database held). That database was built with the constraints of 75ae3a3, which leave the SPI-to-sample scan path unbounded, so a clean run of the current flow can differ from the first repair on.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - final timing check
     - sign-off checks run
   * - 1
     - the flow of 75ae3a3
     - failed: the SPI-to-sample scan path at -3.71 ns, ``weight_i[4]`` at +0.05 ns
     - electrical, slack and clocks failed as above
   * - 2
     - 28dea59 (every far dummy load moved)
     - failed: bank 3 address and enables at -0.19 ns
     - electrical passes; slack fails on bank 3 setup and sample interface hold in shift and capture; clocks fails on port skew in capture (0.658 ns); ``scan_en`` meets its bound in capture (arrival 6.36 ns, slack +1.72 ns at the slow corner); sdc, constrained, exceptions pass
   * - 3
     - dummy loads moved only on slow clock nets (one)
     - failed: ``weight_i[4]`` at +0.0996 ns
     - none
   * - 4
     - setup margin of the last repair 0.15 ns
     - passed: every register at least 0.1 ns of setup at the slow corner, hold +0.056 ns at the fast corner
     - full ``signoff run`` without ``--record``: see below
   * - 5
     - setup repair of register paths with ``test_mode`` high, ports left out (9 cells resized)
     - passed, as trial 4
     - slack (78 of 78), clocks (32 of 32), electrical (37 of 37) and exceptions (3 of 3) pass, with the constraints of efa13bb

Trial 4 sign-off
----------------

``signoff run signoff/dongola.toml`` on trial 4's databases, without ``--record``, beside CI and other trials. The checks that had ended when this record was written::

    PASS  lock, design, size, structure, antenna, bench, placement, crossings, equiv, parasitics, grid, electrical
    FAIL  slack        77 of 78 items passed
          fail setup/capture/slow_1p08V_125C: -0.088334 ns (at least 0), u_core.u_message.u_output.read_pointer[0]$_DFF_PN0_/Q to u_core.u_message.u_output.msg_data[5]$_DFF_PN0_/D; 1 of 21602 endpoints miss
    PASS  corners, coverage, clocks, sdc, constrained, routing
    FAIL  exceptions   2 of 3 items passed
          fail paths: 2 of 25 exceptions match no path in any mode: set_max_delay at constraints/dongola.sdc:128, set_false_path at constraints/dongola.sdc:129
    PASS  gatesim (16 of 16), macros, power, ir, mutants (the same five survivors as release 1.2), rtl
    PASS  lvs          26 of 26 items passed

``drc`` had not ended when this record was written.

The bound of the SPI-to-sample scan path named the lockup latches' outputs there, and sign-off matched it to no path, although the path met in ``func``. efa13bb names the two clocks again, as trial 2 did, and sets the bound only when lockup latches exist; ``signoff --only sdc,exceptions,constrained`` on trial 4's databases then passes, 25 exceptions.

In ``test_mode`` the message registers run on ``clk`` at 8.51 ns, and every setup repair of the flow timed them on ``msg_clk`` at 34.04 ns, so no stage saw the capture miss. A setup repair with ``test_mode`` high in the last repair also repaired the functional port budgets against ``clk`` (``spi_miso`` at -36.7 ns) and resized 225 cells, so it was stopped before routing. With the ports left out of it (trial 5) it resized 9 cells, and sign-off's ``slack`` passed in every mode::

    PASS  slack        78 of 78 items passed
    PASS  electrical   37 of 37 items passed
    PASS  clocks       32 of 32 items passed
    PASS  exceptions   3 of 3 items passed

Four of the project's own scripts ran on trial 4's final database and pass: ``scripts/scan_shift.py`` (four chains of 1,641 flops with 43 lockup latches, every bit shifted through, 1,479 unused spare cells skipped), ``scripts/check_floorplan.py``, ``scripts/clock_gating.py`` (98.5% of flops behind a clock gate without the unused spare flops, three levels) and ``scripts/reset_xcheck.py`` (no unknown control output in 2,601 core cycles). The power ratios, clock tree and band reports did not run.

Trial 6, after the release
--------------------------

*Fourteenth full pass* missed the flow's own 0.1 ns setup margin on two register paths (lane 2's ``weight_q[6]`` at +0.080 ns and ``append[0]`` at +0.090 ns), after the last repair had stopped with the lockup latches, which read 0 ns with time borrowing, as its worst endpoints. This trial left the latches' data pins out of the last repair's two setup repairs (a ``set_false_path -setup`` in that session only, taken off after them) and ran ``make eco-final finish final-timing`` on a copy of the fourteenth pass's second repair database. The first setup repair then resized 7 cells and ended at its 0.15 ns margin with no endpoint under it in its own view. On the wires routed after it, the final timing check read::

    final slow: setup WNS 0.000 ns TNS 0.00 ns, hold WNS 0.191 ns TNS 0.00 ns
    final fast: setup WNS 0.000 ns TNS 0.00 ns, hold WNS 0.076 ns TNS 0.00 ns
    final: 1 register endpoints under the 0.1 ns setup margin: {u_core.u_detector.u_lane2.weight_q[6]$_DFF_PN0_/D} 0.07

``append[0]`` came out over the margin, and ``weight_q[6]`` lost about 0.08 ns between the repair's view and the routed wires, on a path with two long buffered nets. The change was not kept, and sign-off did not run on this trial. It is the second attempt at the margin (``signoff/pending``, ``final_setup_margin``).

Not run
-------

No clean ``make signoff`` of release 1.3 has run, so there is no recorded sign-off of it, no release run, and no hand-off tables or views from its database. (The clean run came after these trials: *Fourteenth full pass*, and the release in *Release 1.3*.) The chip's own benches in ``tests/chip/`` run on RTL for coverage and mutants in CI; sign-off's gate simulation runs only the chip testbench.
