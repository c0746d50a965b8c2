Ninth full pass: the mixer paths get their margin from the product clocks
=========================================================================

``make signoff`` ran again in a fresh clone of commit 7c01249 with an empty build folder, on the machine that had replaced the one of the eighth pass. The flow took 73 minutes from synthesis to GDS, and it repeated the eighth pass. The last repair read -0.018 ns at the lane 3 mixer endpoint, sized 4 cells and swapped pins on 9 as before, and sign-off read the same miss::

    fail setup/func/slow_1p08V_125C: -0.036533 ns (at least 0), u_core.u_sample_buffer.detector_sample[14]$_DFF_PN0_/Q
      to u_core.u_detector.u_lane3.cosine_term_i[19]$_DFF_PN0_/D; 1 of 15029 endpoints miss, by 0.03653 ns in all

The flow's own extraction of that last repair's database gives -0.037 ns on the same endpoint, so on this machine the flow and sign-off agree to the picosecond there.

Cause
-----

The expanded clock paths of the routed database show the problem. The sample register that launches the mixer paths is clocked 5.67 ns after the ``clk`` edge at the slow corner, behind the sample buffer's bank gate, 1.9 ns of balance delay and its own gate. Lane 3's product registers, which capture the products, are clocked at 4.54 ns. The mixer's 6.3 ns of logic and wire therefore has 1.13 ns less than a period. The last repair takes one balance buffer out of the sample register's clock, but the register cannot move much earlier, because the bank select into it from ``frame_wptr`` was 0.58 ns short of setup on the routed database. The product registers have room on the other side. In lanes 1 to 3 their paths into the weight registers had 1.4 to 2.5 ns of setup to spare, and their inputs at least 0.31 ns of hold at the fast corner.

Fix
---

The last repair (``flow/eco_final.tcl``, commit 61111a0) now puts three ``sg13g2_buf_2`` between the product clock gate of lanes 1, 2 and 3 and its tree. The flow's extraction of the last repair's database at the slow corner (setup) and the fast corner (hold) reads:

.. list-table::
   :header-rows: 1

   * - lane
     - setup into the product registers, 7c01249
     - at a27bbb5
     - setup onward, 7c01249
     - at a27bbb5
     - hold into them, 7c01249
     - at a27bbb5
   * - 0
     - 0.568
     - 0.559
     - 1.392
     - 1.698
     - 0.142
     - 0.142
   * - 1
     - 0.070
     - 0.292
     - 2.201
     - 1.919
     - 0.311
     - 0.190
   * - 2
     - 0.309
     - 0.577
     - 1.406
     - 1.095
     - 0.340
     - 0.211
   * - 3
     - -0.037
     - 0.249
     - 2.540
     - 2.240
     - 0.326
     - 0.195

Figures are in ns. The three buffers add about 0.3 ns to each of the three product clocks. The repair's setup pass then sized 3 cells and swapped pins on one, and the worst register path of the chip is now in the channel manager.

Run
---

The stages from synthesis to the second repair were taken from the clean build of 7c01249, whose flow files up to that stage are those of a27bbb5, and the copies were compared byte for byte with the clean build's databases. The last repair and the finish ran on the files of commit 61111a0 (the same flow files as a27bbb5), and ``signoff run signoff/dongola.toml --record`` and ``make own-checks`` ran at a27bbb5, after the setup row had left ``signoff/pending``.

Result
------

Sign-off at a27bbb5 ends SIGNOFF PASS: 28 checks pass, and lock, frozen, rebuilt, levels, faults and record had nothing to judge (the clone lay outside the project's usual folder, so the lock check found nothing to compare, and the figures were written to ``runs/signoff.csv`` rather than compared with it)::

    PASS  slack        78 of 78 items passed, 266 s
    PASS  lvs          26 of 26 items passed, 1695 s
    PASS  drc          3 of 3 items passed, 3788 s
    SIGNOFF PASS dongola: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - 7c01249 (clean rebuild)
     - a27bbb5
   * - worst register setup, slow corner, ``func``
     - -0.037 ns (lane 3 mixer)
     - +0.128 ns (``u_channel_manager.append[0]``)
   * - setup slack as sign-off records it
     - -0.037 ns
     - 0.000 ns (lockup latches borrowing, as in the seventh pass)
   * - worst hold, any mode and corner
     - +0.041 ns
     - +0.047 ns
   * - DRC, LVS
     - 0 violations, 26 of 26
     - 0 violations, 26 of 26
   * - placed cells, utilization
     - 59,077, 59.7%
     - 59,102, 59.7%
   * - full-load power with pads
     - 36.97 mW
     - 37.01 mW
   * - static IR drop
     - 6.51 mV (0.54%)
     - 6.51 mV (0.54%)
   * - clock slew at typical, port skew
     - 129 ps, port skew met in every mode
     - 126 ps, port skew met in every mode (tightest 0.467 ns against 0.5 ns in ``capture``)
   * - bench, summed simulation time
     - 62.5 s
     - 72.2 s
   * - verdict
     - SIGNOFF OPEN (only slack open, under its pending row)
     - SIGNOFF PASS

The project's own scripts passed on the final database of both builds:

.. list-table::
   :header-rows: 1

   * - script
     - 7c01249 (clean rebuild)
     - a27bbb5
   * - ``scan_shift.py``
     - PASS, chains of 1,641, 1,641, 1,640 and 1,640 flops
     - PASS, the same chains
   * - ``reset_xcheck.py``
     - PASS, no unknown control output in 2,601 cycles
     - PASS, the same
   * - ``clock_gating.py``
     - PASS, 98.5% of flops gated, three levels
     - PASS, the same
   * - ``power_ratios.py`` (core power)
     - full 33.29 mW, partial 4.42 mW (13.3%), idle 3.72 mW (11.2%)
     - full 33.33 mW, partial 4.42 mW (13.3%), idle 3.72 mW (11.2%)
   * - ``check_floorplan.py``
     - PASS
     - PASS

``signoff run signoff/dongola.toml --release`` then ran on the same databases at commit 7f8639e, whose flow files are those of a27bbb5, and also ended SIGNOFF PASS::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS dongola: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Layout picture of the routed chip at a27bbb5:

.. image:: ninth_pass_routed.png
   :width: 480

Other runs
----------

The stricter copy of the kit's antenna deck that ``signoff help closing`` describes ran on the GDS of a27bbb5 (34 minutes). It flags one net, at a gate of ``u_core.u_detector.u_lane0.u_bins.u_collar.rdata[2]``, with a cumulative metal ratio of 200.2 against 200 (rule Ant.b, Metal3 to TopMetal2), within the 220 that the help text lets stand. The 7c01249 rebuild's sign-off ran at low priority beside this one and ended SIGNOFF OPEN, with 27 checks passed and only slack open under its pending row.

Not run
-------

No rebuild on another machine was tried, so whether the new margin covers the difference between machines is not known.
