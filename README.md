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

![Routed layout of release 1.2's candidate, run r22](runs/r22-routed.png)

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
and area. Its RTL is release 1.1's (commit `7e200fe`) with 121 clock gates in
front of 4,350 of the 13,054 flops (specification section 9.6). The testbench
and its data are release 1.1's, locked. Release 1.1's ECO stage has left the
main line's build and stays at `65c5c60`.

Release 1.2 is not signed off. Run r22 signed off its candidate layout with
`--record` (commit `90514d5`, DEF `6e988e45cca78298`): SIGNOFF FAIL with 27 checks passed and only the goals failed (power 118.47 mW over 115, cell area 15,787 um2 over 15,722), both listed in `signoff/pending`. Its power
misses the 115 mW goal and the idle-refresh logic power misses its 25%
saving (below), and the release run from a clean checkout, the hand-off
views and their comparison with release 1.1's were not run.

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
run r19. Release 1.2's come from run r22 at commit `90514d5`, unless the
row names another run.

| Target | Required | Release 1.1 | Release 1.2 | Status |
|---|---|---|---|---|
| Power over the workload window | at most 115 mW (goal) | 126.3 mW | 118.47 mW | open |
| Logic power, macros excluded, full-rate tracking with the refresh idle | at least 25% below 1.1's | 44.24 mW (r19) | 35.57 mW, 20% below | open |
| Cell area (`cell_area_um2`) | not above 15,722 um2 (goal) | 15,722 um2 | 15,787 um2 | open |
| Hold buffers added after routing | at most 200 | 537 in the rebuild r17 (736 in r10) | 45 | closed |
| First global route overflow | 0 | 10 tracks | 3 tracks (flow, r22 layout) | open |
| Setup at SS, every mode | at least +10 ps (goal) | +11.4 ps | +37.3 ps | closed |
| Hold at FF, every mode | at least +10 ps (goal) | +12.6 ps | +11.5 ps | closed |
| Equivalence with 1.1, gates read as load enables | proved | n/a | 80,910 of 80,910 points proved, every register paired (`make prove-gating`) | closed |
| Locked bench, coverage, mutants | pass | pass | bench 16 of 16, coverage and mutants pass | closed |
| Four-state reset of every gated bank, each reset alone | reset within the minimum length | n/a | 1,648 gated reset flops behind 52 gates known and at reset after all resets (80 ns), 1,616 after `core_rst_n` alone (40 ns), 32 after `reg_rst_n` alone (40 ns) | closed |
| Scan: 16 chains, shift and capture through gated flops | pass, every gate seen passing and blocking | 16 chains | 16 chains shift; capture 11 patterns, 173 of 173 placed gates and 4,350 gated flops seen passing and blocking | closed |
| SLVT share | at most 28% | 12.6% | within 28% (`make vt-share`) | closed |
| Static IR drop | 2.4% per rail | 1.82% | sign-off ir passed | closed (estimate) |
| Throughput, refresh, latency, BIST | 4.0, 4,096, 32, 30,000 | 4.0, 3,944, 29, 5,396 | 4.0, 3,944, 29, 5,395 (bench) | closed |
| Kept frame of 1.1 | outline, pins, macros, bumps, M8/M9 | n/a | `make frame-check` passes | closed |
| Hand-off views compared with 1.1's | LEF pins identical, differences listed | n/a | not run | open |
| Release | `make signoff SIGNOFF_FLAGS=--release` from a clean checkout | r17 | not run | open |

Power is the open target. Gating per the plan's rule (a gate opens on every
condition under which release 1.1 changed its flops) leaves every register
that release 1.1 loads on every edge on the free clock: the engines'
multiplier and reciprocal pipelines, the lanes' pipeline, the fold's divider
and blend, and the statistics unit's time-sliced registers. With the refresh
idle the engines' pipelines alone still draw about 5 mW of clock-pin power.
Gating those on the operations that use them was tried for the lanes (949 of
1,027 flops a lane, their shares 47 to 63% of the workload), and a lane-level
proof and 10.2 million cycles of side-by-side simulation found no difference
at the ports or at any clocked macro pin. It was not taken: its registers
differ from release 1.1's in idle cycles, so it breaks the register-paired
proof that the plan requires, and it changes the plan's rule, which would need
its own review. That and a lighter clock tree are the next attempts.

## What is closed and what is open

Closed for release 1.2: the plan in the specification (section 9.6) with
its two reviews (design review rows P1 to P5 and G1 to G5); the clock gates
in the RTL of the engines, fold, refresh, taps, registers, lanes and memory
wrappers; the proof of the RTL against release 1.1's (`make prove-gating`,
in CI, seen to fail on an enable without its reset or its counter carries);
the locked bench at 16 of 16; the four-state reset check of every gated
bank for each reset alone; the scan checks with gated flops; the flow's hold
repair (only endpoints under its 12 ps margin), the statistics channels and
the clock gate placement (run r20); the kept frame check; the power breakdown
by unit and kind (`make power-breakdown`) on release 1.1 (run r19) and on
the candidate (run r22); and release 1.1's hand-off (run r18).

Open:

- Power, idle-refresh logic power and the first global route's overflow miss
  their targets (above, and `signoff/pending`).
- Release 1.2's release run, its hand-off views, their comparison with
  release 1.1's, the ten worst paths per mode and the clock report of the
  final layout have not been run, so release 1.2 is not released and the
  top level takes none of its views.
- Every path through a macro, and the macros' power and drop, rest on
  typical-only views (with 1.5 mW counted for each macro), so those figures
  are estimates.
- The gating proof's induction is not needed today (every point closes by
  merging or SAT), but points it proves by induction hold only after both
  designs agree for three cycles. It reads `scan_en` at 0; shift is covered
  by the shift simulation.
- The flow stamps hold the thread count, so a make with another
  `FLOW_THREADS` rebuilds every stage; run r22's own scripts ran on a
  rebuild at three threads (section 3 of its record).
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
`signoff/pending` lists its step by name. From a clean clone of `b600a09`, `.ci/run` with an empty HOME passed its 17 steps in 24.6 minutes, apt and pip included. Its equivalence search of the routed netlist ends inconclusive and passes only as an own check listed in `signoff/pending`.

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
