.. ============================================================================
   r05-first-route.rst    First routed layout with scan, and its sign-off checks
   ============================================================================

########################################
r05: first routed layout
########################################

The RTL of commit 5974b64 went through the flow of commit 545790b to GDS
(``make final``): synthesis, floorplan with the scan swap, placement with the
chain stitching, clock tree, repair at both corners, global and detailed
routing on M1 to M7, fill and the GDS merge. The flow took about 6 minutes at
4 threads. The layout picture is ``r05-routed.png``.

1 Flow figures
==============

The flow's own figures are given in the following table.

=============================  ======================================
Figure                         Value
=============================  ======================================
Synthesized cells              101,160 (26 macros)
Flops                          13,059, of which 50 in the TAP domain
Scan chains                    16, of 812 or 813 flops, 6 lockups
Setup worst slack (slow)       +10.8 ps after routing
Hold worst slack               +9.6 ps after routing
Fastest core period            729.9 ps
Global route overflow          2 tracks on 2 gcell edges, rerouted
Router violations              0
SLVT share                     13.5% synthesized, 7.6% placed
IR drop (flow estimate)        1.68% VDD, 1.80% VSS at 173 mW
=============================  ======================================

The IR estimate feeds the grid at the M9 points under the bumps, with the
workload's activity, and counts each macro with 1.5 mW. It rests on the
macros' typical-only views and is an estimate.

2 Sign-off checks
=================

Sign-off was run on this layout with ``--only`` for the logic, layout and
timing checks (gate-level simulation, power, ir, DRC and LVS were left out of
this run). Lines from its report:

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   FAIL  structure    5 of 6 items passed
         fail latch: 6 latches not listed under [[allow]] what = "latch": scan_lockup_10_0, ...
   PASS  grid         7 of 7 items passed
   PASS  crossings    10 of 10 items passed
   PASS  macros       15 of 15 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   25 of 25 items passed
   PASS  slack        72 of 72 items passed
         note: paths that touch fakeram7_128x64, fakeram7_256x32, fakeregfile_128x64 are estimates
   PASS  corners      17 of 17 items passed
   PASS  routing      5 of 5 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  constrained  33 of 33 items passed
         note: timed by set_max_delay alone, with no port budget: core_rst_n, jtag_trst_n, reg_rst_n
   PASS  clocks       44 of 44 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          44 of 44 items passed
   figures: ... setup_slack_ns=0.020731 hold_slack_ns=0.009286 timed_endpoints=1.1024e+05

The only failure in the layout and timing checks was the six lockup latches, which the configuration now
lists under ``[[allow]]`` with their reason. Worst slack read from sign-off's
timing reports is given in the following table (all four modes were timed;
bist and func time the same paths, shift runs at 10 ns).

========  ==========  ===========  ==========
Mode      Corner      Setup        Hold
========  ==========  ===========  ==========
func      SS          +20.7 ps     +25.3 ps
func      FF          +210.2 ps    +9.3 ps
capture   SS          +20.7 ps     +25.3 ps
shift     SS          +9,370.9 ps  +25.3 ps
========  ==========  ===========  ==========

Every figure that touches a macro rests on its typical view with a 10%
derate and is an estimate. The equivalence proof of the final netlist
against the RTL, in functional mode with scan_en held at 0, ended
EQUIVALENT.

3 Not run
=========

The goals check of this run had no bench figures, since the bench was
not part of it (the bench run of the same RTL gives them). Gate-level simulation, power and ir
from sign-off, DRC and LVS, the BIST simulation on the final netlist and the
scan-shift simulation on the routed netlist were not run on this layout.
