.. ============================================================================
   r15-head-signoff.rst    Whole sign-off with the capture simulation
   ============================================================================

#################################################
r15: whole sign-off with the capture simulation
#################################################

Commit 998068e was checked out into an empty folder, with an empty build
folder. ``make signoff FLOW_THREADS=4 JOBS=4 SIGNOFF_FLAGS=--release`` was
then run, as for the release run r13. The command now includes the capture
simulation among the project's own scripts. It took 73 minutes, beside a CI
run from another clean clone of the same commit with an empty HOME. That CI
run passed its 15 steps, which took 7.4 minutes. The routed DEF is byte for byte that
of runs r11 to r14 (SHA-256 ``77de3e47f75d31d9``).

1 Result
========

The run gave the following results.

.. code-block:: text

   PASS  slack        72 of 72 items passed, 1363 s
   PASS  drc          3 of 3 items passed, 2742 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS urtite_mnt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   24 passed, 0 failed                      (floorplan check)
   11 passed, 0 failed                      (scan chains)
   PASS scan view: 16 chains of 812 to 813 flops, 4 lockup latches, the same in the DEF and the netlist
   SCAN SHIFT PASS: 16 chains
   SCAN CAPTURE PASS: 6 patterns (4 on core_clk, 2 on reg_clk), 13003 flops checked in each, 22839 changed by capture, 78018 bits unloaded
   PASS bist netlist: 26 macros, 5412 core cycles, 200 test clock cycles

Setup slack is +11.4 ps at SS and hold slack +12.6 ps at FF, as in run r13.

2 Further DRC draws
===================

Sign-off's DRC runs its deck on 80 of the die's 400 windows of 10 um. Its
``--seed`` option draws other windows. Seven more draws were run on this
layout with ``signoff run signoff/urtite_mnt.toml --only drc --seed N -j 3``,
for N = 2 to 8, each with an output folder of its own. Each of them is a
partial run and not a sign-off. All of them passed with no violation, as
the following table shows.

=====  ======  =================  ==========================================
Seed   Result  Time               Markers in rules that stock blocks break
=====  ======  =================  ==========================================
none   PASS    in the whole run   151,544 in 14 rules
2      PASS    1,082 s            155,059 in 16 rules
3      PASS    1,074 s            154,584 in 14 rules
4      PASS    1,043 s            152,644 in 14 rules
5      PASS    977 s              152,570 in 16 rules
6      PASS    1,040 s            154,665 in 15 rules
7      PASS    997 s              149,842 in 15 rules
8      PASS    1,091 s            153,747 in 14 rules
=====  ======  =================  ==========================================

The draws are made by sign-off, and their overlap was not worked out. The
eight runs judged 640 windows in all, but how many of the 400 they covered
between them is not known.
