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

![Routed layout, run r08](runs/r08-routed.png)

The block is signed off. `make signoff` from a clean checkout of commit
`c5ccc2c` (run r09) built the layout, gave SIGNOFF PASS with all 29 checks
passed, and the project's own scan, BIST, reset, floorplan and Vt scripts
passed on the routed layout. The layout was the same, byte for byte, as that
of run r08, from which the figures below come (records in `runs/`, figures
in `runs/signoff.csv`).

## RTL freeze

The RTL is frozen at commit `0ea2374`. From there on, an RTL change needs a
reason from a report, a review or a failing test, named in its commit
message. At the 63% starting utilization, with flops counted at their scan
size, the outline is:

| Outline | Width | Height | Area |
|---|---|---|---|
| Die | 246.51 um | 157.68 um | 38,870 um2 |
| Core | 242.19 um | 153.36 um | 37,142 um2 |

## Targets and results

The figures come from run r08 (records in `runs/`) unless the row names
another.

| Target | Required | Measured | Run | Status |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 740.7 ps met | sign-off setup slack +22.1 ps after routing | r08 | closed |
| Setup and hold in every mode, 5% OCV, hold at FF | met | 72 of 72 slack items in all four modes at SS, TT and FF; worst hold +5.9 ps at FF | r08 | closed (estimate: typical-only SRAM views) |
| Cells | about 84,000 | 84,056 at the first synthesis; about 101,000 with the pipelining | r01, r08 | closed |
| `ENGINES` | 2 to 8 | 8 | r01 | closed |
| SLVT share of instances | at most 28% | 13.5% synthesized and routed, 7.0% placed | r08 | closed |
| Starting utilization | 63% | 63.2% with flops counted at their scan size (floorplan check 23 of 23) | r08 | closed |
| Throughput | 4 samples per cycle | 4.0 | bench workload | closed |
| Zone refresh | 4,096/`ENGINES` cycles | 493 x 8 = 3,944 | bench workload | closed |
| Statistics read to tap write | at most 32 cycles | 29 | bench workload | closed |
| March C- through the TAP | at most 30,000 cycles | 5,396 on the RTL, 5,412 on the routed netlist | bench bist, `make bist-netlist` on r08 | closed |
| Scan | 16 chains within one flop, lockups | 16 chains of 812 or 813 flops, 6 lockups; shift simulation 16 of 16 on the routed netlist | r08 | closed |
| Power | about 130 mW (estimate) | 88.1 mW on the workload at TT, with 1.5 mW for each macro | r08 | closed (estimate) |
| Static IR drop | under 3% per rail at 1.25 x power (2.4% at 1 x) | 0.79% VDD, 1.00% VSS at 1 x | r08 | closed (estimate) |
| Coverage | 90% of lines and branches | 99.7% of lines, 97.6% of branches | r08 | closed |
| Mutants | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | r08 | closed |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, none failed, from a clean checkout | r09 | closed |

## What is closed and what is open

Closed: the specification, interface and integration documents with the
review table, in which every finding names its test or run; the reference
model; the RTL, frozen; the self-checking testbench (eleven runs, 30 of 30
and 20 of 20 mutants caught, coverage in CI); the constraints by mode; the
floorplan, grid, scan, clock tree, routing and GDS at full size; the whole
sign-off in all four modes at SS, TT and FF (runs r08 and r09); the shift
simulation through all 16 chains and March C- on all 26 macros through the
TAP, both on the routed netlist; the four-state reset simulation; and the
hand-off views (`make views`: abstract, netlists, parasitics, timing models
for each mode and corner, and constraints, with 44 checks of their own).
CI (`.ci/run` with an empty HOME, from a clean clone of commit `4ed5461`)
passed its 11 steps in 44 minutes, 30 of them in sign-off's layout and
timing checks.

Open, and listed in `signoff/pending` where they are misses:

- The locked cell limit (168,000) is twice the specification's estimate, so
  sign-off's size check would admit more cells than one level holds on this
  machine. The block measures about 101,000 cells, and the row stays until
  the limit is corrected.
- Every path through a macro, and the macros' power and drop, rest on
  typical-only views (with 1.5 mW counted for each macro), so those figures
  are estimates. The worst hold path at FF, an input, has +5.9 ps.
- The rtl check proves 41,123 of 41,306 compare points. The other 183, all
  in the engines' reciprocal error registers, rest on 20,000 random cycles.
- Sign-off's DRC ran on 80 of the die's 400 windows, as it draws them.
- Two to seven engines rest on the derivation in the specification alone;
  every run uses eight.
- The hand-off abstract obstructs every layer over the whole block, M5
  included, so a top-level router reaches the M5 pins only from the die
  edge. The timing models give `core_clk` a minimum period of 722.6 ps at
  the slow corner, against the 740.7 ps period (`make views` on the layout
  of run r08).
- The netlist BIST simulation takes about six minutes, most of it to build.
- CI takes 44 minutes against its aim of 30, most of it in sign-off's layout
  and timing checks on the routed design.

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
| `tests/scan/`, `tests/bist/`, `tests/reset/` | benches of the scan-shift, netlist BIST and four-state reset simulations |

## Building and testing

The test command is `make ci` (CI calls it through `.ci/run`). It runs the
reference model's tests, the RTL lint, sign-off's lock, design, bench and
mutant checks, the flow at full size to GDS, sign-off's layout and timing
checks on the routed design, the four-state reset check, the floorplan,
scan-chain and Vt checks, the early sign-off on the placed design and the
equivalence proof. A failing check of the project's own passes CI only if
`signoff/pending` lists it with its reason.

Other targets: `make place`, `make route`, `make final` (the flow's stages,
each redone only when its inputs change), `make early`, `make check-scan`,
`make scan-shift` and `make bist-netlist` (with `SCAN_STAGE=6_final` for the
routed netlist), `make reset-check`, `make floorplan-check`, `make vt-share`,
`make views` (the hand-off views), and `make signoff`, which builds every
stage to GDS from a clean checkout, runs the whole sign-off and then the
project's own scripts, and fails if any of them fails.

The project needs the installed `signoff` command, which is the sign-off, the
OpenROAD flow scripts with the ASAP7 platform, OpenROAD, Yosys, Verilator,
KLayout, Python 3 with pytest, and the house tools listed in
`tools/README.rst`.
