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

![Routed layout, release run r13](runs/r13-routed.png)

This is release 1.0 of `urtite_mnt`: commit `45718e1`, tagged `v1.0`.
`make signoff SIGNOFF_FLAGS=--release` from a clean checkout of that commit,
with an empty build folder (run r13), built the layout and gave SIGNOFF PASS
with 29 checks passed, none failed and nothing pending, the record check
included. The project's own reset, floorplan, Vt, scan, scan-view, shift and
netlist BIST scripts passed on the routed layout, and `make views` wrote the
hand-off views from it and passed all of its checks. The figures below come
from run r13 unless a row names another run (records in `runs/`, the release
note in `runs/release-1.0.rst`). Run r13's routed DEF is byte for byte that
of run r11, whose figures `runs/signoff.csv` holds. After `45718e1` the
commits change only documents and records, except `456d191`. That commit
adds the capture simulation, which run r14 passed on the same layout. No
design, flow or constraint file has changed since the release. Run r15
repeated `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of
`998068e`, the capture simulation included. It gave SIGNOFF PASS with the
same figures and the same routed DEF.

## RTL freeze

The RTL was frozen at commit `0ea2374`. Since then it has changed once, at
commit `843ce59`, for a reason from sign-off's rtl report: the two products of
the engines' reciprocal are written out as radix-4 carry-save trees, so that
the equivalence proof covers all 41,306 compare points instead of leaving 183
to random cycles. The function is unchanged, and the two versions of the
module were proved equal. The outline, fixed at the freeze and locked as a
goal, is:

| Outline | Width | Height | Area |
|---|---|---|---|
| Die | 246.51 um | 157.68 um | 38,870 um2 (goal: at most 38,870) |
| Core | 242.19 um | 153.36 um | 37,142 um2 |

## Targets and results

| Target | Required | Measured | Run | Status |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 740.7 ps met | sign-off setup slack +11.4 ps after routing | r13 | closed |
| Setup and hold in every mode, 5% OCV, hold at FF | met | 72 of 72 slack items in four modes at SS, TT and FF; worst hold +12.6 ps at FF | r13 | closed (estimate: typical-only SRAM views) |
| Hold at the ports | the internal 10 ps margin | worst port hold +22.6 ps on the functional inputs and +18.4 ps on the scan inputs in the flow's extracted report at FF | r13 | closed |
| Cells | about 84,000 (ceiling 168,000 locked) | 105,187 synthesized, buffers and ties aside; 84,056 at the first synthesis | r13, r01 | closed |
| `ENGINES` | 2 to 8 | 8; bench runs at 2 and 5 meet the refresh table, lint clean from 2 to 8 | `make engines` | closed |
| SLVT share of instances | at most 28% | 12.6% routed | r13 | closed |
| Starting utilization | 63% | 63.8% in the locked core, with flops at their scan size (floorplan check 24 of 24) | r13 | closed |
| Throughput | 4 samples per cycle | 4.0 | bench workload | closed |
| Zone refresh | 4,096/`ENGINES` cycles | 493 x 8 = 3,944 | bench workload | closed |
| Statistics read to tap write | at most 32 cycles | 29 | bench workload | closed |
| March C- through the TAP | at most 30,000 cycles | 5,396 core cycles on the RTL; 5,412 core and 200 test clock cycles on the routed netlist | bench bist, `make bist-netlist` | closed |
| Scan | 16 chains within one flop, lockups | 16 chains of 812 or 813 flops, 4 lockups; every flop as the scan view gives it in the shift simulation | r13 | closed |
| Scan capture | (not a target) | 6 of 6 random patterns (4 on `core_clk`, 2 on `reg_clk`), every flop checked against its D pin after capture and at unload | r14 | closed |
| Power | about 130 mW (estimate) | 126.3 mW at TT over full-rate tracking with every engine refreshing | r13 | closed (estimate) |
| Static IR drop | under 3% per rail at 1.25 x power (2.4% at 1 x) | 1.75% VDD, 1.82% VSS at 1 x | r13 | closed (estimate) |
| Coverage | 90% of lines and branches | 99.7% of lines, 97.6% of branches | r13 | closed |
| Mutants | 85% of 30, 70% of 20 | 100% of 30, 100% of 20 | r13 | closed |
| Equivalence | proved | rtl check 41,306 of 41,306 compare points proved, none left to random cycles; `make equiv` proves the routed netlist | r13 | closed |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with 29 checks passed and none failed | r13 | closed |
| Release | `signoff run --release` passes with nothing open | SIGNOFF PASS with the release bars, signoff/pending empty; release 1.0, tag `v1.0` | r13 | closed |
| Hand-off views | views of the signed-off layout, checked against it | 24 views; 88 of 88 view checks and the pin opening check pass; models within 3.1 ps optimistic and 5.8 ps pessimistic | r13 | closed |
| CI | 30 minutes | 15 of 15 steps in 6.9 minutes with an empty HOME, beside the release run; steps of 7.4 minutes on `998068e`, beside run r15 | `.ci/run` on clean clones of `45718e1` and `998068e` | closed |

## What is closed and what is open

Closed: the specification, interface and integration documents, with the
review table in which every finding names its test or run; the reference
model; the RTL; the self-checking testbench (eleven runs, with short runs at
two and five engines); the constraints by mode, with the crossings of each
mode listed; the floorplan, grid, scan, clock tree, routing, hold repair after
routing and GDS at full size; the whole sign-off in all
four modes at SS, TT and FF, with the release bars (runs r10 to r13 and r15); the shift simulation through all 16
chains against the scan view and March C- on all 26 macros through the TAP
by the interface specification's sequence, both on the routed netlist; the
capture simulation on the routed netlist (run r14, after the release); the
four-state reset simulation; the hand-off views of the release layout
(`make views`: abstract with its pin openings checked against the DEF,
netlists, parasitics equal to sign-off's extraction, timing models for each
mode and corner compared pin by pin with sign-off's timing, constraints, scan
view, pin order, manifest, and the generated view figures in
`doc/views_figures.rst`); and release 1.0 (`runs/release-1.0.rst`).

Open, and estimates:

- Every path through a macro, and the macros' power and drop, rest on
  typical-only views (with 1.5 mW counted for each macro), so those figures
  are estimates.
- Sign-off's DRC runs on 80 of the die's 400 windows, as it draws them. On
  the release layout, its default draw and seven others (`--seed` 2 to 8,
  run r15) passed. How many windows the eight draws covered between them
  was not worked out.
- On the release layout, the timing models were within the stated
  tolerance pin by pin: optimistic errors up to 3.1 ps (held to 5 ps) and
  pessimistic ones up to 5.8 ps (held to 15 ps or 4%). On earlier layouts the
  model writer's arc through the TAP's inverter chain was up to 12.5 ps
  pessimistic; the tolerance allows for it.
- The abstract's M5 obstruction is cut one track around each pin, with the
  block's own metal inside the cut kept under obstruction. `make views`
  checks this against the routed DEF with a parser of its own; the first
  release candidate's abstract failed it (run r12).
- The hold repair after routing also pads paths that already meet the 10 ps
  margin (736 buffers in run r10), so the port hold paths end near 23 ps.
- Capture is simulated only at zero delay (run r14, after the release run).
  No scan flop is behind a clock gate, so the capture simulation's gated
  case is not exercised. The memories' loss of contents in shift follows
  from the RTL and was not simulated.
- The IDCODE's manufacturer field (11'h001) is a placeholder for the code that
  the SoC owner assigns.
- With today's RTL, six engines would come nearest the 84,000-cell estimate
  (86,217 cells); the count stays at 8, decided at the first synthesis.
- The netlist BIST simulation takes about six minutes, most of it to build.
- The first release candidate (`376dd43`) passed its release run, r12,
  but its abstract failed the pin opening check and it was not released;
  release 1.0 is the second candidate.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file (`rtl/files.f`) |
| `models/` | the project's simulation models of the kit's memory macros |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-accurate reference model in Python, with its tests |
| `constraints/` | the SDC for the flow and the four modes, with notes |
| `flow/` | flow settings, the floorplan, macro, pin, tap, grid, scan, port-buffer and hold-repair scripts, and the views |
| `tools/` | everything that names the house tools, with their versions |
| `scripts/` | the project's own checks and the CI driver |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, pin order, view figures and review table |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | test inputs and the benches of the engine counts, scan shift and capture, netlist BIST and reset check |

## Building and testing

The test command is `make ci` (CI calls it through `.ci/run`). It runs the
reference model's tests, the RTL lint, sign-off's lock, design, bench,
coverage and mutant checks, the short testbench runs at other `ENGINES`
values, the unit tests of the pin opening check, the four-state reset check, the
check of the BIST sequence against
the interface specification, the flow at full size to GDS, the early
sign-off on the placed design, the floorplan, scan-chain and Vt checks, the
equivalence proof and `make flow-check`. That check holds the flow's own logs
and reports at each stage to the CI conditions: every name in the
constraints is found, no endpoint is unconstrained, macros and cells are
placed legally, the supplies are connected, every net is routed, and the
router's DRC violations and the final report's setup and hold slack at each
corner are clean. Steps that do not depend on each other run side by side
with fixed thread counts, and each leaves its log in `build/ci/`. Negative
slack and router violations pass only where `signoff/pending` lists
`flow-setup`, `flow-hold` or `flow-drc` with the figure and reason; any other
failing script of the project's own passes only where its step is listed by
name. Sign-off's whole layout and timing groups run only in `make signoff`.
From a clean clone of commit `45718e1`, beside the release run, `.ci/run` with an empty HOME passed its 15 steps in 6.9 minutes, apt and pip included, and from one of `998068e`, beside run r15, its steps took 7.4 minutes.

Other targets: `make place`, `make final` (the flow's stages, each redone only
when its inputs change), `make early`, `make flow-check`, `make check-scan`,
`make scan-view`, `make scan-shift`, `make scan-capture` and `make bist-netlist` (with
`SCAN_STAGE=6_final` for the routed netlist), `make check-bist-sequence`,
`make reset-check`, `make floorplan-check`, `make vt-share`, `make engines`,
`make engines-cells`, `make engine-busy`, `make pin-order`, `make script-tests`, `make views` (the
hand-off views, after `make signoff`), and `make signoff`, which builds every
stage to GDS, runs the whole sign-off (`SIGNOFF_FLAGS` adds `--record` or
`--release`) and then the project's own scripts, and fails if any of them
fails.

The project needs the installed `signoff` command, which is the sign-off, the
OpenROAD flow scripts with the ASAP7 platform, OpenROAD, Yosys, Verilator,
KLayout, ImageMagick (for `make engine-busy`'s picture), Python 3 with pytest,
and the house tools listed in `tools/README.rst`.
