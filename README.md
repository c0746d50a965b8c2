# Dongola

Dongola is an Argos-3 high-data-rate burst demodulator and Viterbi decoder chip for a satellite data-collection instrument, built in IHP SG13G2 with its 75-pad ring. It takes 12-bit complex baseband at 384 ksps, searches 1,024 Doppler bins for burst preambles with four detector lanes, tracks up to 32 bursts with one time-shared Costas engine at 117.5 MHz, decodes the rate-1/2, K=7 code and sends time-tagged messages out of a byte-wide port. A host configures it, reads status and runs memory BIST over SPI.

<img src="runs/routed.png" width="360" alt="Routed chip: pad ring, six macro rows, the keep-out square in the north-east corner">

The routed chip of *Fifth full pass* (flow files of commit ef00c58). From the bottom: the sample buffer row, the bin banks, the channel state and path metrics, and the survivor rows, with the logic between them. The red square in the north-east corner is the keep-out for the analog group.

## Targets and results

Each figure names the run that gave it. The full sign-off figures come from *Fifth full pass* in `runs/`: the repair stages and the finish on the files of commit ef00c58 (synthesis to detailed routing taken unchanged from the fourth pass), and `signoff run` with the same files. Commits 67009a5 and 20aaf86 came after that run; the record gives the partial sign-off figures of their trials and of a run of 20aaf86 from the first repair to GDS. **The chip is not signed off:** the fifth pass ends SIGNOFF FAIL, where `parasitics`, `routing` and `lvs` pass every item and fail only on pending rows left from the fourth pass, and setup, hold, capture outputs, memory pin slew and capacitance and capture port skew are open.

| target | specification | measured | run |
| --- | --- | --- | --- |
| function | every bench run passes | 8 of 8 runs pass | *Fifth full pass* |
| sustained workload | 32 channels tracked, frame within 300 cycles | 32 channels, 263 cycles | bench run `workload`, *Fifth full pass* |
| BIST | passes on all 14 macros in final-netlist simulation | gate-level simulation passes, 16 of 16 items | *Fifth full pass* |
| coverage | 90% of lines and branches | 99.3% lines, 98.9% branches | *Fifth full pass*; also in CI |
| mutants | 85% of 30, 70% of 20 in control logic | 86.7%, 95.0% in control logic; the same 5 survivors as before, listed below | *Fifth full pass*; also in CI |
| core clock, setup | no negative slack in any mode | -0.53 ns at the slow corner in `func`, `bist` and `capture` (17 endpoints, the sample buffer into detector lane 3); met in `shift`; -0.023 ns (3 endpoints) and capture -0.36 ns (5 endpoints) in the run of 20aaf86 | *Fifth full pass*; the run of 20aaf86 in its record |
| core clock, hold | no negative slack | -0.022 ns at the fast corner (2 endpoints); -0.36 ns at the slow corner in `capture` from `msg_ready`; in the run of 20aaf86 capture hold meets and -0.056 ns remains at the fast corner (2 endpoints) | *Fifth full pass*; the run of 20aaf86 in its record |
| reset recovery and removal | no negative slack | met in every mode (recovery +1.97 ns) | *Fifth full pass* |
| ports | sample 13 ns, message 15 ns, SPI 40 ns | met in `func`, `bist` and `shift`; capture outputs -1.25 ns against a strobe 3 ns after the next edge, met with the protocol of 67009a5 on a trial database (+2.47 ns) and in the run of 20aaf86 | *Fifth full pass*; trial and run in its record |
| electrical | Liberty's slew and capacitance limits | 21 memory address pins over slew and 4 memory outputs over capacitance at the slow corner; none in the run of 20aaf86 | *Fifth full pass*; the run of 20aaf86 in its record |
| clock tree | 150 ps slew at typical, port skew | no pin over 150 ps (worst 119 ps); port skew met in `func`, `bist` and `shift`, 0.87 ns against 0.5 ns in `capture` | *Fifth full pass* |
| crossings | every crossing through a known scheme | passes, 14 of 14 | *Fifth full pass* |
| size | about 31,000 cells with scan | 38,310 cells, four lanes | sign-off's count of the synthesis of 26d8883, unchanged since |
| floorplan | 53% starting utilization, square core | 2,026 um core; 59% after routing; die 2,737 um | *Fifth full pass* |
| constraints | every mode constrained, every exception with its reason | `sdc` 40 of 40, `constrained` and `exceptions` pass; the two-cycle capture outputs of 67009a5 carry their proof in the constraints | *Fifth full pass*; 67009a5 in CI |
| equivalence, LVS | clean | equivalence 6 of 6; LVS passes every item (26 of 27, the last the stale pending row) | *Fifth full pass* |
| routing, antenna | no overflow, no violation | overflow 0, router 0, no open net, antenna passes | *Fifth full pass* |
| static IR drop | under 1.6% at full-load power | VDD 6.53 mV (0.54%), VSS 5.89 mV (0.49%); passes (`ir`, 2 of 2) | *Fifth full pass* |
| DRC | clean | passes (`drc`, 3 of 3); 898 Pad.fR markers where a bond pad meets its I/O cell lie inside the pad cells and are not counted | *Fifth full pass* |
| scan | four chains balanced within one flop | 1,641, 1,641, 1,640 and 1,640 flops; every bit shifts through | `scan_shift.py`, *Fifth full pass* |
| clock gating | at least 90% of flops behind a gate, in levels | 98.5%, three levels | `clock_gating.py`, *Fifth full pass* |
| reset | no control output unknown after reset | none unknown in 2,601 cycles | `reset_xcheck.py`, *Fifth full pass* |
| power | core power: idle under 15%, partial load under 30% of full load | full 33.14 mW, partial 4.40 mW (13.3%), idle 3.70 mW (11.2%) | `power_ratios.py`, *Fifth full pass* |

## What is closed and what is open

Closed: the specification and interface, the review table, the bit-exact reference model, the full RTL at four lanes, the testbench with coverage and mutants in CI, the unit testbenches, constraints for all four modes, and the flow from synthesis to a GDS with pad ring, seal ring and fill. The whole sign-off and the project's own scripts have run five times on the full chip (*First full pass* at 685ef22, *Second full pass* at de70829, *Third full pass* at 26d8883, *Fourth full pass* at 9ce961e, *Fifth full pass* at ef00c58). In the fifth pass DRC, LVS, routing, parasitics, crossings, gate-level simulation with BIST, equivalence, antenna, IR drop, power, recovery and clock slew pass, with the scan, reset, gating and floorplan scripts on the final database.

Open, each with its figure in `signoff/pending` where sign-off judges it:

- Setup: in the fifth pass -0.53 ns at the slow corner in `func`, `bist` and `capture` (17 endpoints, the sample buffer into detector lane 3), behind a drive-1 XOR of the detector's mixer that the resizer could not buffer. Commit 20aaf86 buffers such outputs; its run from the first repair left -0.023 ns on 3 endpoints.
- Hold at the fast corner: -0.022 ns on 2 endpoints in the fifth pass (`u_sample_buffer.frame_wptr`); -0.056 ns on 2 others (`u_bist.bist_active` into `u_sample_buffer.tracker_pending`) in the run of 20aaf86.
- Capture: in the fifth pass `msg_ready` missed hold by 0.36 ns and the outputs the strobe 3 ns after the next edge by up to 1.25 ns. Commit 67009a5 has the tester compare the outputs once, 15 ns after the last capture edge, and 20aaf86 delays `msg_valid`'s input and gives its register no clock delay of its own; in the run of 20aaf86 both meet. That run leaves capture setup -0.36 ns behind `scan_lockup_0_212`, whose clock comes late through the sample buffer's memory branch.
- Port skew in `capture`: 0.87 ns against 0.5 ns in the fifth pass, 0.79 ns in the run of 20aaf86 (12 of 46 port registers). The sample port registers sit on three leaf nets of the sample tree up to 0.6 ns apart, and the test clock balance moves each mux's registers together.
- Memory address pins over the memories' slew limit (21, up to 1.05 ns against 0.6 ns) and data outputs over 64 fF (4, up to 72 fF) in the fifth pass; none in the run of 20aaf86, which had no DRC, LVS, gate-level simulation or power run.
- The chip has 38,310 cells, 24% over the planned 31,000. The locked size ceiling of 62,000 cells is twice the planned figure, so the sign-off size check cannot see this.
- The same five mutants survived in the second to fifth passes, and none can be caught from the ports by a bench of reasonable length: two saturating counters that need 65,535 drops or 524,287 frames without a PPS edge, a BIST collar range check that only a faulty memory shows, a synchronizer entry whose lost reset every assignment overwrites before use, and a multiplier step count whose mutant looks equivalent from reading the RTL (the multiplier is 0 whenever that count is), which the sign-off prover did not settle.
- The eight bench runs take 75 to 131 s together (116 s in the fifth pass), against an aim of 40 s. The chip simulates at about 45,000 core cycles a second.
- `flow/electrical.tcl` repeats six lines between its two buffer insertion procedures (found by `duplicates`); it is left as it ran.

## Using the repository

| command | what it does |
| --- | --- |
| `make ci` | the test command: the model checks, the unit testbenches, `signoff run --only lock,design,bench,coverage,mutants`, synthesis to global placement, the floorplan check and `signoff run --early` in every mode |
| `make unit` | the unit testbenches |
| `make bench` | the chip testbench, coverage and mutants through signoff |
| `make synth floorplan grid place` | the flow up to placement, each stage saving its database under `build/` |
| `make scan cts global route eco eco-electrical finish` | scan stitching, clock tree, routing, the two repair stages on extracted wires, and the GDS with pad ring, seal ring and fill |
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
- `runs/`: the run table (`runs.csv`), a record of each run that decided something, and `signoff.csv`, the figures that `signoff run --record` wrote in *Fifth full pass*.

## Tools

The installed `signoff` command is the project's sign-off; only its SIGNOFF PASS counts as signed off. The flow uses Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog and KLayout, the OpenROAD flow scripts' IHP SG13G2 platform files where they lie, and the IHP SG13G2 kit under `$PDK_ROOT`. Python 3 with NumPy runs the reference model.
