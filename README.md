# Dongola

Dongola is an Argos-3 high-data-rate burst demodulator and Viterbi decoder chip for a satellite data-collection instrument, built in IHP SG13G2 with its 75-pad ring. It takes 12-bit complex baseband at 384 ksps, searches 1,024 Doppler bins for burst preambles with four detector lanes, tracks up to 32 bursts with one time-shared Costas engine at 117.5 MHz, decodes the rate-1/2, K=7 code and sends time-tagged messages out of a byte-wide port. A host configures it, reads status and runs memory BIST over SPI.

<img src="runs/thirteenth_pass_routed.png" width="360" alt="Routed chip: pad ring, six macro rows, the keep-out square in the north-east corner">

The routed chip of *Thirteenth full pass* (commit fb64608). From the bottom: the sample buffer row, the bin banks, the channel state and path metrics, and the survivor rows, with the logic between them. The red square in the north-east corner is the keep-out for the analog group.

Release 1.2 is commit e19b195 (git tag `v1.2`), on which `signoff run --release` passed with the databases of *Thirteenth full pass* (*Release 1.2* in `runs/`). Its RTL, constraints and flow stages are those of fb64608, the commit that the thirteenth pass built in one clean `make signoff`, and it adds that run's recorded figures and stage checksums. The run record, the regenerated tables, the release record and the `signoff/pending` row of the missed target followed in documentation commits. Release 1.1 is commit 97f6215 (tag `v1.1`, *Release 1.1*) and release 1.0 is commit 33f89f5 (tag `v1.0`, *Release 1.0*); both stay buildable from their commits. The three releases share the RTL, the pinout, the pad order, the outline and the macro places.

Release 1.3 is under way and not yet released, so the released chip is release 1.2 and the figures below are release 1.2's unless a row names another run. Release 1.3 is laid out in full from `rtl/`, which holds `CONTROL.READ_CLEARS` (*Dongola interface*) and the mends of three faults of the delivered design, with `scan_en` timed in capture. The metal-only change of `READ_CLEARS` on release 1.2's base layers (`mk/metal.mk`, `flow/metal_*.py`, `flow/metal_timing.tcl`, `eco/`, `signoff/dongola_eco.toml` and `scripts/changed_masks.py`) stays in the tree outside the build and CI; it runs at commit a5e33d0, where `make signoff` rebuilds release 1.2 and makes the change on it (*Metal-only trial round*).

## Release 1.3 in progress: READ_CLEARS and three mends, laid out in full

| change | where | test that failed before it and passes now |
| --- | --- | --- |
| `CONTROL.READ_CLEARS`: a read of a drop register clears it | `rtl/dongola_registers.sv`, `model/chip.py` | `tests/chip/dongola_read_clears_tb.sv` (25 and 10 errors on release 1.2's RTL) |
| `DECIMATION` 0 acts as 1 after a lengthen timing step too | `rtl/dongola_tracker_loop.sv`, `model/tracker.py` | tracker unit bench, case `d0` (6,681 errors at the first lengthen step) |
| a datapath reset moves `msg_valid` and `msg_data` only just after a rising `msg_clk` edge | `rtl/dongola_clkrst.sv` | `tests/chip/dongola_message_reset_tb.sv` (phases 1 to 3 and the end of BIST), the `clkrst` and `message` unit benches |
| a datapath reset during BIST no longer fires the collars' `BIST_EN` edge assertion | `rtl/dongola_sram_collar.sv` (checking code only) | `tests/chip/dongola_bist_reset_tb.sv` (stopped on the assertion) |
| `scan_en` is timed in `capture`, bounded to one capture period from its pin to every scan flop | `constraints/dongola.sdc` | sign-off's `slack` and `constrained` in mode `capture`, where no check timed it before |

Release 1.3's layout has been tried five times from this RTL, and no clean `make signoff` has run yet (*Release 1.3 trials*). The trials found a scan path from an SPI register into the sample interface that the new chain order creates, a dummy load of the clock tree 374 um from its driver, and three memory collar registers over their capacitance limit, and the constraints and the last repair now answer them. In trial 4, the last repair of c15a698 on trial 1's second repair database, the flow's final timing check passed, and sign-off passed every check it had finished when this commit was made but two: `slack`, where setup in `capture` misses by 0.088 ns from the message port's read pointer into `msg_data[5]`, a path that every setup repair of the flow times on `msg_clk` only, and `exceptions`, because the bound of the SPI-to-sample scan path then named the lockup latches' outputs, which sign-off matched to no path. The bound now names the two clocks, as in trial 2, where `exceptions` passed, and is set only once the chains exist, and the last repair now repairs register paths with `test_mode` high. In trial 5, with both, the final timing check and sign-off's `slack` (78 of 78), `clocks`, `electrical` and `exceptions` passed; the other checks were not run on it. The chains hold 1,641 flops each, with 43 lockup latches, and shift through (`scan_shift.py` on trial 4). `scan_en` reaches the last scan flop 6.4 ns after its pin at the slow corner, against its bound of 8.51 ns (trial 2).

CI (`.ci/run` from a clean clone with an empty HOME) passed at c15a698 in 22 min 37 s, while trial runs and a full sign-off shared the machine, so that time is not a figure of CI on its own; the unit benches took 140 s and sign-off's `mutants` 821 s of it. It was 9 min 17 s at 47fb09f on an otherwise idle machine, before the three new chip benches (about 25 s of runs, which `mutants` repeats).

## Release 1.2: spare cells and the margins of 1.1

Release 1.2 puts 86 groups of spare cells into the base layers, so that the next change can be made in metal only, and wins back two of the three thin margins of release 1.1 at their cause (*Dongola implementation*, sections *Spare cells*, *Balance*, *Memory branch* and *Message clock*). Its review is rows 40 to 44 of *Design review*.

Every figure in this table comes from *Thirteenth full pass*: one `make signoff` of commit fb64608 in a fresh clone beside the project's usual place, with an empty build folder and the lock compared (limits, testbench and cases), which ended SIGNOFF PASS (29 checks) with every own script passing. Release 1.1's figures come from *Twelfth full pass* (commit e48a694). Slow corner unless stated.

| figure | release 1.1 | target | release 1.2 |
| --- | --- | --- | --- |
| spare groups (`make spare-map`) | none | every band holds groups; spares at most 2.5% of standard-cell area; every unit's registers within 200 um of a complete group | 86 groups of 17 cells in every band; 18,725 um2, 2.03%; farthest register 179.5 um (`u_message`), met |
| output hold of `msg_data` and `msg_valid`, fast corner | +0.0134 ns | at least 0.15 ns, output setup still met | +0.1696 ns (`msg_valid`), +0.1741 ns (`msg_data[5]`); output setup +15.1 ns, met |
| clock slew at typical, sign-off | 148.5 ps | at most 140 ps, with the clock pins over 130 ps | 117.3 ps (`u_decoder.u_sync.entries[780]`), no pin over 130 ps, met |
| smallest memory lead against the earliest feeder, final database (`make clock-tree`), slow / fast | +0.289 / +0.021 ns | at least 0.5 / 0.2 ns | +0.255 / -0.010 ns at sample bank 3 (earliest feeder `frame_busy`), missed (below) |
| hold buffers on memory inputs (`make band-report`) | 81 on 89 pins | no more than 1.1 | 35 on 39 pins, met |
| sign-off's mean `clk` register arrival | 3.315 ns | at most 3.5 ns | 3.281 ns, met |
| balance delay cells, lead chains included (`make clock-tree`) | 875 | at most 1,000 | 937 (758 balance and test clock, 179 memory lead), met |
| clock network power at full load (sign-off's `clock_power_mw`) | 7.46 mW | at most 8.0 mW | 7.58 mW, met |
| register setup slack, sign-off and the flow's own extraction | +0.1069 ns | at least 0.1 ns | +0.1505 ns in sign-off; at least 0.1 ns at every register in `make final-timing`, met |
| hold, both corners | +0.0134 ns, 1,340 hold buffers | met, with the hold buffer count | +0.0747 ns (survivor 1's `A_DIN[27]`, fast); 1,231 hold buffers, met |
| idle and partial load against full load, typical corner (1.20 V, 25 C) | 8.3%, 10.0% | under 15% and under 30% | 8.3%, 9.9%, met |
| static IR drop at full load, typical corner (1.20 V, 25 C) | 0.46% | under 1.6% | 0.465% (VDD and VSS 5.58 mV), met |
| die area, pad order, macro places, scan chains | as 1.1 | unchanged | 7,489,636 um2; pad order and macro places unchanged; chains 1,641/1,641/1,640/1,640 with 43 lockup latches, met |
| every locked limit, every own script | SIGNOFF PASS | SIGNOFF PASS in one clean run | SIGNOFF PASS, 29 checks, lock 3 of 3; every own script PASS, met |
| CI | 8 min 58 s | within 20 minutes | 8 min 21 s at 2d9de67 (local run of `.ci/run` from a clean clone with an empty HOME), met |

The memory lead is the one target missed. The first repair sets the leads again on its extracted wires, but it judges them after adding its own clock repeaters, whose nets carry no extracted wire in that session. One of them, `clock_repeat_195`, stands between the `clk` trunk and the sample buffer's root gate and puts about 0.3 ns on the sample banks' clocks on the routed wire, which the lead step did not see (*Thirteenth full pass*, section *Margins*). Lane 0's bin bank (+0.454 / +0.139 ns) and survivor 0 (+0.192 ns fast) are short too. One attempt was made. It is listed in `signoff/pending` with its figure and cause.

Core power at full load is 29.10 mW (32.79 mW with the pads), against 28.96 mW in 1.1, and the standard cell area is 921,684 um2, of which the spares take 18,725 um2 (903,613 um2 in 1.1). The before-and-after tables by cell kind, power group and workload are in *Release 1.2*.

## Targets and results of release 1.2

Every figure in this section comes from *Thirteenth full pass* (commit fb64608), as above. A figure from another run names it.

| target | specification | measured | run |
| --- | --- | --- | --- |
| function | every bench run passes | 8 of 8 runs pass | *Thirteenth full pass* |
| sustained workload | 32 channels tracked, frame within 300 cycles | 32 channels, 263 cycles | bench run `workload`, *Thirteenth full pass* |
| BIST | passes on all 14 macros in final-netlist simulation | gate-level simulation passes, 16 of 16 items | *Thirteenth full pass* |
| coverage | 90% of lines and branches | 99.3% lines, 98.9% branches | *Thirteenth full pass*; also in CI |
| mutants | 85% of 30, 70% of 20 in control logic | 86.7% (26 of 30), 95.0% in control logic (19 of 20, one more proved equivalent by sign-off); of the five survivors, three are killed in unit benches, one by the BIST unit bench and one is proved equivalent (`make formal`) | *Thirteenth full pass*; also in CI |
| core clock, setup | no negative slack in any mode | met in every mode and corner; worst register path +0.1505 ns at the slow corner (channel manager), and at least 0.1 ns at every register in the flow's own extraction; lockup latches at 0 ns with time borrowing | *Thirteenth full pass* |
| core clock, hold | no negative slack | met in every mode and corner (worst +0.0747 ns, survivor 1's `A_DIN[27]` at the fast corner; the message port's output hold +0.1696 ns) | *Thirteenth full pass* |
| reset recovery and removal | no negative slack | met in every mode | *Thirteenth full pass* |
| ports | sample 13 ns, message 15 ns, SPI 40 ns | met in every mode; `spi_miso` output setup +0.248 ns | *Thirteenth full pass* |
| electrical | Liberty's slew and capacitance limits | no pin over its slew, capacitance or fanout limit in any mode or corner | *Thirteenth full pass* |
| clock tree | 150 ps slew at typical, port skew | no pin over 130 ps (worst 117.3 ps); port skew met in every mode, 0.422 ns against 0.5 ns in `capture` (0.375 ns in 1.1); insertion delay by gate level in *Dongola implementation*, section *Measured insertion delay and skew* | *Thirteenth full pass* |
| crossings | every crossing through a known scheme | passes, 14 of 14 | *Thirteenth full pass* |
| size | about 38,300 cells with scan (*Dongola specification*, section *Size*) | 38,310 cells in the synthesized netlist, four lanes | *Thirteenth full pass* |
| floorplan | 53% starting utilization, square core, die area 7,485,000 to 7,495,000 um2 | 2,026.08 um core at 53.1%; die 2,736.72 um, 7,489,636 um2; 58.4% after routing | *Thirteenth full pass* |
| constraints | every mode constrained, every exception with its reason | `sdc` 40 of 40, `constrained` and `exceptions` pass | *Thirteenth full pass* |
| equivalence, LVS | clean | equivalence 6 of 6; LVS passes, 26 of 26 | *Thirteenth full pass* |
| routing, antenna | no overflow, no violation | 0 router violations, 0 shorts, no open net; sign-off's antenna check passes; the stricter antenna deck of `signoff help closing` finds one net at a ratio of 200.9 against 200, which its notes allow to stand (*Release 1.2*) | *Thirteenth full pass* |
| static IR drop | under 2% at 1.25 times full-load power (1.6% at full load) | VDD and VSS 5.58 mV (0.465%); 0.58% at 1.25 times, scaled | *Thirteenth full pass*, `doc/power.rst` |
| DRC | clean | passes (`drc`, 3 of 3) | *Thirteenth full pass* |
| scan | four chains balanced within one flop | 1,641, 1,641, 1,640 and 1,640 flops; every bit shifts through; the 86 spare flops are in no chain | `scan_shift.py`, *Thirteenth full pass* |
| clock gating | at least 90% of flops behind a gate, in levels | 98.5% without the spare flops (97.2% with them), three levels | `clock_gating.py`, *Thirteenth full pass* |
| reset | no control output unknown after reset | none unknown in 2,601 cycles | `reset_xcheck.py`, *Thirteenth full pass* |
| power | core power: idle under 15%, partial load under 30% of full load | full 29.10 mW, partial 2.89 mW (9.9%), idle 2.40 mW (8.3%); 32.79 mW with the pads, of which the clock network 7.58 mW | `power_ratios.py` and sign-off's `power`, *Thirteenth full pass* |
| CI | within about 20 minutes | 8 min 21 s at 2d9de67, met | local run of `.ci/run` from a clean clone with an empty HOME |

## What is closed and what is open

Figures in this section come from *Thirteenth full pass* (commit fb64608) for release 1.2, *Twelfth full pass* (commit e48a694) for release 1.1 and *Tenth full pass* (commit 2dc8cd3) for release 1.0, unless a run names another. `signoff/pending` holds one row of the project's own, the memory lead of release 1.2 (below); sign-off's checks have no open item.

Closed: the specification (with the chip's size derived in section *Size*), the interface, the implementation plan (`doc/implementation.rst`), the integration notes, the review table with its reviews, the bit-exact reference model, the full RTL at four lanes (unchanged since c5f7abf), the testbench with coverage and mutants in CI, the unit testbenches, constraints for all four modes, and the flow from synthesis to a GDS with pad ring, seal ring and fill. Release 1.0: one clean `make signoff` of 2dc8cd3 ended SIGNOFF PASS, and `signoff run --release` at 33f89f5 also passed (*Release 1.0*). Release 1.1: one clean `make signoff` of e48a694 ended SIGNOFF PASS with the lock compared (limits, testbench and cases) and every own script passing (*Twelfth full pass*), and `signoff run --release` on its databases at 97f6215 also ended SIGNOFF PASS, 30 checks with the release bars (*Release 1.1*). Release 1.2: one clean `make signoff` of fb64608 ended SIGNOFF PASS with the lock compared and every own script passing (*Thirteenth full pass*), and `signoff run --release` on its databases at e19b195 also ended SIGNOFF PASS, 30 checks with the release bars (*Release 1.2*). The hand-off views build and read back with `make views`, and `doc/power.rst`, `doc/pad_order.rst`, `doc/message_timing.rst` and `doc/spare_map.rst` come from the thirteenth pass's build. The outline is fixed (67 steps of 30.24 um), every flow stage runs on a pinned thread count, synthesis runs with address space randomization off and sorts each module before numbering its nets, the flow keeps at least 0.1 ns of register setup slack in its own extraction (`make final-timing`), and `runs/stage_checksums.csv` holds the checksum of every stage of the thirteenth pass. The flow repeats byte for byte: a clean `make signoff` of a375e2b on another machine, in a fresh clone at another path with an empty build folder, took 60 minutes for the flow, printed `SAME as runs/stage_checksums.csv, 32 files` from the synthesized netlist to the GDS and the final timing reports, and ended SIGNOFF PASS with 29 checks and the lock at 3 of 3 (*Twelfth full pass*, section *Rebuilds*), the first rebuild on another machine since synthesis began sorting its netlist (607cf70). The thirteenth pass and a trial of the same flow from release 1.1's placed database gave the same scan, clock tree, routing, repair and final databases and the same GDS.

Closed in release 1.1: the clock path tables of the 1.0 tree (*Clock paths of release 1.0*) and of the new one, the new clock plan in *Dongola implementation*, section *Clock structure*, with its two reviews in *Design review* (rows 24 to 39), the structures judged at the clock tree stage and global route (*Clock structure trials*), the flow's fast-corner SPEF at 0.88 of nominal (it was 0.786, because `adjust_rc` scales the extracted values, not those of its previous call), the clock tree report on sign-off's basis with delay cells by source and each memory's lead (`make clock-tree`), the message port's timing per corner for chip integration (`doc/message_timing.rst`), generated files that name the build by its path in the checkout and the commit, and the repairs' last single electrical pins: a net that antenna diodes keep out of design repair gets a driver strong enough for its load, and the last repair buffers every memory input still slow (e48a694; *Clock structure trials*, section *Validation of e48a694*).

Closed in release 1.2: the spare cell groups, inserted at the end of the scan stage from committed files, with the scan stage and the floorplan, shift and gating checks skipping them, their section in *Dongola implementation* and the generated spare map (`make spare-map`, `doc/spare_map.rst`); the message port's output hold at the fast corner, back to +0.17 ns with the `msg_clk` pad hung from one buffer beside its mux; the clock slew at typical, down to 117.3 ps with no pin over 130 ps, after the repeater threshold was measured against sign-off (0.16 ns at the slow corner stands for about 117 ps, not 150 ps) and the second repair judges the clock nets again on the first repair's routed wires; the review of the job in *Design review* (rows 40 to 44); netlist repeatability (above); and the chain table and gated share in *Dongola implementation*, now from the thirteenth pass.

Open:

- The memory lead target of release 1.2 is missed: the smallest lead on the final database is +0.255 ns slow and -0.010 ns fast at sample bank 3 against `frame_busy`, against at least 0.5 and 0.2 ns (+0.289 and +0.021 ns in 1.1). The first repair's lead step did not see the 0.3 ns that its own repeater `clock_repeat_195` puts on the sample banks' clocks once routed. One attempt was made; the next would measure the leads in the second repair, on the repeaters' wires, or keep repeaters off the nets into memory branches' root gates. Hold buffers on memory inputs fell to 35 on 39 pins all the same. It is the `memory_lead` row of `signoff/pending`.
- The port skew in `capture` is 0.422 ns against 0.5 ns (0.375 ns in 1.1), at sample bank 3's collar register `rdata[29]`, the latest port register, which passes but has less margin than in 1.1.
- The stricter antenna deck of `signoff help closing` finds one net at a cumulative ratio of 200.9 against 200, at `u_message.g_slot[17].u_gate`; its notes allow up to 220 to stand, and sign-off's antenna check passes (*Release 1.2*). In 1.1 it found none.
- The second repair's clock slew step (repeaters by slew alone at 0.19 ns, after the first repair's routing) found nothing to repeat in the thirteenth pass, so it has not yet been seen to act in a full run; its threshold comes from a rebuild of release 1.1 (*Thirteenth full pass*, section *Margins*).
- Release 1.3's layout has passed every sign-off check only across trials 4 and 5 (`drc` of trial 4 had not ended), not in one run. Release 1.3 is not made: its clean `make signoff` and `signoff run --release` have not run. The hand-off tables and views have not been generated from a release 1.3 database, and the documents' release 1.3 figures come from its trials.
- The metal-only stages (at a5e33d0) have two known weaknesses: a branch net's kept shapes at its old pin are invisible to the router for other nets, and the rule of row 49 of *Design review*, a short last hop on each new net's highest layer, is not built in (*Metal-only trial round*).
- The READ_CLEARS test covers the drop in the clearing cycle by a sweep for `STROBE_DROPS` only. For `CHANNEL_DROPS` and `CHUNK_DROPS` it checks the sums of returned and remaining counts against the reference model, and its reads there were timed from the bench's own frame timing, so a change of the datapath's timing could move them off the drops. Sign-off runs the chip's own benches (`tests/chip/`) on RTL for coverage and mutants only: its gate simulation runs the chip testbench alone, so they have not run on a netlist of release 1.3. Their runs take about 25 s on RTL, and with the chip testbench they total about 107 s, over the 40 s that sign-off's notes advise.
- The BIST reset bench is caught on the unmended RTL only by the collars' assertion; mutants and gate simulation run without assertions. The message reset bench counts on a write acting four `clk` edges after its 24th `spi_sclk` edge and on BIST ending 5,136 cycles after its request, and covers the end of BIST in one `msg_clk` phase.
- Sign-off's mutants check still lists the same five survivors, because it runs the chip testbench on a flat netlist that a bench cannot reach into. Three are killed in unit benches (`counter`, `sync`), one by the BIST unit bench's faulty memory case, and the multiplier step count is proved equivalent by `make formal`. The proof covers the invariant that makes it equivalent, and a direct miter of the unit against the mutant did not finish in 25 minutes.
- `duplicates --change` on the scripts of release 1.0 listed 25 pairs of short runs of the same shape, mostly the process and database wrappers of the newer scripts, and they are left as written. Since then the naming helpers of four generators are one module (`scripts/checkout_names.py`), and `duplicates --change --base 5c0b43e` still lists the buffer insertion that `flow/gate_placement.tcl` writes out in its branch, group and memory clock procedures, which were left as they are while the clean runs built from them. `duplicates --change --base 68a8fc6` lists one more pair: the last repair's new buffering of slow memory inputs repeats the walk over memory input pins of the upsizing just above it in `flow/eco_final.tcl` (e48a694); it is left as written, because releases 1.1 and 1.2 were built from it. Release 1.2 did not touch those procedures, and its new pad buffer in `flow/gate_placement.tcl` is one more procedure of the same kind. `duplicates --change --base a375e2b` lists the spare map's small wrappers (its failure class, database reader and main guard) beside those of the pad order, floorplan and message timing scripts; the OpenROAD relaunch they shared is now one module (`scripts/openroad_python.py`). `duplicates --change --base e19b195` lists the READ_CLEARS testbench's clock, reset and SPI drivers beside those of the locked testbench and the scan and unit benches, which it cannot share because the locked files stay as they are, the route stage's LEF list beside the floorplan stage's, and the mask script's small helpers beside the message timing script's; they are left as written. `duplicates --change --base a5e33d0` lists the three chip benches of `tests/chip/` beside each other and beside the locked testbench: their clock, reset, sample and SPI drivers are the same, about 50 lines in each. They are not yet shared, because sign-off's extra benches name their files without an include path; that is open.
- The Liberty views carry no output derate and no arcs on the message port. The message port's timing is given as a table in *Dongola integration* instead, from sign-off's timing of release 1.2.

## Using the repository

| command | what it does |
| --- | --- |
| `make ci` | the test command: the model checks, the unit testbenches, the multiplier proof, `signoff run signoff/dongola.toml --only lock,design,bench,coverage,mutants`, synthesis to global placement, the floorplan check and `signoff run --early` in every mode |
| `make unit` | the unit testbenches |
| `make formal` | the proof that the channel manager's multiplier is 0 whenever its step count is, with a control that must fail |
| `make bench` | the chip testbench, with the chip's own benches in `tests/chip/` for coverage and mutants, through `signoff/dongola.toml` |
| `make synth floorplan grid place` | the flow up to placement, each stage saving its database under `build/` |
| `make scan cts global route eco eco-electrical eco-final finish` | scan stitching and the spare cell groups, clock tree, routing, the three repair stages on extracted wires, and the GDS with pad ring, seal ring and fill |
| `make final-timing` | the flow's own extraction of the last repair, failing under 0.1 ns of register setup slack |
| `make stage-checksums` | checksums of every stage's results, compared with `runs/stage_checksums.csv` |
| `make check`, `make check-final` | the floorplan, scan and layer targets on the placed or final database |
| `make early` | constraints through signoff on the placed database |
| `make own-checks` | scan shift, reset X-check, clock gating, power ratios, the floorplan check, the clock tree report and the band density report on the final database |
| `make signoff` | builds the chip from synthesis to GDS, runs the final timing check, writes and compares the stage checksums with `runs/stage_checksums.csv` (a difference is reported, not fatal), then runs every check of `signoff/dongola.toml` with `--record` and the project's own scripts on the final database; it took 132 minutes in *Thirteenth full pass* |
| `make views` | the hand-off views (GDS, LEF, Liberty at three corners, netlists with and without supplies, SPEF at three RC corners, SDC for each mode) into `build/views/`, each read back |
| `make pad-order`, `make power-tables`, `make message-timing`, `make spare-map` | regenerate `doc/pad_order.rst`, `doc/power.rst`, `doc/message_timing.rst` and `doc/spare_map.rst` from a finished build |
| `make clock-tree`, `make clock-paths` | the clock tree report on the final database (`CLOCK_TREE_OPTIONS=--placement` for an unrouted one), and the clock path tables on the clock tree stage's database |
| `make cases` | regenerates `tests/cases/` from the reference model |

`.ci/run` calls `make ci`. Point `build/` at a folder outside the checkout if you want results kept between checkouts.

## Documents

- `doc/specification.rst`: how the chip works, with the numeric formats that the model reproduces bit for bit, and the chip's size.
- `doc/interface.rst`: pins, SPI frames, registers, the message format, resets, and the outcome wherever requests meet.
- `doc/implementation.rst`: the floorplan, power grid, clock structure and scan chains, with their sizes and margins derived.
- `doc/integration.rst`: what chip integration needs, with the pad order (`doc/pad_order.rst`), the power and IR tables (`doc/power.rst`), the message port's timing (`doc/message_timing.rst`) and the spare cell map (`doc/spare_map.rst`), all generated from the final database.
- `doc/design_review.rst`: the review findings, their fixes and the tests or runs that cover them.
- `runs/`: the run table (`runs.csv`), a record of each run that decided something (*Metal-only trial round* for the metal-only stages, *Release 1.3 trials* for release 1.3's layout), `signoff.csv`, the figures that `signoff run --record` wrote in *Thirteenth full pass*, and `stage_checksums.csv`, that run's stage checksums. *Release 1.0*, *Release 1.1* and *Release 1.2* record the releases.

## Tools

The installed `signoff` command is the project's sign-off; only its SIGNOFF PASS counts as signed off. The flow uses Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog and KLayout, the OpenROAD flow scripts' IHP SG13G2 platform files where they lie, and the IHP SG13G2 kit under `$PDK_ROOT`. Synthesis runs under `setarch -R` (util-linux). SymbiYosys with Yices runs the multiplier proof. Python 3 with NumPy runs the reference model.
