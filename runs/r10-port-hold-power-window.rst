.. ============================================================================
   r10-port-hold-power-window.rst    Whole sign-off with port hold and power window
   ============================================================================

###################################################################
r10: whole sign-off with the port hold repair and the power window
###################################################################

``make signoff SIGNOFF_FLAGS=--record`` from a snapshot of commit cc6b9b7,
with an empty build folder and four threads. The layout carries the locked
outline, the hold repair after detailed routing, the power window of full-rate
tracking with every engine refreshing, and the flow's unconstrained-endpoint
report. The RTL is the frozen one (commit 0ea2374), whose reciprocal left 183
compare points of the rtl check to random cycles.

1 Result
========

Sign-off passed all 28 checks it judged, and the project's own scripts passed
on the routed layout. The record check was not compared, because the run
wrote its figures to ``runs/signoff.csv``. Lines from the report:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 367 s
   PASS  crossings    10 of 10 items passed, 726 s
   PASS  slack        72 of 72 items passed, 1127 s
   PASS  rtl          7 of 7 items passed, 1208 s
   PASS  power        5 of 5 items passed, 1580 s
           note: activity is counted from 85634 to 90873 ns of the run's 92803.6
   PASS  ir           2 of 2 items passed, 1986 s
   PASS  gatesim      22 of 22 items passed, 2117 s
   PASS  drc          3 of 3 items passed, 2428 s
   PASS  mutants      2 of 2 items passed, 2495 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS urtite_mnt: 28 passed; not applicable: frozen, antenna,
                rebuilt, levels, faults, record

2 Figures before and after
==========================

The table compares the figures with those of run r08, the last layout
without these changes.

==============================  ===========================  ===========================
Figure                          r08                          r10
==============================  ===========================  ===========================
Setup slack at SS               +22.1 ps                     +22.1 ps
Hold slack at FF                +5.9 ps (``smp_zone[1]``)    +11.6 ps (an engine path)
Worst port hold at FF           +5.9 ps (``smp_zone[1]``)    +23.3 ps (``tap_ready``)
Flow's own setup and hold       +18.1 ps, +6.8 ps            +18.2 ps, +12.4 ps
Hold buffers after routing      none                         736, router 0 violations
Power                           88.09 mW (whole run)         126.76 mW (85,634 to 90,873 ns)
Macro power                     46.4 mW                      71.6 mW
IR drop VDD, VSS                0.79%, 1.00%                 1.74%, 1.76% (limit 2.4%)
Die area                        38,870 um2                   38,870 um2 (goal at most 38,870)
Cells (size check)              101,019                      101,019
Coverage, lines and branches    99.7%, 97.6%                 99.7%, 97.6%
Mutants                         30 of 30, 20 of 20           30 of 30, 20 of 20
rtl proof                       41,123 of 41,306 points      41,123 of 41,306 points
==============================  ===========================  ===========================

The ten worst port hold paths at FF, in sign-off's timing of each layout,
were these. The func, capture and bist modes give the same paths; shift adds
the scan inputs.

==============  ======  ======
Port            r08     r10
==============  ======  ======
smp_zone[1]     5.9     25.0
smp_data[30]    8.8     37.1
smp_data[27]    10.3    23.6
smp_data[21]    11.1    26.9
smp_data[24]    12.7    28.5
smp_data[29]    12.8    28.6
smp_data[25]    13.5    33.6
scan_in[15]     13.8    25.1
smp_data[22]    14.1    29.9
smp_data[18]    15.3    26.5
==============  ======  ======

The list of r10 comes from a trial layout that the flow then rebuilt byte for
byte the same (the same route database), timed by re-running sign-off's own
timing scripts with a report of the port paths. After r10 the worst input
port at FF is ``tap_ready`` (+23.3 ps) and the worst output ``tap_data[23]``
(+56.6 ps). At TT the worst port path rose from +11.4 to +35.0 ps, and at SS
from +20.3 to +56.5 ps.

3 Diagnosis of the port hold
============================

The flow repairs hold to 10 ps, yet sign-off found +5.9 ps on
``smp_zone[1]``. Timing that path at FF one setting at a time: the flow's
view after global routing gave +13.65 ps, the final layout with the flow's
reference pin and sign-off's parasitics +7.08 ps, the flow's own final report
+6.77 ps, and sign-off's reference pin and parasitics at FF alone +5.81 ps,
against sign-off's +5.88 ps. The wire from the pin to the input buffer, about
65 um long, takes 9.92 ps in the flow's estimate and 3.81 ps extracted, and
the estimate's error over the input paths ran from -11 to +28 ps. The port
budgets' reference pin, picked once after the tree, arrived 1.3 ps later than
sign-off's own choice. The driver cell, the derates and the mixing of corners
were measured and ruled out. A first remedy, 12 ps more hold uncertainty on
the 91 registers nearest the inputs before routing, lifted the ports to 10.4
ps but cost 10.6 ps of setup and guarantees nothing, and was not kept. The
hold repair after detailed routing, on extracted parasitics and with the
constraints read again on the routed tree, is the fix that landed (commit
cc6b9b7).

4 Power window
==============

The power check now counts the activity of eight fields in one zone at the
end of the workload, marked by the bench. Every engine is busy 93.2 to 93.3%
of that window, the ceiling of steady refresh, with 14 refreshes and none
stopped by a zone change (``make engine-busy``, picture in
``runs/engine-busy.png``). The whole-run figure of r08 counted long stretches
of register loading without tracking.

5 What stays open
=================

The rtl check still left 183 points to random cycles on this RTL. The
written-out reciprocal of commit 843ce59 closes them, and is judged by the
next whole run.
