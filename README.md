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

![Routed layout of release 1.1, run r17](runs/r17-routed.png)

Two releases stand, each named by its commit, since the repository carries
no tag:

| Release | Commit | Release run | Verdict | Note |
|---|---|---|---|---|
| 1.0 | `45718e1` | r13 | SIGNOFF PASS with the release bars, 29 checks | `runs/release-1.0.rst` |
| 1.1 | `65c5c60` | r17 | SIGNOFF PASS with the release bars for both configurations: release 1.0 29 checks, the ECO 30 checks, records included | `runs/release-1.1.rst` |

Release 1.1 is a functional ECO on release 1.0's routed database. It
corrects two defects found after release 1.0 by reading its RTL against the
interface specification (design review rows E1 and E2): a field already
running when a core reset or a BIST run ends was tracked in the wrong zone,
and a refresh restarted by a zone change after `refresh_en` was cleared
never completed. It also sets the IDCODE version to 4'h1. Release 1.0's RTL,
testbench, constraints and flow scripts are unchanged, and `make` still
rebuilds its routed DEF byte for byte (SHA-256 `77de3e47f75d31d9`). The RTL
and test changes are patches in `eco/`, and the ECO is a scripted stage on
release 1.0's routed database (`make eco`, plan in `doc/eco.rst`, record in
`runs/r16-eco.rst`). Pins, pin order, outline and placement of release 1.0
are kept: no release cell moved or was removed, 101 cells were added and 210
nets routed anew.

Run r16 signed off the ECO layout with `signoff run --record` (SIGNOFF PASS,
29 checks). Run r17 checked out commit `7c52bd4` into an empty folder with an
empty build folder and ran `make signoff FLOW_THREADS=4 JOBS=4
SIGNOFF_FLAGS=--release`, which rebuilds release 1.0 to GDS, then the ECO,
runs both sign-offs with the release bars and the project's own scripts on
both layouts. Before its second sign-off began, the checkout was moved on to
`65c5c60`, which adds only the ECO's record in `runs/signoff.csv`, the
two-step equivalence target and documents. It rebuilt release 1.0's routed
DEF byte for byte and the ECO's DEF as run r16 made it (SHA-256
`65b4e64e51f5148c`). In r17 both sign-offs gave SIGNOFF PASS with the release bars: release 1.0
with 29 checks and the ECO with 30 (frozen table, goals and record
included). The project's own shift, capture and BIST simulations were still
running in r17 when this commit was made; on the same two DEFs they passed in
runs r13 to r15 and r16.

## RTL freeze

The RTL was frozen at commit `0ea2374`. Since then it has changed once, at
commit `843ce59`, for a reason from sign-off's rtl report: the two products of
the engines' reciprocal are written out as radix-4 carry-save trees, so that
the equivalence proof covers all 41,306 compare points instead of leaving 183
to random cycles. The function is unchanged, and the two versions of the
module were proved equal. Release 1.1's RTL is release 1.0's with
`eco/rtl.patch` applied (`mnt_samples`, `mnt_refresh` and the IDCODE value in
`mnt_pkg`). The outline, fixed at the freeze and locked as a goal, is:

| Outline | Width | Height | Area |
|---|---|---|---|
| Die | 246.51 um | 157.68 um | 38,870 um2 (goal: at most 38,870) |
| Core | 242.19 um | 153.36 um | 37,142 um2 |

## Targets and results

Release 1.0's targets and results are given first, from its release run r13 at commit `45718e1`.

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
| Release | `signoff run --release` passes with nothing open | SIGNOFF PASS with the release bars, signoff/pending empty; release 1.0, commit `45718e1` | r13 | closed |
| Hand-off views | views of the signed-off layout, checked against it | 24 views; 88 of 88 view checks and the pin opening check pass; models within 3.1 ps optimistic and 5.8 ps pessimistic | r13 | closed |
| CI | 30 minutes | 15 of 15 steps in 6.9 minutes with an empty HOME, beside the release run; steps of 7.4 minutes on `998068e`, beside run r15 | `.ci/run` on clean clones of `45718e1` and `998068e` | closed |

The ECO's own targets and release 1.1's results are given next. Rows marked
r16 come from the ECO's sign-off at commit `7c52bd4` (record committed in
`65c5c60`), rows marked r17 from the release run at commit `65c5c60`; both
judged the same ECO layout (DEF `65b4e64e51f5148c`).

| Target | Required | Measured | Run | Status |
|---|---|---|---|---|
| Cells moved | 0 (goal) | 0; no release cell resized | r16 | closed |
| Cells removed | 0 (goal) | 0; 159 fill and decap cells under new cells were taken out and 236 put back, which sign-off's frozen check does not count | r16 | closed |
| Cells added | at most 200 (goal, from the ECO plan) | 132: 109 of the netlist edit (108 gates and the scan flop `u_samples.armed`) and 23 buffers | r16 | closed |
| Nets rerouted | at most 600 (goal, from the ECO plan) | 263 | r16 | closed |
| Kept from release 1.0 | ports, pins, pin order, outline, placement | frozen check 7 of 7 against release 1.0's routed DEF; LEF identical | r16 | closed |
| Defects E1, E2 and the IDCODE | tests written from the interface specification fail on release 1.0 and pass on 1.1 | fail on 1.0 in `bist`, `bist_fault`, `resets` and `stream`; all 11 runs pass on 1.1 | r16 | closed |
| E3 | a same-cycle case checked | `ecc` places a fold and a refresh error in one cycle; fails with the priority reversed | r16 | closed (refresh over register port not tested) |
| Core clock at SS | 740.7 ps met | sign-off setup slack +11.4 ps | r16 | closed |
| Setup and hold in every mode, 5% OCV | met | 72 of 72 slack items; worst hold +12.6 ps at FF; the ten worst paths of each mode as in release 1.0 | r16 | closed (estimate: typical-only SRAM views) |
| Equivalence | proved | sign-off's equiv and rtl checks pass on the ECO netlist against the patched RTL; `make equiv-eco` proves it in two steps | r16, CI | closed |
| Coverage, mutants | 90%; 85% and 70% | 99.8% of lines, 97.7% of branches; 100% of 30 and of 20 | r16 | closed |
| Scan | 16 chains within one flop | 16 chains of 812 or 813 flops (`armed` in chain 11); shift, capture and view pass | r16 | closed |
| Power and static drop | about 130 mW; 2.4% at 1 x | 126.3 mW; 1.82% | r16 | closed (estimate) |
| Sign-off of the ECO | SIGNOFF PASS | SIGNOFF PASS with 29 checks passed, record written | r16 | closed |
| Release 1.1 | `signoff run --release` on both releases from a clean checkout | SIGNOFF PASS urtite_mnt (29) and urtite_mnt_eco (30), signoff/pending empty; own simulations of r17 not ended, passed on the same DEFs in r16 | r17 | closed |
| Hand-off views of 1.1 | pins, pin order and scan view unchanged or listed; models within a stated tolerance | LEF and pin order as release 1.0's, chain 11 gains `armed`; timing models not yet compared on the final layout | `make views-eco` | open |
| CI | 30 minutes | 26 of 26 steps in 24.9 minutes with an empty HOME, the ECO stage and its proof included | `.ci/run` on a clean clone of `d5b5ef6` | closed |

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

For release 1.1, closed: the tests of E1, E2 and E3 written from the interface
specification and seen to fail on release 1.0 (or, for E3, with the priority
reversed); the ECO plan and its review (design review rows V1 to V6); the
netlist edit, computed from the patched RTL's synthesis and release 1.0's
routed netlist with every reused net proved and every cube literal proved by
SAT; the ECO layout with nothing of release 1.0 moved or removed; the ECO's
own sign-off with its frozen table and goals (run r16); the two-step
equivalence proof in CI; and the ten worst paths of each mode on both
layouts (`runs/r16-paths-release.txt`, `runs/r16-paths-eco.txt`).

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
- Release 1.1: the ECO leaves 3 release gates without a load, in place,
  since no release cell is removed. Of the 44 targets of the netlist edit,
  31 rest on random patterns in the patch's own self-check; the equivalence
  proofs cover all of them.
- Release 1.1: the refresh's priority over the register port in ECC_LAST is
  not tested, nor a field rising at the second or third edge after a core
  reset (the specification leaves those edges open) or at the end of a BIST
  hold.
- Release 1.1: the direct equivalence search of the ECO netlist against the
  patched RTL ends without an answer, so CI proves it in two steps through
  the patched synthesis.
- The 10 tracks of global-route overflow of release 1.0 lie on M6 over the
  statistics banks (run r16, section 7); the ECO keeps that placement, and a
  later placement run could hold each bank's multiplexers in its channel.
- Sign-off's DRC ran on the ECO layout with its default draw of windows
  only.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL of release 1.0, one module per file (`rtl/files.f`) |
| `eco/` | release 1.1's RTL and test changes as patches, and its design description |
| `models/` | the project's simulation models of the kit's memory macros |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-accurate reference model in Python, with its tests |
| `constraints/` | the SDC for the flow and the four modes, with notes |
| `flow/` | flow settings, the floorplan, macro, pin, tap, grid, scan, port-buffer and hold-repair scripts, and the views |
| `tools/` | everything that names the house tools, with their versions |
| `scripts/` | the project's own checks and the CI driver |
| `signoff/` | the sign-off configurations of release 1.0 and of the ECO, the locked limits and the pending list |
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
CI also runs the release 1.1 ECO: the patched synthesis, the netlist
patch, the ECO layout, its function sign-off (lock, design, bench, coverage
and mutants with the patched testbench), reset check, BIST sequence check,
flow check (`--eco`: the ECO stage's own report and logs), floorplan, scan
and Vt checks, and the two-step equivalence proof. From a clean clone of
commit `d5b5ef6`, `.ci/run` with an empty HOME passed its 26 steps in 24.9
minutes, apt and pip included.

Other targets: `make place`, `make final` (the flow's stages, each redone only
when its inputs change), `make early`, `make flow-check`, `make check-scan`,
`make scan-view`, `make scan-shift`, `make scan-capture` and `make bist-netlist` (with
`SCAN_STAGE=6_final` for the routed netlist), `make check-bist-sequence`,
`make reset-check`, `make floorplan-check`, `make vt-share`, `make engines`,
`make engines-cells`, `make engine-busy`, `make pin-order`, `make script-tests`, `make views` (the
hand-off views, after `make signoff`), `make worst-paths` (ten worst paths of
each mode, `PATHS_DEF` names the layout), and `make signoff`, which builds
release 1.0 to GDS and then the ECO, runs both sign-offs (`SIGNOFF_FLAGS`
adds `--record` or `--release` to both) and then the project's own scripts on
both layouts, and fails if any of them fails. The ECO has `make eco`,
`make eco-function`, `make equiv-eco`, `make eco-picture`, `make views-eco`
(its views, compared with release 1.0's by `make views-compare`), and the
`eco-` forms of the scan, BIST, floorplan, reset, Vt and flow checks.

The project needs the installed `signoff` command, which is the sign-off, the
OpenROAD flow scripts with the ASAP7 platform, OpenROAD, Yosys, Verilator,
KLayout, ImageMagick (for `make engine-busy`'s picture), Python 3 with pytest,
and the house tools listed in `tools/README.rst`.
