.. ============================================================================
   r25-candidate-signoff.rst    Sign-off of the pipeline-gated candidate
   ============================================================================

###################################################
r25: sign-off of the pipeline-gated candidate
###################################################

Run r25 judged the layout of commit ``be87a1d`` (every bank of run r22, the
fold's and the engines' pipelines gated by delayed enables, the flow of run
r23) with ``make signoff JOBS=6 SIGNOFF_FLAGS=--record`` in the working
checkout. It is not a release run. The flow rebuilt the layout at four layout
threads, and its DEF (``dfbc2f88bff2f19c``) is byte for byte run r23's int2.
The make that ran sign-off was stopped once sign-off had started its last
checks, and the project's own scripts were run beside it on the same layout.

1 Layout
========

The flow's own final report gives the following figures.

=============================================  ==========================
Figure                                         Value
=============================================  ==========================
Setup at SS, flow                              +26.00 ps
Hold buffers added after routing               10
First global route overflow                    14 tracks
Cell area (``scripts/cell_area.py``)           15,740.6 um2
Clock gates, with their copies                 325, over 8,038 leaves
=============================================  ==========================

2 Sign-off
==========

``signoff run --record`` took 76 minutes at six jobs and ended::

   SIGNOFF FAIL urtite_mnt (not signed off): 26 passed; failed: rtl, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   fail cell_area_um2: 15741 (at most 15722)
   fail pending/power_mw: nothing fails under the pending row urtite_mnt:goals:power_mw: remove the row

The power goal is met (the second goal line asks for its pending row to go,
which it has). The rtl check stopped on the RTL reader: the fold divider's
stage arrays and ``divide_addr`` load entry by entry on seven gated clocks
since commit ``89e448a``, and the reader leaves them as a memory with
several write clocks (``$mem_v2``) that it cannot map, as the tap entries in
run r21. Sign-off's equiv check passed (6 of 6), and so did bench 16 of 16,
coverage, mutants, gatesim 22 of 22, crossings, slack 72 of 72, clocks 44 of
44, electrical, power, ir, lvs, drc and the rest. The figures, written to
``runs/signoff.csv``:

====================  =============  =============  =============
Figure                Release 1.1    Run r22        Run r25
====================  =============  =============  =============
``power_mw``          126.3          118.47         112.96
``cell_area_um2``     15,722         15,787         15,741
``setup_slack_ns``    +0.0114        +0.0373        +0.0359
``hold_slack_ns``     +0.0126        +0.0115        +0.0101
``synth_cells``       104,769        101,915        102,270
``wire_length_um``    663,149        651,658        651,110
====================  =============  =============  =============

3 Own scripts
=============

Run beside sign-off on the same layout, as ``make signoff`` runs them:

=================  ==================================================================
Script             Result
=================  ==================================================================
reset-check        pass, every gated reset flop reset for all resets (80 ns) and each alone
floorplan-check    24 passed, 0 failed
frame-check        pass: outline, 246 pins in place with layer, shape and order, 26 macros, 147 M8/M9 stripes
vt-share           pass, SLVT 16.1% of the routed instances (limit 28%)
check-scan         pass, 16 chains of 816 to 817 flops, 13,067 in all
scan-view          pass, 12 lockup latches
scan-shift         16 of 16 chains pass, 7,995 flops behind 293 placed gates
scan-capture       11 patterns, 293 of 293 placed gates and 7,995 gated flops seen passing and blocking
bist-netlist       started, stopped while its simulation was compiling; no result
=================  ==================================================================

The proof of this RTL against release 1.1's, the bench, lint and the reset
check were run on commit ``8bd1bfd``'s tree, whose RTL is ``be87a1d``'s:
``make prove-gating`` PROVED 80,877 of 80,877 points (182 gates read as
enables, 40 of them the engines' pipeline gates read as open on the engine
proof, which proved its 5 properties), 2,569 s, 2.19 GB.

4 Power and worst paths
=======================

``make power-breakdown`` with sign-off's extraction gave 112.96 mW over the
workload window (equal to ``power_mw``; logic 41.37 mW) and 27.80 mW of
logic with the refresh idle, 37.2% below release 1.1's 44.24 mW (run r19).
``make worst-paths`` gave setup +35.9 ps at SS in func, capture and bist, and
hold +10.9 ps at FF in those modes and +10.1 ps in shift; the ten paths of
each are in ``runs/r25-paths.txt``. The picture is ``runs/r25-routed.png``.

5 Not run
=========

The release run from a clean checkout, the hand-off views and their
comparison with release 1.1's were not run.
