Metal-only trial round: READ_CLEARS on the release 1.2 database
================================================================

Before the first full run of release 1.3, the metal-only stages ran on the final database of *Thirteenth full pass* (release 1.2), which the flow rebuilds byte for byte. Each round is ``make metal`` with that database in place of ``build/final``, then ``signoff run signoff/dongola_eco.toml`` on the result, or its routing check alone on the spliced database. The route stage changed five times before sign-off passed, and the last round is the flow of 2c53713. In the second round ``make metal`` gave the same patched, spliced and final databases and the same GDS in two build folders.

The patch
---------

``eco/read_clears.txt`` takes four cells of group ``spare_5_5`` (*Dongola implementation*, section *Metal-only change*) and moves one scan flop between chains, 25 connections in all. The patch stage's fanout report, excerpted (loads before and after)::

    clknet_1_0__leaf_u_core.u_registers.u_control.field_clock  branch   2  3
    net25976                                                   branch   5  6
    reset_tree_1_37                                            branch   6  7
    u_core.register_request                                    branch   2  3
    u_core.register_wdata\[2\]                                 branch   5  6
    u_core.register_write                                      branch   3  4
    u_core.u_registers._26_                                    reroute  7  4
    u_core.u_registers.counter_clear_n                         reroute  0  3
    u_core.u_registers.read_clears                             reroute  0  3

No touched net had eight loads before the change, none has more than seven after it, and none has wiring above Metal4. Eight nets that only gain a pin get a branch, 13 are routed again in full, and the spare flop's tie net is left with its tie cell alone. The floorplan check on the patched database gives chains of 1,641, 1,641, 1,641 and 1,640 flops with 43 lockup latches and 4 spare cells in use.

Rounds
------

.. list-table::
   :header-rows: 1

   * - round
     - routing
     - what sign-off or the router found
     - cause and change
   * - 1
     - every other net held as its own special wiring, and a branch net's old wire as its own
     - 0 router violations, but 2 shorts and Metal2 spacing errors (``routing``, ``lvs``), and ``register_wdata[2]`` only partly extracted (``parasitics``)
     - The router skips a routed net's own special wiring when it routes other nets, so new wires ran over branch nets' old shapes. The path iterator that held the other nets leaves patches out, so a new wire came 85 nm from a patch. A branch's access via doubled the old one at its pin, and extraction cut the branch off at that loop.
   * - 2
     - a branch net's old shapes held as a special net of their own, except those within 0.3 um of its old pin; patches read from the DEF; doubled vias dropped at the splice
     - 1 short on Metal2, a new wire of ``register_wdata[2]`` over a wire that ``_136_`` kept as its own near its old pin; every other check but ``lvs`` passed
     - A kept wire reaches 0.3 um past the pin, so other new wires can still cross it.
   * - 3
     - the nets in passes, one session each
     - 3 router violations in the third pass
     - A later pass could not reach ``register_request``'s new pin past the earlier passes' wires. A second run of the router in one session works on the design it read first, so passes cannot share a session.
   * - 4
     - every touched net routed again in full, in one pass
     - 1 router violation left after 30 iterations, at old pins beside held neighbours
     - Dropped: the branch nets' old pins are reached as before only if their access shapes stay.
   * - 5
     - round 2, with every other net's guides leaving out the kept shapes
     - the same short as round 2
     - The router leaves its guides where it must.
   * - 6
     - round 2, with wires cut at the 0.3 um margin and only the cut-off parts kept
     - 29 router violations after 40 iterations, stopped
     - The router could not leave the pins past the held rest of their wires.
   * - 7
     - round 2, keeping as the net's own only the shapes that touch its old pin
     - see below
     - This is the flow of 2c53713.

Round 7
-------

The route stage held 53,663 nets with 839,749 shapes and routed 21 nets, 1,503 um of wire, with 0 router violations in 95 s of router time. The stages took about 16 minutes together on a loaded machine, 10 of them in the finish stage's streaming and fill. Every touched net extracts with all its pins joined, and the flow's own timing of the touched nets, from ``build/metal/timing/new_paths.rpt``::

    net                                                         corner   setup    hold
    clknet_1_0__leaf_u_core.u_registers.u_control.field_clock  slow     2.476   0.568
    clknet_1_0__leaf_u_core.u_registers.u_control.field_clock  fast     3.386   0.180
    u_core.u_registers.counter_clear_n                          slow     3.755   1.420
    u_core.u_registers.counter_clear_n                          fast     6.507   0.520
    u_core.u_registers.read_clears                              fast     6.637   0.214
    u_core.u_channel_manager.channel_bin\[284\]                 fast     7.550   0.148

The worst over the 21 nets is +2.476 ns of setup at the slow corner, on the ``CONTROL`` field's clock leaf, and +0.148 ns of hold at the fast corner, on the moved scan flop's net. ``make final-timing``'s check on the spliced database finds every register endpoint at least 0.1 ns from setup at the slow corner.

``make changed-masks`` against the GDS of *Thirteenth full pass* (about 6 minutes on four processes)::

    changed_masks: masks that differ: Metal1, Metal2, Via1, Via2, Metal3, Via3, Metal4

.. list-table::
   :header-rows: 1

   * - mask
     - datatypes that differ
     - XOR area (um2)
     - shapes
   * - Metal1
     - 0
     - 0.46
     - 10
   * - Metal2
     - 0, 22 (fill)
     - 302.90
     - 164
   * - Via1
     - 0
     - 0.89
     - 25
   * - Via2
     - 0
     - 2.75
     - 78
   * - Metal3
     - 0, 22
     - 195.01
     - 111
   * - Via3
     - 0
     - 1.23
     - 34
   * - Metal4
     - 0, 22
     - 583.71
     - 144

Metal5 and every layer above it, and every base layer, are unchanged.

The stricter antenna deck of sign-off's notes on closing ran on the trial GDS in 37 minutes and found the same single net as on the GDS of *Thirteenth full pass*, at (2320.0, 1717 to 1719) um in ``u_message``, with a cumulative ratio of 200.9 against 200, and no other. ``repair_antennas`` was not run.

Sign-off
--------

``signoff run signoff/dongola_eco.toml`` on round 7's databases, with the trial's build folder in place of ``build``, ended at 06:31 after 75 minutes (excerpt)::

    PASS  bench        13 of 13 items passed, 53 s
    PASS  equiv        6 of 6 items passed, 176 s
    PASS  slack        78 of 78 items passed, 200 s
    PASS  frozen       13 of 13 items passed, 325 s
    PASS  routing      5 of 5 items passed, 808 s
    PASS  gatesim      16 of 16 items passed, 1055 s
    PASS  rtl          6 of 6 items passed, 1363 s
    PASS  lvs          26 of 26 items passed, 1964 s
    PASS  drc          3 of 3 items passed, 4131 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for dongola_eco: run once with --record, and commit it
    SIGNOFF FAIL dongola_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Every check but ``record`` passed. ``record`` compares a run with the recorded figures of the configuration, and ``signoff/dongola_eco.toml`` has none until a run with ``--record``, which ``make signoff`` makes. The figures: ``nets_rerouted`` 22 (the 21 touched nets and the spare flop's tie net, which lost its wire), cells added, removed, moved and resized 0, hold +0.0747 ns, clock slew at typical 117.31 ps, port skew 0.422 ns, power 32.79 mW and IR drop 0.465%, each equal to release 1.2's to the digits shown. ``gatesim`` ran both runs of ``dongola_read_clears_tb`` on the final netlist, and ``equiv`` proved the final netlist against the patched RTL's netlist.

Not done in this round: ``make own-checks`` on the ECO database beyond the floorplan check on the patched database, ``make views``, and the hand-off tables. This round is not a clean run, so its figures are no release figures.
