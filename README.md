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

![Routed layout of release 1.2's candidate, run r25](runs/r25-routed.png)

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
release 1.1 loaded on every edge gated by delayed enables. The testbench and
its data are release 1.1's, locked. Release 1.1's ECO stage has left the main
line's build and stays at `65c5c60`.

Release 1.2 is not released. Run r25 judged its candidate layout with `--record` (commit `be87a1d`, DEF `dfbc2f88bff2f19c`): SIGNOFF FAIL, 26 checks passed; the power goal is met (112.96 mW), and the cell area goal (15,741 um2 over 15,722) and sign-off's RTL check failed, both listed in `signoff/pending`. The release run from a clean checkout, the hand-off views and their comparison with release 1.1's were not run.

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
run r19. Release 1.2's come from run r25 at commit `be87a1d` (sign-off
with `--record`) and from run r23's layout int2 of the same RTL and settings
(flow extraction), as each row says.

| Target | Required | Release 1.1 | Release 1.2 | Status |
|---|---|---|---|---|
| Power over the workload window | at most 115 mW (goal) | 126.3 mW | 112.96 mW (r25, sign-off) | met |
| Logic power, macros excluded, full-rate tracking with the refresh idle | at least 25% below 1.1's | 44.24 mW (r19) | 27.80 mW (r25, sign-off extraction), 37.2% below | met |
| Cell area (`cell_area_um2`) | not above 15,722 um2 (goal) | 15,722 um2 | 15,741 um2 (r25) | open |
| Hold buffers added after routing | at most 200 | 537 in the rebuild r17 (736 in r10) | 10 (r25) | met |
| First global route overflow | 0 | 10 tracks | 14 tracks (r25; 2 to 20 over run r23's layouts) | open |
| Setup at SS, every mode | at least +10 ps (goal) | +11.4 ps | +35.9 ps (r25); +35.9 ps worst path of `make worst-paths` | met |
| Hold at FF, every mode | at least +10 ps (goal) | +12.6 ps | +10.1 ps (r25); +10.1 ps worst path in shift | met |
| Sign-off's RTL check | pass | pass | fails: the fold divider's stage arrays load on seven gated clocks (`signoff/pending`) | open |
| Equivalence with 1.1, gates read as load enables | proved | n/a | 80,877 of 80,877 points proved, 40 engine pipeline gates proved at engine level first (`make prove-gating`, on commit `8bd1bfd`'s RTL, equal to `be87a1d`'s) | met |
| Locked bench, coverage, mutants | pass | pass | bench 16 of 16, coverage, mutants and gatesim 22 of 22 (r25) | met |
| Four-state reset of every gated bank, each reset alone | reset within the minimum length | n/a | 1,648 gated reset flops behind 52 gates at reset after all resets (80 ns), 1,616 after `core_rst_n` alone (40 ns), 32 after `reg_rst_n` alone (40 ns) (r25) | met |
| Scan: 16 chains, shift and capture through gated flops | pass, every gate seen passing and blocking | 16 chains | 16 chains of 816 to 817 flops shift; capture 11 patterns, 293 of 293 placed gates and 7,995 gated flops seen passing and blocking (r25) | met |
| SLVT share | at most 28% | 12.6% | 16.1% (r25) | met |
| Static IR drop | 2.4% per rail | 1.82% | sign-off ir passed (r25) | met (estimate) |
| Throughput, refresh, latency, BIST | 4.0, 4,096, 32, 30,000 | 4.0, 3,944, 29, 5,396 | 4.0, 3,944, 29 (bench) | met |
| Kept frame of 1.1 | outline, pins, macros, bumps, M8/M9 | n/a | `make frame-check` passes (r25) | met |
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
  scattered over the engine band and the macro edges, moving from run to run.

## What is closed and what is open

Closed for release 1.2: the plan in the specification (section 9.6) with
its two reviews (design review rows P1 to P5 and G1 to G5); the clock gates
in the RTL of the engines, fold, refresh, taps, registers, lanes and memory
wrappers, the pipelines among them by delayed enables; the proof of the RTL
against release 1.1's (`make prove-gating`, with the engine-level proof of
the multipliers' and reciprocal's gates first, in CI, seen to fail on an
enable without its reset or its counter carries and on three broken
pipeline enables); the locked bench at 16 of 16; the four-state reset check
of every gated bank for each reset alone; the flow's hold repair, padding only
the ends under its margins (7 to 10 buffers after routing); the statistics
channels and the clock gate placement (run r20); the kept frame check; the
power breakdown by unit and kind (`make power-breakdown`) on release 1.1
(run r19) and on the gated layouts (runs r22 and r23); and release 1.1's
hand-off (run r18).

Open:

- Sign-off's RTL check fails on run r25's RTL: the fold divider's stage
  arrays and `divide_addr` load entry by entry on seven gated clocks, which
  its RTL reader cannot map (`signoff/pending`); the RTL is to hold one
  register per stage. Sign-off's equiv check passes.
- The netlist BIST run on run r25's layout was stopped before it finished,
  so it has no result on this layout (it passed on run r22's).
- The cell area and the first global route's overflow miss their targets
  (above, and `signoff/pending`).
- Release 1.2's release run from a clean checkout, its hand-off views, their
  comparison with release 1.1's (`make views-compare`, rewritten for it and
  tested on release 1.0 against 1.1), the ten worst paths per mode and the
  power breakdown on sign-off's extraction of the final layout have not been
  run, so release 1.2 is not released and the top level takes none of its
  views.
- `make prove-gating-test` fails 1 of its 7 cases: the gated sample of the
  register unit proves, but gives 272 flops rewritten where the test expects
  456, since the memory write-port change of `6b11847`; the cause of the
  difference has not been looked into.
- `make prove-gating` now takes about 45 minutes and 2.2 GB; the
  multipliers' gates are proved at engine level from any state after one
  reset cycle, and the block's points by induction hold once both designs
  have agreed for three cycles, as after a reset. It reads `scan_en` at 0;
  shift is covered by the shift simulation.
- Every path through a macro, and the macros' power and drop, rest on
  typical-only views (with 1.5 mW counted for each macro), so those figures
  are estimates.
- The equivalence search of the gated routed netlist ends inconclusive
  (`signoff/pending`); sign-off's own equiv and rtl checks pass.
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
| `tests/` | test inputs and the benches of the engine counts, power windows, scan, netlist BIST, reset check and gating proof |

## Building and testing

The test command is `make ci` (CI calls it through `.ci/run`). It runs the
reference model's tests, the RTL lint, sign-off's lock, design, bench,
coverage and mutant checks, the short testbench runs at other `ENGINES`
values, the unit tests of the pin opening check, the four-state reset check,
the check of the BIST sequence against the interface specification, the
gating proof, the flow at full size to GDS, the early sign-off on the placed
design, the floorplan, frame, scan-chain and Vt checks, the equivalence proof
of the routed netlist and `make flow-check`. Steps that do not depend on each
other run side by side with fixed thread counts, and each leaves its log in
`build/ci/`. A failing script of the project's own passes only where
`signoff/pending` lists its step by name. From a clean clone of `fab7fb4`, `.ci/run` with an empty HOME passed its 17 steps in 48 minutes, apt and pip included (41.1 minutes of steps, the gating proof the longest at 41.0). Its equivalence search of the routed netlist ends inconclusive and passes only as an own check listed in `signoff/pending`. Commits after `be87a1d`, the RTL of run r25, change documents, records and the pending list only.

`make signoff` builds the layout to GDS, runs the whole sign-off
(`SIGNOFF_FLAGS` adds `--record` or `--release`) and then the project's own
scripts on the routed layout, and fails if any of them fails. Other targets:
`make place`, `make final`, `make early`, `make flow-check`, `make
frame-check`, `make prove-gating`, `make power-breakdown`, `make check-scan`,
`make scan-view`, `make scan-shift`, `make scan-capture` and `make
bist-netlist` (with `SCAN_STAGE=6_final`), `make check-bist-sequence`, `make
reset-check`, `make floorplan-check`, `make vt-share`, `make engines`, `make
pin-order`, `make script-tests`, `make views` and `make views-compare`, and
`make worst-paths`.

The project needs the installed `signoff` command, which is the sign-off, the
OpenROAD flow scripts with the ASAP7 platform, OpenROAD, Yosys with
`read_slang`, Verilator, KLayout, z3, Python 3 with pytest, and the house
tools listed in `tools/README.rst`.
