# Dongola

Dongola is an Argos-3 high-data-rate burst demodulator and Viterbi decoder chip for a satellite data-collection instrument, built in IHP SG13G2 with its 75-pad ring. It takes 12-bit complex baseband at 384 ksps, searches 1,024 Doppler bins for burst preambles with four detector lanes, tracks up to 32 bursts with one time-shared Costas engine at 117.5 MHz, decodes the rate-1/2, K=7 code and sends time-tagged messages out of a byte-wide port. A host configures it, reads status and runs memory BIST over SPI.

<img src="runs/routed.png" width="360" alt="Routed chip: pad ring, six macro rows, the keep-out square in the north-east corner">

The routed chip of *Third full pass* (commit 26d8883). From the bottom: the sample buffer row, the bin banks, the channel state and path metrics, and the survivor rows, with the logic between them. The red square in the north-east corner is the keep-out for the analog group.

## Targets and results

Each figure names the run that gave it. The full sign-off figures come from *Third full pass* in `runs/` (the flow from synthesis to GDS and `signoff run` with the files of commit 26d8883). Commit da09fbe, which changes only the scan stitching, came after that run. **The chip is not signed off:** that run ends SIGNOFF FAIL on setup, test-mode ports, slew and capacitance, clock slew and port skew, and one crossing, and on a stale pending row for DRC, whose rules all pass.

| target | specification | measured | run |
| --- | --- | --- | --- |
| function | every bench run passes | 8 of 8 runs pass | *Third full pass* |
| sustained workload | 32 channels tracked, frame within 300 cycles | 32 channels, 263 cycles | bench run `workload`, *Third full pass* |
| BIST | passes on all 14 macros in final-netlist simulation | gate-level simulation passes, 16 of 16 items | *Third full pass* |
| coverage | 90% of lines and branches | passes (`coverage`, 3 of 3) | *Third full pass*; also in CI |
| mutants | 85% of 30, 70% of 20 in control logic | passes (`mutants`, 2 of 2): 26 of 30, and 19 of 20 in control logic with one more proved equivalent; 5 survivors listed below | *Third full pass*; also in CI |
| core clock, setup | no negative slack in any mode | -0.375 ns at the slow corner in `func` and `bist` (8 endpoints), -2.21 ns in `capture` (9 endpoints); met at typical and fast | *Third full pass* |
| core clock, hold | no negative slack | met in every mode and corner (worst +0.022 ns, fast) | *Third full pass* |
| reset recovery and removal | no negative slack | met in every mode and corner | *Third full pass* |
| ports | sample 13 ns, message 15 ns, SPI 40 ns | met in `func`, `bist` and `shift`; outputs up to -4.25 ns in `capture` | *Third full pass* |
| electrical | Liberty's slew and capacitance limits | 24 pins over slew, 13 over capacitance at the slow corner | *Third full pass* |
| clock tree | 150 ps slew at typical, port skew | 22 pins over 150 ps (worst 832 ps); port skew 1.47 ns in `shift` and `capture` | *Third full pass* |
| crossings | every crossing through a known scheme | 13 of 14; a scan lockup latch follows the first stage of one reset synchronizer | *Third full pass* |
| size | about 31,000 cells with scan | 38,310 cells, four lanes | sign-off's count of the synthesis of 26d8883 |
| floorplan | 53% starting utilization, square core | 2,026 um core; 58% after routing; die 2,737 um | *Third full pass* |
| constraints | every mode constrained, every exception with its reason | `sdc` 40 of 40, `constrained` and `exceptions` pass | *Third full pass* |
| equivalence, LVS | clean | equivalence 6 of 6, LVS 26 of 26 | *Third full pass* |
| routing, antenna | no overflow, no violation | overflow 0, router 0, antenna passes | *Third full pass* |
| static IR drop | under 1.6% at full-load power | VDD 6.04 mV (0.50%), VSS 5.56 mV (0.46%); passes (`ir`, 2 of 2) | *Third full pass* |
| DRC | clean | every rule of the kit's decks passes as sign-off counts it; the check fails only on a stale pending row | *Third full pass* |
| scan | four chains balanced within one flop | 1,641, 1,641, 1,640 and 1,640 flops; every bit shifts through | `scan_shift.py`, *Third full pass* |
| clock gating | at least 90% of flops behind a gate, in levels | 98.5%, three levels | `clock_gating.py`, *Third full pass* |
| reset | no control output unknown after reset | none unknown in 2,601 cycles | `reset_xcheck.py`, *Third full pass* |
| power | core power: idle under 15%, partial load under 30% of full load | full 31.14 mW, partial 3.79 mW (12.2%), idle 3.14 mW (10.1%) | `power_ratios.py`, *Third full pass* |

## What is closed and what is open

Closed: the specification and interface, the review table, the bit-exact reference model, the full RTL at four lanes, the testbench with coverage and mutants in CI, the unit testbenches, constraints for all four modes, and the flow from synthesis to a GDS with pad ring, seal ring and fill. The whole sign-off and the project's own scripts have run three times on the full chip (*First full pass* at 685ef22, *Second full pass* at de70829, *Third full pass* at 26d8883). Hold, recovery and removal, the ports in operation and in shift, gate-level simulation with BIST, equivalence, LVS, antenna, IR drop, the DRC rules, the power ratios, and the scan, reset, gating and floorplan scripts pass on the final database.

Open, each with its figure in `signoff/pending`:

- Setup at the slow corner misses by 0.375 ns in `func` and `bist`, from the BIST active flag into sample buffer bank 3's address pins, and by 2.21 ns in `capture`, where a scan lockup latch drives 411 fF into the sample interface's scan input.
- Electrical: 24 slew and 13 capacitance misses that neither repair stage changed, mostly scan lockup latch outputs on long chain wires and memory address pins.
- Clock slew at typical (22 pins, worst 832 ps) and port skew in the test modes: `msg_valid`'s register is clocked 1.47 ns before the mean of the port registers with `test_mode` high.
- Capture outputs: no single capture strobe time fits every output behind the 16 mA pads (up to -4.25 ns, `msg_clk` strobed at the edge).
- Crossings: the scan stitching ran a chain from the sample-side reset synchronizer's second stage into its first, which then also drove a lockup latch. Commit da09fbe keeps each first stage straight ahead of its second stage; it has been checked at the scan stage alone, not yet through the flow and sign-off.
- The chip has 38,310 cells, 24% over the planned 31,000. The locked size ceiling of 62,000 cells is twice the planned figure, so the sign-off size check cannot see this.
- The same five mutants survived in the second and third passes, and none can be caught from the ports by a bench of reasonable length: two saturating counters that need 65,535 drops or 524,287 frames without a PPS edge, a BIST collar range check that only a faulty memory shows, a synchronizer entry whose lost reset every assignment overwrites before use, and a multiplier step count whose mutant looks equivalent from reading the RTL (the multiplier is 0 whenever that count is), which the sign-off prover did not settle.
- The eight bench runs take 75 to 117 s together, against an aim of 40 s. The chip simulates at about 45,000 core cycles a second.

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
- `runs/`: the run table (`runs.csv`), a record of each run that decided something, and `signoff.csv`, the figures that `signoff run --record` wrote in *Third full pass*.

## Tools

The installed `signoff` command is the project's sign-off; only its SIGNOFF PASS counts as signed off. The flow uses Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog and KLayout, the OpenROAD flow scripts' IHP SG13G2 platform files where they lie, and the IHP SG13G2 kit under `$PDK_ROOT`. Python 3 with NumPy runs the reference model.
