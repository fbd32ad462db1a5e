.. ============================================================================
   r18-views-1.1.rst    Hand-off views of release 1.1
   ============================================================================

###################################
r18: hand-off views of release 1.1
###################################

Run r17 signed off both layouts of release 1.1 but did not write their
hand-off views. Run r18 wrote the views of release 1.0's layout and of the
ECO layout from r17's own build, and compared them. The repository was
cloned into a new folder and checked out at commit ``65c5c60``, the release
1.1 commit, and its build folder was a copy of run r17's. That copy holds
release 1.0's flow and the ECO layout exactly as r17 signed them off. The
commands were run one after the other in that clone, with 3 threads, from
14:57 to 16:31 UTC.

The layouts and the sign-off reports that the views were checked against are
listed below. The hashes were read from the files in the copy, and each
equals the one among the inputs of its sign-off report.

============  ======================  ======================  =========================================================
Layout        DEF SHA-256             GDS SHA-256             Sign-off report of run r17
============  ======================  ======================  =========================================================
Release 1.0   ``77de3e47f75d31d9``    ``fbf28e1f1dbf1ca3``    ``build/signoff/full``, SIGNOFF PASS, release bars, 29 checks
ECO           ``65b4e64e51f5148c``    ``09304b457558392b``    ``build/signoff/eco``, SIGNOFF PASS, release bars, 30 checks
============  ======================  ======================  =========================================================

Record r17 states that its checkout was moved on from ``7c52bd4`` to
``65c5c60`` before the ECO's sign-off began. The copied build agrees. The
report of release 1.0's sign-off was written at 06:12:03 UTC, after
``65c5c60`` had been committed at 06:00:35, and the ECO's sign-off wrote its
first file at 06:12:29. The ECO's record check passed 27 of 27 figures
against the rows of ``urtite_mnt_eco`` in ``runs/signoff.csv``, which only
``65c5c60`` holds. Run r17's log also shows that the run was stopped at
07:53 UTC, while the shift simulation of release 1.0's layout was being
built. The shift, capture and BIST simulations of either layout therefore
did not end in r17, and the ECO's own scripts did not start.

1 Stamps of the copied build
============================

The dry runs ``make -n views`` and ``make -n views-eco`` with
``FLOW_THREADS=3 JOBS=3`` listed every stage of release 1.0 from synthesis
to GDS, and the ECO's patched sources, synthesis, netlist patch and layout.
A dry run lists every stage below a stamp, because a stamp's rule always
runs. So the stamps that a real run would write were computed with the stamp
rule's own commands, and compared with those of r17.

They differ, although no input changed. Each stamp holds the output of
``sha256sum`` on its inputs, and that output names each file by the absolute
path it was given. It also holds a line with ``FLOW_THREADS`` and the
router. Run r17's checkout lay in another folder and ran with
``FLOW_THREADS=4``. Every one of the 150 input files that the eleven stamps
name has the same content in this clone as in r17's stamps. The stamps of
synthesis and of the ECO's sources, computed with the rule's commands, equal
r17's line for line once the folder and the thread count are mapped back. A
real run of ``make views`` would therefore have rebuilt release 1.0's layout
from synthesis with another thread count, and one of ``make views-eco`` both
layouts, and the views would have been written from layouts that sign-off
might not have judged.

The eleven stamps were held with ``-o`` and ``HELD_STAMPS``, the flow's own
means of writing views of a layout as it stands. The held dry runs then
listed view sessions only, and no stage of the flow or of the ECO. The
``views`` target gives its recursion no ``-o``, so holding the stamps has no
effect on it. The release's views were therefore written by ``make -j 3
views-build``, the target that ``views`` calls, with the stamps held.
``VIEWS_JOBS=3 VIEWS_THREADS=1`` kept the view sessions to three threads. By
default they run two at a time on two threads each.

2 Views of release 1.0
======================

``make -j 3 views-build`` wrote the 24 views of release 1.0 in 50 minutes.
All 88 checks passed:

.. code-block:: text

   PASS M5 coverage: all 232233 M5 shapes under the OBS or their own net's pin
   ok   spef slow against sign-off: equal to .../signoff/full/parasitics/SS.spef after the header
   ok   scan view: 16 chains, 13003 flops, 4 lockup latches, traced from this DEF
   ok   manifest: commit 65c5c6061400 (clean), 2026-12-24T15:47:12Z, database 9e965d36ae94 ..., 24 views hashed
   ok   signoff report: .../signoff/full/report.json, verdict PASS, judged DEF 77de3e47f75d
   views: 88 passed, 0 failed

Each model is within the stated tolerance of sign-off at every pin. The
worst optimistic error is 3.1 ps (hold of ``scan_in[7]`` in ``shift`` at the
slow corner) and the worst pessimistic one +5.8 ps (hold of ``tap_ready``),
as in run r13. The view figures that the run writes into *urtite-mnt
hand-off view figures* equal the committed ones apart from the commit that
they name. That file was restored in the clone before the ECO's manifest was
written, so that its tree stayed clean.

3 Views of the ECO layout
=========================

``make views-eco`` wrote the 24 views of the ECO layout in 43 minutes and
failed 1 of its 88 checks:

.. code-block:: text

   ok   scan view: 16 chains, 13004 flops, 4 lockup latches, traced from this DEF
   ok   manifest: commit 65c5c6061400 (clean), 2026-12-24T16:30:21Z, database fc4350c72cbd ..., 24 views hashed
   FAIL signoff report: .../signoff/eco/report.json, verdict PASS, judged DEF 77de3e47f75d
        sign-off judged build/flow/results/6_final.def 77de3e47f75d, the views read 65b4e64e51f5
   views: 87 passed, 1 failed

The scan view failure of the earlier attempt is gone, because this scan view
was traced from the ECO layout's own DEF. The remaining failure is in the
check, not in sign-off's report. The check always reads the DEF listed under
``build/flow/results/6_final.def`` among the report's inputs. In the ECO's
report that entry is release 1.0's DEF, the start of the frozen table, and
the layout it judged is listed under ``build/eco/layout/6_final.def`` with
SHA-256 ``65b4e64e51f5148c``, the DEF that the views read. The item
therefore fails on every ECO layout, whatever the build. The earlier
attempt's finding that the report had judged the wrong DEF came from this
line. The fix belongs in the views check, which must look up the DEF that
the views read, and was not made in this run. Every other check passed. The
models are within the tolerance of the ECO's sign-off at every pin (worst
errors -3.1 ps and +5.8 ps, at the same pins as release 1.0), the SPEF files
equal the ECO's sign-off extraction, and the pin opening check passed on all
233,198 M5 shapes.

4 Comparison with release 1.0
=============================

``make views-compare`` (also run at the end of ``make views-eco``) passed 8
of its 20 comparisons and failed the 12 timing models. The abstract is the
same file, the pin order and every pin's edge, layer and position are
unchanged, and the scan view differs only where expected:

.. code-block:: text

   ok   lef obstructions: 506 rectangles on 15 layers in the eco, identical files
   ok   pin order: 124 north, 122 south, edge, layer, position and order of every signal pin, ...
   ok   scan view: 16 chains, 13003 flops in the release and 13004 in the eco, lengths 812 to 813
        chain 11: flop u_samples.armed$_SDFFE_PP1P_ (core_clk) at position 384, between
        gen_engine[5].u_engine.jitter_template_q[10]$_DFF_P_ and gen_engine[5].u_engine.u_reciprocal.inverse[9]$_DFF_P_, added as expected
        chain 11: 428 flops load and 384 unload the other polarity
   FAIL liberty func slow: largest time change 176.07 ps (smp_sector, setup_rising from core_clk fall_constraint), ...
   views: the top takes again: scan view, Liberty, GDS, netlist, SPEF, SDC
   views: 8 passed, 12 failed

The comparison prints at most eight figures of each model. Every entry of
the 12 models that moved by more than the bound (2 ps, or 2% of a
capacitance) is given below, as the largest change of each arc at each
corner over the modes named. A dash marks a corner where the arc stayed
within the bound. No capacitance moved by 2% (the largest is 1.75%, on
``scan_in[6]``), and no entry is in only one of the models.

=================  =================================  ==============  =========  ============  =========
Pin                Arc                                Modes           Slow (ps)  Typical (ps)  Fast (ps)
=================  =================================  ==============  =========  ============  =========
``smp_sector``     setup to ``core_clk``              all four        176.07     115.18        78.38
``smp_sector``     hold to ``core_clk``               all four        50.95      33.26         24.48
``core_rst_n``     setup to ``core_clk``              shift, capture  18.27      12.25         9.78
``jtag_tck``       minimum period                     all four        7.84       6.33          4.71
``jtag_trst_n``    setup to ``jtag_tck``              shift, capture  4.70       3.28          2.35
``jtag_trst_n``    hold to ``jtag_tck``               shift, capture  4.18       2.91          -
``reg_wdata[22]``  setup to ``reg_clk``               all four        4.15       2.63          -
``reg_wdata[22]``  hold to ``reg_clk``                all four        3.66       2.19          -
``reg_rdata[3]``   clock to output, late and early    all four        3.58       2.11          -
``reg_rdata[20]``  output transition, late and early  all four        3.15       2.99          3.03
``reg_rdata[30]``  output transition, late and early  all four        2.77       2.62          2.52
=================  =================================  ==============  =========  ============  =========

The table entries include the models' extreme slews and loads. At the pin,
with sign-off's slews and the top's drivers and loads, the ports move as
given below. The figures are sign-off's in ``func``, and for ``core_rst_n``
in ``shift``. The other modes named differ from them by 0.4 ps at most, and
the models agree with sign-off within 0.8 ps on every row. ``core_rst_n`` is
given from sign-off alone, because the models' port budgets leave the resets
out. A dash marks a corner where the pin moved by 2 ps or less.

=================  ===============  ==============  ================  ================  ================
Pin                Figure           Modes           Slow (ps)         Typical (ps)      Fast (ps)
=================  ===============  ==============  ================  ================  ================
``smp_sector``     input setup      all four        -46.1 to 119.8    -47.1 to 62.2     -44.3 to 31.2
``smp_sector``     input hold       all four        130.8 to 81.8     102.0 to 69.8     88.2 to 64.4
``core_rst_n``     input setup      shift, capture  328.0 to 346.1    226.2 to 235.7    173.8 to 178.8
``reg_wdata[22]``  input setup      all four        258.0 to 253.8    165.5 to 162.9    -
``reg_wdata[22]``  input hold       all four        -161.9 to -158.9  -98.5 to -96.4    -
``reg_rdata[3]``   output latest    all four        387.4 to 391.0    290.7 to 292.9    -
``reg_rdata[3]``   output earliest  all four        330.1 to 333.0    -                 -
=================  ===============  ==============  ================  ================  ================

Every other pin moved by 2 ps or less, ``jtag_trst_n`` by 1.5 ps at most,
and sign-off's minimum period of ``jtag_tck`` by 0.6 ps.

``smp_sector`` moved because ``u_samples.armed`` is a second register behind
its input buffer, reached through the next-state gates of the netlist edit.
At the slow corner in ``func`` its worst arrival at a register grew from
648.2 ps to 810.4 ps, and its setup slack in sign-off's timing fell from
+231.6 ps to +64.7 ps (typical +292.6 to +183.1, fast +322.4 to +246.3)
against the 300 ps input budget. Its hold slack grew from +57.2 ps to +105.5
ps at the slow corner. ``core_rst_n`` reaches the reset logic directly in
the scan modes, and the late synchronous reset of ``armed`` enters at the
last gates. The comment in the comparison script expects the change at
``smp_sector`` to stay well under a picosecond, which these figures refute.
The nets of every port in the two tables carry the same wiring in both DEFs.
The causes of the smaller moves on the register port and the TAP were not
traced in this run.

The GDS, both netlists, the three SPEF files (one extraction) and the four
SDC files differ from release 1.0's. The SDC files differ only in the
register that ``set_input_delay -reference_pin`` names for ``core_clk``,
which is ``gen_engine[3].u_engine.coefficient2_q[13]`` in the ECO's files
and ``gen_engine[3].u_engine.lag3_q[8]`` in release 1.0's. With the
reference pins taken out, the four files are equal line for line. The
hand-off files and their SHA-256 are listed in the release note of release
1.1.

5 Before and after
==================

The state of the hand-off before this run and after it is given below.

=====================================  ==========================================  ================================================
Item                                   Before r18                                  After r18
=====================================  ==========================================  ================================================
Views of release 1.0 from r17's build  not written                                 88 of 88 checks
Views of the ECO layout                86 of 88, on a build with an older scan     87 of 88 on r17's build, the one failure in the
                                       view and the same report line               check's choice of DEF
Comparison with release 1.0            not run on the final ECO layout             8 of 20, all 12 timing models over the bound
``smp_sector`` setup at SS             past the bound on an earlier ECO layout     +165.9 ps (-46.1 to 119.8 ps)
=====================================  ==========================================  ================================================

6 Not run
=========

The following was not run or not checked in this run:

- ``make views`` as such, since its recursion would have rebuilt release
  1.0's layout (section 1).
- No stage of the flow or of the ECO, and no sign-off. The views were
  checked against run r17's reports.
- The project's shift, capture and BIST simulations of either layout, which
  did not end in run r17 and passed on the same DEFs in runs r13 to r15 and
  r16.
- The abstract was compared as a file and checked against the ECO's DEF. No
  top-level run read the new models.
