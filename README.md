# Dongola

Dongola is an Argos-3 high-data-rate burst demodulator and Viterbi decoder chip for a satellite data-collection instrument, built in IHP SG13G2 with its 75-pad ring. It takes 12-bit complex baseband at 384 ksps, searches 1,024 Doppler bins for burst preambles with four detector lanes, tracks up to 32 bursts with one time-shared Costas engine at 117.5 MHz, decodes the rate-1/2, K=7 code and sends time-tagged messages out of a byte-wide port. A host configures it, reads status and runs memory BIST over SPI.

<img src="runs/routed.png" width="360" alt="Routed chip: pad ring, six macro rows, the keep-out square in the north-east corner">

The routed chip of *Seventh full pass* (flow files of commit 057849f, sign-off at 61bf8bc). From the bottom: the sample buffer row, the bin banks, the channel state and path metrics, and the survivor rows, with the logic between them. The red square in the north-east corner is the keep-out for the analog group.

## Targets and results

Each figure names the run that gave it. The full sign-off figures come from *Seventh full pass* in `runs/`: the last repair stage and the finish on the files of commit 057849f (synthesis to the second repair taken unchanged from the sixth pass), and `signoff run` with the files of commit 61bf8bc. **The seventh pass ends SIGNOFF PASS**: 28 checks pass, and lock, frozen, rebuilt, levels, faults and record had nothing to judge. A rebuild from synthesis in a clean clone of 61bf8bc on the same machine gave the same databases byte for byte and the same GDS apart from its date fields. **On a new machine the rebuild does not repeat**: *Eighth full pass* (`make signoff` at a43429b from a clean clone) misses setup by 0.037 ns at one endpoint, the lane 3 mixer path that the seventh pass met by 0.033 ns, so `signoff/pending` lists `dongola:slack` again. Its DRC, LVS and own scripts had not finished when it was recorded.

| target | specification | measured | run |
| --- | --- | --- | --- |
| function | every bench run passes | 8 of 8 runs pass | *Seventh full pass* |
| sustained workload | 32 channels tracked, frame within 300 cycles | 32 channels, 263 cycles | bench run `workload`, *Seventh full pass* |
| BIST | passes on all 14 macros in final-netlist simulation | gate-level simulation passes, 16 of 16 items | *Seventh full pass* |
| coverage | 90% of lines and branches | 99.3% lines, 98.9% branches | *Seventh full pass*; also in CI |
| mutants | 85% of 30, 70% of 20 in control logic | 86.7%, 95.0% in control logic; the same 5 survivors as before, listed below | *Seventh full pass*; also in CI |
| core clock, setup | no negative slack in any mode | met in every mode and corner; worst register path +0.005 ns at the slow corner (channel manager), the detector mixer into lane 3 at +0.033 ns; lockup latches at 0 ns with time borrowing | *Seventh full pass* |
| core clock, setup, clean rebuild | no negative slack in any mode | -0.037 ns at one endpoint (the detector mixer into lane 3) in `func`, `bist` and `capture` at the slow corner; the other 75 slack items pass | *Eighth full pass* at a43429b |
| core clock, hold | no negative slack | met in every mode and corner (worst +0.044 ns) | *Seventh full pass* |
| reset recovery and removal | no negative slack | met in every mode | *Seventh full pass* |
| ports | sample 13 ns, message 15 ns, SPI 40 ns | met in every mode, capture outputs with the two-cycle strobe of 67009a5 | *Seventh full pass* |
| electrical | Liberty's slew and capacitance limits | no pin over its slew, capacitance or fanout limit in any mode or corner | *Seventh full pass* |
| clock tree | 150 ps slew at typical, port skew | no pin over 150 ps (worst 129 ps); port skew met in every mode, 0.448 ns against 0.5 ns in `capture` | *Seventh full pass* |
| crossings | every crossing through a known scheme | passes, 14 of 14 | *Seventh full pass* |
| size | about 31,000 cells with scan | 38,310 cells, four lanes | sign-off's count of the synthesis of 26d8883, unchanged since |
| floorplan | 53% starting utilization, square core | 2,026 um core; 60% after routing; die 2,737 um | *Seventh full pass* |
| constraints | every mode constrained, every exception with its reason | `sdc` 40 of 40, `constrained` and `exceptions` pass | *Seventh full pass* |
| equivalence, LVS | clean | equivalence 6 of 6; LVS passes, 26 of 26 | *Seventh full pass* |
| routing, antenna | no overflow, no violation | overflow 0, router 0, no open net, antenna passes | *Seventh full pass* |
| static IR drop | under 1.6% at full-load power | VDD 6.45 mV (0.54%), VSS 5.81 mV (0.48%); passes (`ir`, 2 of 2) | *Seventh full pass* |
| DRC | clean | passes (`drc`, 3 of 3, 0 violations); 898 Pad.fR markers where a bond pad meets its I/O cell lie inside the pad cells and are not counted | *Seventh full pass* |
| scan | four chains balanced within one flop | 1,641, 1,641, 1,640 and 1,640 flops; every bit shifts through | `scan_shift.py`, *Seventh full pass* |
| clock gating | at least 90% of flops behind a gate, in levels | 98.5%, three levels | `clock_gating.py`, *Seventh full pass* |
| reset | no control output unknown after reset | none unknown in 2,601 cycles | `reset_xcheck.py`, *Seventh full pass* |
| power | core power: idle under 15%, partial load under 30% of full load | full 33.24 mW, partial 4.41 mW (13.3%), idle 3.71 mW (11.2%); 36.91 mW with the pads | `power_ratios.py` and sign-off's `power`, *Seventh full pass* |

## What is closed and what is open

Closed: the specification and interface, the review table, the bit-exact reference model, the full RTL at four lanes, the testbench with coverage and mutants in CI, the unit testbenches, constraints for all four modes, and the flow from synthesis to a GDS with pad ring, seal ring and fill. The whole sign-off and the project's own scripts have run seven times on the full chip (*First full pass* at 685ef22 to *Sixth full pass* at a186e8a, and *Seventh full pass* at 61bf8bc). The seventh ends SIGNOFF PASS, with the scan, reset, gating, power and floorplan scripts passing on its final database. The eighth, a clean rebuild at a43429b on a new machine, fails setup at one endpoint, so sign-off is open again.

Open (the cell count and the bench time also stand in `signoff/pending` as rows of the project's own, which sign-off does not judge):

- The chip has 38,310 cells, 24% over the planned 31,000. The locked size ceiling of 62,000 cells is twice the planned figure, so the sign-off size check cannot see this.
- The same five mutants survived in the second to seventh passes, and none can be caught from the ports by a bench of reasonable length: two saturating counters that need 65,535 drops or 524,287 frames without a PPS edge, a BIST collar range check that only a faulty memory shows, a synchronizer entry whose lost reset every assignment overwrites before use, and a multiplier step count whose mutant looks equivalent from reading the RTL (the multiplier is 0 whenever that count is), which the sign-off prover did not settle.
- The eight bench runs take 75 to 131 s together (98 s at a43429b), against an aim of 40 s. They simulate 33.7 ms, and the design alone, held idle in a probe top built with sign-off's own Verilator command, takes 1.71 s a simulated millisecond, so the floor is about 58 s even with no bench cost. perf puts about 2% of the time in the bench's own scheduling. Only shorter cases can gain, and the cuts found so far (about 2 ms) are not made yet (*Eighth full pass*).
- Setup at the slow corner is not met on a clean rebuild on the current machine: -0.037 ns at one endpoint in *Eighth full pass* (a43429b), where the seventh pass's databases met it by 0.033 ns. The flow repeats byte for byte on one machine but not across machines, so the seventh pass's SIGNOFF PASS holds for its own databases only. The rest of that sign-off (DRC, LVS, the remaining checks) and the own scripts had not finished when the run was recorded.
- The mixer path has no margin. A fix at its cause (the detector sample register's clock, or the mixer's XOR chain) has not been made.
- `signoff run --release` has not been run, nor the stricter copy of the kit's antenna deck for nets into the memories that `signoff help closing` describes.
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
- `runs/`: the run table (`runs.csv`), a record of each run that decided something, and `signoff.csv`, the figures that `signoff run --record` wrote in *Seventh full pass*.

## Tools

The installed `signoff` command is the project's sign-off; only its SIGNOFF PASS counts as signed off. The flow uses Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog and KLayout, the OpenROAD flow scripts' IHP SG13G2 platform files where they lie, and the IHP SG13G2 kit under `$PDK_ROOT`. Python 3 with NumPy runs the reference model.
