.. ============================================================================
   r19-baseline-power.rst    Release 1.1 power by unit and kind
   ============================================================================

###################################################
r19: baseline power of release 1.1 by unit and kind
###################################################

Release 1.2 recovers power by register clock gating, and its targets are set
against release 1.1. This run measures release 1.1's routed layout before any
RTL change, over the locked workload's power window and over full-rate
tracking with the refresh idle, and ranks the register groups by the power
that their clock pins draw. The same command, on release 1.2's layout, gives
the figures that the targets compare with.

The layout is release 1.1's final ECO layout of run r17 (``6_final.def``,
SHA-256 65b4e64e51f5148c..., netlist ``6_final.v`` 807f44f27b6b0bb6...) with
sign-off's typical extraction of it (``TT.spef`` de3d69cd01e494df...). The
command was run from commit 15c666d with four threads and took 29 minutes:

.. code-block:: text

   make power-breakdown POWER_NETLIST=.../eco/layout/6_final.v POWER_DEF=.../eco/layout/6_final.def \
        POWER_SPEF=.../signoff/eco/parasitics/TT.spef POWER_OUT=build/power/r19 POWER_EXPECT_MW=126.3

1 Method
========

The routed netlist is simulated at zero delay with the cell functions from
the kit's Liberty and the project's macro models, the block starting from a
random state. Two stimuli run: the locked testbench's ``+test=workload``, and
the project's own bench ``tests/power/power_idle_tb.sv``, which configures
the block as the workload does but with CONTROL.refresh_en cleared, then
streams five lead fields and eight window fields of 600 to 1,000 cycles with
the workload's 40-cycle gaps. Each bench prints its window as
``power_start_ns`` and ``power_end_ns``. A first run finds the window, and a
second run dumps every net of the block inside it, from which each net's
toggle rate and duty are counted. Both benches passed in both runs on the
netlist, and the second run must repeat the first one's window.

OpenROAD then reads the routed DEF, the typical Liberty of all three
threshold voltages, the macros' Liberty and the extraction, with the port
drivers and loads of the constraints and no clock defined, so that every
pin takes the activity of its net. ``report_power`` and each instance's power
give the totals. A second analysis sets every register pin but CLK to zero
toggles at unchanged state probabilities and leaves each register's
clock-pin power. Every macro adds the specification's 1.5 mW, as sign-off
does.

The kinds are defined in the following table.

======================  ==============================================================================
Kind                    Cells and power
======================  ==============================================================================
clock network           buffers and inverters from core_clk, reg_clk and jtag_tck to the register and
                        macro clock pins (464), and the 32 clock gates, with the nets they drive
register clock pins     internal power of each flop and lockup latch in the second analysis
register data           the rest of each register's power: data and scan pins, output, leakage
combinational           every other standard cell
hold buffers            the 1,578 cells named ``hold<N>`` (591 inserted after the clock tree, 450 after
                        global routing and 537 after detailed routing, by the flow's logs)
macros                  the 26 macros' Liberty power plus 1.5 mW each
======================  ==============================================================================

Registers, macros and clock gates belong to the unit that their top-level
instance name gives. Clock buffers form the clock tree. The netlist is flat,
so every other cell is given to the one unit whose registers, macros or gates
it feeds (96,681 cells), else to the one unit that feeds it (1,749), else to
others (797 cells, 0.04 mW). Others also hold the reset synchronizers and the
four lockup latches.

2 Agreement with sign-off
=========================

The workload total is 126.32 mW against sign-off's 126.3 mW, a difference of
+0.02 mW that is the rounding of sign-off's figure. The per-net activity of
the window is the same as in sign-off's own activity run for all 114,068 nets
(the toggle rates sum to 21,450.5 per ns in both). The comparison is given in
the following table.

==========================  ===========  ========
Figure (mW)                 Sign-off     r19
==========================  ===========  ========
Internal                    64.76        64.76
Switching                   19.02        19.02
Leakage                     3.55         3.55
Macro figure (26 x 1.5)     39.00        39.00
Total                       126.3        126.32
Clock group                 9.97         9.97 (clock network)
Sequential group            25.81        25.82 (register clock pins and data)
Combinational group         18.91        18.91 (combinational and hold buffers)
Macro group                 71.63        71.63
==========================  ===========  ========

The first analysis read the platform's macro Liberty unchanged and gave
125.89 mW with sign-off's own activity. OpenSTA gives no switching power to a
net that a macro drives through a clock-edge arc, and sign-off's copies of
the macro Liberty make the read-data arcs combinational. The script now reads
copies made the same way, which adds the 0.37 mW of the macros' read-data
nets and closes the gap.

3 Workload window
=================

The window runs from 85,634 to 90,873 ns, 7,073 core cycles of eight fields in
one zone with every engine refreshing. The power by unit and kind is given in
the following table, in mW. The eight engines are summed; each engine draws
2.26 to 2.30 mW.

=============  =======  =========  ========  =============  =======  ======  ======
Unit           Clock    Register   Register  Combinational  Hold     Macros  Total
               network  clock      data                     buffers
                        pins
=============  =======  =========  ========  =============  =======  ======  ======
u_lane0        0.01     1.56       0.98      1.95           0.05     9.45    13.99
u_lane1        0.01     1.57       1.00      1.91           0.04     9.68    14.21
u_lane2        0.01     1.57       0.99      1.90           0.06     9.55    14.08
u_lane3        0.01     1.56       1.00      1.98           0.04     9.75    14.33
gen_engine[*]  0.00     8.23       0.96      8.99           0.02     0.00    18.21
u_fold         0.00     2.13       0.22      0.37           0.01     0.00    2.73
u_stats        0.01     1.00       0.12      0.65           0.01     28.08   29.86
u_refresh      0.00     0.14       0.02      0.08           0.00     0.00    0.24
u_taps         0.00     0.57       0.08      0.28           0.01     5.13    6.07
u_regs         0.00     1.45       0.04      0.09           0.00     0.00    1.58
u_samples      0.00     0.29       0.21      0.39           0.05     0.00    0.94
u_bist         0.00     0.10       0.00      0.00           0.00     0.00    0.10
u_jtag         0.00     0.00       0.00      0.00           0.00     0.00    0.00
clock tree     9.92     0.00       0.00      0.00           0.00     0.00    9.92
others         0.00     0.01       0.00      0.04           0.00     0.00    0.04
total          9.97     20.20      5.62      18.63          0.28     71.63   126.32
=============  =======  =========  ========  =============  =======  ======  ======

4 Full-rate tracking with the refresh idle
==========================================

The window runs from 85,777 to 90,838 ns, 6,833 core cycles. The bench saw
every one of its 21,159 transitions folded, DROP_COUNT at 0, REFRESH_COUNT
unchanged and ``tap_valid`` low throughout. The power by unit and kind is
given in the following table, in mW. Each engine draws 1.09 to 1.10 mW, all
but 0.02 mW of it on its register clock pins.

=============  =======  =========  ========  =============  =======  ======  ======
Unit           Clock    Register   Register  Combinational  Hold     Macros  Total
               network  clock      data                     buffers
                        pins
=============  =======  =========  ========  =============  =======  ======  ======
u_lane0        0.01     1.56       0.98      1.96           0.05     9.50    14.05
u_lane1        0.01     1.57       1.00      1.91           0.04     9.74    14.27
u_lane2        0.01     1.57       0.99      1.90           0.06     9.55    14.07
u_lane3        0.01     1.56       1.00      1.99           0.04     9.86    14.45
gen_engine[*]  0.00     8.57       0.00      0.18           0.00     0.00    8.76
u_fold         0.00     2.14       0.19      0.34           0.01     0.00    2.67
u_stats        0.01     1.01       0.05      0.30           0.00     27.17   28.55
u_refresh      0.00     0.14       0.00      0.01           0.00     0.00    0.15
u_taps         0.00     0.59       0.00      0.00           0.00     3.26    3.86
u_regs         0.00     1.46       0.01      0.03           0.00     0.00    1.51
u_samples      0.00     0.29       0.21      0.39           0.05     0.00    0.94
u_bist         0.00     0.10       0.00      0.00           0.00     0.00    0.10
u_jtag         0.00     0.00       0.00      0.00           0.00     0.00    0.00
clock tree     9.91     0.00       0.00      0.00           0.00     0.00    9.91
others         0.00     0.01       0.00      0.03           0.00     0.00    0.04
total          9.95     20.57      4.44      9.04           0.24     69.07   113.30
=============  =======  =========  ========  =============  =======  ======  ======

The engines' clock pins draw slightly more when idle (8.57 against 8.23 mW),
because a flop's clock-edge energy depends on the state of its data and
output, which the idle engines hold.

5 Totals and the idle baseline
==============================

The totals of both windows are given in the following table.

=================================  ========  ===========
Figure (mW)                        Workload  Refresh idle
=================================  ========  ===========
report_power total                 87.32     74.30
with 1.5 mW a macro                126.32    113.30
macros                             71.63     69.07
logic power, the macros excluded   54.68     44.24
clock network and clock pins       30.17     30.52
=================================  ========  ===========

The logic power with the refresh idle, 44.24 mW, is the baseline of release
1.2's target. Release 1.2 meets it at 33.18 mW or less, measured by the same
command on its own layout. With the refresh idle, 69% of the logic power is
the clock network and the register clock pins.

6 Clock-gating candidates
=========================

The register clock pins draw 20.20 mW over the workload window and 20.57 mW
with the refresh idle. Their power by unit is given in the following table,
with the mean output toggles of the unit's registers per core cycle. A
register's share of loading cycles is at least its toggle rate, so a low rate
marks registers that mostly hold.

=============  =========  ==============  ==============  ===============  ===============
Unit           Registers  Workload (mW)   Idle (mW)       Toggles,         Toggles,
                                                          workload         idle
=============  =========  ==============  ==============  ===============  ===============
gen_engine[*]  5,216      8.23            8.57            0.063            0.000
u_lane0 to 3   4,108      6.26            6.26            0.330            0.330
u_fold         1,371      2.13            2.14            0.056            0.048
u_regs         977        1.45            1.46            0.011            0.003
u_stats        623        1.00            1.01            0.068            0.030
u_taps         362        0.57            0.59            0.081            0.000
u_samples      193        0.29            0.29            0.384            0.383
u_refresh      86         0.14            0.14            0.075            0.000
u_bist         64         0.10            0.10            0.000            0.000
others         10         0.01            0.01            0.005            0.002
u_jtag         48         0.00            0.00            0.000            0.000
=============  =========  ==============  ==============  ===============  ===============

The 30 register groups with the most clock-pin power over the workload window
are ranked in the following table. A group is a register name below its unit
with the indices removed, summed over the four lanes or the eight engines.
The whole list of both windows, also per instance, is in the run's
``ranking.txt``.

====  =============  ================================================  =========  ========  ========  ========  ========
Rank  Unit           Group                                             Registers  Workload  Idle      Toggles,  Toggles,
                                                                                  (mW)      (mW)      workload  idle
====  =============  ================================================  =========  ========  ========  ========  ========
1     gen_engine[*]  u_engine.gen_multiplier[].u_multiplier.carry_q[]  864        1.363     1.413     0.094     0.000
2     gen_engine[*]  u_engine.gen_multiplier[].u_multiplier.sum_q[]    864        1.344     1.414     0.139     0.000
3     gen_engine[*]  u_engine.wr_data[]                                512        0.832     0.837     0.030     0.000
4     u_lane*        hold_word[]                                       256        0.403     0.404     0.038     0.040
5     u_lane*        written_word[]                                    256        0.402     0.402     0.198     0.198
6     u_lane*        result_word[]                                     256        0.402     0.402     0.198     0.198
7     u_lane*        spare_word[]                                      256        0.401     0.401     0.034     0.035
8     u_lane*        taps_word[]                                       256        0.382     0.382     0.236     0.236
9     u_lane*        prod_width_high[][]                               224        0.335     0.335     0.423     0.422
10    u_lane*        prod_jitter_high[][]                              224        0.335     0.335     0.423     0.425
11    u_lane*        prod_width_low[][]                                224        0.334     0.334     0.462     0.462
12    u_lane*        prod_jitter_low[][]                               224        0.334     0.334     0.465     0.464
13    gen_engine[*]  u_engine.lag_sum_q[]                              192        0.311     0.314     0.028     0.000
14    u_regs         u_core.gen_counter[].upper[][]                    184        0.301     0.301     0.000     0.000
15    u_fold         u_divider.stage_partial[][][]                     168        0.268     0.268     0.020     0.021
16    u_fold         u_divider.stage_tail[][][]                        168        0.251     0.251     0.071     0.074
17    u_lane*        taps_residual[]                                   160        0.242     0.242     0.501     0.500
18    u_lane*        read_residual[]                                   160        0.238     0.238     0.501     0.499
19    u_lane*        look_residual[]                                   160        0.238     0.238     0.501     0.500
20    gen_engine[*]  u_engine.lag3_q[]                                 144        0.235     0.235     0.000     0.000
21    gen_engine[*]  u_engine.numerator_q[]                            152        0.230     0.252     0.070     0.000
22    gen_engine[*]  u_engine.reflection_q[]                           144        0.229     0.251     0.077     0.000
23    gen_engine[*]  u_engine.energy_q[]                               144        0.229     0.242     0.024     0.000
24    u_lane*        pair_width[][]                                    152        0.226     0.226     0.494     0.494
25    u_lane*        pair_jitter[][]                                   152        0.226     0.226     0.497     0.495
26    gen_engine[*]  u_engine.lag2_q[]                                 144        0.225     0.235     0.007     0.000
27    gen_engine[*]  u_engine.coefficient2_q[]                         144        0.225     0.235     0.016     0.000
28    gen_engine[*]  u_engine.lag1_q[]                                 144        0.224     0.235     0.008     0.000
29    gen_engine[*]  u_engine.coefficient1_q[]                         144        0.222     0.236     0.027     0.000
30    u_fold         pair[][]                                          134        0.209     0.209     0.036     0.037
====  =============  ================================================  =========  ========  ========  ========  ========

The engines lead in both windows, and with the refresh idle their 8.57 mW of
clock-pin power serves no load at all. The lanes' pipeline registers toggle
on a third to a half of the cycles at full rate, so their gates would pass
most edges, while the lanes' held words (``hold_word``, ``spare_word``) and
the fold's divider stages toggle on under a tenth. The upper counter bytes of
``u_regs`` toggled on fewer than one cycle in a thousand in both windows. A
gate also stops the clock net below it, a part of the clock tree's 9.9 mW
that this ranking does not count.

7 What was run and what was not
===============================

Run: the command above, once into ``build/power/r17`` and once into
``build/power/r19`` from an empty folder, with the same figures. The idle
bench on RTL in Verilator passed, and failed three checks (REFRESH_COUNT,
``tap_valid`` in the window, STATUS.refresh_busy) with ``+control=3``. The
analysis with sign-off's own activity and the platform's macro Liberty gave
125.89 mW, and with sign-off's copies of the macro Liberty 126.32 mW. An
activity file with 100 nets removed failed the run with 100 nets without
activity, and an expected figure of 120 mW failed it by +5.27%.

Not run: other seeds of either bench, other corners than TT, and the idle
bench in sign-off (it is outside the locked bench, and no sign-off goal reads
it). The register groups are ranked by clock-pin power alone. Their load
conditions, and the clock tree power that a gate would save, are left to the
gating work. Release 1.2's layout has not been measured.
