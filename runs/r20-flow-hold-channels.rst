.. ============================================================================
   r20-flow-hold-channels.rst    Hold repair, statistics channels and kept frame
   ============================================================================

#####################################################################
r20: hold repair, statistics channels and kept frame for release 1.2
#####################################################################

Release 1.2 is rebuilt from RTL through the same flow. This run prepares the
flow on the main line's RTL (release 1.1's, commit ``d686987``) before the
clock gates of the plan's section 10.1 arrive. Each layout below was built by
``make final FLOW_THREADS=4`` from an empty or stale build folder. A second
build folder at two threads gave the same figures at every stage for the last
commit. Sign-off was run only in part (``--only slack``, ``clocks``,
``placement`` and ``size``, and ``--early`` on the placed DEF).

1 Hold repair after routing
===========================

On the main line the repair after routing added 564 buffers (run r10: 736; its
rebuild in run r17: 537). Its own report and log show the cause. Before the
repair one endpoint at the fast corner was under the 10 ps margin, and none at
the slow one:

.. code-block:: text

   == Routed, before the repair
   slow  setup     8.71 ps   hold    27.92 ps
   fast  setup   199.10 ps   hold     9.89 ps
   [INFO RSZ-0046] Found 1 endpoints with hold violations.
           6 |       1 |      64 |            0 |    +0.0% |  11.070 |   0.000 | u_lane3.taps_word\[0\]$_DFF_P_/SI
       final |      57 |     564 |            0 |    +0.2% |  13.488 |   0.000 | u_lane0.taps_residual\[32\]$_DFF_P_/SI

The repair went on padding long after the worst endpoint met the margin. The
router's hold repair keeps slack in hand beyond the margin at endpoints that
already meet it, unless told otherwise (``tools/README.rst``). The routed
database was saved before the repair and the repair repeated on it. It padded
604 endpoints that had 9.9 to 35 ps at the fast corner to 20 to 42 ps: 492 scan
inputs, 71 macro inputs and 41 data inputs, 27 of them the sample input
registers behind the south pins. At the slow corner these endpoints had 27 ps
or more. So the binding corner was FF, the margin was 10 ps, and the padding
went on to about 25 ps on shift and input paths. The counts of hold endpoints
at the fast corner on that database were these: 1 under 10 ps, 14 under 12 ps,
161 under 15 ps, 1,101 under 20 ps and 5,376 under 25 ps.

The fix pads only endpoints under the margin (``HOLD_REPAIR_ARGS`` in
``tools/tools.mk``), and sets the margin to land sign-off's hold above 10 ps.
Sign-off read hold 0.9 ps below the flow on the same paths (11.2 against 12.1
ps), as in run r10. The margins tried on the saved database are given below.

===================================  =======  =================  ================
Repair                               Buffers  Hold at FF after   Setup at SS
===================================  =======  =================  ================
10 ps, endpoints that meet it too    551      +13.49 ps          +8.71 ps
10 ps, missed endpoints only         1        +10.14 ps          +8.71 ps
12 ps, missed endpoints only         17       +12.08 ps          +8.71 ps
13 ps, missed endpoints only         46       +13.08 ps          +8.71 ps
===================================  =======  =================  ================

The margin is 12 ps (``ROUTED_HOLD_MARGIN``). The buffers are counted as the
cells whose instance names were not in the layout before the repair, in the
same session, listed by master in ``5_eco_hold.rpt``. That count equals the
router's own count of inserted hold buffers in every run. The repairs after the
tree and after global routing keep their 10 ps margin and their reserve, which
guards the estimated wires (605 and 443 to 479 buffers).

2 Statistics row
================

The first global route of the main line overflowed by 10 tracks on 9 gcell
edges, M6 7 and M4 3. Six M6 edges lay at the pin faces of banks 5, 6 and 7
(x = 83.2, 100.9 to 102.0 and 113.4 to 114.6 um, y = 139.7 to 150 um, one
track over a capacity of 6 or 7), and three M4 edges at x = 178.4 um, y = 63
to 75 um. The placed DEF shows where the wrappers stood. For banks 0, 1, 14
and 15, 41 of the 42 cells that drive macro inputs stood more than 13 um from
the pin face, on average 25 to 46 um, and the wrapper registers 40 to 94 um.
The picture ``r20-statistics-row-before.png`` shows every channel filled with
logic of the whole row.

Each bank's wrapper, with the logic that serves its macro alone (the
exclusive fan-in of its macro pins and registers, about 170 cells), is now
placed in its pair's channel through a region (``flow/bank_channels.tcl``).
The first attempt kept the regions through the clock tree. The legalizer keeps
every other cell out of a region, so no clock buffer reached the wrapper
registers: the core_clk skew rose from 14.4 to 106.8 ps, the largest clock
slew to 115 ps, bank 0's macro clock stood 91 ps late, and the global route
overflowed by 13 tracks at the foot of the row. The regions are now released
before legalization (``flow/release_channels.tcl``). With them the placer
raises the density of the other cells from 0.60 to 0.65 (GPL-0302).

Afterwards every bank's pin drivers stand 1.4 to 9.0 um from its pin face on
average, and none beyond 13 um. The first global route ends without overflow
on any layer, and so do the routes after the repairs. The picture
``r20-statistics-row-after.png`` shows the wrapper cells along both pin faces
of each channel.

3 Kept frame
============

``make frame-check`` holds a DEF to ``tests/cases/release_1.1_frame.txt``,
extracted once from release 1.1's routed DEF (``65b4e64e51f5148c``): the
outline, the 246 signal pins with their layer, shape and order on each edge,
the 26 macros, the 147 M8 and M9 stripes, their 5,102 vias, the 90 M9 supply
pin shapes and the 15 bumps with the stripes under each pad. It passed 9 of 9
on release 1.1's DEF, on the main line's routed DEF and on this run's. It
failed as expected on copies of the DEF with one pin moved 2 um (position and
order), one macro moved 0.216 um, one macro mirrored, one M9 stripe removed,
on a settings file with another bump pitch, and on a missing DEF.

4 Clock gates
=============

``flow/clock_gates.tcl`` moves each wrapper's clock gate to the middle of its
leaves after resizing, and copies it for every further cluster of at least 8
leaves whose box is over 40 um wide plus high. Today's RTL has only the 32
macro gates, each with one leaf, so no gate was copied. Their gated nets were
0.8 to 20.7 um long before (bank 12's the longest). The copies were exercised
only in a scratch session, where 80 lane registers hung on one gate were split
into four gates of 10 to 41 leaves. The tree report (``4_clock_leaves.rpt``)
gave these arrivals at the slow corner:

.. code-block:: text

   [INFO FLW-0955] Ungated core_clk leaves 12934 at 242.1 to 261.5 ps (mean 248.1); 32 leaves behind 32 clock gates at 243.3 to 261.5 ps (mean +4.0 ps from the ungated).

5 Figures
=========

The flow's figures of the three layouts are compared below. Slack is the flow's
final report, design area includes the macros, and times are of ``make final``
beside other work.

===================================  ==================  ==================  ==================
Figure                               ``d686987``         ``6010795``         ``5490704``
===================================  ==================  ==================  ==================
Hold buffers after routing           564                 17                  1
Hold buffers after tree, global      605, 443            605, 443            605, 479
First global route overflow          10 (M6 7, M4 3)     10                  0
Setup at SS (flow)                   +8.56 ps            +8.59 ps            +13.97 ps
Hold at FF (flow)                    +13.48 ps           +12.10 ps           +12.12 ps
Setup at SS (sign-off, worst mode)   not run             +13.6 ps            +18.2 ps
Hold at FF (sign-off, each mode)     not run             +11.2 ps            +11.2 ps
Design area                          24,687 um2          24,645 um2          24,595 um2
core_clk skew (tree report)          14.4 ps             14.4 ps             17.6 ps
Router violations                    0                   0                   0
make final                           9 min 1 s           9 min 39 s          10 min 23 s
===================================  ==================  ==================  ==================

Sign-off's placement check gave 15,665 um2 of cells on the last layout (release
1.1: 15,722 um2), and its clocks check passed 44 of 44 items (skew 13.0 ps,
port skew 6.9 ps, clock slew 25 ps). The equivalence proof of the final
netlist against the RTL passed (``make equiv``, 93 s). The floorplan check
(24 of 24), the flow check (19 of 19), the scan chain check (11 of 11) and
``signoff run --early`` on the placed DEF passed.

6 Not run
=========

The whole sign-off was not run, nor the scan shift, capture and netlist BIST
simulations. Nothing here was built on gated RTL, so the copies of a gate and
the tree's balance of gated register banks are untried in the flow.
