Release 1.2
===========

Release 1.2 is commit e19b195, tagged ``v1.2``. It holds the RTL, constraints and flow stages of commit fb64608, which *Thirteenth full pass* built in one clean ``make signoff``, together with the figures that run recorded (``runs/signoff.csv``, ``runs/stage_checksums.csv``). Between the two, only the pad order and spare map generators changed (85f12ef, a shared OpenROAD relaunch), and neither runs in the flow or in sign-off. The RTL, the pinout, the pad order, the outline and the macro places are those of release 1.1 (commit 97f6215, tag ``v1.1``), which stays buildable from its commit. Release 1.2 adds 86 groups of spare cells for a later change in metal only, and wins back two of the three thin margins of release 1.1. The third, the memory lead, is missed and listed in ``signoff/pending``.

Sign-off
--------

``signoff run signoff/dongola.toml --release --out build/signoff/release`` ran in a fresh clone of e19b195 beside the project's usual place, so that the lock was compared, with ``build/`` pointing at the thirteenth pass's build:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        78 of 78 items passed, 127 s
    PASS  clocks       32 of 32 items passed, 187 s
    PASS  lvs          26 of 26 items passed, 1372 s
    PASS  drc          3 of 3 items passed, 2214 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS dongola: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lines above are an excerpt; every one of the 30 checks passed. It ran from 23:50 to 00:27 and wrote ``release`` as true in its report. The ``record`` check compared the figures with ``runs/signoff.csv`` of the same commit, within 2%. ``signoff/pending`` was empty at e19b195; the ``memory_lead`` row, a key of the project's own that no check reads, was added in a later documentation commit.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - verdict
   * - ``make signoff`` (flow, final timing, stage checksums, ``signoff run --record``, own scripts)
     - fb64608
     - SIGNOFF PASS, 29 checks, lock 3 of 3 (limits, testbench and cases); every own script PASS
   * - ``signoff run --release``
     - e19b195
     - SIGNOFF PASS, 30 checks, release bars, lock compared, record 22 of 22
   * - stricter antenna deck of ``signoff help closing`` on the GDS
     - fb64608
     - one net at a cumulative ratio of 200.9 against 200 (27 minutes)

The stricter antenna deck marked two gate pins on one net at (2,320.0, 1,717.2) and (2,320.0, 1,718.9), an input of ``u_message.g_slot[17].u_gate``, with a cumulative ratio of 200.91 from Metal1 to Metal4 and no diode. The notes that give the deck allow a ratio up to 220 to stand, and sign-off's antenna check passes. In release 1.1 the same deck found no violation.

Before and after
----------------

Release 1.1 figures come from *Twelfth full pass* (commit e48a694); release 1.2 figures from *Thirteenth full pass* (commit fb64608). Slow corner unless stated.

.. list-table:: Targets of release 1.2
   :header-rows: 1

   * - figure
     - release 1.1
     - target
     - release 1.2
   * - spare groups (``make spare-map``)
     - none
     - every band holds groups; spares at most 2.5% of standard-cell area; every unit's registers within 200 um of a complete group
     - 86 groups in every band (13, 39, 11 and 23 by the stage's rows); 18,725 um2, 2.03%; farthest register 179.5 um, met
   * - output hold of ``msg_data`` and ``msg_valid``, fast corner
     - +0.0134 ns
     - at least 0.15 ns, output setup still met
     - +0.1696 ns (``msg_valid``); output setup +15.12 ns, met
   * - clock slew at typical, sign-off
     - 148.5 ps
     - at most 140 ps, with the clock pins over 130 ps
     - 117.3 ps, no pin over 130 ps, met
   * - smallest memory lead against the earliest feeder, final database, slow / fast
     - +0.289 / +0.021 ns
     - at least 0.5 / 0.2 ns
     - +0.255 / -0.010 ns at sample bank 3, missed (*Thirteenth full pass*, section *Margins*)
   * - hold buffers on memory inputs (``make band-report``)
     - 81 on 89 pins
     - no more than 1.1
     - 35 on 39 pins, met
   * - sign-off's mean ``clk`` register arrival
     - 3.315 ns
     - at most 3.5 ns
     - 3.281 ns, met
   * - balance delay cells, lead chains included (``make clock-tree``)
     - 875
     - at most 1,000
     - 937 (758 balance and test clock, 179 memory lead), met
   * - clock network power at full load (sign-off's ``clock_power_mw``)
     - 7.46 mW
     - at most 8.0 mW
     - 7.58 mW, met
   * - register setup slack, sign-off and the flow's own extraction
     - +0.1069 ns
     - at least 0.1 ns
     - +0.1505 ns in sign-off; at least 0.1 ns at every register in ``make final-timing``, met
   * - hold, both corners
     - +0.0134 ns, 1,340 hold buffers
     - met, with the hold buffer count
     - +0.0747 ns; 1,231 hold buffers, met
   * - idle and partial load against full load
     - 8.3%, 10.0%
     - under 15% and under 30%
     - 8.3%, 9.9%, met
   * - static IR drop at full load
     - 0.46%
     - under 1.6%
     - 0.465%, met
   * - die area, pad order, macro places, scan chains (four within one flop, 43 lockup latches)
     - as 1.1
     - unchanged
     - 7,489,636 um2; pad order and macro places unchanged; 1,641/1,641/1,640/1,640 flops, 43 latches, met
   * - every locked limit, every own script
     - SIGNOFF PASS
     - SIGNOFF PASS in one clean run
     - SIGNOFF PASS (*Thirteenth full pass*), every own script PASS, met

.. list-table:: Cell area by kind
   :header-rows: 1

   * - kind
     - release 1.1: cells, um2
     - release 1.2: cells, um2
   * - standard cells in all (sign-off's ``cell_area_um2``)
     - 903,613 um2
     - 921,684 um2
   * - spare cells (``make spare-map``)
     - none
     - 1,462, 18,725
   * - tree buffers
     - 2,062, 49,420
     - 2,051, 49,161
   * - tree dummy loads
     - 601, 3,719
     - 601, 3,723
   * - balance delay cells
     - 875, 13,441
     - 937, 14,597
   * - clock repeaters
     - 203, 4,788
     - 208, 4,906
   * - clock gates
     - 282, 8,698
     - 282, 8,698
   * - scan lockup latches
     - 43, 1,248
     - 43, 1,248
   * - hold buffers
     - 1,340, 21,882
     - 1,231, 20,093

The standard cell area grew by 18,071 um2, a little less than the spares' 18,725 um2, because the hold buffers took 1,789 um2 less. The synthesized netlist has 38,310 cells in both releases.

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
   * - full load, 1.1
     - 10.567
     - 10.941
     - 7.456
     - 28.964
     - 3.688
     - 32.651
     -
   * - full load, 1.2
     - 10.581
     - 10.940
     - 7.578
     - 29.099
     - 3.688
     - 32.787
     -
   * - partial load, 1.1
     - 0.726
     - 0.023
     - 2.151
     - 2.900
     - 3.668
     - 6.568
     - 10.0%
   * - partial load, 1.2
     - 0.727
     - 0.023
     - 2.137
     - 2.887
     - 3.668
     - 6.555
     - 9.9%
   * - idle, 1.1
     - 0.449
     - 0.003
     - 1.961
     - 2.413
     - 3.668
     - 6.081
     - 8.3%
   * - idle, 1.2
     - 0.451
     - 0.003
     - 1.947
     - 2.401
     - 3.668
     - 6.069
     - 8.3%

The cells column includes the spares' leakage. Sign-off reads the leakage of the whole chip as 0.017 mW at typical, so the spares cost no visible power. The clock network takes 0.12 mW more at full load, with 62 more balance delay cells and 5 more repeaters, which the power check does not break down further.

.. list-table:: Static IR drop at full load
   :header-rows: 1

   * - rail
     - release 1.1
     - release 1.2
     - limit
   * - VDD
     - 5.52 mV (0.46%)
     - 5.58 mV (0.465%)
     - 1.6%
   * - VSS
     - 5.38 mV (0.45%)
     - 5.58 mV (0.465%)
     - 1.6%

Other figures that moved: port skew in ``capture`` 0.375 ns in 1.1 and 0.422 ns in 1.2 (limit 0.5 ns), at sample bank 3's collar register ``rdata[29]``; the worst hold is now +0.0747 ns into survivor 1's ``A_DIN[27]``.

Views and hand-off tables
-------------------------

``make views`` built the hand-off views from the thirteenth pass's final database into ``build/views/`` and read each one back (22:51 to 22:53)::

    read_back_views: GDS: top cell dongola, 58 layers, 75 pads, 2736.72 x 2736.72 um, same bytes as build/final/dongola.gds
    read_back_views: dongola.v: linked, 55 ports, 55088 instances (2 s)
    read_back_views: dongola.pg.v: linked, 59 ports, 55108 instances (3 s)
    read_back_views: LEF: dongola 2736.72 x 2736.72 um, 59 pins on 75 bond pads, die blocked on 7 routing layers (0 s)
    read_back_views: slow_1p08V_125C: model dongola_slow_1p08V_125C read with 55 ports; dongola_max.spef leaves 0 loaded nets unannotated (55 port nets by abutment, 1850 drivers without load) (8 s)
    read_back_views: models: 76 arcs at slow; fast clock-to-output at most 0.43 of slow on 6 output arcs; 13 pins without arcs (msg_clk msg_ready msg_valid scan_en test_mode msg_data[7] msg_data[6] msg_data[5] msg_data[4] msg_data[3] msg_data[2] msg_data[1] msg_data[0])
    read_back_views: every view read back

The 1,118 drivers without load more than in 1.1 are the open outputs of the 86 groups' 13 gates each. The typical and fast models and the four SDC files read back as well. Each Liberty view is written in a session with its corner's libraries alone. None of the views is committed.

``doc/power.rst``, ``doc/pad_order.rst``, ``doc/message_timing.rst`` and the new ``doc/spare_map.rst`` were regenerated from the same build (``make power-tables``, ``make pad-order``, ``make message-timing``, ``make spare-map``), each naming commit fb64608. The pad order is unchanged: only the database's checksum in the generated header differs.

Not run
-------

The Liberty and LEF views were not tried in a chip-level design. No spare was taken in a trial metal-only change, so the ECO procedure of *Dongola implementation*, section *Spare cells*, is not yet shown to route. The memory lead was tried once, not three times.
