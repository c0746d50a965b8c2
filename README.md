# Dongola

Dongola is an Argos-3 high-data-rate burst demodulator and Viterbi decoder chip for a satellite data-collection instrument, built in IHP SG13G2 with its 75-pad ring. It takes 12-bit complex baseband at 384 ksps, searches 1,024 Doppler bins for burst preambles with four detector lanes, tracks up to 32 bursts with one time-shared Costas engine at 117.5 MHz, decodes the rate-1/2, K=7 code and sends time-tagged messages out of a byte-wide port. A host configures it, reads status and runs memory BIST over SPI.

<img src="runs/ninth_pass_routed.png" width="360" alt="Routed chip: pad ring, six macro rows, the keep-out square in the north-east corner">

The routed chip of *Ninth full pass* (flow files of commit 61111a0, sign-off at a27bbb5). From the bottom: the sample buffer row, the bin banks, the channel state and path metrics, and the survivor rows, with the logic between them. The red square in the north-east corner is the keep-out for the analog group.

## Targets and results

Each figure names the run that gave it. The full sign-off figures come from *Ninth full pass* in `runs/`, on the current machine: synthesis to the second repair from a clean `make signoff` of commit 7c01249 in a fresh clone, and the last repair, the finish, `signoff run --record` and the own scripts on the files of commit a27bbb5 (the flow files up to the second repair are the same in both). **The ninth pass ends SIGNOFF PASS**: 28 checks pass, and lock, frozen, rebuilt, levels, faults and record had nothing to judge. The clean rebuild of 7c01249 on its own repeated the eighth pass exactly, missing setup by 0.037 ns at the lane 3 mixer endpoint (SIGNOFF OPEN, with only slack open under its pending row). The last repair of 61111a0 now clocks the product registers of lanes 1 to 3 about 0.3 ns later, which gave that endpoint +0.249 ns and left the channel manager as the worst register path at +0.128 ns. Figures from earlier passes, where a row still names one, came from the previous machine.

| target | specification | measured | run |
| --- | --- | --- | --- |
| function | every bench run passes | 8 of 8 runs pass | *Ninth full pass* |
| sustained workload | 32 channels tracked, frame within 300 cycles | 32 channels, 263 cycles | bench run `workload`, *Ninth full pass* |
| BIST | passes on all 14 macros in final-netlist simulation | gate-level simulation passes, 16 of 16 items | *Ninth full pass* |
| coverage | 90% of lines and branches | 99.3% lines, 98.9% branches | *Ninth full pass*; also in CI |
| mutants | 85% of 30, 70% of 20 in control logic | 86.7%, 95.0% in control logic; the same 5 survivors as before, listed below | *Ninth full pass*; also in CI |
| core clock, setup | no negative slack in any mode | met in every mode and corner; worst register path +0.128 ns at the slow corner (channel manager), the detector mixer into lane 3 at +0.249 ns in the flow's extraction; lockup latches at 0 ns with time borrowing | *Ninth full pass* |
| core clock, setup, clean rebuild of 7c01249 | no negative slack in any mode | -0.037 ns at one endpoint (the detector mixer into lane 3) in `func`, `bist` and `capture` at the slow corner, as in *Eighth full pass*; the fix is in the last repair of 61111a0 | *Ninth full pass* |
| core clock, hold | no negative slack | met in every mode and corner (worst +0.047 ns) | *Ninth full pass* |
| reset recovery and removal | no negative slack | met in every mode | *Ninth full pass* |
| ports | sample 13 ns, message 15 ns, SPI 40 ns | met in every mode, capture outputs with the two-cycle strobe of 67009a5 | *Ninth full pass* |
| electrical | Liberty's slew and capacitance limits | no pin over its slew, capacitance or fanout limit in any mode or corner | *Ninth full pass* |
| clock tree | 150 ps slew at typical, port skew | no pin over 150 ps (worst 126 ps); port skew met in every mode, 0.467 ns against 0.5 ns in `capture` | *Ninth full pass* |
| crossings | every crossing through a known scheme | passes, 14 of 14 | *Ninth full pass* |
| size | about 31,000 cells with scan | 38,310 cells, four lanes | sign-off's count of the synthesis of 26d8883, unchanged since (*Ninth full pass*) |
| floorplan | 53% starting utilization, square core | 2,026 um core; 60% after routing; die 2,737 um | *Ninth full pass* |
| constraints | every mode constrained, every exception with its reason | `sdc` 40 of 40, `constrained` and `exceptions` pass | *Ninth full pass* |
| equivalence, LVS | clean | equivalence 6 of 6; LVS passes, 26 of 26 | *Ninth full pass* |
| routing, antenna | no overflow, no violation | overflow 0, router 0, no open net, antenna passes | *Ninth full pass* |
| static IR drop | under 1.6% at full-load power | VDD 6.51 mV (0.54%), VSS 5.87 mV (0.49%); passes (`ir`, 2 of 2) | *Ninth full pass* |
| DRC | clean | passes (`drc`, 3 of 3, 0 violations); 898 Pad.fR markers where a bond pad meets its I/O cell lie inside the pad cells and are not counted | *Ninth full pass* |
| scan | four chains balanced within one flop | 1,641, 1,641, 1,640 and 1,640 flops; every bit shifts through | `scan_shift.py`, *Ninth full pass* |
| clock gating | at least 90% of flops behind a gate, in levels | 98.5%, three levels | `clock_gating.py`, *Ninth full pass* |
| reset | no control output unknown after reset | none unknown in 2,601 cycles | `reset_xcheck.py`, *Ninth full pass* |
| power | core power: idle under 15%, partial load under 30% of full load | full 33.33 mW, partial 4.42 mW (13.3%), idle 3.72 mW (11.2%); 37.01 mW with the pads | `power_ratios.py` and sign-off's `power`, *Ninth full pass* |

## What is closed and what is open

Figures in this section and the table above come from commit a27bbb5 unless a run names another.

Closed: the specification and interface, the review table with both reviews (the six cases of the second review were each put into a flawed copy of the design and caught by their tests, one variant only after a new channel manager unit case, *Second review: cases shown on flawed copies of the design*), the bit-exact reference model, the full RTL at four lanes, the testbench with coverage and mutants in CI, the unit testbenches, constraints for all four modes, and the flow from synthesis to a GDS with pad ring, seal ring and fill. The sign-off and the project's own scripts have run on the full chip in nine passes (the eighth did not finish). *Seventh full pass* (61bf8bc, previous machine) and *Ninth full pass* (a27bbb5, current machine) end SIGNOFF PASS, with the scan, reset, gating, power and floorplan scripts passing on their final databases. The setup miss that a clean rebuild showed in *Eighth full pass* is fixed in the last repair stage, and its row has left `signoff/pending`. `signoff run --release` on the ninth pass's databases at commit 7f8639e also ends SIGNOFF PASS (29 checks, `record` among them within 2% of `runs/signoff.csv`). The two rows of the project's own in `signoff/pending` below did not stop it, because sign-off does not judge them.

Open (the cell count and the bench time also stand in `signoff/pending` as rows of the project's own, which sign-off does not judge):

- The chip has 38,310 cells, 24% over the planned 31,000. The locked size ceiling of 62,000 cells is twice the planned figure, so the sign-off size check cannot see this.
- The same five mutants survived in the second to ninth passes, and none can be caught from the ports by a bench of reasonable length: two saturating counters that need 65,535 drops or 524,287 frames without a PPS edge, a BIST collar range check that only a faulty memory shows, a synchronizer entry whose lost reset every assignment overwrites before use, and a multiplier step count whose mutant looks equivalent from reading the RTL (the multiplier is 0 whenever that count is), which the sign-off prover did not settle.
- The eight bench runs take 72 s together in *Ninth full pass* (sign-off's own sum of simulation time; 62 s in the clean rebuild of 7c01249 on the same machine, 75 to 131 s on the previous one), against an aim of 40 s. They simulate 33.7 ms, and the design alone, held idle in a probe top built with sign-off's own Verilator command, took 1.71 s a simulated millisecond on the previous machine, so the floor there was about 58 s even with no bench cost. perf puts about 2% of the time in the bench's own scheduling. Only shorter cases can gain, and the cuts found so far (about 2 ms) are not made yet (*Eighth full pass*).
- The flow repeats byte for byte on one machine but not across machines (*Eighth full pass*). *Ninth full pass* has +0.128 ns of register setup slack at the slow corner, and its last repair gives the mixer paths about 0.25 ns more than before, but a rebuild on another machine has not been tried.
- The stricter copy of the kit's antenna deck that `signoff help closing` describes (it ignores diodes that only a higher metal joins, so nets across a memory's edge show) ran on the ninth pass's GDS. It flags one net, at the gate of `u_core.u_detector.u_lane0.u_bins.u_collar.rdata[2]`, with a cumulative metal ratio of 200.2 against the limit of 200, on every layer from Metal3 up. That help text lets a ratio of up to 220 stand there, so nothing was changed; the kit's own deck and sign-off's `antenna` check pass.
- `flow/electrical.tcl` repeats six lines between its two buffer insertion procedures, and `flow/lockup.tcl` and `flow/test_clock.tcl` share a 13-line walk up a clock branch (both found by `duplicates`); they are left as they ran.

## Using the repository

| command | what it does |
| --- | --- |
| `make ci` | the test command: the model checks, the unit testbenches, `signoff run --only lock,design,bench,coverage,mutants`, synthesis to global placement, the floorplan check and `signoff run --early` in every mode |
| `make unit` | the unit testbenches |
| `make bench` | the chip testbench, coverage and mutants through signoff |
| `make synth floorplan grid place` | the flow up to placement, each stage saving its database under `build/` |
| `make scan cts global route eco eco-electrical eco-final finish` | scan stitching, clock tree, routing, the three repair stages on extracted wires, and the GDS with pad ring, seal ring and fill |
| `make check`, `make check-final` | the floorplan, scan and layer targets on the placed or final database |
| `make early` | constraints through signoff on the placed database |
| `make own-checks` | scan shift, reset X-check, clock gating, power ratios and the floorplan check on the final database |
| `make signoff` | rebuilds from synthesis to GDS, then runs every signoff check and the project's own scripts; takes hours |
| `make cases` | regenerates `tests/cases/` from the reference model |

`.ci/run` calls `make ci`. Point `build/` at a folder outside the checkout if you want results kept between checkouts.

## Documents

- `doc/specification.rst`: how the chip works, with the numeric formats that the model reproduces bit for bit.
- `doc/interface.rst`: pins, SPI frames, registers, the message format, resets, and the outcome wherever requests meet.
- `doc/design_review.rst`: the review findings, their fixes and the tests or runs that cover them.
- `runs/`: the run table (`runs.csv`), a record of each run that decided something, and `signoff.csv`, the figures that `signoff run --record` wrote in *Ninth full pass*.

## Tools

The installed `signoff` command is the project's sign-off; only its SIGNOFF PASS counts as signed off. The flow uses Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog and KLayout, the OpenROAD flow scripts' IHP SG13G2 platform files where they lie, and the IHP SG13G2 kit under `$PDK_ROOT`. Python 3 with NumPy runs the reference model.
