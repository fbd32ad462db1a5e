.. ============================================================================
   r23-flow-recovery.rst    Area and clock power settings of the flow
   ============================================================================

##############################################
r23: area and clock power settings of the flow
##############################################

These runs judged settings of the flow that bear on the cell area, the clock
tree's power and the first global route, each as ``make final`` at four
layout threads in a build folder of its own. Setup is the flow's final report
at SS, the overflow that of the first global route, the hold buffers those
that the repair after routing added. The design area counts the 26 macros
(8,930 um2), so the cell area is that figure less 8,930 um2.

1 Runs
======

The runs are given in the following table, in the order they were made.
The first five took the RTL of commit ``1d04077`` (run r22's), the next three
that RTL with the fold's pipelines gated (commit ``30ce49d``). Runs spend and
spendpow set the router's options in a hook of a working copy that was not
kept.

===========  ===============================================  ===========  =========  ========  =============
Run          Change against the one before it                 Design area  Setup      Overflow  Hold buffers
===========  ===============================================  ===========  =========  ========  =============
m12          setup repair margin 12 ps in place of 20         24,673 um2   +20.24 ps  15        27
cl32         margin 20; leaf clusters of 32 within 60 um      24,672 um2   +26.95 ps  6         45
hb           as cl32, with the HB delay cells freed           24,576 um2   +30.76 ps  5         44
spend        as hb, the router told to spend spare slack      24,659 um2   +28.78 ps  15        38
             on area and power
spendpow     as spend, with clock pins priced as power        24,717 um2   +28.15 ps  5         51
fold         hb's settings (stock clusters), fold gated       24,690 um2   +16.86 ps  5         63
buf6         as fold, clock buffers BUFx6f, BUFx8, BUFx12f    24,622 um2   +32.09 ps  5         35
buf8         as fold, clock buffers BUFx8 alone               24,785 um2   +27.22 ps  20        39
int          buf6's settings, the engines' divisor and        24,708 um2   +26.42 ps  4         44
             normalized stages gated as well (``c2aef32``)
hmo          as int, hold repaired after the tree and at      24,631 um2   +19.85 ps  8         249
             the global route only where under 10 ps
hmo15        as hmo, with a 15 ps margin (``47103d9``)        24,752 um2   +31.89 ps  3         7
===========  ===============================================  ===========  =========  ========  =============

Run r22's layout, at three layout threads, had 24,717 um2, +32.40 ps and 3
tracks (run r21). A further run with the global-route layer adjustment
lowered from 0.25 to 0.20 on M4 to M7 (the placer reads it too) had 2 tracks,
but 0.8% of the die above what detailed routing can fill, against 0.0%, and
its stages did not all run with one configuration, so it decides nothing
beyond that. A power recovery step after the global route
(``repair_timing -recover_power 100`` in a hook) took back every move it
tried and changed nothing; its stage then stopped on a power report that
needs one corner named.

2 Cell area
===========

The cell areas by kind of cell, from ``scripts/cell_area.py`` on each routed
DEF, are given in the following table in um2.

=====  ========  =====  =====  ======  =====  =======  =========  ========
Run    Total     Hold   Clock  Gates   Flops  Other    Other      Other
                 cells  tree   (ICG)          buffers  inverters  logic
=====  ========  =====  =====  ======  =====  =======  =========  ========
hb     15,646.7  134.5  191.8  54.6    4,757  265.9    841.4      9,400.7
fold   15,760.4  182.7  193.9  64.0    4,765  252.9    839.8      9,462.7
buf6   15,692.2  149.5  177.7  64.0    4,765  263.2    851.3      9,422.0
int    15,778.7  172.1  171.1  72.2    4,771  283.9    906.2      9,402.5
hmo    15,701.5  92.3   171.1  72.2    4,771  275.8    903.9      9,415.5
hmo15  15,822.3  136.6  171.1  72.2    4,771  316.0    929.1      9,426.6
=====  ========  =====  =====  ======  =====  =======  =========  ========

Freeing the HB delay cells took the hold cells from 168.9 um2 (cl32, BUFx2
and BUFx4) to 134.5 um2. The setup repair after the tree differs from run to
run by about 50 um2 of buffers, inverters and sizes with the same settings
(it starts from about -200 ps on 7,600 ends, before the tree's latency is
known to the placement), which is as much as the margin to the goal. The
gated pipelines add 31 flops and 30 gates, and their gates' copies, about
20 um2, and their clock leaves shift the hold repair.

3 Power
=======

``make power-breakdown`` on run int's layout with the flow's own extraction
gave 116.28 mW over the workload window (logic 44.67 mW) and 32.84 mW of
logic with the refresh idle, against release 1.1's 126.32 mW and 44.24 mW
(run r19): 7.9% and 25.8% less. The fold's clock-pin power fell from 1.88 to
0.62 mW and an engine's from 0.65 to 0.53 mW in the workload; the engines'
multiplier pipelines (216 flops an engine, loaded every edge) are the largest
ungated item left beside the lanes (1.34 mW each) and the clock tree.

4 Clock tree
============

On run int's layout, 6,962 ungated ``core_clk`` leaves arrive from 253.1 to
285.7 ps (mean 263.2 ps) and 6,106 leaves behind 275 clock gates (151 in the
RTL and their copies) from 195.0 to 286.8 ps, 2.9 ps later on average. The
register unit's two port gates arrive 63 to 64 ps early: their 60 leaves form
a branch of their own. Before commit ``6a27642`` the report counted every
gated leaf among the ungated ones as well, because the database escapes the
brackets in names that the timer leaves bare; run r22's "12,837 ungated
leaves" included its 4,350 gated ones.

5 Multiplier pipelines gated
============================

Run int2 took the RTL of commit ``b013e16`` (the engines' three multiplier
pipelines, the reciprocal's inverse and error stages gated as well) through
hmo15's settings: design area 24,670 um2, cell area 15,740.6 um2 (hold cells
130.4, clock tree 159.5, clock gates 85.3, flops 4,782.1, other buffers
268.5, other inverters 908.9, other logic 9,405.9), flow setup +26.00 ps, 14
tracks of first global route overflow and 10 hold buffers after routing.
8,038 leaves sit behind 325 clock gates and 5,062 are free.

``make power-breakdown`` on it, with the flow's extraction, gave 113.49 mW
over the workload window (logic 41.88 mW) and 28.12 mW of logic with the
refresh idle: 10.2% and 36.4% below release 1.1 (run r19). The following
table gives the largest changes against run int, in mW.

=====================================  ==========  ==========  ===========  ===========
Item                                   int, work   int2, work  int, idle    int2, idle
=====================================  ==========  ==========  ===========  ===========
An engine's register clock pins        0.53        0.30        0.53         0.09
The clock tree                         7.87        6.90        7.50         6.04
All register clock pins                11.96       10.11       11.45        8.30
Total                                  116.28      113.49      101.88       97.17
=====================================  ==========  ==========  ===========  ===========

The main line's layout of this RTL (run r25) is built with the same inputs
and settings, and the flow repeats itself exactly at a pinned thread count
(the main line's build of ``47103d9`` matched run hmo15 in every figure
above), so these figures stand for it until sign-off's own are in.
