.. ============================================================================
   r04-datapath-pipeline.rst    Lanes, fold and registers pipelined
   ============================================================================

########################################
r04: datapath pipeline
########################################

Synthesis sized every stage to fit its own estimate, which ran 10 to 13%
short of the placed delay: a lane's four-row sum was estimated at 631 ps and
placed at 717 to 727 ps as an 18-deep ripple carry, and a 16-bit counter
increment became a 15-deep chain (764 ps). Commit 5974b64 adds a pair-sum, a
relay and a square stage to each lane with hand-written carry-save sums,
replaces the fold's two dividers by one radix-4 divider with a shared
divisor, shares one read multiplexer and decoder per half-row in the
statistics, splits the ECC parity trees and segments the counters with
registered carries. The accumulate loop stays one cycle.

The figures before and after, each with the engine changes of r03, are
given in the following table.

=============================  =============  =============
Figure                         before         r04
=============================  =============  =============
Placed WNS                     -105.6 ps      -33.9 ps
Placed TNS                     -3,101 ps      -204 ps
Lanes, worst                   -38.4 ps       +25.9 ps
Fold, worst                    -34.0 ps       +28.0 ps
Statistics bank read           -1.5 ps        +37.0 ps
Register block                 +30.3 ps       +95 ps
SLVT share, placed             n/a            8.9%
=============================  =============  =============

The remaining failures sit in two engines (-33.9 and -5.1 ps), inside the 5%
goal of -37 ps. The functional reset, driven from the reset synchronizer and
the BIST hold to nearly every datapath flop, moved between +28 and -276 ps
across runs and is the next path to watch. The bench passes all ten runs with
the same figures.
