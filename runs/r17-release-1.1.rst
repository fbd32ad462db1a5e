.. ============================================================================
   r17-release-1.1.rst    Release run of urtite_mnt 1.1
   ============================================================================

#####################################
r17: release run of urtite_mnt 1.1
#####################################

Commit ``7c52bd4`` was checked out into an empty folder beside the locked
limits, with an empty build folder, and ``make signoff FLOW_THREADS=4 JOBS=4
SIGNOFF_FLAGS=--release`` was run. The command rebuilds release 1.0 to GDS,
then the release 1.1 ECO on its routed database, runs both sign-offs with the
release bars, and then the project's own scripts on both layouts. Before the
ECO's sign-off began, the checkout was moved on to ``65c5c60`` with ``git
pull``. That commit adds only the ECO's record in ``runs/signoff.csv`` (from
run r16 on the same layout), the two-step equivalence target and documents;
no file that the rebuild had read changed.

The rebuilt routed DEF of release 1.0 is byte for byte that of runs r11 to r16
(SHA-256 ``77de3e47f75d31d9``), and the ECO's DEF is that of run r16
(``65b4e64e51f5148c``). The layout picture ``r17-routed.png`` was drawn by
``make eco-picture`` from that DEF and scaled to half size.

1 Result
========

The sign-off of release 1.0 passed with the release bars, its record check
included (about 100 minutes, beside other runs):

.. code-block:: text

   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS urtite_mnt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock check passed in it, since the checkout lay beside the locked limits.
The sign-off of the ECO followed, with the record of run r16 in
``runs/signoff.csv``, and passed with the release bars (about 96 minutes):

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  slack        72 of 72 items passed, 2996 s
   PASS  drc          3 of 3 items passed, 5619 s
   PASS  mutants      2 of 2 items passed, 5749 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS urtite_mnt_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The project's own scripts then started on release 1.0's layout. When this
record was committed the reset, floorplan, Vt, scan-chain and scan-view
checks had passed there, and the shift, capture and BIST simulations of both
layouts had not ended; on the same two DEFs they passed in runs r13 to r15
(release 1.0) and r16 (the ECO).
