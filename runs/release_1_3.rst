Release 1.3
===========

Release 1.3 is commit 15eaf16, tagged ``v1.3``. It holds the RTL, constraints and flow stages of commit b7f18f0, which *Fourteenth full pass* built in one clean ``make signoff``, together with the figures that run recorded (``runs/signoff.csv``, ``runs/stage_checksums.csv``) and the ``final_setup_margin`` row of ``signoff/pending``, the flow's own setup margin that the run missed. Release 1.3 carries ``CONTROL.READ_CLEARS`` in its RTL, mends three faults of the delivered design (``DECIMATION`` 0 after a lengthen step, the message port under a datapath reset, the collars' ``BIST_EN`` edge check) and times ``scan_en`` in ``capture``. The mends need cells that the spare groups do not hold, so the chip is laid out anew. The pinout, the pad order, the outline and the macro places are those of release 1.2 (commit e19b195, tag ``v1.2``), which stays buildable from its commit.

Sign-off
--------

``signoff run signoff/dongola.toml --release --out build/signoff/release`` ran in a fresh clone of 15eaf16 beside the project's usual place, so that the lock was compared, with ``build/`` pointing at the fourteenth pass's build:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        78 of 78 items passed, 238 s
    PASS  clocks       32 of 32 items passed, 412 s
    PASS  gatesim      16 of 16 items passed, 1173 s
    PASS  lvs          26 of 26 items passed, 2438 s
    PASS  drc          3 of 3 items passed, 4022 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS dongola: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lines above are an excerpt. Every one of the 30 checks passed. It ran from 04:13 to 05:20, beside the hand-off tables' generators and a local CI run, and wrote ``release`` as true in its report. At a release, sign-off's ``drc`` leaves out the kit's extra rules for a chip of this size, as its note says; the ``drc`` of *Fourteenth full pass* ran them, and its logs of the extra decks count 0 errors. The ``record`` check compared the figures with ``runs/signoff.csv`` of the same commit, within 2%. ``signoff/pending`` held two rows of the project's own keys, ``memory_lead`` and ``final_setup_margin``, which no check reads.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - verdict
   * - ``make signoff`` (flow, final timing, stage checksums, ``signoff run --record``, own scripts)
     - b7f18f0
     - SIGNOFF PASS, 29 checks, lock 3 of 3 (limits, testbench and cases); every own script PASS; the final timing check failed on its own 0.1 ns margin (+0.080 ns), so ``make`` ended with status 2
   * - ``signoff run --release``
     - 15eaf16
     - SIGNOFF PASS, 30 checks, release bars, lock compared, record 22 of 22
   * - stricter antenna deck of ``signoff help closing`` on the GDS
     - b7f18f0
     - two places over 200, at 200.5 and 213.7, both under the 220 that may stand (46 minutes)
   * - ``make views`` with read-back
     - b7f18f0
     - every view read back

The stricter antenna deck marked, on each layer from Metal2 (or Metal3) to TopMetal2, the same two places: two gate areas at (547.2, 505.2) to (547.2, 507.8) um, inside the outline of sample bank 0's macro, at a cumulative ratio of 213.74, and two at (1,358.2, 1,097.2) and (1,358.1, 1,098.8), in the cell ``u_core.u_detector.u_lane3.u_bins.u_collar._76_`` (a ``sg13g2_nor2b_1``), at 200.45. The net of the first place was not traced, and whether its gates are the macro's own or a wire's over the macro was not read. The notes that give the deck allow a ratio up to 220 to stand, and sign-off's antenna check passes. Release 1.2 had one net at 200.9, at ``u_message.g_slot[17].u_gate``.

Before and after
----------------

Release 1.2 figures come from *Thirteenth full pass* (commit fb64608); release 1.3 figures from *Fourteenth full pass* (commit b7f18f0). Slow corner unless stated.

.. list-table:: Targets of release 1.3
   :header-rows: 1

   * - figure
     - release 1.2
     - target
     - release 1.3
   * - the three faults
     - present
     - mended at their cause, each with a test that fails before the mend
     - mended in ``rtl/``, ``model/`` and the unit benches; the tracker bench's case ``d0``, ``tests/chip/dongola_message_reset_tb.sv``, the ``clkrst`` and ``message`` unit benches and ``tests/chip/dongola_bist_reset_tb.sv`` failed on release 1.2's RTL and pass, met
   * - ``scan_en`` in ``capture``
     - untimed
     - timed and met, with its settle time in the documents
     - bounded to 8.51 ns from its pin to every scan flop; 6.15 ns to the last flop, 6.58 ns with its setup time (slack +1.93 ns); met
   * - layout and sign-off
     - laid out
     - laid out once with all of it, signed off in one clean run
     - SIGNOFF PASS in *Fourteenth full pass*; ``signoff run --release`` SIGNOFF PASS, 30 checks, met
   * - register setup in the flow's own extraction
     - at least 0.1 ns
     - at least 0.1 ns
     - +0.080 ns (lane 2's ``weight_q[6]``) and +0.090 ns (``append[0]``), sign-off +0.0801 and +0.0901 ns; missed (``final_setup_margin``)
   * - memory lead, slow and fast
     - +0.255 and -0.010 ns
     - at least 0.5 and 0.2 ns (release 1.2)
     - +0.228 and +0.006 ns at lane 0's bin bank; missed, no attempt in this job (``memory_lead``)

.. list-table:: Figures that moved
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - synthesized cells (sign-off's ``synth_cells``)
     - 38,310
     - 38,301
   * - registers, scan chains
     - 6,562; 1,641/1,641/1,640/1,640
     - 6,564; 1,641 in each, 43 lockup latches in both
   * - standard-cell area (sign-off's ``cell_area_um2``)
     - 921,684 um2
     - 921,654 um2
   * - spare groups (``make spare-map``)
     - 86, 1,462 cells, 18,725 um2 (2.03%)
     - 87, 1,479 cells, 18,942 um2 (2.06%)
   * - wire length (sign-off's ``wire_length_um``)
     - 3,885,590 um
     - 3,851,020 um
   * - exceptions, excepted endpoints (sign-off)
     - 21; 27,543
     - 25; 40,695 (``scan_en`` in ``capture`` and the SPI-to-sample scan path)
   * - register setup, sign-off
     - +0.1505 ns
     - +0.0801 ns
   * - hold, fast corner
     - +0.0747 ns
     - +0.0636 ns
   * - message port output hold, fast corner
     - +0.1696 ns
     - +0.1784 ns
   * - clock slew at typical
     - 117.3 ps
     - 109.9 ps
   * - port skew in ``capture``
     - 0.422 ns
     - 0.308 ns
   * - hold buffers; on memory inputs
     - 1,231; 35 on 39 pins
     - 1,198; 51 on 51 pins
   * - balance delay cells
     - 937
     - 988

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
   * - full load, 1.2
     - 10.581
     - 10.940
     - 7.578
     - 29.099
     - 3.688
     - 32.787
     -
   * - full load, 1.3
     - 10.508
     - 10.943
     - 7.348
     - 28.799
     - 3.682
     - 32.481
     -
   * - partial load, 1.2
     - 0.727
     - 0.023
     - 2.137
     - 2.887
     - 3.668
     - 6.555
     - 9.9%
   * - partial load, 1.3
     - 0.712
     - 0.023
     - 2.023
     - 2.757
     - 3.667
     - 6.424
     - 9.6%
   * - idle, 1.2
     - 0.451
     - 0.003
     - 1.947
     - 2.401
     - 3.668
     - 6.069
     - 8.3%
   * - idle, 1.3
     - 0.437
     - 0.003
     - 1.835
     - 2.275
     - 3.666
     - 5.941
     - 7.9%

.. list-table:: Static IR drop at full load
   :header-rows: 1

   * - rail
     - release 1.2
     - release 1.3
     - limit
   * - VDD
     - 5.58 mV (0.465%)
     - 5.66 mV (0.471%)
     - 1.6%
   * - VSS
     - 5.58 mV (0.465%)
     - 5.38 mV (0.449%)
     - 1.6%

Views and hand-off tables
-------------------------

``make views`` built the hand-off views from the fourteenth pass's final database into ``build/views/`` and read each one back (02:34 to 02:37)::

    read_back_views: GDS: top cell dongola, 58 layers, 75 pads, 2736.72 x 2736.72 um, same bytes as build/final/dongola.gds
    read_back_views: dongola.v: linked, 55 ports, 55143 instances (3 s)
    read_back_views: dongola.pg.v: linked, 59 ports, 55163 instances (5 s)
    read_back_views: LEF: dongola 2736.72 x 2736.72 um, 59 pins on 75 bond pads, die blocked on 7 routing layers (0 s)
    read_back_views: slow_1p08V_125C: model dongola_slow_1p08V_125C read with 55 ports; dongola_max.spef leaves 0 loaded nets unannotated (55 port nets by abutment, 1841 drivers without load) (10 s)
    read_back_views: models: 76 arcs at slow; fast clock-to-output at most 0.42 of slow on 6 output arcs; 13 pins without arcs (msg_clk msg_ready msg_valid scan_en test_mode msg_data[7] msg_data[6] msg_data[5] msg_data[4] msg_data[3] msg_data[2] msg_data[1] msg_data[0])
    read_back_views: every view read back

The typical and fast models and the four SDC files read back as well. Each Liberty view is written in a session with its corner's libraries alone. None of the views is committed.

``doc/power.rst``, ``doc/pad_order.rst``, ``doc/message_timing.rst`` and ``doc/spare_map.rst`` were regenerated from the same build in a clean checkout of b7f18f0 (``make power-tables``, ``make pad-order``, ``make message-timing``, ``make spare-map``), each naming that commit. The pad order is unchanged: only the database's checksum in the generated header differs. The full run's ``parasitics`` folder was empty once that run had ended, so ``make message-timing`` read the full run's report and timing from ``build/signoff/handoff``, a folder that holds them with the parasitics of the release run, extracted from the same final database; the script checks its slack on every message path against sign-off's within 1 ps, and passed.

Not run
-------

The Liberty and LEF views were not tried in a chip-level design. The chip's own benches of ``tests/chip/`` ran on RTL only. The memory lead was not attempted in this release, and the flow's own setup margin was attempted twice (the 0.15 ns aim of the last repair, and trial 6 of *Release 1.3 trials* after the release, not kept).
