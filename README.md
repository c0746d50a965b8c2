# Dongola

Dongola is an Argos-3 high-data-rate burst demodulator and Viterbi decoder chip for a satellite data-collection instrument, built in IHP SG13G2 with its 75-pad ring. It takes 12-bit complex baseband at 384 ksps, searches 1,024 Doppler bins for burst preambles with four detector lanes, tracks up to 32 bursts with one time-shared Costas engine at 117.5 MHz, decodes the rate-1/2, K=7 code and sends time-tagged messages out of a byte-wide port. A host configures it, reads status and runs memory BIST over SPI.

<img src="runs/fourteenth_pass_routed.png" width="360" alt="Routed chip: pad ring, six macro rows, the keep-out square in the north-east corner">

The routed chip of *Fourteenth full pass* (commit b7f18f0). From the bottom: the sample buffer row, the bin banks, the channel state and path metrics, and the survivor rows, with the logic between them. The red square in the north-east corner is the keep-out for the analog group.

Release 1.3 is commit 15eaf16 (git tag `v1.3`), on which `signoff run --release` passed with the databases of *Fourteenth full pass* (*Release 1.3* in `runs/`). Its RTL, constraints and flow stages are those of b7f18f0, the commit that the fourteenth pass built in one clean `make signoff`, and it adds that run's recorded figures, its stage checksums and the `signoff/pending` row of the flow's own setup margin, which that run missed. The run record, the regenerated tables and views and the release record followed in documentation commits. Release 1.2 is commit e19b195 (tag `v1.2`, *Release 1.2*), release 1.1 is commit 97f6215 (tag `v1.1`, *Release 1.1*) and release 1.0 is commit 33f89f5 (tag `v1.0`, *Release 1.0*); each stays buildable from its commit. The four releases share the pinout, the pad order, the outline and the macro places; release 1.3 is laid out anew from changed RTL.

The metal-only change of `READ_CLEARS` on release 1.2's base layers (`mk/metal.mk`, `flow/metal_*.py`, `flow/metal_timing.tcl`, `eco/`, `signoff/dongola_eco.toml` and `scripts/changed_masks.py`) stays in the tree outside the build and CI; it runs at commit a5e33d0, where `make signoff` rebuilds release 1.2 and makes the change on it (*Metal-only trial round*). Release 1.3 carries `READ_CLEARS` in `rtl/` instead, because its other changes need cells that the spare groups do not hold.

## Release 1.3: READ_CLEARS and three mends, laid out in full

| change | where | test that failed before it and passes now |
| --- | --- | --- |
| `CONTROL.READ_CLEARS`: a read of a drop register clears it | `rtl/dongola_registers.sv`, `model/chip.py` | `tests/chip/dongola_read_clears_tb.sv` (25 and 10 errors on release 1.2's RTL) |
| `DECIMATION` 0 acts as 1 after a lengthen timing step too | `rtl/dongola_tracker_loop.sv`, `model/tracker.py` | tracker unit bench, case `d0` (6,681 errors at the first lengthen step) |
| a datapath reset moves `msg_valid` and `msg_data` only just after a rising `msg_clk` edge | `rtl/dongola_clkrst.sv` | `tests/chip/dongola_message_reset_tb.sv` (phases 1 to 3 and the end of BIST), the `clkrst` and `message` unit benches |
| a datapath reset during BIST no longer fires the collars' `BIST_EN` edge assertion | `rtl/dongola_sram_collar.sv` (checking code only) | `tests/chip/dongola_bist_reset_tb.sv` (stopped on the assertion) |
| `scan_en` is timed in `capture`, bounded to one capture period from its pin to every scan flop | `constraints/dongola.sdc` | sign-off's `slack` and `constrained` in mode `capture`, where no check timed it before |

The layout took five trials before the clean run (*Release 1.3 trials*). They brought a bound on a scan path from the SPI tree into the sample tree that the new chain order makes, a last repair that upsizes logic drivers past 80% of their capacitance limit, moves a dummy load off a slow clock net, aims at 0.15 ns of setup and repairs register paths with `test_mode` high as well.

Every figure in the table below comes from *Fourteenth full pass*: one `make signoff` of commit b7f18f0 in a fresh clone beside the project's usual place, with an empty build folder and the lock compared (limits, testbench and cases). Sign-off ended SIGNOFF PASS (29 checks) and every own script passed, but `make signoff` ended in an error (exit 2), because the flow's own final timing check found two register paths under its 0.1 ns margin (below). Release 1.2's figures come from *Thirteenth full pass* (commit fb64608). Slow corner unless stated.

| figure | release 1.2 | target | release 1.3 |
| --- | --- | --- | --- |
| the three faults | present | mended at their cause, each with a test that fails before the mend | mended; each test above failed before its mend and passes now: the unit benches in CI (`make unit`), the chip benches of `tests/chip/` in CI and in sign-off's `coverage` and `mutants` runs, on RTL, met |
| `scan_en` in `capture` | untimed | timed and met, with the settle time in the documents | 6.15 ns from its pin to the last scan flop, 6.58 ns with its setup time, against the bound of 8.51 ns (slack +1.93 ns, sample bank 2's collar); in *Dongola interface* and *Dongola integration*, met |
| layout | release 1.2 | laid out once with all of it, signed off in one clean run | SIGNOFF PASS, 29 checks, lock 3 of 3; `signoff run --release` SIGNOFF PASS, 30 checks, met |
| register setup in the flow's own extraction (`make final-timing`) | at least 0.1 ns | at least 0.1 ns (the flow's own margin) | +0.080 ns (lane 2's `weight_q[6]`) and +0.090 ns (`append[0]`); sign-off reads +0.0801 and +0.0901 ns and passes; missed, listed in `signoff/pending` |
| hold, both corners | +0.0747 ns | met | +0.0636 ns (removal of the new `msg_datapath_n` flop, fast), +0.0668 ns on a data path, met |
| output hold of the message port, fast corner | +0.1696 ns | at least 0.15 ns (release 1.2) | +0.1784 ns (`msg_data[2]`), met |
| clock slew at typical | 117.3 ps | at most 140 ps (release 1.2) | 109.9 ps (`u_decoder.u_sync.entries[569]`), met |
| port skew in `capture` | 0.422 ns | at most 0.5 ns | 0.308 ns (survivor 3's collar `rdata[62]`), met |
| memory lead, slow / fast (`make clock-tree`) | +0.255 / -0.010 ns | at least 0.5 / 0.2 ns (release 1.2) | +0.228 / +0.006 ns at lane 0's bin bank, port B (earliest feeder `u_bist.bist_control[15]`), missed, listed (`memory_lead`) |
| synthesized cells, standard-cell area | 38,310; 921,684 um2 | about 38,300 | 38,301; 921,654 um2, met |
| core power at full load (typical), with pads | 29.10 mW, 32.79 mW | idle under 15%, partial under 30% | 28.80 mW, 32.48 mW; partial 2.76 mW (9.6%), idle 2.28 mW (7.9%), met |
| clock network power at full load, typical corner (1.20 V, 25 C) | 7.58 mW | at most 8.0 mW (release 1.2) | 7.35 mW, met |
| static IR drop at full load, typical corner (1.20 V, 25 C) | 0.465% | under 1.6% | 0.471% (VDD 5.66 mV), met |
| scan chains, spare groups | 1,641/1,641/1,640/1,640 flops, 43 lockup latches; 86 groups | balanced within one flop; spares at most 2.5% | 1,641 flops in each, 43 lockup latches; 87 groups, 1,479 cells, 2.06%, farthest register 170.4 um, met |
| die area, pad order, macro places | 7,489,636 um2 | unchanged | unchanged, met |

The flow's own check asks for 0.1 ns of register setup in its own extraction, to cover a move of the worst endpoint between machines. The last repair took `append[0]` from -0.046 ns on the second repair's wires to +0.090 ns, by sizing and pin swaps only, and stopped short of its 0.15 ns aim with the lockup latches, which read 0 ns with time borrowing, as its worst endpoints; both paths run through long buffered wires. Sign-off's `slack` passes with them. A second attempt after the release, a trial that left the latch endpoints out of that repair, met the margin in the repair's own view, but `weight_q[6]` came out at +0.07 ns on the wires routed after it, so that change was not kept (*Release 1.3 trials*, trial 6). The next attempt would buffer the long wires or repair again on the routed wires; it is the `final_setup_margin` row of `signoff/pending`. The before-and-after tables by power group and the run's other figures are in *Release 1.3* and *Fourteenth full pass*.

## Targets and results of release 1.3

Every figure in this section comes from *Fourteenth full pass* (commit b7f18f0), as above. A figure from another run names it.

| target | specification | measured | run |
| --- | --- | --- | --- |
| function | every bench run passes | 8 of 8 runs of the chip testbench pass; the three chip benches of `tests/chip/` pass in CI | *Fourteenth full pass*; CI |
| sustained workload | 32 channels tracked, frame within 300 cycles | 32 channels, 263 cycles | bench run `workload`, *Fourteenth full pass* |
| BIST | passes on all 14 macros in final-netlist simulation | gate-level simulation passes, 16 of 16 items | *Fourteenth full pass* |
| coverage | 90% of lines and branches | 99.6% lines, 99.1% branches | *Fourteenth full pass*; also in CI |
| mutants | 85% of 30, 70% of 20 in control logic | 86.7% (26 of 30), 95.0% in control logic (19 of 20, one more proved equivalent by sign-off); of the five survivors, three are killed in unit benches, one by the BIST unit bench and one is proved equivalent (`make formal`) | *Fourteenth full pass*; also in CI |
| core clock, setup | no negative slack in any mode | met in every mode and corner; worst register path +0.0801 ns at the slow corner (lane 2's `weight_q[6]`); lockup latches at 0 ns with time borrowing | *Fourteenth full pass* |
| core clock, hold | no negative slack | met in every mode and corner (worst +0.0636 ns, the new `msg_datapath_n` flop's reset removal at the fast corner; the message port's output hold +0.1784 ns) | *Fourteenth full pass* |
| reset recovery and removal | no negative slack | met in every mode | *Fourteenth full pass* |
| ports | sample 13 ns, message 15 ns, SPI 40 ns | met in every mode; `spi_miso` output setup +0.216 ns | *Fourteenth full pass* |
| `scan_en` | settles before the first capture edge | 6.58 ns with setup against 8.51 ns, slow corner | probe of sign-off's `capture` timing, *Fourteenth full pass* |
| electrical | Liberty's slew and capacitance limits | no pin over its slew, capacitance or fanout limit in any mode or corner | *Fourteenth full pass* |
| clock tree | 150 ps slew at typical, port skew | no pin over 150 ps (worst 109.9 ps); port skew met in every mode, 0.308 ns against 0.5 ns in `capture` | *Fourteenth full pass* |
| crossings | every crossing through a known scheme | passes, 14 of 14 | *Fourteenth full pass* |
| size | about 38,300 cells with scan (*Dongola specification*, section *Size*) | 38,301 cells in the synthesized netlist, four lanes | *Fourteenth full pass* |
| floorplan | 53% starting utilization, square core, die area 7,485,000 to 7,495,000 um2 | 2,026.08 um core; die 2,736.72 um, 7,489,636 um2 | *Fourteenth full pass* |
| constraints | every mode constrained, every exception with its reason | `sdc` 40 of 40, `constrained` 33 of 33 and `exceptions` pass, 25 exceptions | *Fourteenth full pass* |
| equivalence, LVS | clean | equivalence 6 of 6; LVS passes, 26 of 26 | *Fourteenth full pass* |
| routing, antenna | no overflow, no violation | 0 router violations, 0 shorts, no open net; sign-off's antenna check passes; the stricter antenna deck of `signoff help closing` marks two places, at ratios of 200.5 and 213.7 against 200, which its notes allow to stand up to 220 (*Release 1.3*) | *Fourteenth full pass* |
| static IR drop | under 2% at 1.25 times full-load power (1.6% at full load) | VDD 5.66 mV (0.471%), VSS 5.38 mV (0.449%); 0.59% at 1.25 times, scaled | *Fourteenth full pass*, `doc/power.rst` |
| DRC | clean | passes (`drc`, 3 of 3) | *Fourteenth full pass* |
| scan | four chains balanced within one flop | 1,641 flops in each; every bit shifts through; the spare flops are in no chain | `scan_shift.py`, *Fourteenth full pass* |
| clock gating | at least 90% of flops behind a gate, in levels | 98.5% without the unused spare flops (97.2% with them), three levels | `clock_gating.py`, *Fourteenth full pass* |
| reset | no control output unknown after reset | none unknown in 2,601 cycles | `reset_xcheck.py`, *Fourteenth full pass* |
| power | core power: idle under 15%, partial load under 30% of full load | full 28.80 mW, partial 2.76 mW (9.6%), idle 2.28 mW (7.9%); 32.48 mW with the pads, of which the clock network 7.35 mW | `power_ratios.py` and sign-off's `power`, *Fourteenth full pass* |
| CI | within about 20 minutes | 15 min 17 s at 15eaf16 (local run from a clean clone with an empty HOME, beside the release run); 13 min 31 s at b7f18f0 in the CI of its landing, met | `.ci/run` |

## What is closed and what is open

Figures in this section come from *Fourteenth full pass* (commit b7f18f0) for release 1.3, *Thirteenth full pass* (commit fb64608) for release 1.2, *Twelfth full pass* (commit e48a694) for release 1.1 and *Tenth full pass* (commit 2dc8cd3) for release 1.0, unless a run names another. `signoff/pending` holds two rows of the project's own, the memory lead of release 1.2 and the flow's setup margin of release 1.3 (below); sign-off's checks have no open item.

Closed: the specification (with the chip's size derived in section *Size*), the interface, the implementation plan (`doc/implementation.rst`), the integration notes, the review table with its reviews, the bit-exact reference model, the full RTL at four lanes, the testbench with coverage and mutants in CI, the unit testbenches and the chip's own benches, constraints for all four modes, and the flow from synthesis to a GDS with pad ring, seal ring and fill. Release 1.0: one clean `make signoff` of 2dc8cd3 ended SIGNOFF PASS, and `signoff run --release` at 33f89f5 also passed (*Release 1.0*). Releases 1.1 and 1.2: one clean `make signoff` of e48a694 and of fb64608 each ended SIGNOFF PASS with the lock compared and every own script passing, and `signoff run --release` on their databases at 97f6215 and e19b195 ended SIGNOFF PASS, 30 checks with the release bars (*Release 1.1*, *Release 1.2*). Release 1.3: one clean `make signoff` of b7f18f0 ended SIGNOFF PASS with the lock compared and every own script passing, and its final timing check failed on the flow's own margin (above); `signoff run --release` on its databases at 15eaf16 ended SIGNOFF PASS, 30 checks with the release bars (*Release 1.3*). The hand-off views build and read back with `make views`, and `doc/power.rst`, `doc/pad_order.rst`, `doc/message_timing.rst` and `doc/spare_map.rst` come from the fourteenth pass's build. The outline is fixed (67 steps of 30.24 um), every flow stage runs on a pinned thread count, synthesis runs with address space randomization off and sorts each module before numbering its nets, and `runs/stage_checksums.csv` holds the checksum of every stage of the fourteenth pass. The flow repeats byte for byte: a clean `make signoff` of a375e2b on another machine, in a fresh clone at another path with an empty build folder, printed `SAME as runs/stage_checksums.csv, 32 files` and ended SIGNOFF PASS (*Twelfth full pass*, section *Rebuilds*). In release 1.3 the fourteenth pass gave the same synthesized netlist and the same placed and scan databases as trial 1 of *Release 1.3 trials*, built from the same RTL; the later stages differ, because the constraints changed in between.

Closed in release 1.3: the three faults of the delivered design, each mended at its cause in the RTL, the reference model and the unit benches, with a test that failed before the mend (the table above); `scan_en` timed in `capture` and met, with the tester's rule and the settle time in *Dongola interface* and *Dongola integration*; `READ_CLEARS` carried in `rtl/` and laid out in full; and the review of the metal-only change in *Design review* (rows 45 to 51). Closed in releases 1.1 and 1.2: see *Release 1.1* and *Release 1.2*.

Open:

- The flow's own final timing check misses its 0.1 ns register setup margin on two paths in release 1.3, +0.080 ns into lane 2's `weight_q[6]` and +0.090 ns into `append[0]`, which sign-off reads alike and passes. Two attempts were made, the 0.15 ns aim of the last repair and trial 6 of *Release 1.3 trials*, which was not kept; it is the `final_setup_margin` row of `signoff/pending` (section *Release 1.3* above).
- The memory lead target of release 1.2 is missed: +0.228 ns slow and +0.006 ns fast at lane 0's bin bank in release 1.3, +0.255 and -0.010 ns at sample bank 3 in release 1.2, against at least 0.5 and 0.2 ns. The first repair's lead step did not see the delay of its own clock repeaters once routed (*Thirteenth full pass*, section *Margins*). One attempt was made, in release 1.2; release 1.3 made none, as its job took no change but the mends. Hold buffers on memory inputs rose from 35 on 39 pins to 51 on 51 pins. It is the `memory_lead` row of `signoff/pending`.
- The stricter antenna deck of `signoff help closing` marks two places on release 1.3's GDS, the gate inputs of `u_detector.u_lane3.u_bins.u_collar._76_` at a cumulative ratio of 200.5 and two gate areas inside the outline of sample bank 0's macro at (547.2, 505.2) to (547.2, 507.8) um at 213.7, against 200; its notes allow up to 220 to stand, and sign-off's antenna check passes. The net of the second mark was not traced. Release 1.2 had one net at 200.9 (*Release 1.3*).
- The second repair's clock slew step (repeaters by slew alone at 0.19 ns, after the first repair's routing) has not been seen to act in a full run; its threshold comes from a rebuild of release 1.1 (*Thirteenth full pass*, section *Margins*).
- The metal-only stages (at a5e33d0) have two known weaknesses: a branch net's kept shapes at its old pin are invisible to the router for other nets, and the rule of row 49 of *Design review*, a short last hop on each new net's highest layer, is not built in (*Metal-only trial round*).
- The READ_CLEARS test covers the drop in the clearing cycle by a sweep for `STROBE_DROPS` only. For `CHANNEL_DROPS` and `CHUNK_DROPS` it checks the sums of returned and remaining counts against the reference model, and its reads there were timed from the bench's own frame timing, so a change of the datapath's timing could move them off the drops. Sign-off runs the chip's own benches (`tests/chip/`) on RTL for coverage and mutants only, and they do not count at a release: its gate simulation runs the chip testbench alone, so they have not run on a netlist of release 1.3. Their runs take about 25 s on RTL, and with the chip testbench they total about 107 s, over the 40 s that sign-off's notes advise.
- The BIST reset bench is caught on the unmended RTL only by the collars' assertion; mutants and gate simulation run without assertions. The message reset bench counts on a write acting four `clk` edges after its 24th `spi_sclk` edge and on BIST ending 5,136 cycles after its request, and covers the end of BIST in one `msg_clk` phase.
- Sign-off's mutants check still lists the same five survivors, because it runs the chip testbench on a flat netlist that a bench cannot reach into. Three are killed in unit benches (`counter`, `sync`), one by the BIST unit bench's faulty memory case, and the multiplier step count is proved equivalent by `make formal`. The proof covers the invariant that makes it equivalent, and a direct miter of the unit against the mutant did not finish in 25 minutes.
- `duplicates --change` on the scripts of release 1.0 listed 25 pairs of short runs of the same shape, mostly the process and database wrappers of the newer scripts, and they are left as written. Since then the naming helpers of four generators are one module (`scripts/checkout_names.py`), and `duplicates --change --base 5c0b43e` still lists the buffer insertion that `flow/gate_placement.tcl` writes out in its branch, group and memory clock procedures, which were left as they are while the clean runs built from them. `duplicates --change --base 68a8fc6` lists one more pair: the last repair's new buffering of slow memory inputs repeats the walk over memory input pins of the upsizing just above it in `flow/eco_final.tcl` (e48a694); it is left as written, because releases 1.1 to 1.3 were built from it. `duplicates --change --base a375e2b` lists the spare map's small wrappers (its failure class, database reader and main guard) beside those of the pad order, floorplan and message timing scripts; the OpenROAD relaunch they shared is now one module (`scripts/openroad_python.py`). `duplicates --change --base e19b195` lists the READ_CLEARS testbench's clock, reset and SPI drivers beside those of the locked testbench and the scan and unit benches, which it cannot share because the locked files stay as they are, the route stage's LEF list beside the floorplan stage's, and the mask script's small helpers beside the message timing script's; they are left as written. `duplicates --change --base a5e33d0` lists the three chip benches of `tests/chip/` beside each other and beside the locked testbench: their clock, reset, sample and SPI drivers are the same, about 50 lines in each. Sign-off's extra benches take an include path (`inc`), so the drivers could be one shared file; they are left as written because release 1.3 was built and signed off with them, and that is open.
- The Liberty views carry no output derate and no arcs on the message port. The message port's timing is given as a table in *Dongola integration* instead, from sign-off's timing of release 1.3.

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
| `make signoff` | builds the chip from synthesis to GDS, runs the final timing check, writes and compares the stage checksums with `runs/stage_checksums.csv` (a difference is reported, not fatal), then runs every check of `signoff/dongola.toml` with `--record` and the project's own scripts on the final database; it took 132 minutes in *Thirteenth full pass* and 242 minutes in *Fourteenth full pass*, where the hand-off views and the stricter antenna deck ran beside its sign-off |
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
- `runs/`: the run table (`runs.csv`), a record of each run that decided something (*Metal-only trial round* for the metal-only stages, *Release 1.3 trials* for release 1.3's layout), `signoff.csv`, the figures that `signoff run --record` wrote in *Fourteenth full pass*, and `stage_checksums.csv`, that run's stage checksums. *Release 1.0* to *Release 1.3* record the releases.

## Tools

The installed `signoff` command is the project's sign-off; only its SIGNOFF PASS counts as signed off. The flow uses Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog and KLayout, the OpenROAD flow scripts' IHP SG13G2 platform files where they lie, and the IHP SG13G2 kit under `$PDK_ROOT`. Synthesis runs under `setarch -R` (util-linux). SymbiYosys with Yices runs the multiplier proof. Python 3 with NumPy runs the reference model.
