.. ============================================================================
   r21-gated-layouts.rst    First layouts of the clock-gated RTL
   ============================================================================

##############################################
r21: first layouts of the clock-gated RTL
##############################################

These runs took release 1.2's RTL, with its register clock gates, through the
flow of run r20 (hold repair under 12 ps, statistics channels, gate
placement), and decided the placement density and the setup margin. Each is
``make final`` at four threads. Setup is the flow's final report at SS, the
overflow that of the first global route.

1 Runs
======

The layouts are given in the following table.

========================  ==============================  ===========  =========  ==========  =====================
Layout                    RTL gated                       Settings     Setup      Overflow    Design area
========================  ==============================  ===========  =========  ==========  =====================
``e42ae3b`` + wrappers    engines, fold, refresh, taps,   0.60         +10.18 ps  8 tracks    24,666 um2
                          registers, wrappers
``1c32743``               and the lanes' hold and spare   0.60         +7.11 ps   13 tracks   24,642 um2
variant a                 as ``1c32743``                  0.56, 20 ps  +25.45 ps  2 tracks    24,627 um2
variant b                 as ``1c32743``                  0.60, 20 ps  +28.86 ps  11 tracks   24,689 um2
variant c                 as ``1c32743``                  0.52, 20 ps  not ended  7 tracks    not ended
``90514d5``               taps entry and engine reset     0.56, 20 ps  +32.40 ps  3 tracks    24,717 um2
========================  ==============================  ===========  =========  ==========  =====================

Settings are the global placement density and the setup repair margin.

2 Setup
=======

On ``1c32743`` the worst path ran from an engine's ``negate_update`` through
the multiplier's carry-save tree into ``sum_q`` (+7.11 ps), a path that the
gates did not touch but whose placement moved. The setup goal is +10 ps at
sign-off, so the repair after the tree now works to a 20 ps margin
(``SETUP_SLACK_MARGIN``). Every variant with it ended above +25 ps.

3 Overflow
==========

The first global route of the gated RTL overflowed by 8 to 13 tracks, single
tracks on M2, M4 and M6 scattered over the engine band and the lanes'
datapath (tightest area near (94.6, 99.2) um), not over the statistics row,
which the channels of run r20 keep clear. A density of 0.56 took it to 2
tracks and 0.52 to 7, so the density alone does not remove it. 0.56 was kept.
The target of 0 stays open at 3 tracks on the final layout.

4 Faults found on these layouts
===============================

- Sign-off's rtl check stopped on ``$mem_v2``: the two tap skid entries were
  one array written on two gated clocks, which the equivalence tools cannot
  map to flops. Both entries now share one gate on the table read
  (``u_gate_entry``), each with its own write select (commit ``60d412c``).
- The four-state reset check left the 576 flops of the eight engines' result
  banks unknown after every reset case, because that gate's enable lacked
  the reset. It holds the reset now (commit ``90514d5``).

5 Power of the second layout
============================

``make power-breakdown`` on the layout of ``1c32743``, with the flow's own
extraction, gave 118.90 mW over the workload window (logic 47.31 mW, macros
71.59 mW) and 35.86 mW of logic power with the refresh idle. Against release
1.1's 126.32 mW and 44.24 mW (run r19) that is 6% and 19% less. The engines'
free-running multiplier and reciprocal pipelines still drew 0.62 mW of
clock-pin power each with the refresh idle, the lanes 1.34 mW each, the fold
1.87 mW and the clock tree 8.52 mW.
