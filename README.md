# urtite-mnt

urtite-mnt is the media-noise model tracker of a shingled-drive read channel.
It is one flat block, `urtite_mnt`, in ASAP7 at 1.35 GHz. The detector abuts
it on the south edge and streams four equalized samples with their hard
decisions every cycle. Four lanes sum the squared projections of the residual
onto each context's jitter and width derivatives, a fold unit turns the sums
into per-zone variances protected by SEC-DED, eight synthesis engines solve a
three-tap noise predictor and gain per context, and a double-buffered tap
table streams the results back to the detector. The block has 26 SRAM macros,
full scan, March C- memory BIST and an IEEE 1149.1 TAP.

![Routed layout, run r05](runs/r05-routed.png)

The block is **not signed off**: no full sign-off run has completed yet. The
figures below come from commit `5974b64` (RTL) and the flow of commit
`545790b`, with the runs named in the table (records in `runs/`); the flow
gives the same layout from a clean checkout of commit `3f61eaa`.

## Targets and results

| Target | Required | Measured | Run | Status |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 740.7 ps met | placed WNS -33.9 ps; sign-off setup slack +20.7 ps after routing | r04, r05 | closed on r05 |
| Setup and hold in every mode, 5% OCV, hold at FF | met | sign-off slack: setup +20.7 ps, hold +9.3 ps, 72 of 72 items in all four modes at SS, TT and FF | r05 | closed on r05 (estimate: typical-only SRAM views) |
| Cells | about 84,000 | 84,056 at the first synthesis; 101,160 with the pipelining | r01, r05 | closed |
| `ENGINES` | 2 to 8 | 8 | r01 | closed |
| SLVT share of instances | at most 28% | 13.5% synthesized, 7.6% placed | r05 | open until routed count |
| Starting utilization | 63% | 63% with flops counted at their scan size (floorplan check 23 of 23) | r05 | closed |
| Throughput | 4 samples per cycle | 4.0 | bench workload | closed |
| Zone refresh | 4,096/`ENGINES` cycles | 493 x 8 = 3,944 | bench workload | closed |
| Statistics read to tap write | at most 32 cycles | 29 | bench workload | closed |
| March C- through the TAP | at most 30,000 cycles | 5,396 on the RTL | bench bist | open on the netlist |
| Scan | 16 chains within one flop, lockups | 16 chains of 812 or 813 flops, 6 lockups; shift simulation 16 of 16 on the placed netlist of r05 | r05 | open on the routed netlist |
| Static IR drop at 1.25 x power | under 3% per rail (2.4% at 1 x) | 1.68% VDD, 1.80% VSS at 173 mW (flow estimate) | r05 | open until sign-off's ir |
| Mutants | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 | sign-off mutants | closed |
| Sign-off | SIGNOFF PASS | partial runs only | r05 | open |

## What is closed and what is open

Closed: the specification and interface documents with the review table, the
reference model, the full RTL, the self-checking testbench (ten runs passing
on the RTL, 29 of 30 mutants caught), the constraints by mode, the floorplan
with macro, pin, tap and grid placement, placed timing within 5% of the
period (r04), scan insertion with 16 balanced chains, and a first routed
layout with no router violation (r05).

Open: a full sign-off run (so far its layout, logic and timing checks were
run on r05 and pass, with timing in all four modes at every corner, and the
final netlist was proved equivalent to the RTL; gate-level simulation, power
and IR from sign-off, DRC and LVS have not been run), the BIST simulation on
the final netlist, the scan-shift simulation on the routed netlist, coverage
(it joins at RTL freeze) and RTL freeze itself. The specification's cycle
tables for the statistics read paths and the engine schedule lag the RTL's
pipelining. Every miss is listed in `signoff/pending` with its reason.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file (`rtl/files.f`) |
| `models/` | the project's simulation models of the kit's memory macros |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-accurate reference model in Python, with its tests |
| `constraints/` | the SDC for the flow and the four modes |
| `flow/` | flow settings and the floorplan, macro, pin, tap and grid scripts |
| `tools/` | everything that names the house tools, with their versions |
| `scripts/` | the project's own checks and the CI driver |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes and review table |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | test inputs written by the project |

## Building and testing

The test command is `make ci` (CI calls it through `.ci/run`). It runs the
reference model's tests, the RTL lint, sign-off's lock, design, bench and
mutant checks, the flow at full size to GDS, sign-off's layout and timing
checks on the routed design, the four-state reset check, the floorplan,
scan-chain and Vt checks, the early sign-off on the placed design and the
equivalence proof. A failing check of the project's own passes CI only if
`signoff/pending` lists it with its reason.

Other targets: `make place`, `make route`, `make final` (the flow's stages,
each redone only when its inputs change), `make early`, `make signoff` (every
stage to GDS, then the full sign-off).

The project needs the installed `signoff` command (the sign-off), the
OpenROAD flow scripts with the ASAP7 platform, OpenROAD, Yosys, Verilator,
KLayout, Python 3 with pytest, and the house tools listed in
`tools/README.rst`.
