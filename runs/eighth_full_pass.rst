Eighth full pass: clean rebuild on a new machine
================================================

``make signoff`` ran in a fresh clone of commit a43429b with an empty build folder, on a machine of the same kind that had replaced the one of the seventh pass. The flow rebuilt everything from synthesis to GDS (2 h 34 min, with other runs sharing the machine) and then started ``signoff run signoff/dongola.toml --record``. The clone lay outside ``/work``, so the lock check had nothing to compare there.

Result so far
-------------

The rebuild does not repeat the seventh pass on this machine. The last repair took out the same clock buffer (``clock_delay_4283``) and made five buffers drive-4 as before, but its first setup view read -0.018 ns at the lane 3 mixer endpoint, where the seventh pass had read +0.080 ns. Sizing and pin swaps (4 cells upsized, pins swapped on 9) left the flow's view at 0.000 ns. Sign-off then reads that endpoint short of setup::

    FAIL  slack        75 of 78 items passed, 238 s
        fail setup/func/slow_1p08V_125C: -0.036533 ns (at least 0), u_core.u_sample_buffer.detector_sample[14]$_DFF_PN0_/Q to u_core.u_detector.u_lane3.cosine_term_i[19]$_DFF_PN0_/D; 1 of 15029 endpoints miss, by 0.03653 ns in all

The same path fails in ``bist`` and ``capture``. It is the path that the sixth pass missed by 0.022 ns and the seventh met by 0.033 ns. The earlier stages' databases were not compared with the seventh pass's, because those were lost with the old machine.

When this record was written, these checks of the same run had passed: design, size, placement, structure, bench, antenna, equiv, grid, parasitics, electrical, corners, crossings, coverage, clocks, constrained, exceptions, sdc, gatesim (16 of 16), routing, power, macros, ir (2 of 2) and rtl. DRC, LVS and the rest were still running, and the project's own scripts had not started. Their results are not in this record.

A separate ``signoff run --only lock,design,bench,coverage,mutants`` at a43429b passed: coverage 99.3% of lines and 98.9% of branches, mutants 26 of 30 and 19 of 20 in control logic, with the same five survivors. The bench's eight runs took 98 s together there.

Bench time
----------

A probe top that only clocks ``dongola`` at the bench's periods, built with sign-off's own Verilator command, took 1.71 s for each simulated millisecond held idle after reset and 2.1 s with the workload's samples streaming in, against 2.7 s for the bench under the same machine load. perf put 21 to 25% of the time in trigger evaluation, 42 to 50% in the active region and 23 to 27% in the NBA region for both, and about 2% in the bench's own scheduling. The eight runs simulate 33.7 ms together, so even at the idle rate they take about 58 s. The 40 s aim needs about half the simulated time, which the cases cannot lose without dropping scenarios. Cuts of about 2 ms were found (the workload's closing state reads and the cases' tails) but not made, because each redraws a case's noise and needs the workload re-tuned and the mutants run again.

Not run
-------

The rest of sign-off on the rebuild and the own scripts (still running when this was written), ``signoff run --release``, and the stricter copy of the kit's antenna deck.
