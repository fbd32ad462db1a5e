.. ============================================================================
   r14-capture.rst    Capture simulation on the release layout
   ============================================================================

#############################################
r14: capture simulation on the release layout
#############################################

Release 1.0 left capture unsimulated. Commit 456d191 adds the capture
simulation (``make scan-capture``), and run r14 ran it on the release layout.

``make final FLOW_THREADS=8`` rebuilt the layout from commit 07238bc, whose
design, flow and check files are those of the release commit 45718e1. The
routed DEF equals that of runs r11 to r13 (SHA-256 ``77de3e47f75d31d9``).
In the same build folder, with commit 456d191 checked out, the command
``make scan-capture SCAN_STAGE=6_final FLOW_THREADS=8`` then wrote the routed
netlist and the scan view, and ran the simulation. It took 7.8 minutes,
nearly all of it in the simulator's build.

1 Result
========

The netlist trace found every scan flop on the clock that the view gives
and none behind a clock gate. Every pattern passed.

.. code-block:: text

   scan capture: 12911 flops on core_clk, 92 on reg_clk, 0 of them behind 0 clock gates
   PASS pattern 0 core_clk: 12911 flops pulsed, 0 gated off, 92 held, 5579 changed, 13003 bits unloaded
   PASS pattern 1 core_clk: 12911 flops pulsed, 0 gated off, 92 held, 5876 changed, 13003 bits unloaded
   PASS pattern 2 core_clk: 12911 flops pulsed, 0 gated off, 92 held, 5601 changed, 13003 bits unloaded
   PASS pattern 3 core_clk: 12911 flops pulsed, 0 gated off, 92 held, 5774 changed, 13003 bits unloaded
   PASS pattern 4 reg_clk: 92 flops pulsed, 0 gated off, 12911 held, 2 changed, 13003 bits unloaded
   PASS pattern 5 reg_clk: 92 flops pulsed, 0 gated off, 12911 held, 7 changed, 13003 bits unloaded
   SCAN CAPTURE PASS: 6 patterns (4 on core_clk, 2 on reg_clk), 13003 flops checked in each, 22839 changed by capture, 78018 bits unloaded

2 Failure on a bad netlist
==========================

The same script ran on a copy of the netlist in which the ``SE`` pin of one
flop (``u_fold.pair[0][13]$_DFFE_PP_``, chain 3, position 400) was tied to 1,
using its ``--tie-se`` option. That flop then captured its scan input
instead of ``D``, and the run failed in the two core patterns in which the
two values differed. It exited with status 1.

.. code-block:: text

   FAIL pattern 1 core_clk: capture wrong in 1 of 13003 flops, the first at chain 3 position 400 (pulsed 1, D 1, loaded 1)
   FAIL pattern 1 core_clk: unload wrong in 1 of 13003 bits, the first from the flop at chain 3 position 400
   FAIL pattern 3 core_clk: capture wrong in 1 of 13003 flops, the first at chain 3 position 400 (pulsed 1, D 0, loaded 0)
   FAIL scan capture: see .../tamper/scan_capture.log

3 Limits
========

The following limits apply to this run:

- The simulation is zero-delay. It shows the capture logic and the pin
  values, but not at-speed timing, which rests on sign-off's timing of the
  capture mode.
- No scan flop is behind a clock gate, because the gates drive only the
  memory macros. The trace of gated clocks was therefore not exercised on
  this netlist.
- A flop that captures the wrong source shows up only in patterns where the
  two sources differ. Six patterns caught the planted fault in two of the
  four ``core_clk`` captures.
- The ``reg_clk`` captures changed only 2 and 7 of the 92 flops on that
  clock.
- The memories' loss of contents in shift was not simulated.
- This run is not part of the release run r13.
