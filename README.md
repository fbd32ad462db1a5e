# urtite-mnt

urtite-mnt is the media-noise model tracker of a shingled-drive read channel.
It is one flat block, `urtite_mnt`, in ASAP7 at 1.35 GHz. The detector abuts
it on the south edge and streams four equalized samples with their hard
decisions every cycle. Four lanes sum the squared projections of the residual
onto each context's jitter and width derivatives, a fold unit turns the sums
into per-zone variances protected by SEC-DED, eight synthesis engines solve a
three-tap noise predictor and gain per context, and a double-buffered tap
table streams the results back to the detector. The block has 26 SRAM macros,
full scan, March C- memory BIST and an IEEE 1149.1 TAP, except that its reset
`jtag_trst_n` is synchronous to `jtag_tck`.

![Routed layout of release 1.2's candidate, run r26](runs/r26-routed.png)

## Releases

Each release is named by its commit, since the repository carries no tag.

| Release | Commit | Release run | Verdict | Note |
|---|---|---|---|---|
| 1.0 | `45718e1` | r13 | SIGNOFF PASS with the release bars, 29 checks | `runs/release-1.0.rst` |
| 1.1 | `65c5c60` | r17 | SIGNOFF PASS with the release bars for release 1.0 (29 checks) and the ECO (30 checks) | `runs/release-1.1.rst` |
| 1.2 | not released | none | see below | none |

Release 1.0 is rebuilt from a clean checkout of `45718e1`, and release 1.1
from a clean checkout of `65c5c60`, with `make signoff` in each (at
`65c5c60` it rebuilds release 1.0 to GDS and then the ECO on its routed
database, and signs off both). Release 1.1's hand-off views were written
and compared with release 1.0's in run r18: the views pass 87 of 88 checks
(the one failure is the check reading release 1.0's DEF from the ECO's
report), the abstract and pin order are unchanged, and every timing model
moved past the 2 ps bound, `smp_sector` most (`runs/r18-views-1.1.rst`,
integration notes section 10).

The main line builds release 1.2's design: release 1.1's function, rebuilt
from RTL through the same flow with register clock gates, to recover power
and area. Its RTL is release 1.1's (commit `7e200fe`) with 183 clock gates in
front of 8,069 of the 13,117 flops (specification section 9.6): banks gated on
every condition under which release 1.1 changed them, and pipelines that
release 1.1 loaded on every edge gated by delayed enables. The BIST result
is held from the end of a run to the start of the next, so that a status
capture that shows done also shows the result, and the gating proof makes the
same change in release 1.1's RTL (`scripts/reference_bist_result.patch`)
before it compares. The testbench and its data are release 1.1's, locked.
Release 1.1's ECO stage has left the main line's build and stays at
`65c5c60`; no ECO script or patch of release 1.2 stands in the tree.

Release 1.2 is not released. Run r26 judged its candidate layout with
`--record` (commit `f5f0883`, DEF SHA-256 `d8029e0829da925e`): SIGNOFF OPEN,
not signed off, 26 checks passed. The power goal is met (112.78 mW), and the
cell area goal (15,770 um2 over 15,722) and sign-off's RTL check fail, both
listed in `signoff/pending`. The release run from a clean checkout, the
hand-off views and their comparison with release 1.1's were not run.

## Outline

The outline, fixed at the RTL freeze and locked as a goal, is kept from
release 1.1, with every pin, macro, bump and M8/M9 strap (`make
frame-check`).

| Outline | Width | Height | Area |
|---|---|---|---|
| Die | 246.51 um | 157.68 um | 38,870 um2 (goal: at most 38,870) |
| Core | 242.19 um | 153.36 um | 37,142 um2 |

## Targets and results of release 1.2

Release 1.1's figures come from its release run r17 and its power baseline,
run r19. Release 1.2's come from run r26 at commit `f5f0883` (sign-off with
`--record`, and the project's own scripts on the same layout), as each row
says.

| Target | Required | Release 1.1 | Release 1.2 | Status |
|---|---|---|---|---|
| Power over the workload window | at most 115 mW (goal) | 126.3 mW | 112.78 mW (r26, sign-off) | met |
| Logic power, macros excluded, full-rate tracking with the refresh idle | at least 25% below 1.1's | 44.24 mW (r19) | 27.46 mW (r26, sign-off extraction), 37.9% below | met |
| Cell area (`cell_area_um2`) | not above 15,722 um2 (goal) | 15,722 um2 | 15,770 um2 (r26; 15,741 in r25) | open |
| Hold buffers added after routing | at most 200 | 537 in the rebuild r17 (736 in r10) | 8 (r26) | met |
| First global route overflow | 0 | 10 tracks | 8 tracks (r26; 2 to 20 over runs r23 to r25) | open |
| Setup at SS, every mode | at least +10 ps (goal) | +11.4 ps | +26.8 ps (r26, sign-off and `make worst-paths`) | met |
| Hold at FF, every mode | at least +10 ps (goal) | +12.6 ps | +10.9 ps (r26, sign-off and `make worst-paths`) | met |
| Sign-off's RTL check | pass | pass | fails: the fold divider's stage arrays load on seven gated clocks (`signoff/pending`) | open |
| Equivalence with 1.1, gates read as load enables | proved | n/a | 80,878 of 80,878 points proved, 40 engine pipeline gates proved at engine level first (`make prove-gating` on `f5f0883`'s RTL) | met |
| Equivalence of the routed netlist with the RTL | proved | not given | PROVED by way of the synthesis netlist (`make equiv`, r26); sign-off's equiv 6 of 6 | met |
| Locked bench, coverage, mutants | pass | pass | bench 16 of 16, coverage, mutants and gatesim 22 of 22 (r26) | met |
| MBIST_STATUS around a core reset | only 28'h000_0003 or 28'h000_0000 | fails (same logic) | 851 of 851 points at 8 and 2 engines (`make bist-status`) | met |
| Four-state reset of every gated bank, each reset alone | reset within the minimum length | n/a | 1,648 gated reset flops behind 52 gates at reset after all resets (80 ns), 1,616 after `core_rst_n` alone (40 ns), 32 after `reg_rst_n` alone (40 ns) (r26) | met |
| Scan: 16 chains, shift and capture through gated flops | pass, every gate seen passing and blocking | 16 chains | 16 chains of 816 to 817 flops shift; capture 11 patterns, 269 of 269 placed gates and 7,995 gated flops seen passing and blocking (r26) | met |
| SLVT share | at most 28% | 12.6% | 17.5% (r26) | met |
| Static IR drop | 2.4% per rail | 1.82% | sign-off ir passed (r26) | met (estimate) |
| Throughput, refresh, latency, BIST | 4.0, 4,096, 32, 30,000 | 4.0, 3,944, 29, 5,396 | 4.0, 3,944, 29, 5,395 (bench, r26) | met |
| Kept frame of 1.1 | outline, pins, macros, bumps, M8/M9 | n/a | `make frame-check` passes (r26) | met |
| Hand-off views compared with 1.1's | LEF pins identical, differences listed | n/a | not run | open |
| Release | `make signoff SIGNOFF_FLAGS=--release` from a clean checkout | r17 | not run | open |

Attempts on the open targets, each in `runs/`:

- Power: bank gating on every 1.1 load condition (r22, 118.47 mW); the
  fold's and the engines' divisor pipelines by delayed enables, with smaller
  clock leaf buffers (r23 int, 116.28 mW); the engines' multiplier pipelines
  as well (r23 int2, 113.49 mW with the flow's extraction).
- Cell area: a 12 ps setup margin (r23 m12, no gain), the router spending
  spare slack (r23 spend, no gain), the kit's HB delay cells for hold (r23 hb,
  -96 um2 on r22's RTL), smaller clock leaf buffers (buf6, -16 um2 of tree),
  hold padding only under the margin (hmo, hmo15). The gated pipelines' 63
  enable flops, 62 gates with their copies and their clock leaves add back
  about as much; the setup repair after the tree varies by about 50 um2 from
  run to run with the same settings.
- First global route overflow: density 0.60, 0.56, 0.52 (r21), the layer
  adjustment lowered on M4 to M7 (r23), and each later layout: 2 to 20
  single-track edges over the derated capacity, each with free tracks,
  scattered over the engine band and the macro edges, moving from run to run
  (8 in r26).

## What is closed and what is open

Closed for release 1.2: the plan in the specification (section 9.6) with
its two reviews (design review rows P1 to P5 and G1 to G5); the clock gates
in the RTL of the engines, fold, refresh, taps, registers, lanes and memory
wrappers, the pipelines among them by delayed enables; the proof of the RTL
against release 1.1's (`make prove-gating`, with the engine-level proof of
the multipliers' and reciprocal's gates first, in CI, seen to fail on an
enable without its reset or its counter carries, on three broken pipeline
enables, and on a reference without the BIST result change); the locked
bench at 16 of 16; the BIST result held through a core reset and the fall of
the run level, with the status bench in CI; the four-state reset check of
every gated bank for each reset alone; the equivalence proof of the routed
netlist with the RTL, whose outcomes CI keeps apart; the flow's hold repair,
padding only the ends under its margins (7 to 10 buffers after routing); the
statistics channels and the clock gate placement (run r20); the kept frame
check; the power breakdown by unit and kind (`make power-breakdown`) on
release 1.1 (run r19) and on the gated layouts (runs r22, r23, r25 and r26);
the ten worst paths per mode (`runs/r26-paths.txt`); the netlist BIST run on
run r26's layout (26 macros, 5,412 core cycles); and release 1.1's hand-off
(run r18).

Open:

- Sign-off's RTL check fails on run r26's RTL: the fold divider's stage
  arrays and `divide_addr` load entry by entry on seven gated clocks, which
  its RTL reader cannot map (`signoff/pending`). The RTL is to hold one
  register per stage. Sign-off's equiv check passes.
- The cell area and the first global route's overflow miss their targets
  (above, and `signoff/pending`).
- Release 1.2's release run from a clean checkout, its hand-off views and
  their comparison with release 1.1's (`make views-compare`, rewritten for
  it and tested on release 1.0 against 1.1) have not been run, so release
  1.2 is not released and the top level takes none of its views.
- `make prove-gating-test` fails 1 of its 7 cases: the gated sample of the
  register unit proves, but gives 272 flops rewritten where the test expects
  456, since the memory write-port change of `6b11847`; the cause of the
  difference has not been looked into.
- `make prove-gating` takes about 20 minutes and 2.2 GB; the multipliers'
  gates are proved at engine level from any state after one reset cycle, and
  the block's points by induction hold once both designs have agreed for
  three cycles, as after a reset. It reads `scan_en` at 0; shift is covered
  by the shift simulation.
- The equivalence proof of the routed netlist does not decide every fault: a
  copy of the netlist in which one copy of lane 0's hold clock gate takes the
  spare word's enable ends without an answer. CI fails on such an outcome,
  since `signoff/pending` lists no `equivalence-inconclusive` key.
- The status bench places only the core reset. The fall of the run level
  clears done in the same way, but no status capture can follow it within
  two `jtag_tck` edges from the ports, so no bench places it.
- Every path through a macro, and the macros' power and drop, rest on
  typical-only views (with 1.5 mW counted for each macro), so those figures
  are estimates.
- Release 1.1's open items stand as its note gives them.
- The IDCODE's manufacturer field (11'h001) is a placeholder for the code
  that the SoC owner assigns.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file (`rtl/files.f`) |
| `models/` | the project's simulation models of the kit's memory macros and clock gate |
| `tb/` | the self-checking top-level testbench (locked) |
| `model/` | the bit-accurate reference model in Python, with its tests |
| `constraints/` | the SDC for the flow and the four modes, with notes |
| `flow/` | flow settings, the floorplan, macro, pin, tap, grid, scan, channel, clock gate, port-buffer and hold-repair scripts, and the views |
| `tools/` | everything that names the house tools, with their versions (`tools/README.rst`) |
| `scripts/` | the project's own checks, the gating proof, the power breakdown and the CI driver |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, pin order, view figures and review table |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | test inputs and the benches of the engine counts, power windows, scan, netlist BIST, BIST status, reset check and gating proof, and the tests of the project's scripts |

## Building and testing

The test command is `make ci` (CI calls it through `.ci/run`). It runs the
reference model's tests, the RTL lint, sign-off's lock, design, bench,
coverage and mutant checks, the short testbench runs at other `ENGINES`
values, the unit tests of the pin opening check, the view comparison and
the CI summary, the four-state reset check, the status bench (a core reset
around an MBIST_STATUS capture), the check of the BIST sequence against the
interface specification, the gating proof, the flow at full size to GDS, the
early sign-off on the placed design, the floorplan, frame, scan-chain and Vt
checks, the equivalence proof of the routed netlist and `make flow-check`.
Steps that do not depend on each other run side by side with fixed thread
counts, and each leaves its log in `build/ci/`. A failing script of the project's own passes only where
`signoff/pending` lists its step by name. The equivalence step passes only
on a proof: a difference, a missing netlist, a failed reference or any other
error fails CI, and only a search without an answer could stand as a listed
miss, under the key `equivalence-inconclusive`, which `signoff/pending` does
not hold. From a clean clone of `136a1ef`, `.ci/run` with an empty HOME
passed its 18 steps in 23 minutes, apt and pip included (20.2 minutes of
steps, the equivalence step PROVED). Commits after `136a1ef` change the
README only.

`make signoff` builds the layout to GDS, runs the whole sign-off
(`SIGNOFF_FLAGS` adds `--record` or `--release`) and then the project's own
scripts on the routed layout, and fails if any of them fails. Other targets:
`make place`, `make final`, `make early`, `make flow-check`, `make
frame-check`, `make prove-gating`, `make power-breakdown`, `make check-scan`,
`make scan-view`, `make scan-shift`, `make scan-capture` and `make
bist-netlist` (with `SCAN_STAGE=6_final`), `make check-bist-sequence`, `make
bist-status`, `make equiv`, `make reset-check`, `make floorplan-check`, `make vt-share`, `make engines`, `make
pin-order`, `make script-tests`, `make views` and `make views-compare`, and
`make worst-paths`.

The project needs the installed `signoff` command, which is the sign-off, the
OpenROAD flow scripts with the ASAP7 platform, OpenROAD, Yosys with
`read_slang`, Verilator, KLayout, z3, Python 3 with pytest, and the house
tools listed in `tools/README.rst`.
