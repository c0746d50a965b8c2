# Dongola

Dongola is an Argos-3 high-data-rate burst demodulator and Viterbi decoder chip for a satellite data-collection instrument, built in IHP SG13G2 with its 75-pad ring. It takes 12-bit complex baseband at 384 ksps, searches 1,024 Doppler bins for burst preambles with four detector lanes, tracks up to 32 bursts with one time-shared Costas engine at 117.5 MHz, decodes the rate-1/2, K=7 code and sends time-tagged messages out of a byte-wide port. A host configures it, reads status and runs memory BIST over SPI.

<img src="runs/routed.png" width="360" alt="Routed chip: pad ring, six macro rows, the keep-out square in the north-east corner">

The routed chip of *Fourth full pass* (flow files of commit 9ce961e). From the bottom: the sample buffer row, the bin banks, the channel state and path metrics, and the survivor rows, with the logic between them. The red square in the north-east corner is the keep-out for the analog group.

## Targets and results

Each figure names the run that gave it. The full sign-off figures come from *Fourth full pass* in `runs/`: the flow from placement to GDS on the files of commit 9ce961e (synthesis, floorplan and grid taken unchanged from the third pass), and `signoff run` with the files of commit f7fb849. Commits 8bf28ee to e321f26 came after that run; the record gives the partial sign-off figures of trials of their repair stages. **The chip is not signed off:** the fourth pass ends SIGNOFF FAIL on one open clock net (`parasitics`, `routing`, `lvs`), with recovery, setup, hold, capture outputs, slew and capacitance, clock slew and capture port skew open.

| target | specification | measured | run |
| --- | --- | --- | --- |
| function | every bench run passes | 8 of 8 runs pass | *Fourth full pass* |
| sustained workload | 32 channels tracked, frame within 300 cycles | 32 channels, 263 cycles | bench run `workload`, *Fourth full pass* |
| BIST | passes on all 14 macros in final-netlist simulation | gate-level simulation passes, 16 of 16 items | *Fourth full pass* |
| coverage | 90% of lines and branches | passes (`coverage`, 3 of 3) | *Fourth full pass*; also in CI |
| mutants | 85% of 30, 70% of 20 in control logic | passes (`mutants`, 2 of 2); the same 5 survivors as before, listed below | *Fourth full pass*; also in CI |
| core clock, setup | no negative slack in any mode | -0.18 ns at the slow corner in `func` and `bist` (12 endpoints); -3.88 ns in `shift` and `capture` from `rst_n` into the damaged reset tree | *Fourth full pass* |
| core clock, hold | no negative slack | -0.049 ns at the fast corner on the message output registers; -0.42 ns at the slow corner in `capture` from `msg_ready` | *Fourth full pass* |
| reset recovery and removal | no negative slack | recovery -5.66 ns on 3,031 reset pins in every mode; met in the trial of 8bf28ee | *Fourth full pass*; trial in its record |
| ports | sample 13 ns, message 15 ns, SPI 40 ns | met in `func`, `bist` and `shift`; capture outputs up to -1.22 ns, for which no strobe time fits every corner | *Fourth full pass* |
| electrical | Liberty's slew and capacitance limits | 65 pins over slew and 11 over capacitance at the slow corner, nearly all on the reset tree; 26 and 6 in the trial | *Fourth full pass*; trial in its record |
| clock tree | 150 ps slew at typical, port skew | 5 pins over 150 ps (worst 197 ps); port skew met in `func`, `bist` and `shift`, 0.83 ns against 0.5 ns in `capture` | *Fourth full pass* |
| crossings | every crossing through a known scheme | passes, 14 of 14 | *Fourth full pass* |
| size | about 31,000 cells with scan | 38,310 cells, four lanes | sign-off's count of the synthesis of 26d8883, unchanged since |
| floorplan | 53% starting utilization, square core | 2,026 um core; 59% after routing; die 2,737 um | *Fourth full pass* |
| constraints | every mode constrained, every exception with its reason | `sdc` 40 of 40, `constrained` and `exceptions` pass | *Fourth full pass* |
| equivalence, LVS | clean | equivalence 6 of 6; LVS 25 of 26, the open clock net | *Fourth full pass* |
| routing, antenna | no overflow, no violation | overflow 0, router 0, antenna passes; one clock net left unrouted | *Fourth full pass* |
| static IR drop | under 1.6% at full-load power | VDD 6.60 mV (0.55%), VSS 5.94 mV (0.50%); passes (`ir`, 2 of 2) | *Fourth full pass* |
| DRC | clean | passes (`drc`, 3 of 3); 898 Pad.fR markers where a bond pad meets its I/O cell lie inside the pad cells and are not counted | *Fourth full pass* |
| scan | four chains balanced within one flop | 1,641, 1,641, 1,640 and 1,640 flops; every bit shifts through | `scan_shift.py`, *Fourth full pass* |
| clock gating | at least 90% of flops behind a gate, in levels | 98.5%, three levels | `clock_gating.py`, *Fourth full pass* |
| reset | no control output unknown after reset | none unknown in 2,601 cycles | `reset_xcheck.py`, *Fourth full pass* |
| power | core power: idle under 15%, partial load under 30% of full load | full 32.67 mW, partial 4.26 mW (13.0%), idle 3.57 mW (10.9%) | `power_ratios.py`, *Fourth full pass* |

## What is closed and what is open

Closed: the specification and interface, the review table, the bit-exact reference model, the full RTL at four lanes, the testbench with coverage and mutants in CI, the unit testbenches, constraints for all four modes, and the flow from synthesis to a GDS with pad ring, seal ring and fill. The whole sign-off and the project's own scripts have run four times on the full chip (*First full pass* at 685ef22, *Second full pass* at de70829, *Third full pass* at 26d8883, *Fourth full pass* at 9ce961e). In the fourth pass DRC, crossings, gate-level simulation with BIST, equivalence, antenna, IR drop, power, the power ratios, and the scan, reset, gating and floorplan scripts pass on the final database, and port skew passes in every mode but `capture`.

Open, each with its figure in `signoff/pending` where sign-off judges it:

- One clock net of the fourth pass, from a delay cell of the second repair's test clock balance to a chain's last flop, was left unrouted by the incremental router; `parasitics`, `routing` and `lvs` fail on it. Commit 8bf28ee routes such nets over guides of their own and stops the stage if one stays open; a trial routed this net with no violation, but no full pass has run with it.
- Recovery misses by 5.66 ns on 3,031 reset pins, and most slew and capacitance misses sit on the same reset tree: the second repair split reset nets that antenna diodes had taken past fanout 8, behind drive-1 buffers. Commit 8bf28ee keeps it off such nets; in its trial recovery met in every mode.
- Setup at the slow corner misses by 0.18 ns in `func` and `bist` (12 endpoints, the sample buffer into detector lane 3).
- Hold at the fast corner misses by 0.049 ns on the message output registers, which stay out of the flow's hold repair; commit 8bf28ee adds a delay cell in front of each, and its trial met that hold.
- Capture: `msg_ready` misses hold by 0.42 ns at the slow corner, behind a delay that the test clock balance gave `msg_valid`'s register (commit e321f26 stops that, not yet run through a repair stage); outputs miss the strobe by up to 1.22 ns, and no strobe time fits every corner at an 8.51 ns capture cycle, since the outputs come 3.7 ns after the edge at the fast corner and 12.5 ns at the slow one; setup misses by 1.94 ns behind a scan lockup latch that drives 433 fF (commit bfaf8fd buffers such outputs; in its trial no lockup latch was over 300 fF).
- Port skew in `capture` (0.83 ns against 0.5 ns, 13 of 46 port registers): the sample port registers sit on three leaf nets of the sample tree up to 0.66 ns apart, which nothing balances in `test_mode`. Clock slew at typical on 5 pins (worst 197 ps); in the trial of bfaf8fd no pin was over.
- Memory address and BIST address pins over the memories' slew limits (up to 0.97 ns against 0.60 ns at the slow corner, 0.61 ns against 0.38 ns at the fast one).
- The chip has 38,310 cells, 24% over the planned 31,000. The locked size ceiling of 62,000 cells is twice the planned figure, so the sign-off size check cannot see this.
- The same five mutants survived in the second, third and fourth passes, and none can be caught from the ports by a bench of reasonable length: two saturating counters that need 65,535 drops or 524,287 frames without a PPS edge, a BIST collar range check that only a faulty memory shows, a synchronizer entry whose lost reset every assignment overwrites before use, and a multiplier step count whose mutant looks equivalent from reading the RTL (the multiplier is 0 whenever that count is), which the sign-off prover did not settle.
- The eight bench runs take 75 to 131 s together, against an aim of 40 s. The chip simulates at about 45,000 core cycles a second.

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
