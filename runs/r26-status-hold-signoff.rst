.. ============================================================================
   r26-status-hold-signoff.rst    Sign-off after the BIST result hold
   ============================================================================

###################################################
r26: sign-off after the BIST result hold
###################################################

The TAP could capture MBIST_STATUS as done without its result (28'h000_0001)
when a core reset came up to two ``jtag_tck`` edges before the capture,
because the reset cleared pass and the fail map at the same ``core_clk``
edge as done, and done reaches the TAP through a two-flop synchronizer.
Commit ``f5f0883`` holds pass and the fail map from the end of a run to the
start of the next. Run r26 rebuilt the layout of that commit from an empty
build folder and judged it with ``make signoff JOBS=5 SIGNOFF_FLAGS=--record``
in the working checkout. The checkout moved to ``8d8c3cf`` while sign-off
ran (the documents, the status bench and its make target), and no design,
constraint or flow file changed between the two. It is not a release run.

1 Function
==========

The status bench (``make bist-status``) places the fall of a 60 ns core
reset from 80 ns before to 5 ns after a status capture in 0.1 ns steps, at 8
and at 2 engines.

======================  ==========================  ==========================
Bench run               RTL before ``f5f0883``      RTL of ``f5f0883``
======================  ==========================  ==========================
Points, 8 engines       851                         851
Read 28'h000_0003       70                          469
Read 28'h000_0000       382                         382
Read anything else      399 (28'h000_0001)          0
Verdict                 FAIL (same at 2 engines)    PASS (same at 2 engines)
======================  ==========================  ==========================

The bad readings came for falls from 2.0 to 42.1 ns before the capture edge::

   STATUS RESET capture 28'h0000001 with core_rst_n falling 42.1 ns before the capture edge (point 379)
   STATUS RESET FAIL 399 of 851 points, 0 other errors

The fall of the run level clears done in the same way, but no status capture
can follow it within two ``jtag_tck`` edges from the ports, since an
instruction scan comes between, so no bench places it.

``make prove-gating``, whose reference (commit ``7e200fe``) now takes the
same change by ``scripts/reference_bist_result.patch``, proved the RTL
(PROVED, 80,878 of 80,878 points, 182 gates read as enables, 1,215 s,
2.15 GB). Run without the patch it failed on exactly the held registers, 27
flops unproven (``u_bist.fail_held[0..25]``, ``u_bist.pass``), so the proof
sees the change and finds no other.

2 Layout
========

The flow ran at four layout threads from synthesis. Its own final report and
``scripts/cell_area.py`` give the following figures, with run r25's for
comparison.

=============================================  =============  =============
Figure                                         Run r25        Run r26
=============================================  =============  =============
Setup at SS, flow                              +26.00 ps      +18.94 ps
Hold at FF, flow                               n/a            +12.77 ps
Hold buffers added after routing               10             8
First global route overflow                    14 tracks      8 tracks
Cell area                                      15,740.6 um2   15,770.3 um2
Placed clock gates, with their copies          325            301
=============================================  =============  =============

The routed DEF's SHA-256 begins ``d8029e0829da925e``. The picture is
``runs/r26-routed.png``. The change adds no cell of its own, so the layout
differs from run r25's by the flow's run-to-run spread: the cell area
moved 30 um2 further from its goal, and the eight overflowing edges are
single tracks over the derated capacity, each with free tracks, as in run
r23.

3 Sign-off
==========

``signoff run --record`` ended::

   SIGNOFF OPEN urtite_mnt (not signed off): 26 passed; open: rtl, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   fail cell_area_um2: 15770 (at most 15722)

Both open checks are listed in ``signoff/pending``. The rtl check stops on
the RTL reader, which leaves the fold divider's stage arrays as a memory
with several write clocks (``$mem_v2``), as in run r25. Sign-off's equiv
(6 of 6), bench (16 of 16), coverage, mutants, gatesim (22 of 22),
crossings (10 of 10), slack (72 of 72), electrical, ir, lvs and the rest
passed. The figures, written to ``runs/signoff.csv``:

====================  =============  =============  =============
Figure                Release 1.1    Run r25        Run r26
====================  =============  =============  =============
``power_mw``          126.3          112.96         112.78
``cell_area_um2``     15,722         15,741         15,770
``setup_slack_ns``    +0.0114        +0.0359        +0.0268
``hold_slack_ns``     +0.0126        +0.0101        +0.0109
``synth_cells``       104,769        102,270        101,993
``wire_length_um``    663,149        651,110        649,958
====================  =============  =============  =============

The project's own proof of the final netlist against the RTL (``make
equiv``, by way of the synthesis netlist) ended PROVED in 80 s at four
threads: both jobs EQUIVALENT. On copies of the same netlist, one with the
buffer that drives ``reg_rdata[5]`` swapped for an inverter gave DIFFERENT
(90 s), and one in which a copy of lane 0's hold clock gate takes the spare
word's enable ended INCONCLUSIVE, so a fault of that kind is not decided by
the proof.

4 Own scripts
=============

``make signoff`` ran them after sign-off on the same layout:

=================  ==================================================================
Script             Result
=================  ==================================================================
reset-check        pass, 1,648 gated reset flops behind 52 gates after all resets (80 ns), 1,616 after ``core_rst_n`` alone, 32 after ``reg_rst_n`` alone (40 ns)
floorplan-check    24 passed, 0 failed
frame-check        9 passed, 0 failed
vt-share           pass, SLVT 17.5% of the routed instances (limit 28%)
check-scan         11 passed: 16 chains of 816 to 817 flops, 13,067 in all
scan-view          pass, 12 lockup latches
scan-shift         16 of 16 chains pass, 7,995 flops behind 269 placed gates
scan-capture       11 patterns, 269 of 269 placed gates and 7,995 gated flops seen passing and blocking
bist-netlist       pass, 26 macros, 5,412 core cycles and 200 test clock cycles
=================  ==================================================================

5 Power and worst paths
=======================

``make power-breakdown`` with sign-off's extraction gave 112.78 mW over the
workload window (equal to ``power_mw``; logic 41.17 mW) and 27.46 mW of
logic with the refresh idle, 37.9% below release 1.1's 44.24 mW (run r19).
``make worst-paths`` gave setup +26.8 ps at SS in func, capture and bist, and
hold +10.9 ps at FF in every mode; the ten paths of each are in
``runs/r26-paths.txt``.

6 Not run
=========

The release run from a clean checkout, the hand-off views and their
comparison with release 1.1's were not run.
