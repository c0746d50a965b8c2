Release 1.0
===========

Release 1.0 is commit 33f89f5, tagged ``v1.0``. It holds the RTL, constraints and flow stages of commit 2dc8cd3, which *Tenth full pass* built in one clean ``make signoff``, together with the figures that run recorded (``runs/signoff.csv``, ``runs/stage_checksums.csv``) and the hand-off scripts, documents, unit benches and proof written alongside it.

Sign-off
--------

``signoff run signoff/dongola.toml --release --out build/signoff/release`` ran in a fresh clone of 33f89f5 beside the project's usual place, so that the lock was compared, with ``build/`` pointing at the tenth pass's build:

::


    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        78 of 78 items passed, 161 s
    PASS  lvs          26 of 26 items passed, 1666 s
    PASS  drc          3 of 3 items passed, 2896 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS dongola: 30 passed; not applicable: frozen, rebuilt, levels, faults

It ran from 01:13 to 02:01 and wrote ``release`` as true in its report. The ``record`` check compared the figures with ``runs/signoff.csv`` of the same commit, within 2%.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - verdict
   * - ``make signoff`` (flow, final timing, stage checksums, ``signoff run --record``)
     - 2dc8cd3
     - SIGNOFF PASS, 29 checks, lock compared
   * - own scripts (``make -k own-checks``): scan shift, reset X-check, clock gating, power ratios, floorplan, clock tree
     - 2dc8cd3
     - every one PASS
   * - ``make band-report`` on the same databases
     - 0f5f2fb and later
     - PASS
   * - ``signoff run --release``
     - 33f89f5
     - SIGNOFF PASS, 30 checks, release bars, lock compared
   * - stricter antenna deck of ``signoff help closing`` on the GDS
     - 2dc8cd3
     - no violation

Views
-----

``make views`` (commit eda4993 and later) built the hand-off views from the tenth pass's final database into ``build/views/`` and read each one back:

.. list-table::
   :header-rows: 1

   * - view
     - files
     - read back
   * - GDS
     - ``dongola.gds``, the file that sign-off read (132.5 MB)
     - top cell ``dongola``, 58 layers, 75 pads, 2,736.72 um square, same bytes as the signed-off file
   * - LEF
     - ``dongola.lef``
     - 2,736.72 um square, 59 pins on the bond pads, the die blocked on 7 routing layers
   * - Liberty
     - ``dongola_slow_1p08V_125C.lib``, ``dongola_typ_1p20V_25C.lib``, ``dongola_fast_1p32V_m40C.lib``
     - each read by OpenSTA with 55 ports, 76 arcs at the slow corner
   * - Verilog
     - ``dongola.v``, ``dongola.pg.v``
     - linked in OpenROAD, 59,247 and 59,267 instances
   * - SPEF
     - ``dongola_max.spef``, ``dongola_nom.spef``, ``dongola_min.spef``
     - read by OpenSTA with the netlist, 0 loaded nets unannotated (55 port nets joined by abutment and 624 drivers without load carry no wire)
   * - SDC
     - ``dongola_func.sdc``, ``dongola_bist.sdc``, ``dongola_shift.sdc``, ``dongola_capture.sdc``
     - each read by OpenSTA without the mode variable

The read-back was seen to fail on damaged views, on the ninth pass's database while the views were written: with the maximum SPEF cut to 30 MB and the LEF cut to 300 lines, ``make read-back-views`` stopped with::

    read_back_views: LEF: FAILED: [ERROR ODB-0292] LEF data from .../damaged/dongola.lef is discarded due to errors
    read_back_views: Liberty and SPEF slow_1p08V_125C: FAILED: Error: ... dongola_max.spef line 1197831, syntax error
    read_back_views: FAILED: LEF, Liberty and SPEF slow_1p08V_125C

A SPEF cut after a whole net (9,028 loaded nets without parasitics), a LEF without obstructions, a truncated Liberty and an SDC naming a missing pin failed as well.

The Liberty models have no arcs on the message port and carry no output derate, as *Dongola integration* says in section *Not signed off, or only estimated*. None of the views is committed.

Not run
-------

The Liberty and LEF views were not tried in a chip-level design. No rebuild on another machine was made.
