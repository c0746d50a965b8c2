Thirteenth full pass: spare cells and the margins of release 1.1, one clean run
==============================================================================

``make signoff`` ran once in a fresh clone of commit fb64608 beside the project's usual place, so that the lock check compared the limits, the testbench and its cases with the locked copy. ``build/`` was an empty folder, and no database came from any other build. The flow took 56 minutes from synthesis (21:54) to the last timing check (22:50), and ``signoff run signoff/dongola.toml --out build/signoff/full --record`` then ended, at 23:49::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  electrical   37 of 37 items passed, 122 s
    PASS  slack        78 of 78 items passed, 127 s
    PASS  clocks       32 of 32 items passed, 182 s
    PASS  power        5 of 5 items passed, 768 s
    PASS  ir           2 of 2 items passed, 869 s
    PASS  lvs          26 of 26 items passed, 1416 s
    PASS  drc          3 of 3 items passed, 3492 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS dongola: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The lines above are an excerpt; every one of the 29 checks passed. ``make -k own-checks`` then ran, every script passed, and ``make signoff`` exited with 0 at 00:06, 132 minutes after it began. Release 1.2 is made from this run (*Release 1.2*).

What changed since release 1.1
-------------------------------

The RTL is that of c5f7abf, and the testbench and cases are those of the lock. Three commits changed the flow after release 1.1:

- 9d31637 inserts the spare cell groups at the end of the scan stage (``flow/spares.tcl``) and makes the scan stage, the floorplan check, the scan shift simulation and the clock gating script skip them (*Dongola implementation*, section *Spare cells*).
- 90daaad hangs the ``msg_clk`` pad from one buffer beside its mux, sets the memory leads again in the first repair on its extracted wires, and repeats the clock nets that the first repair's routing lengthened in the second repair, by slew alone (*Dongola implementation*, sections *Balance*, *Memory branch* and *Message clock*).
- fb64608 keeps the spare cells out of the first repair's reset tree rebuild. A trial of 90daaad from the placed database of release 1.1 stopped there, on a spare buffer whose output is open.

A first trial of the lead step, before 90daaad held each chain to its feeders' setup, delayed ``u_bist.bist_active``, which feeds every memory, and left it 1.47 ns short of setup at the first repair. The trial of 90daaad with fb64608's reset tree step ran from the placed database to the final timing check, and its scan, clock tree, routing, repair and final databases and its GDS have the same bytes as this run's. The figures that sign-off's ``clocks``, ``slack`` and ``power`` checks gave on that trial are this run's.

Spare cells
-----------

The spare stage's log::

    spares: groups of 13 gates and 4 tie cells, 33.12 x 7.56 um, columns 155.85 um apart
    spares: band 1 holds 13 groups
    spares: band 2 holds 39 groups
    spares: band 3 holds 11 groups
    spares: east end holds 23 groups
    spares: 1462 cells, 1376 dont_touch
    spares: 18725 um2 in 86 groups, 2.32% of 806013 um2 of standard cells

Four of the 86 groups were added beside registers of ``u_decoder`` and ``u_sample_if`` that the grid left more than 180 um from a group. The clock tree stage completed with the spare flops in the database. ``make spare-map`` on the final database found all 86 groups complete, 1,462 cells and 18,724.6 um2, 2.03% of the 920,639 um2 of standard cells. It sorts groups into bands by the band limits of ``make band-report`` (13, 41, 12 and 20 groups), while the stage counts them by the row of the grid that placed them, so a group of the east end that lies level with band 2 or 3 counts there in the map. The farthest register of each unit from a complete group, in x plus y:

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - farthest (um)
   * - ``u_bist``
     - 62
     - 133.9
   * - ``u_channel_manager``
     - 1,484
     - 166.0
   * - ``u_clkrst``
     - 14
     - 120.3
   * - ``u_decoder``
     - 2,290
     - 177.2
   * - ``u_detector``
     - 925
     - 167.9
   * - ``u_message``
     - 398
     - 179.5
   * - ``u_registers``
     - 247
     - 164.1
   * - ``u_sample_buffer``
     - 207
     - 125.1
   * - ``u_sample_if``
     - 56
     - 148.9
   * - ``u_spi``
     - 75
     - 142.3
   * - ``u_timebase``
     - 40
     - 154.1
   * - ``u_tracker``
     - 764
     - 164.1

The scan stage printed ``skipped 0 spare cells``, since the spares come after it, and stitched four chains of 1,641, 1,641, 1,640 and 1,640 flops with 43 lockup latches, as in release 1.1. On the final database the floorplan check, the scan shift simulation and the clock gating script each left out 1,462 spare cells (86 of them flops) and passed. The gated share is 98.5% without the spare flops and 97.2% with them.

Margins
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - this run
   * - output hold of ``msg_valid`` and ``msg_data``, fast corner, sign-off
     - +0.0134 ns (``msg_data[5]``)
     - +0.1696 ns (``msg_valid``), +0.1741 ns (``msg_data[5]``)
   * - output setup of the message port, slow corner, sign-off
     - met
     - +15.12 ns (``msg_data[7]``)
   * - clock slew at typical, sign-off, and clock pins over 130 ps
     - 148.5 ps, 3 pins
     - 117.3 ps (``u_decoder.u_sync.entries[780]``), no pin
   * - smallest memory lead against the earliest feeder, slow and fast (``make clock-tree``)
     - +0.289 ns and +0.021 ns
     - +0.255 ns and -0.010 ns, both at sample bank 3 against ``frame_busy``
   * - hold buffers on memory inputs (``make band-report``)
     - 81 on 89 pins
     - 35 on 39 pins
   * - clock repeaters of the first and second repairs
     - 203, and no second step
     - 208 and none

The ``msg_clk`` pad hangs from ``clock_pad_0`` beside the mux, and the output hold is back above the 0.15 ns aimed at.

The second repair judged every clock net again on the first repair's wires and found none with a sink over 0.19 ns at the slow corner, so it added no repeater in this run. With the spare groups in, the placement and routing differ from release 1.1's, and no leaf came out of the first repair's routing that long: the worst clock pin is now 117.3 ps, at ``u_decoder.u_sync.entries[780]``. The new step has therefore not yet been seen to act on a real case in a full run.

The memory lead misses its target. The first repair delayed 111 feeders in two rounds, the worst of their launched paths at +1.304 ns of setup (``build/eco/lead_feeders.rpt``), and held back one chain whose feeders' paths had only 0.06 ns to spare before its setup repair. It judged the leads after adding its own clock repeaters, whose nets carry no extracted wire in that session. One of them, ``clock_repeat_195``, stands between the ``clk`` trunk and the sample buffer's root gate. On the final wires the repeater and the gate take 0.89 ns where the gate alone took 0.63 ns on the routing stage's wires, and sample bank 3's clock arrives 0.30 ns later than there, while ``frame_busy`` was not delayed further. The lead step saw neither. The hold repair still needed buffers on only 39 memory input pins, none of them on the sample banks. The next attempt should measure the leads in the second repair, which reads the repeaters' wires, or keep repeaters off the nets into the root gates of memory branches. The miss is listed in ``signoff/pending``. This was the first attempt at the target.

Clock tree and timing
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - this run
   * - mean ``clk`` register arrival, slow, typical and fast, sign-off
     - 3.315, 2.104, 1.408 ns
     - 3.281, 2.083, 1.394 ns
   * - clock network power at full load, sign-off
     - 7.46 mW
     - 7.58 mW
   * - balance delay cells on the final database (``make clock-tree``)
     - 875: 777 balance and test clock, 98 memory lead
     - 937: 758 balance and test clock, 179 memory lead
   * - port skew in ``capture``, sign-off
     - 0.375 ns
     - 0.422 ns, at sample bank 3's collar register ``rdata[29]``
   * - register setup, sign-off, slow corner
     - +0.1069 ns
     - +0.1505 ns (``u_channel_manager.half[0]`` to ``append[0]``)
   * - hold, sign-off, fast corner
     - +0.0134 ns
     - +0.0747 ns (``u_acs.decisions[27]`` into survivor 1's ``A_DIN[27]``)
   * - hold buffers by name (``make band-report``)
     - 1,340
     - 1,231

``make final-timing`` on the last repair's wires::

    final slow: setup WNS 0.000 ns TNS 0.00 ns, hold WNS 0.226 ns TNS 0.00 ns
    final fast: setup WNS 0.000 ns TNS 0.00 ns, hold WNS 0.075 ns TNS 0.00 ns
    final: 2 latch endpoints under 0.1 ns left out
    final: every register endpoint has at least 0.1 ns of setup slack at the slow corner

The lockup latches read 0 ns of setup with time borrowing in sign-off, as before. The second repair upsized no lead chain, since the lead chains that clock three feeders or more now end in a drive-4 buffer when they are built (19 chains in 1.1).

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``scan_shift.py``
     - PASS, 4 chains of 1,641/1,641/1,640/1,640 flops; 1,462 spare cells left out, 86 of them scan flops
   * - ``reset_xcheck.py``
     - PASS, no unknown control output in 2,601 core cycles from reset
   * - ``clock_gating.py``
     - PASS, 98.5% of flops behind a clock gate without the spare flops (97.2% with them), 3 levels
   * - ``power_ratios.py``
     - PASS, core power full 29.099 mW, partial 2.887 mW (9.9%), idle 2.401 mW (8.3%)
   * - ``check_floorplan.py``
     - PASS, 1,462 spare cells left out, 43 chain changes with their lockup latches
   * - ``clock_tree.py``
     - PASS, mean ``clk`` register arrival 3.281 ns (slow) and 1.394 ns (fast), equal to sign-off's
   * - ``band_report.py``
     - PASS, 1,231 hold buffers by name, 35 of them on 39 memory input pins

``make stage-checksums`` wrote the checksums of this build, now ``runs/stage_checksums.csv``. Its comparison with the table of *Twelfth full pass* reported a difference from the scan stage on, as expected with the spares. The synthesized netlist and the floorplan, grid and placement databases are the same as release 1.1's.

Not run
-------

Only one attempt was made at the memory lead. The second repair's slew step did not act in this run, so it is shown only by the rebuild of release 1.1 that it was derived from. The hand-off views, the regenerated tables, the stricter antenna deck and ``signoff run --release`` ran on this build afterwards and are recorded in *Release 1.2*.
