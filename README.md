# Dongola

Dongola is an Argos-3 high-data-rate burst demodulator and Viterbi decoder chip for a satellite data-collection instrument, built in IHP SG13G2 with its 75-pad ring. It takes 12-bit complex baseband at 384 ksps, searches 1,024 Doppler bins for burst preambles with four detector lanes, tracks up to 32 bursts with one time-shared Costas engine at 117.5 MHz, decodes the rate-1/2, K=7 code and sends time-tagged messages out of a byte-wide port. A host configures it, reads status and runs memory BIST over SPI.

<img src="runs/twelfth_pass_routed.png" width="360" alt="Routed chip: pad ring, six macro rows, the keep-out square in the north-east corner">

The routed chip of *Twelfth full pass* (commit e48a694). From the bottom: the sample buffer row, the bin banks, the channel state and path metrics, and the survivor rows, with the logic between them. The red square in the north-east corner is the keep-out for the analog group.

Release 1.1 is commit 97f6215 (git tag `v1.1`), on which `signoff run --release` passed with the databases of *Twelfth full pass* (*Release 1.1* in `runs/`). Its RTL, constraints and flow stages are those of e48a694, the commit that the twelfth pass built in one clean `make signoff`, and it adds that run's recorded figures and stage checksums. Release 1.0 is commit 33f89f5 (git tag `v1.0`, *Release 1.0*), built by *Tenth full pass* from 2dc8cd3; it stays buildable from its commit. The two releases share the RTL, the pinout and the pad order.

## Release 1.1: the clock tree

Release 1.1 rebuilds the clock tree from its cause and corrects the flow's fast-corner extraction. The clock path tables of the 1.0 tree (*Clock paths of release 1.0*) showed that each clock gate started a subtree of its own and that the balance delayed every register to the latest one; the new structure (*Dongola implementation*, section *Clock structure*) puts the gates beside the trunk or their parent, balances to the 95th percentile with the delay below the gates, and holds each memory's lead against its earliest feeder. Two reviews of the plan are rows 24 to 39 of *Design review*. *Eleventh full pass* (d1078fb) met the latency and power targets but failed sign-off's `clocks` and `electrical` checks; 33db5f4, 5692a02 and e48a694 answer those failures (*Clock structure trials*, *Twelfth full pass*).

Every figure in this table comes from *Twelfth full pass*: one `make signoff` of commit e48a694 in a fresh clone beside the project's usual place, with an empty build folder and the lock compared (limits, testbench and cases), which ended SIGNOFF PASS (29 checks) with every own script passing. Release 1.0's figures come from *Tenth full pass* (commit 2dc8cd3).

| figure | release 1.0 | target | release 1.1 |
| --- | --- | --- | --- |
| sign-off's mean `clk` register arrival, slow corner | 4.934 ns | at most 3.5 ns | 3.315 ns, met |
| balance delay cells, the memories' lead included (`make clock-tree`) | 4,676 | at most 1,000 | 875 (777 balance and test clock, 98 memory lead), met |
| hold buffers on memory inputs (`make band-report`) | 114 on 117 pins | no more than 1.0 | 81 on 89 pins, met |
| clock network power at full load (sign-off's `clock_power_mw`) | 11.78 mW | at most 8.0 mW | 7.46 mW, met |
| register setup slack, sign-off and flow's own extraction, slow corner | +0.128 ns (+0.104 ns with the corrected fast SPEF) | at least 0.1 ns | +0.1069 ns in sign-off; every register at least 0.1 ns in `make final-timing`, met |
| hold, both corners | +0.047 ns | met | +0.0134 ns (`msg_data[5]` output hold, fast), +0.056 ns into registers and memories, met; 1,340 hold buffers against 2,153 |
| idle and partial load against full load | 11.2%, 13.3% | under 15% and 30% | 8.3% (2.413 mW), 10.0% (2.900 mW), met |
| every locked limit, every own script | SIGNOFF PASS | SIGNOFF PASS in one clean run | SIGNOFF PASS, 29 checks, lock 3 of 3; every own script PASS, met |
| CI | within 20 minutes | within 20 minutes | 8 min 58 s at 97f6215 (local run of `.ci/run` from a clean clone with an empty HOME), met |

Core power at full load fell from 33.33 to 28.96 mW (37.01 to 32.65 mW with the pads), standard cell area from 973,466 to 903,613 um2, and the static IR drop at full load from 0.54% to 0.46%. The before-and-after tables by cell kind, power group and workload are in *Release 1.1*. Two margins are thin: the clock slew at typical is 148.5 ps against 150 ps at one leaf of the decoder's sync registers, and `msg_data` is now held only 0.063 ns after `msg_clk` at its pad at the fast corner (0.362 ns in 1.0), which sign-off's output hold passes by 13 ps.

## Targets and results of release 1.1

Every figure in this section comes from *Twelfth full pass* (commit e48a694), as above. A figure from another run names it.

| target | specification | measured | run |
| --- | --- | --- | --- |
| function | every bench run passes | 8 of 8 runs pass | *Twelfth full pass* |
| sustained workload | 32 channels tracked, frame within 300 cycles | 32 channels, 263 cycles | bench run `workload`, *Twelfth full pass* |
| BIST | passes on all 14 macros in final-netlist simulation | gate-level simulation passes, 16 of 16 items | *Twelfth full pass* |
| coverage | 90% of lines and branches | 99.3% lines, 98.9% branches | *Twelfth full pass*; also in CI |
| mutants | 85% of 30, 70% of 20 in control logic | 86.7% (26 of 30), 95.0% in control logic (19 of 20, one more proved equivalent by sign-off); of the five survivors, three are killed in unit benches, one by the BIST unit bench and one is proved equivalent (`make formal`) | *Twelfth full pass*; also in CI |
| core clock, setup | no negative slack in any mode | met in every mode and corner; worst register path +0.1069 ns at the slow corner (channel manager), and at least 0.1 ns at every register in the flow's own extraction; lockup latches at 0 ns with time borrowing | *Twelfth full pass* |
| core clock, hold | no negative slack | met in every mode and corner (worst +0.0134 ns, the message port's output hold at the fast corner) | *Twelfth full pass* |
| reset recovery and removal | no negative slack | met in every mode | *Twelfth full pass* |
| ports | sample 13 ns, message 15 ns, SPI 40 ns | met in every mode; `spi_miso` output setup +0.252 ns | *Twelfth full pass* |
| electrical | Liberty's slew and capacitance limits | no pin over its slew, capacitance or fanout limit in any mode or corner | *Twelfth full pass* |
| clock tree | 150 ps slew at typical, port skew | no pin over 150 ps (worst 148.5 ps); port skew met in every mode, 0.375 ns against 0.5 ns in `capture`; insertion delay by gate level in *Dongola implementation*, section *Measured insertion delay and skew* | *Twelfth full pass* |
| crossings | every crossing through a known scheme | passes, 14 of 14 | *Twelfth full pass* |
| size | about 38,300 cells with scan (*Dongola specification*, section *Size*) | 38,310 cells in the synthesized netlist, four lanes | *Twelfth full pass* |
| floorplan | 53% starting utilization, square core, die area 7,485,000 to 7,495,000 um2 | 2,026.08 um core at 53.1%; die 2,736.72 um, 7,489,636 um2; 58.0% after routing | *Twelfth full pass* |
| constraints | every mode constrained, every exception with its reason | `sdc` 40 of 40, `constrained` and `exceptions` pass | *Twelfth full pass* |
| equivalence, LVS | clean | equivalence 6 of 6; LVS passes, 26 of 26 | *Twelfth full pass* |
| routing, antenna | no overflow, no violation | 0 router violations, 0 shorts, no open net; sign-off's antenna check passes; the stricter antenna deck of `signoff help closing` finds no violation (*Release 1.1*) | *Twelfth full pass* |
| static IR drop | under 2% at 1.25 times full-load power (1.6% at full load) | VDD 5.52 mV (0.46%), VSS 5.38 mV (0.45%); 0.57% and 0.56% at 1.25 times, scaled | *Twelfth full pass*, `doc/power.rst` |
| DRC | clean | passes (`drc`, 3 of 3) | *Twelfth full pass* |
| scan | four chains balanced within one flop | 1,641, 1,641, 1,640 and 1,640 flops; every bit shifts through | `scan_shift.py`, *Twelfth full pass* |
| clock gating | at least 90% of flops behind a gate, in levels | 98.5%, three levels | `clock_gating.py`, *Twelfth full pass* |
| reset | no control output unknown after reset | none unknown in 2,601 cycles | `reset_xcheck.py`, *Twelfth full pass* |
| power | core power: idle under 15%, partial load under 30% of full load | full 28.96 mW, partial 2.90 mW (10.0%), idle 2.41 mW (8.3%); 32.65 mW with the pads, of which the clock network 7.46 mW | `power_ratios.py` and sign-off's `power`, *Twelfth full pass* |
| CI | within about 20 minutes | 8 min 58 s at 97f6215, met | local run of `.ci/run` from a clean clone with an empty HOME |

## What is closed and what is open

Figures in this section come from *Twelfth full pass* (commit e48a694) for release 1.1 and from *Tenth full pass* (commit 2dc8cd3) for release 1.0, unless a run names another. `signoff/pending` is empty: every target of release 1.1 is met in its clean run, and no item is accepted as missed.

Closed: the specification (with the chip's size derived in section *Size*), the interface, the implementation plan (`doc/implementation.rst`), the integration notes, the review table with its reviews, the bit-exact reference model, the full RTL at four lanes (unchanged since c5f7abf), the testbench with coverage and mutants in CI, the unit testbenches, constraints for all four modes, and the flow from synthesis to a GDS with pad ring, seal ring and fill. Release 1.0: one clean `make signoff` of 2dc8cd3 ended SIGNOFF PASS, and `signoff run --release` at 33f89f5 also passed (*Release 1.0*). Release 1.1: one clean `make signoff` of e48a694 ended SIGNOFF PASS with the lock compared (limits, testbench and cases) and every own script passing (*Twelfth full pass*), and `signoff run --release` on its databases at 97f6215 also ended SIGNOFF PASS, 30 checks with the release bars (*Release 1.1*). The hand-off views build and read back with `make views`, and `doc/power.rst`, `doc/pad_order.rst` and `doc/message_timing.rst` come from the twelfth pass's build. The outline is fixed (67 steps of 30.24 um), every flow stage runs on a pinned thread count, synthesis runs with address space randomization off and sorts each module before numbering its nets, the flow keeps at least 0.1 ns of register setup slack in its own extraction (`make final-timing`), and `runs/stage_checksums.csv` holds the checksum of every stage of the twelfth pass. Two runs of the flow on this machine, the twelfth pass and a run of the same commit from the eleventh pass's scan database, gave the same netlist and the same bytes in the scan, clock tree, routing and three repair databases.

Closed in release 1.1: the clock path tables of the 1.0 tree (*Clock paths of release 1.0*) and of the new one, the new clock plan in *Dongola implementation*, section *Clock structure*, with its two reviews in *Design review* (rows 24 to 39), the structures judged at the clock tree stage and global route (*Clock structure trials*), the flow's fast-corner SPEF at 0.88 of nominal (it was 0.786, because `adjust_rc` scales the extracted values, not those of its previous call), the clock tree report on sign-off's basis with delay cells by source and each memory's lead (`make clock-tree`), the message port's timing per corner for chip integration (`doc/message_timing.rst`), generated files that name the build by its path in the checkout and the commit, and the repairs' last single electrical pins: a net that antenna diodes keep out of design repair gets a driver strong enough for its load, and the last repair buffers every memory input still slow (e48a694; *Clock structure trials*, section *Validation of e48a694*).

Open:

- Two margins of release 1.1 are thin, though they pass: the clock slew at typical is 148.5 ps against 150 ps at `u_decoder.u_sync.entries[892]`, behind a drive-8 leaf buffer of the tree builder whose four registers span about 290 um, and `msg_data` is held 0.063 ns after `msg_clk` at its pad at the fast corner (0.362 ns in 1.0), 13 ps over the constraints' output hold. The cause, read from sign-off's hold reports after the release (*Twelfth full pass*, section *Message port hold at the fast corner*): the gate placement stage groups the `msg_clk` pad with the ungated message registers, so the tree builder gives the pad two tree levels of its own and the clock reaches it 0.198 ns later after the split than in 1.0, while the output registers' shorter gated branch takes 0.108 ns off the data side. Keeping the pad out of the register groups, with one buffer from the mux as in 1.0, would give back about 0.2 ns; it needs a full run and a release of its own and was not made.
- The memory leads that the clock tree stage sets (at least 0.75 ns slow and 0.35 ns fast there) shrink on routed wires to 0.289 and 0.021 ns at sample bank 3, because the memories' clocks come out later than the placement estimate. Nothing after the clock tree stage holds the lead. The hold repair still needed fewer buffers on memory inputs than in 1.0 (81 on 89 pins against 114 on 117).
- Netlist repeatability is closed. A clean `make signoff` of a375e2b on another machine, in a fresh clone at another path with an empty build folder, took 60 minutes for the flow, printed `SAME as runs/stage_checksums.csv, 32 files` from the synthesized netlist to the GDS and the final timing reports, and ended SIGNOFF PASS with 29 checks and the lock at 3 of 3 (*Twelfth full pass*, section *Rebuilds*). It is the first rebuild on another machine since synthesis began sorting its netlist (607cf70).
- Sign-off's mutants check still lists the same five survivors, because it runs the chip testbench on a flat netlist that a bench cannot reach into. Three are killed in unit benches (`counter`, `sync`), one by the BIST unit bench's faulty memory case, and the multiplier step count is proved equivalent by `make formal`. The proof covers the invariant that makes it equivalent, and a direct miter of the unit against the mutant did not finish in 25 minutes.
- `duplicates --change` on the scripts of release 1.0 listed 25 pairs of short runs of the same shape, mostly the process and database wrappers of the newer scripts, and they are left as written. Since then the naming helpers of four generators are one module (`scripts/checkout_names.py`), and `duplicates --change --base 5c0b43e` still lists the buffer insertion that `flow/gate_placement.tcl` writes out in its branch, group and memory clock procedures, which were left as they are while the clean runs built from them. `duplicates --change --base 68a8fc6` lists one more pair: the last repair's new buffering of slow memory inputs repeats the walk over memory input pins of the upsizing just above it in `flow/eco_final.tcl` (e48a694); it is left as written, because release 1.1 was built from it.
- The Liberty views carry no output derate and no arcs on the message port. The message port's timing is given as a table in *Dongola integration* instead, from sign-off's timing of release 1.1.

## Using the repository

| command | what it does |
| --- | --- |
| `make ci` | the test command: the model checks, the unit testbenches, the multiplier proof, `signoff run --only lock,design,bench,coverage,mutants`, synthesis to global placement, the floorplan check and `signoff run --early` in every mode |
| `make unit` | the unit testbenches |
| `make formal` | the proof that the channel manager's multiplier is 0 whenever its step count is, with a control that must fail |
| `make bench` | the chip testbench, coverage and mutants through signoff |
| `make synth floorplan grid place` | the flow up to placement, each stage saving its database under `build/` |
| `make scan cts global route eco eco-electrical eco-final finish` | scan stitching, clock tree, routing, the three repair stages on extracted wires, and the GDS with pad ring, seal ring and fill |
| `make final-timing` | the flow's own extraction of the last repair, failing under 0.1 ns of register setup slack |
| `make stage-checksums` | checksums of every stage's results, compared with `runs/stage_checksums.csv` |
| `make check`, `make check-final` | the floorplan, scan and layer targets on the placed or final database |
| `make early` | constraints through signoff on the placed database |
| `make own-checks` | scan shift, reset X-check, clock gating, power ratios, the floorplan check, the clock tree report and the band density report on the final database |
| `make signoff` | rebuilds from synthesis to GDS, then runs the final timing check, the stage checksums, every signoff check with `--record` and the project's own scripts; took 127 minutes on this machine in *Twelfth full pass* |
| `make views` | the hand-off views (GDS, LEF, Liberty at three corners, netlists with and without supplies, SPEF at three RC corners, SDC for each mode) into `build/views/`, each read back |
| `make pad-order`, `make power-tables`, `make message-timing`, `make spare-map` | regenerate `doc/pad_order.rst`, `doc/power.rst`, `doc/message_timing.rst` and `doc/spare_map.rst` from a finished build |
| `make clock-tree`, `make clock-paths` | the clock tree report on the final database (`CLOCK_TREE_OPTIONS=--placement` for an unrouted one), and the clock path tables on the clock tree stage's database |
| `make cases` | regenerates `tests/cases/` from the reference model |

`.ci/run` calls `make ci`. Point `build/` at a folder outside the checkout if you want results kept between checkouts.

## Documents

- `doc/specification.rst`: how the chip works, with the numeric formats that the model reproduces bit for bit, and the chip's size.
- `doc/interface.rst`: pins, SPI frames, registers, the message format, resets, and the outcome wherever requests meet.
- `doc/implementation.rst`: the floorplan, power grid, clock structure and scan chains, with their sizes and margins derived.
- `doc/integration.rst`: what chip integration needs, with the pad order (`doc/pad_order.rst`) and the power and IR tables (`doc/power.rst`), both generated from the final database.
- `doc/design_review.rst`: the review findings, their fixes and the tests or runs that cover them.
- `runs/`: the run table (`runs.csv`), a record of each run that decided something, `signoff.csv`, the figures that `signoff run --record` wrote in *Twelfth full pass*, and `stage_checksums.csv`, that run's stage checksums. *Release 1.0* and *Release 1.1* record the releases.

## Tools

The installed `signoff` command is the project's sign-off; only its SIGNOFF PASS counts as signed off. The flow uses Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog and KLayout, the OpenROAD flow scripts' IHP SG13G2 platform files where they lie, and the IHP SG13G2 kit under `$PDK_ROOT`. Synthesis runs under `setarch -R` (util-linux). SymbiYosys with Yices runs the multiplier proof. Python 3 with NumPy runs the reference model.
