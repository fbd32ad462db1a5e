.. ============================================================================
   r03-engine-pipeline.rst    Engines taken off the critical paths
   ============================================================================

########################################
r03: engine pipeline
########################################

After r02 the engines held the worst paths: a multiplier's final add fed the
reciprocal's normalize in the same cycle (845.9 ps), and the operand selects
drove nets with a fanout of 30 (about 190 ps in one net). Commit 7335deb
normalizes from the energy register, gives each multiplier bus its own select
flops, tests the reflection clamp beside the shifter and registers the lag
sum. Every operation from the first reflection on moves one cycle later,
which uses one of the four spare cycles of the schedule; the latency from
statistics read to tap write stays 29 cycles, and the engine stays bit exact
against the reference model on 190,000 vectors.

The tap output stage was given duplicate valid and context flops. Before
that, synthesis judged the pin paths out of reach and eased the target of the
whole core clock, which shows in the cell count below.

The figures before and after are given in the following table.

=====================  ===========  ===========
Figure                 r02          r03
=====================  ===========  ===========
Placed WNS             -105.2 ps    -95.1 ps
Placed TNS             -15,320 ps   -2,010 ps
Failing endpoints      554          73
Worst engine endpoint  -105.2 ps    -8.4 ps
Cells                  97,265       99,753
=====================  ===========  ===========

The remaining failures were in the lanes (projection sums, -47.6 ps to
-95.1 ps), the fold divider (-21 to -78 ps) and one register counter
(-13 ps). Placed figures moved by up to about 50 ps between runs that
differed only in assertion text, so single runs were read with that in mind.
