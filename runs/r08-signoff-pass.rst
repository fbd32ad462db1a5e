.. ============================================================================
   r08-signoff-pass.rst    Third whole sign-off run, first to pass
   ============================================================================

########################################
r08: first passing sign-off run
########################################

The flow of commit 2c3b08e, whose scan stitch gives each ``scan_out`` a
buffer of its own, rebuilt the layout of run r07 from placement on (``make
final``, 4 threads, 3 minutes). The flow's final report gave worst setup
slack +18.1 ps at the slow corner and hold +6.8 ps at the fast corner, 1
track of global-route overflow and no router violation. Sign-off then ran
every check on it with the bench of commit 062b5a7, which adds the BIST run
that must find a faulty cell in every macro (``signoff run
signoff/urtite_mnt.toml -j 4 --record``). It took 53 minutes.

1 Result
========

Every check passed. Lines from the report are given below.

.. code-block:: text

   PASS  electrical   25 of 25 items passed, 2121 s
   PASS  slack        72 of 72 items passed, 2129 s
   PASS  gatesim      22 of 22 items passed, 2247 s
   PASS  drc          3 of 3 items passed, 2773 s
         note: 151796 markers lie in 13 rules that stock blocks break too,
               and are not judged
   PASS  mutants      2 of 2 items passed, 3006 s
   SIGNOFF PASS urtite_mnt: 28 passed; not applicable: frozen, antenna,
                rebuilt, levels, faults, record

The project's own checks passed on the same layout: ``make check-scan``
(11 of 11), ``make scan-shift`` (16 of 16 chains), ``make bist-netlist``
(26 macros in 5,412 core cycles), ``make reset-check``, ``make
floorplan-check`` (23 of 23) and ``make vt-share`` (3 of 3). ``make views``
wrote the hand-off views from this database and passed its 44 checks.

What stays unchecked is given in the report's notes. The rtl proof leaves
183 of 41,306 compare points, all in the engines' reciprocal error
registers, to 20,000 random cycles. The timing of every path through a
macro, and the power and drop of the macros, rest on typical-only views and
are estimates. The DRC deck ran on 80 of the die's 400 windows, as sign-off
draws them. Crossings did not search the shift mode.

2 Figures
=========

The figures of runs r07 and r08 are compared in the following table.
Slack is sign-off's worst over the modes func, capture and bist.

===========================  ===============  ===============
Figure                       r07              r08
===========================  ===============  ===============
Setup slack, SS              +12.2 ps         +22.1 ps
Hold slack, SS               +17.8 ps         +20.3 ps
Hold slack, FF               +3.9 ps          +5.9 ps
Setup slack, shift, SS       +4,479.8 ps      +4,455.4 ps
Power, workload at TT        87.32 mW         88.09 mW
IR drop VDD / VSS            0.78% / 0.98%    0.79% / 1.00%
Line / branch coverage       99.3% / 97.2%    99.7% / 97.6%
Mutants caught               29/30, 20/20     30/30, 20/20
Signal nets, routed          108,654          108,625
Routing violations           0                0
Electrical                   24 of 25         25 of 25
===========================  ===============  ===============

The worst hold path at every corner is an input (``smp_zone[1]`` into the
sample register). The worst setup path at SS runs from an engine's
reflection register into one of its multipliers.
