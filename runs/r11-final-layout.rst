.. ============================================================================
   r11-final-layout.rst    Whole sign-off of the final layout from a clean checkout
   ============================================================================

##################################################################
r11: whole sign-off of the final layout from a clean checkout
##################################################################

A clean clone of commit e2d4721, with an empty build folder, ran ``make
signoff FLOW_THREADS=4 JOBS=4 SIGNOFF_FLAGS=--record``: the flow from
synthesis to GDS, the whole sign-off, which wrote its figures to
``runs/signoff.csv``, and the project's own scripts on the routed layout. It
took 49 minutes, beside a CI run from another clean clone. Against run r10 the layout carries three changes:

- the reciprocal's two products written as radix-4 carry-save trees (commit
  843ce59), for the rtl proof;
- each input port's buffer fixed at its pin before resizing (commit 1520396),
  for the timing models;
- the core of the locked outline, 242.19 x 153.36 um, in place of one sized
  from the synthesized area (commit e2d4721).

1 A failure on the way
======================

The first attempt at this run, from commit a123b60, was stopped for two
reasons. First, sign-off refused ``--release`` together with ``--record``
("CI and releases compare figures with the record; write it in a run of your
own"). Second, CI's floorplan check failed on the same commit: the tap-stream
pins lay 2.98 um east of the pin order table. The written-out reciprocal had
added 4,168 cells, the core sized at 63% from the synthesized area had grown
to 245.16 um, and the die (39,340 um2) would have broken the locked goal of
38,870 um2. The core is now the locked one, at 63.8% starting utilization
(commit e2d4721), and the pins are back in the table's places.

2 Result
========

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 294 s
   PASS  equiv        6 of 6 items passed, 329 s
   PASS  crossings    10 of 10 items passed, 565 s
   PASS  rtl          6 of 6 items passed, 720 s
   PASS  slack        72 of 72 items passed, 1126 s
   PASS  power        5 of 5 items passed, 1148 s
   PASS  ir           2 of 2 items passed, 1382 s
   PASS  gatesim      22 of 22 items passed, 1734 s
   SIGNOFF PASS urtite_mnt: 28 passed; not applicable: frozen, antenna,
                rebuilt, levels, faults, record
   RESET CHECK PASS
   24 passed, 0 failed                      (floorplan check)
   11 passed, 0 failed                      (scan chains)
   PASS scan view: 16 chains of 812 to 813 flops, 4 lockup latches
   SCAN SHIFT PASS: 16 chains
   PASS bist netlist: 26 macros, 5412 core cycles, 200 test clock cycles

3 Figures
=========

==============================  ===========================  ===========================
Figure                          r10                          r11
==============================  ===========================  ===========================
Setup slack at SS               +22.1 ps                     +11.4 ps
Hold slack at FF                +11.6 ps                     +12.6 ps
rtl proof                       41,123 of 41,306 points      41,306 of 41,306 points
Cells (size check)              101,019                      105,187
Starting utilization            63.2%                        63.8% (locked core)
Die area                        38,870 um2                   38,870 um2 (goal at most 38,870)
Power over the window           126.76 mW                    126.3 mW
IR drop VDD, VSS                1.74%, 1.76%                 1.75%, 1.82% (limit 2.4%)
Coverage, lines and branches    99.7%, 97.6%                 99.7%, 97.6%
Mutants                         30 of 30, 20 of 20           30 of 30, 20 of 20
Lockup latches                  6                            4
SLVT share routed               13.4%                        12.6%
==============================  ===========================  ===========================

The flow's own report after routing gives setup +7.5 ps at the slow corner
and hold +12.5 ps at the fast one. Its extracted view of the port paths at
the fast corner puts the worst functional input at +22.6 ps
(``smp_zone[2]``), the worst scan input at +18.4 ps and the worst output at
+37.2 ps (``tap_data[24]``). Global routing ended with 10 tracks of
overflow, and the router with no violation.
