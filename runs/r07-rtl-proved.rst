.. ============================================================================
   r07-rtl-proved.rst    Second whole sign-off run, divider registers packed
   ============================================================================

########################################
r07: sign-off with the divider packed
########################################

The RTL of commit 0ea2374, whose divider holds its single-bit stage
registers in packed arrays, went through the flow of the same commit from a
clean build folder (``make final``, 4 threads, 3 minutes). The flow's final
report gave worst setup slack +8.17 ps at the slow corner, 1 track of
global-route overflow and no router violation, on the same die as run r06.
Sign-off then ran every check on it with the configuration of commit
bc14559, which counts each macro at 1.5 mW (``signoff run
signoff/urtite_mnt.toml -j 4 --record``). It took 46 minutes.

1 Result
========

The rtl check, which failed in run r06, now passes. One check failed, and
lines from the report are given below.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1160 s
         note: not a full proof: 180 of 41306 compare points rest on 20000
               random cycles (gen_engine[0].u_engine.u_reciprocal.error_q[0], ...)
   FAIL  electrical   24 of 25 items passed, 1202 s
         fail port_buffers: 2 ports meet logic with no buffer or pad between:
              scan_out[3], scan_out[8]
   PASS  power        5 of 5 items passed, 1490 s
   PASS  ir           2 of 2 items passed, 1753 s
   PASS  mutants      2 of 2 items passed, 2776 s
         note: survivor 4 (all): rtl/mnt_sram_256x32.sv:88: the value after
               'if (!core_rst_n) begin' stuck at 0, in the logic of
               u_stats.gen_bank[11].u_bank.bist_check
   SIGNOFF FAIL urtite_mnt (not signed off): 27 passed; failed: electrical;
                not applicable: frozen, antenna, rebuilt, levels, faults, record

The rtl proof is not complete: 180 of 41,306 compare points, all in the
engines' reciprocal error registers, rest on 20,000 random cycles and not
on a proof. The check passes with that note, and no stronger proof of those
points was run.

2 Causes and fixes
==================

The scan chains are stitched after global placement, once the flow has
already buffered the ports. The stitch connected each ``scan_out`` to the
net of its chain's last flop, which also drives logic. In run r06 no such
net reached a port at sign-off, in this layout two did. Each
``scan_out`` now gets a buffer of its own, placed at its last flop (commit
2c3b08e).

The surviving mutant turns off the BIST compare of statistics bank 11. No
bench run could see it, because the macro models always return what was
written, so no fail bit was ever set. The models now read one cell stuck
at 1 under ``+macro_fault``, and a new bench run (``bist_fault``) expects
all 26 fail bits set (commit 062b5a7). With that run the mutants check
catches 30 of 30 and 20 of 20.

Both fixes were taken into run r08.

3 Figures
=========

The figures of runs r06 and r07 are compared in the following table.
Slack is sign-off's worst over the modes func, capture and bist.

===========================  ===============  ===============
Figure                       r06              r07
===========================  ===============  ===============
Setup slack, SS              +20.7 ps         +12.2 ps
Hold slack, SS               +25.3 ps         +17.8 ps
Hold slack, FF               +9.3 ps          +3.9 ps
Setup slack, shift, SS       +1,304.6 ps      +4,479.8 ps
Power, workload at TT        49.18 mW         87.32 mW
IR drop VDD / VSS            0.47% / 0.61%    0.78% / 0.98%
Line / branch coverage       99.3% / 97.2%    99.3% / 97.2%
Mutants caught               29/30, 20/20     29/30, 20/20
Signal nets, routed          109,119          108,654
Routing violations           0                0
===========================  ===============  ===============

Power and IR drop rose because each of the 26 macros now counts 1.5 mW on
top of its Liberty. The worst hold path at FF is an input (``smp_data[27]``
into the sample register), whose margin depends on the detector's minimum
output delay in the constraints. The worst shift-mode setup path runs from
a lockup latch into a ``reg_clk`` flop.
