.. ============================================================================
   r09-clean-signoff.rst    make signoff from a clean checkout
   ============================================================================

########################################
r09: make signoff from a clean checkout
########################################

A clean clone of commit c5ccc2c, with an empty build folder, ran ``make
signoff FLOW_THREADS=4``: the flow from synthesis to GDS, the whole
sign-off, and then the project's own scripts on the routed layout. The run
took 57 minutes, beside a CI run from another clean clone.

1 Result
========

The flow gave a layout identical to that of run r08 (the same
``6_final.def`` and ``6_final.v``, byte for byte), and sign-off passed
every check. The record check, which compares the run's figures with
``runs/signoff.csv`` as run r08 wrote it, passed as well. Lines from the
report and from the scripts are given below.

.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 2024 s
   PASS  drc          3 of 3 items passed, 2510 s
   PASS  mutants      2 of 2 items passed, 2648 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS urtite_mnt: 29 passed; not applicable: frozen, antenna,
                rebuilt, levels, faults
   RESET CHECK PASS
   23 passed, 0 failed                      (floorplan check)
   3 passed, 0 failed                       (Vt share)
   11 passed, 0 failed                      (scan chains)
   SCAN SHIFT PASS: 16 chains
   PASS bist netlist: 26 macros, 5412 core cycles

The figures are those of run r08: setup slack +22.1 ps at SS, hold +5.9 ps
at FF, 88.09 mW, IR drop 0.79% on VDD and 1.00% on VSS, coverage 99.7% of
lines and 97.6% of branches, 30 of 30 and 20 of 20 mutants. What the report
leaves unproved or estimated is given in the record of run r08.
