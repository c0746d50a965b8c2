Release 1.1
===========

Release 1.1 is commit 97f6215, tagged ``v1.1``. It holds the RTL, constraints and flow stages of commit e48a694, which *Twelfth full pass* built in one clean ``make signoff``, together with the figures that run recorded (``runs/signoff.csv``, ``runs/stage_checksums.csv``). The RTL, the pinout and the pad order are those of release 1.0 (commit 33f89f5, tag ``v1.0``), which stays buildable from its commit. Release 1.1 rebuilds the clock tree from its cause (*Dongola implementation*, section *Clock structure*) and corrects the flow's fast-corner extraction to 0.88 of nominal wire capacitance.

Sign-off
--------

``signoff run signoff/dongola.toml --release --out build/signoff/release`` ran in a fresh clone of 97f6215 beside the project's usual place, so that the lock was compared, with ``build/`` pointing at the twelfth pass's build:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        78 of 78 items passed, 140 s
    PASS  lvs          26 of 26 items passed, 1458 s
    PASS  drc          3 of 3 items passed, 2783 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS dongola: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lines above are an excerpt; every one of the 30 checks passed. It ran from 14:39 to 15:26 and wrote ``release`` as true in its report. The ``record`` check compared the figures with ``runs/signoff.csv`` of the same commit, within 2%.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - verdict
   * - ``make signoff`` (flow, final timing, stage checksums, ``signoff run --record``, own scripts)
     - e48a694
     - SIGNOFF PASS, 29 checks, lock 3 of 3 (limits, testbench and cases); every own script PASS
   * - ``signoff run --release``
     - 97f6215
     - SIGNOFF PASS, 30 checks, release bars, lock compared, record 22 of 22
   * - stricter antenna deck of ``signoff help closing`` on the GDS
     - e48a694
     - no violation (29 minutes)

Before and after
----------------

Release 1.0 figures come from *Tenth full pass* (commit 2dc8cd3); release 1.1 figures from *Twelfth full pass* (commit e48a694). Slow corner unless stated.

.. list-table:: Targets of release 1.1
   :header-rows: 1

   * - figure
     - release 1.0
     - target
     - release 1.1
   * - sign-off's mean ``clk`` register arrival
     - 4.934 ns
     - at most 3.5 ns
     - 3.315 ns, met
   * - balance delay cells, the memories' lead included (``make clock-tree``)
     - 4,676
     - at most 1,000
     - 875 (777 balance and test clock, 98 memory lead), met
   * - hold buffers on memory inputs (``make band-report``)
     - 114 on 117 pins
     - no more than 1.0
     - 81 on 89 pins, met
   * - clock network power at full load (sign-off's ``clock_power_mw``)
     - 11.78 mW
     - at most 8.0 mW
     - 7.46 mW, met
   * - register setup slack, sign-off and the flow's own extraction
     - +0.128 ns (+0.104 ns with the corrected fast SPEF)
     - at least 0.1 ns
     - +0.1069 ns in sign-off; at least 0.1 ns at every register in ``make final-timing``, met
   * - hold, both corners
     - +0.047 ns
     - met, with the hold buffer count
     - +0.0134 ns (``msg_data[5]`` output hold, fast), +0.056 ns into registers and memories; 1,340 hold buffers (2,153 in 1.0), met
   * - idle and partial load against full load
     - 11.2%, 13.3%
     - under 15% and under 30%
     - 8.3%, 10.0%, met
   * - every locked limit, every own script
     - SIGNOFF PASS
     - SIGNOFF PASS in one clean run
     - SIGNOFF PASS (*Twelfth full pass*), every own script PASS, met

.. list-table:: Cell area by kind
   :header-rows: 1

   * - kind
     - release 1.0: cells, um2
     - release 1.1: cells, um2
   * - standard cells in all (sign-off's ``cell_area_um2``)
     - 973,466 um2
     - 903,613 um2
   * - tree buffers
     - 2,567, 60,548
     - 2,062, 49,420
   * - tree dummy loads
     - 493, 3,050
     - 601, 3,719
   * - balance delay cells
     - 4,676, 48,064
     - 875, 13,441
   * - clock repeaters
     - 633, 14,931
     - 203, 4,788
   * - clock gates
     - 282, 8,698
     - 282, 8,698
   * - scan lockup latches
     - 43, 1,248
     - 43, 1,248
   * - hold buffers
     - 2,153, 35,151
     - 1,340, 21,882

The clock network and hold buffers took about 171,700 um2 in 1.0 and 103,200 um2 in 1.1. The synthesized netlist has 38,310 cells in both.

.. list-table:: Power by group, typical corner, ``func`` (mW)
   :header-rows: 1

   * - load
     - cells
     - memories
     - clock network
     - core
     - pads
     - total
     - core, share of full load
   * - full load, 1.0
     - 10.617
     - 10.936
     - 11.779
     - 33.332
     - 3.678
     - 37.010
     -
   * - full load, 1.1
     - 10.567
     - 10.941
     - 7.456
     - 28.964
     - 3.688
     - 32.651
     -
   * - partial load, 1.0
     - 0.715
     - 0.023
     - 3.682
     - 4.420
     - 3.662
     - 8.083
     - 13.3%
   * - partial load, 1.1
     - 0.726
     - 0.023
     - 2.151
     - 2.900
     - 3.668
     - 6.568
     - 10.0%
   * - idle, 1.0
     - 0.436
     - 0.003
     - 3.279
     - 3.719
     - 3.662
     - 7.381
     - 11.2%
   * - idle, 1.1
     - 0.449
     - 0.003
     - 1.961
     - 2.413
     - 3.668
     - 6.081
     - 8.3%

.. list-table:: Static IR drop at full load
   :header-rows: 1

   * - rail
     - release 1.0
     - release 1.1
     - limit
   * - VDD
     - 6.51 mV (0.54%)
     - 5.52 mV (0.46%)
     - 1.6%
   * - VSS
     - 5.87 mV (0.49%)
     - 5.38 mV (0.45%)
     - 1.6%

Other figures that moved: clock slew at typical 126 ps in 1.0 and 148.5 ps in 1.1 (limit 150 ps); port skew in ``capture`` 0.467 ns and 0.375 ns (limit 0.5 ns); ``msg_data`` held after ``msg_clk`` at its pad at the fast corner 0.362 ns and 0.063 ns (*Dongola integration*, section *Message port timing*).

Views and hand-off tables
-------------------------

``make views`` built the hand-off views from the twelfth pass's final database into ``build/views/`` and read each one back (12:30 to 12:32)::

    read_back_views: GDS: top cell dongola, 58 layers, 75 pads, 2736.72 x 2736.72 um, same bytes as build/final/dongola.gds
    read_back_views: dongola.v: linked, 55 ports, 53672 instances (2 s)
    read_back_views: dongola.pg.v: linked, 59 ports, 53692 instances (2 s)
    read_back_views: LEF: dongola 2736.72 x 2736.72 um, 59 pins on 75 bond pads, die blocked on 7 routing layers (0 s)
    read_back_views: slow_1p08V_125C: model dongola_slow_1p08V_125C read with 55 ports; dongola_max.spef leaves 0 loaded nets unannotated (55 port nets by abutment, 732 drivers without load) (8 s)
    read_back_views: models: 76 arcs at slow; fast clock-to-output at most 0.43 of slow on 6 output arcs; 13 pins without arcs (msg_clk msg_ready msg_valid scan_en test_mode msg_data[7] msg_data[6] msg_data[5] msg_data[4] msg_data[3] msg_data[2] msg_data[1] msg_data[0])
    read_back_views: every view read back

The typical and fast models and the four SDC files read back as well. Each Liberty view is written in a session with its corner's libraries alone. None of the views is committed.

``doc/power.rst``, ``doc/pad_order.rst`` and ``doc/message_timing.rst`` were regenerated from the same build (``make power-tables``, ``make pad-order``, ``make message-timing``), each naming commit e48a694. The pad order is unchanged: only the database's checksum in the generated header differs.

Not run
-------

The Liberty and LEF views were not tried in a chip-level design. No rebuild on another machine was made.
