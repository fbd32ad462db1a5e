.. ============================================================================
   r22-candidate-signoff.rst    Sign-off of release 1.2's candidate layout
   ============================================================================

###################################################
r22: sign-off of release 1.2's candidate layout
###################################################

Run r22 judged the layout of commit ``90514d5``, the gated RTL with every
fix of run r21, with ``signoff run signoff/urtite_mnt.toml -j 7 --record``,
and ran the project's own scripts and the power breakdown on the same layout.
It is not a release run: it ran in the working checkout, not a clean one.

1 Layout
========

The flow's own final report gives the following figures.

=============================================  ==========================
Figure                                         Value
=============================================  ==========================
Setup at SS, flow                              +32.40 ps
Hold at FF before the repair after routing     +7.28 ps (41 endpoints under 12 ps)
Hold buffers added after routing               45
First global route overflow                    3 tracks
Design area, macros included                   24,717 um2
=============================================  ==========================

2 Sign-off
==========

``signoff run --record`` took 76 minutes at seven jobs and ended::

   SIGNOFF FAIL urtite_mnt (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   fail power_mw: 118.47 (at most 115)
   fail cell_area_um2: 15787 (at most 15722)

Every check but the goals passed: bench 16 of 16, coverage, mutants, gatesim
22 of 22, equiv, rtl, crossings 10 of 10, slack 72 of 72, clocks 44 of 44,
electrical, power, ir, lvs, drc and the rest. The main figures, written to
``runs/signoff.csv``, are given below against release 1.1.

====================  =============  =============
Figure                Release 1.1    Run r22
====================  =============  =============
``power_mw``          126.3          118.47
``cell_area_um2``     15,722         15,787
``setup_slack_ns``    +0.0114        +0.0373
``hold_slack_ns``     +0.0126        +0.0115
``synth_cells``       104,769        101,915
``wire_length_um``    663,149        651,658
====================  =============  =============

The report names DEF ``6e988e45cca78298``, the rebuild of section 3. The
checks that ran in the first 14 minutes (size, placement, structure, design,
grid) read the DEF of the four-thread run, which was not kept, so whether the
two DEFs are equal is not known. The cell area is over the goal because the
setup repair now works to a 20 ps margin (run r21) and upsizes the paths it
finds.

3 Own scripts
=============

The own scripts ran on the routed layout. While they ran, a make with
another thread count (``FLOW_THREADS=3``) found the stamps changed, because
they hold the thread count, and rebuilt every stage from synthesis into the
same folder at 19:15, 14 minutes into the sign-off run. The scripts' results
below are those of that rebuild (DEF ``6e988e45cca78298``); which DEF each
of sign-off's checks read is given in section 2.

The results are given in the following table.

=================  ==================================================================
Script             Result
=================  ==================================================================
floorplan-check    24 of 24 (on the first layout, before the rebuild)
frame-check        pass: outline, 246 pins, 26 macros, bumps and M8/M9 as release 1.1
vt-share           pass, at most 28% SLVT
flow-check         pass
check-scan         pass, 16 chains
scan-view          pass
scan-shift         16 of 16 chains pass, through the gated flops
bist-netlist       26 macros, 5,412 core cycles and 200 test clock cycles
scan-capture       11 patterns, 173 of 173 placed gates and 4,350 gated flops seen passing and blocking
reset-check        pass, every gated reset flop reset in each case (commit ``90514d5``)
=================  ==================================================================

4 Power
=======

``make power-breakdown`` on this layout with sign-off's extraction gave the
figures below against release 1.1's (run r19), in mW at TT.

=============================================  ============  ==========
Window                                         Release 1.1   Run r22
=============================================  ============  ==========
Workload, total with 1.5 mW a macro            126.32        118.47
Workload, logic (macros excluded)              54.68         46.90
Refresh idle, total                            113.30        104.57
Refresh idle, logic                            44.24         35.57
=============================================  ============  ==========

The workload total equals sign-off's ``power_mw``. Logic power falls 14% in
the workload and 20% with the refresh idle, against the 25% asked. The tables
by unit and kind are in ``build/power/r22/breakdown.txt`` of the run; their
largest remaining items are the clock tree and the free-running pipelines of
the engines, lanes and fold (run r21, section 5).

5 Not run
=========

The release run from a clean checkout, the hand-off views and their
comparison with release 1.1's, the ten worst paths of each mode and sign-off's
DRC on further window draws were not run.
