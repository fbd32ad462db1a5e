.. ============================================================================
   r06-first-full-signoff.rst    First whole sign-off run of the routed block
   ============================================================================

########################################
r06: first whole sign-off run
########################################

The flow of commit 3f63345 rebuilt the layout of run r05 from a clean
build folder (``make final``, 4 threads, about 3 minutes) with the same
figures: setup +10.76 ps and hold +9.55 ps in the flow's final report, 2
tracks of global-route overflow and no router violation. Sign-off then ran
every check on it (``signoff run signoff/urtite_mnt.toml -j 4 --record``),
which took 39 minutes.

1 Result
========

All checks but one passed, including gate-level simulation of both
netlists from random and all-ones starts, power, IR drop, DRC and LVS.
Lines from the report are given below.

.. code-block:: text

   PASS  gatesim      20 of 20 items passed, 2127 s
   PASS  power        5 of 5 items passed, 1092 s
   PASS  ir           2 of 2 items passed, 1342 s
   PASS  drc          3 of 3 items passed, 2251 s
   PASS  lvs          7 of 7 items passed, 242 s
   PASS  coverage     3 of 3 items passed, 1279 s
   PASS  mutants      2 of 2 items passed, 2336 s
   FAIL  rtl          4 of 6 items passed, 2314 s
         fail registers: 56 of 13133 registers' next states differ from the RTL:
              u_fold.u_divider.quotient[0], u_fold.u_divider.quotient[10], ... and 51 more
         error macros: 17 of 1860 macro inputs are undecided, with differences elsewhere:
              u_stats.gen_bank[9].u_bank.u_macro/wd_in[26], ... and 12 more
   SIGNOFF FAIL urtite_mnt (not signed off): 27 passed; failed: rtl;
                not applicable: frozen, antenna, rebuilt, levels, faults, record

2 Diagnosis
===========

The 56 registers are all in the fold's divider: its result (``quotient``,
``saturated``) and the single-bit stage registers ``stage_top_bit`` and
``stage_saturated``. The other stage registers of the same pipeline were
proved. The single-bit stages were declared as unpacked two-dimensional
arrays and written from generate loops. Read by the open synthesis front
end that the check uses, such an array becomes a memory with 14 write
ports, and its read ports take in the enabled result register behind them
(Yosys's memory pass reports "FF found, but with a mux select" on exactly
these ports), so the RTL's registers no longer pair with the netlist's.
The 17 undecided macro inputs are check bits of statistics writes, which
the fold computes from those quotients. The netlist itself was not wrong:
the gate-level simulations of the same netlist passed, and sign-off's equiv
check proved it against the synthesized netlist.

3 Fix
=====

The two single-bit stage arrays were made packed (``logic [1:0][6:0]``),
which keeps every index and the logic as it was. The memory pass then finds
no memory in them. The run that followed is run r07.

The power check counted each macro with what its Liberty gives, 7.4 mW for
all 26, whereas the specification takes 1.5 mW for a macro accessed every
cycle. The configuration now adds 1.5 mW to each macro instance, so that
power and IR drop are upper bounds from run r07 on.

4 Figures
=========

Sign-off's worst slack in each mode is given in the following table
(estimates wherever a path touches a macro, whose views are typical only).

========  ===========  ===========  ===========  ===========
Mode      Setup SS     Hold SS      Setup FF     Hold FF
========  ===========  ===========  ===========  ===========
func      +20.7 ps     +25.3 ps     +210.2 ps    +9.3 ps
capture   +20.7 ps     +25.3 ps     +210.2 ps    +9.3 ps
bist      +20.7 ps     +25.3 ps     +210.2 ps    +9.3 ps
shift     +1,304.6 ps  +25.3 ps     +1,349.1 ps  +9.3 ps
========  ===========  ===========  ===========  ===========

Other figures of the run were power 49.18 mW on the workload at TT
(macros 7.4 mW), IR drop 0.47% on VDD and 0.61% on VSS against 2.4%, line
coverage 99.3% and branch coverage 97.2%, 29 of 30 and 20 of 20 mutants
caught, 0 routing violations, opens or shorts on 109,119 signal nets, and
0 DRC violations outside the 13 rules that stock blocks also break (the
deck ran on 80 of the die's 400 windows, as sign-off draws them).
