# Dongola

Dongola is an Argos-3 high-data-rate burst demodulator and Viterbi decoder chip for a satellite data-collection instrument, built in IHP SG13G2 with its 75-pad ring. It takes 12-bit complex baseband at 384 ksps, searches 1,024 Doppler bins for burst preambles with four detector lanes, tracks up to 32 bursts with one time-shared Costas engine at 117.5 MHz, decodes the rate-1/2, K=7 code and sends time-tagged messages out of a byte-wide port. A host configures it, reads status and runs memory BIST over SPI.

<img src="runs/tenth_pass_routed.png" width="360" alt="Routed chip: pad ring, six macro rows, the keep-out square in the north-east corner">

The routed chip of *Tenth full pass* (commit 2dc8cd3). From the bottom: the sample buffer row, the bin banks, the channel state and path metrics, and the survivor rows, with the logic between them. The red square in the north-east corner is the keep-out for the analog group.

Release 1.0 is commit 33f89f5 (git tag `v1.0`), on which `signoff run --release` passed with the databases of *Tenth full pass* (*Release 1.0* in `runs/`). Its RTL, constraints and flow stages are those of 2dc8cd3, the commit that the tenth pass built, and it adds the recorded figures, the hand-off scripts and documents, the unit benches and the proof written alongside that run.

## Targets and results

Every figure below comes from *Tenth full pass* in `runs/`: one `make signoff` of commit 2dc8cd3 in a fresh clone beside the project's usual place, with an empty build folder and the lock compared, which ended SIGNOFF PASS (29 checks) with every own script passing. A figure from another run names it.

| target | specification | measured | run |
| --- | --- | --- | --- |
| function | every bench run passes | 8 of 8 runs pass | *Tenth full pass* |
| sustained workload | 32 channels tracked, frame within 300 cycles | 32 channels, 263 cycles | bench run `workload`, *Tenth full pass* |
| BIST | passes on all 14 macros in final-netlist simulation | gate-level simulation passes, 16 of 16 items | *Tenth full pass* |
| coverage | 90% of lines and branches | 99.3% lines, 98.9% branches | *Tenth full pass*; also in CI |
| mutants | 85% of 30, 70% of 20 in control logic | 86.7% (26 of 30), 95.0% in control logic (19 of 20, one more proved equivalent by sign-off); of the five survivors, three are killed in unit benches, one by the BIST unit bench and one is proved equivalent (`make formal`) | *Tenth full pass*; also in CI |
| core clock, setup | no negative slack in any mode | met in every mode and corner; worst register path +0.128 ns at the slow corner (channel manager), in sign-off and in the flow's own extraction (at least 0.1 ns kept); lockup latches at 0 ns with time borrowing | *Tenth full pass* |
| core clock, hold | no negative slack | met in every mode and corner (worst +0.047 ns) | *Tenth full pass* |
| reset recovery and removal | no negative slack | met in every mode | *Tenth full pass* |
| ports | sample 13 ns, message 15 ns, SPI 40 ns | met in every mode; `spi_miso` output setup +0.109 ns | *Tenth full pass* |
| electrical | Liberty's slew and capacitance limits | no pin over its slew, capacitance or fanout limit in any mode or corner | *Tenth full pass* |
| clock tree | 150 ps slew at typical, port skew | no pin over 150 ps (worst 126 ps); port skew met in every mode, 0.467 ns against 0.5 ns in `capture`; insertion delay and skew by gate level in *Tenth full pass*, section *Clock tree* | *Tenth full pass* |
| crossings | every crossing through a known scheme | passes, 14 of 14 | *Tenth full pass* |
| size | about 38,300 cells with scan (*Dongola specification*, section *Size*) | 38,310 cells in the synthesized netlist, four lanes | *Tenth full pass* |
| floorplan | 53% starting utilization, square core, die area 7,485,000 to 7,495,000 um2 | 2,026.08 um core at 53.1%; die 2,736.72 um, 7,489,636 um2; 59.7% after routing | *Tenth full pass* |
| constraints | every mode constrained, every exception with its reason | `sdc` 40 of 40, `constrained` and `exceptions` pass | *Tenth full pass* |
| equivalence, LVS | clean | equivalence 6 of 6; LVS passes, 26 of 26 | *Tenth full pass* |
| routing, antenna | no overflow, no violation | overflow 0, router 0, no open net; sign-off's antenna check passes, and the stricter deck of `signoff help closing` finds no violation | *Tenth full pass* |
| static IR drop | under 2% at 1.25 times full-load power (1.6% at full load) | VDD 6.51 mV (0.54%), VSS 5.87 mV (0.49%); 0.68% and 0.61% at 1.25 times, scaled | *Tenth full pass*, `doc/power.rst` |
| DRC | clean | passes (`drc`, 3 of 3, 0 violations); 898 Pad.fR markers where a bond pad meets its I/O cell lie inside the pad cells and are not counted | *Tenth full pass* |
| scan | four chains balanced within one flop | 1,641, 1,641, 1,640 and 1,640 flops; every bit shifts through | `scan_shift.py`, *Tenth full pass* |
| clock gating | at least 90% of flops behind a gate, in levels | 98.5%, three levels | `clock_gating.py`, *Tenth full pass* |
| reset | no control output unknown after reset | none unknown in 2,601 cycles | `reset_xcheck.py`, *Tenth full pass* |
| power | core power: idle under 15%, partial load under 30% of full load | full 33.33 mW, partial 4.42 mW (13.3%), idle 3.72 mW (11.2%); 37.01 mW with the pads, of which the clock network 11.78 mW | `power_ratios.py` and sign-off's `power`, *Tenth full pass* |
| CI | within about 20 minutes | 9 min 55 s at 43ff860 | local run of `.ci/run` from a clean clone with an empty HOME |

## What is closed and what is open

Figures in this section come from *Tenth full pass* (commit 2dc8cd3) unless a run names another. `signoff/pending` is empty.

Closed: the specification (with the chip's size derived in section *Size*), the interface, the implementation plan (`doc/implementation.rst`), the integration notes, the review table with both reviews, the bit-exact reference model, the full RTL at four lanes (unchanged since c5f7abf), the testbench with coverage and mutants in CI, the unit testbenches, constraints for all four modes, and the flow from synthesis to a GDS with pad ring, seal ring and fill. One clean `make signoff` of 2dc8cd3 ended SIGNOFF PASS with the lock compared and every own script passing, and `signoff run --release` on its databases at 33f89f5 also ended SIGNOFF PASS (*Release 1.0*). The hand-off views build and read back with `make views`. The outline is fixed (67 steps of 30.24 um), every flow stage runs on a pinned thread count, synthesis runs with address space randomization off, the flow keeps at least 0.1 ns of register setup slack in its own extraction (`make final-timing`), and `runs/stage_checksums.csv` holds the checksum of every stage's database and reports. The repeated lines that `duplicates` found in `flow/electrical.tcl` and between `flow/lockup.tcl` and `flow/test_clock.tcl` are one procedure each, and the stage checksums show the repair databases unchanged by that.

Open:

- No rebuild on another machine has been made, so the first stage that differs between machines is not known. On this machine every stage repeated the ninth pass except two. Synthesis varied from run to run until address space randomization was turned off (five runs, four netlists), which is enough to explain the difference between machines that *Eighth full pass* saw, though that was not shown. The global route stage's database differed from the ninth pass's in 444 bytes with identical timing reports, and the routed database after it was the same byte for byte; the cause was not found. The last repair and the finish differ by design (a new antenna diode).
- `flow/extract.tcl` writes the flow's fast-corner SPEF at 0.786 of nominal wire capacitance instead of 0.88, because `adjust_rc` scales the extracted values and not those of its previous call. The repairs' fast-corner view therefore has less wire capacitance than sign-off's. Hold agrees with sign-off within a picosecond in *Tenth full pass*, but the flow's hold view was the optimistic one: a probe with the factor corrected, run from the tenth pass's routed database through the three repairs and the finish, saw fast-corner hold at -0.220 ns after routing where the tenth pass saw -0.157 ns, and then ended with register setup at +0.104 ns and hold at +0.062 ns (fast) and +0.084 ns (slow) in both its own extraction and sign-off's `slack` check. The fix changes every repair stage's database, so it is left to the next full pass, and this release keeps the flow that was signed off (*Tenth full pass*, section *Weaknesses found, not fixed in this run*). The hand-off SPEF (`flow/views_spef.tcl`) uses 0.88.
- Sign-off's mutants check still lists the same five survivors, because it runs the chip testbench on a flat netlist that a bench cannot reach into. Three are killed in unit benches (`counter`, `sync`), one by the BIST unit bench's faulty memory case, and the multiplier step count is proved equivalent by `make formal`. The proof covers the invariant that makes it equivalent, and a direct miter of the unit against the mutant did not finish in 25 minutes.
- `duplicates --change` on this session's scripts lists 25 pairs of short runs of the same shape, mostly the process and database wrappers that each new script (`clock_tree.py`, `pad_order.py`, `band_report.py`, `read_back_views.py`, `power_tables.py`) repeats from the older ones, and the common opening of the unit benches. They are left as written.
- The Liberty views carry no output derate and no arcs on the message port (see *Dongola integration*, section *Not signed off, or only estimated*).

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
| `make signoff` | rebuilds from synthesis to GDS, then runs the final timing check, the stage checksums, every signoff check with `--record` and the project's own scripts; takes about 2 h 30 min on this machine |
| `make views` | the hand-off views (GDS, LEF, Liberty at three corners, netlists with and without supplies, SPEF at three RC corners, SDC for each mode) into `build/views/`, each read back |
| `make pad-order`, `make power-tables` | regenerate `doc/pad_order.rst` and `doc/power.rst` from a finished build |
| `make cases` | regenerates `tests/cases/` from the reference model |

`.ci/run` calls `make ci`. Point `build/` at a folder outside the checkout if you want results kept between checkouts.

## Documents

- `doc/specification.rst`: how the chip works, with the numeric formats that the model reproduces bit for bit, and the chip's size.
- `doc/interface.rst`: pins, SPI frames, registers, the message format, resets, and the outcome wherever requests meet.
- `doc/implementation.rst`: the floorplan, power grid, clock structure and scan chains, with their sizes and margins derived.
- `doc/integration.rst`: what chip integration needs, with the pad order (`doc/pad_order.rst`) and the power and IR tables (`doc/power.rst`), both generated from the final database.
- `doc/design_review.rst`: the review findings, their fixes and the tests or runs that cover them.
- `runs/`: the run table (`runs.csv`), a record of each run that decided something, `signoff.csv`, the figures that `signoff run --record` wrote in *Tenth full pass*, and `stage_checksums.csv`, that run's stage checksums.

## Tools

The installed `signoff` command is the project's sign-off; only its SIGNOFF PASS counts as signed off. The flow uses Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog and KLayout, the OpenROAD flow scripts' IHP SG13G2 platform files where they lie, and the IHP SG13G2 kit under `$PDK_ROOT`. Synthesis runs under `setarch -R` (util-linux). SymbiYosys with Yices runs the multiplier proof. Python 3 with NumPy runs the reference model.
