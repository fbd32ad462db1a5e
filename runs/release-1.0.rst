.. ============================================================================
   release-1.0.rst    Release note of urtite_mnt 1.0
   ============================================================================

######################
urtite-mnt release 1.0
######################

Release 1.0 of ``urtite_mnt`` is commit ``45718e1``. The repository carries
no tag, so the release is named by its commit. The commit that records its
release run, this note and the view figures follows it on the main branch and
changes no design, flow or check file.

1 Release run
=============

Run r13 checked out the release commit into an empty folder, with an empty
build folder, and ran ``make signoff FLOW_THREADS=4 JOBS=4
SIGNOFF_FLAGS=--release``: the flow from synthesis to GDS, the whole
sign-off with the release bars, and the project's own scripts on the routed
layout. It took 56 minutes. The verdict line was:

.. code-block:: text

   SIGNOFF PASS urtite_mnt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record is ``r13-release.rst``, its layout picture ``r13-routed.png``.
The record check compared the run's figures with ``signoff.csv``, written by
run r11 from the same flow inputs.

2 Hand-off files
================

``make views``, run after the release run in the same build folder, wrote
the files below into ``build/views/`` from the routed database that
sign-off judged, and passed its 88 checks and the pin opening check. Its
``MANIFEST`` gives the SHA-256 of every view, 24 in all, with the timing models of the four modes at the
three corners. The views are not committed, because the command rebuilds
them from the release commit. A rebuilt GDS differs only in the time stamps
of its library and structure headers (compared between runs r12 and r13). The main ones of this release are:

==========================================  ================  ============================================================
File                                        SHA-256 (first)   Content
==========================================  ================  ============================================================
``urtite_mnt.gds``                          8bae192fe6d38b0c  layout
``urtite_mnt.lef``                          ba689798d8fd341e  abstract, pins on M5, supplies on M9
``urtite_mnt.v``                            f7208e1e58bfb87d  routed netlist
``urtite_mnt_pg.v``                         55367a5d48a63589  routed netlist with supply pins
``urtite_mnt.scan``                         b9dfa0819b02f243  scan chains as built, with the test-mode pin values
``urtite_mnt_slow.spef``                    6e36d3db818fe273  parasitics (the same in the typical and fast files)
``urtite_mnt_func_slow.lib``                28c2fa40a9813434  timing model, func at the slow corner
``urtite_mnt_func_typical.lib``             ca2fe95404d5a578  timing model, func at the typical corner
``urtite_mnt_func_fast.lib``                436bb4bf6b4bddba  timing model, func at the fast corner
``urtite_mnt_func.sdc``                     b4482ca9fca129b9  constraints of func; each mode has its own file
==========================================  ================  ============================================================

The documents that go with them are the interface specification (ports,
protocols, register map, TAP and BIST sequence), the integration notes,
*urtite-mnt pin order* and *urtite-mnt hand-off view figures* (clock
insertion and port budgets), all in ``doc/``.

3 Open at the release
=====================

Nothing is open in sign-off: the release run passed with signoff/pending
empty. The following are estimates or limits of the hand-off, as the
README lists them:

- Every path through a macro, and the macros' power and drop, rest on
  typical-only views, so those figures are estimates.
- Sign-off's DRC read 80 of the die's 400 windows, as it draws them.
- Capture is not simulated.
- The IDCODE's manufacturer field (11'h001) is a placeholder for the code
  that the SoC owner assigns.
- The hold repair after routing pads some paths beyond the 10 ps margin.

4 After the release
===================

Commit 456d191 adds the capture simulation (``make scan-capture``) and
changes no design, flow or constraint file. Run r14 passed it on the release
layout, rebuilt with the same routed DEF (``r14-capture.rst``). The views of
release 1.0 are unchanged.
