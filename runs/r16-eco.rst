.. ============================================================================
   r16-eco.rst    Release 1.1 ECO on the release 1.0 layout
   ============================================================================

##############################################
r16: release 1.1 ECO on the release 1.0 layout
##############################################

Release 1.1 corrects two functional defects of release 1.0 (design review rows
E1 and E2) on release 1.0's routed database. The plan is given in the ECO plan
document. This record keeps the tests that fail on release 1.0 and then each
step of the ECO.

1 Tests that fail on release 1.0
================================

The tests were written from the interface specification (sections 2 and 6) as
``eco/tb.patch``, before the RTL fix was committed, and run on release 1.0's
RTL with the patched testbench in Verilator (``--binary --timing``, one run per
plusargs entry, as sign-off runs the bench). No run was added: the checks
extend ``+test=resets +seed=6`` and ``+test=bist`` (E1, across a core reset and
across a BIST run) and ``+test=stream +seed=2`` (E2, in three orders). The
patched testbench also expects IDCODE 32'h1A7E_1003.

On release 1.0, ``bist``, ``bist_fault``, ``resets`` and ``stream`` fail and
the other seven runs pass. In ``resets`` the IDCODE misses reach the
testbench's limit of 12 errors before the E1 section, so the E1 lines below
come from a copy of the patched testbench with only the expected IDCODE set
back to 32'h0A7E_1003.

E1 across a core reset (``resets``, copy with the old IDCODE):

.. code-block:: text

   BENCH FAIL resets: FIELD_COUNT after a field across core_rst_n reads 00000001, expected 00000000 (core cycle 70821, 52456.613 ns)
   BENCH FAIL resets: DROP_COUNT after a field across core_rst_n reads 000003f4, expected 00000000 (core cycle 70929, 52536.613 ns)
   BENCH FAIL resets: field across core_rst_n: statistics of zone 9 context 37 read jitter 1161 width 1176, expected 1024 and 1024 (core cycle 71253, 52776.613 ns)
   BENCH FAIL resets: first tap table after core_rst_n has tap_zone 9, expected 0 (core cycle 71361, 52856.613 ns)
   BENCH FAIL resets: ZONES reads 00090909 after a field across core_rst_n, expected zone 0 in all three fields (core cycle 71469, 52936.613 ns)

E1 across a BIST run (``bist``):

.. code-block:: text

   BENCH FAIL bist: IDCODE as the reset instruction reads 0a7e1003, expected 1a7e1003 (core cycle 7349, 5443.291 ns)
   BENCH FAIL bist: tap table of zone 9, but no field of that zone has started (core cycle 14798, 10960.645 ns)
   BENCH FAIL bist: FIELD_COUNT after a field across a BIST run reads 00000001, expected 00000000 (core cycle 15157, 11226.613 ns)
   BENCH FAIL bist: first tap table after a BIST run has tap_zone 9, expected 0 (core cycle 15697, 11626.613 ns)
   BENCH FAIL bist: ZONES reads 00090909 after a field across a BIST run, expected zone 0 in all three fields (core cycle 15805, 11706.613 ns)

E2, each order (``stream``, three lines of nine):

.. code-block:: text

   BENCH FAIL stream: refresh_en cleared before the zone change: STATUS.refresh_busy reads 0 107 cycles after the zone change, before a table of zone 9 is complete (core cycle 25188, 18656.613 ns)
   BENCH FAIL stream: refresh_en cleared 4 cycles into the drain: no tap table of zone 9 within 2688 cycles of the zone change (core cycle 32606, 24151.031 ns)
   BENCH FAIL stream: refresh_en cleared 12 cycles into the drain: 0 tables streamed (first of zone 0), REFRESH_COUNT 11 to 11, refresh_busy 0; expected one table of zone 9 and no refresh after it (core cycle 38716, 28676.613 ns)

The statistics of zone 5, the zone of the rise, matched on release 1.0 in both
E1 cases, so that part of the check does not catch this defect. The "into the
drain" times are placed from where a timed CONTROL write was seen to act, to
within one or two cycles. The unchanged testbench still passes all 11 runs on
release 1.0.

Two more checks were added after the review of the ECO plan, each as its own
patch on top of ``eco/tb.patch``. ``eco/tb_v3.patch`` raises ``smp_sector``
with zone 7 at the first and at the fourth ``core_clk`` edge after a 40 ns
``core_rst_n`` pulse (``resets``). The field at edge 1 must be ignored and the
field at edge 4 tracked. On release 1.0 the edge-1 field was tracked. These
lines come from a copy with the old IDCODE and a raised error limit:

.. code-block:: text

   BENCH FAIL resets: FIELD_COUNT after a field rising at edge 1 after core_rst_n reads 00000001, expected 00000000
   BENCH FAIL resets: DROP_COUNT 1012 and FOLDED_TRANSITIONS 1380 after a field rising at edge 1 after core_rst_n, expected 0 transitions in all
   BENCH FAIL resets: first tap table after a field rising at edge 1 after core_rst_n has tap_zone 7, expected 0
   BENCH FAIL resets: ZONES reads 00070707 after a field rising at edge 1 after core_rst_n, expected zone 0 in all three fields

``eco/tb_e3.patch`` places a fold decode error and a refresh decode error in
the same core cycle (``ecc``): a core reset released at a known edge fixes
both schedules, a double error is planted in a word that only the refresh
reads and a single error in one that only the fold reads, and the field end is
placed so that both decodes end in cycle 711 after the reset. A second trial
moves the fold two cycles earlier, where the refresh's error is the later one.
ECC_LAST must read the fold's error in the first trial and the refresh's in
the second. A copy of the diagnostic testbench that logged the decode events
showed exactly one same-cycle event, in cycle 711. Release 1.0 has the same
priority, so the check passes there. With the priority loop reversed in a
copy of the RTL the check failed:

.. code-block:: text

   BENCH FAIL ecc: ECC_LAST, fold read 0 cycles from the tie reads 00010078, expected 00000025 (core cycle 39755, 29446.613 ns)

The two schedule figures (the refresh's first read 259 cycles after the reset
edge, the fold's read 99 cycles after the field end) are the RTL's and not
specified, so a later change to either schedule makes ``ecc`` fail until they
are measured again. The refresh's priority over the register port is not
tested.

2 Netlist edit
==============

``make eco`` copied ``rtl/``, ``tb/``, ``tests/``, ``models/`` and
``scripts/`` to ``build/eco/src`` and applied the five patches of ``eco/``
there. The patched RTL was synthesized by the release's own synthesis step
(104,769 cells against 105,337 for release 1.0, all registers under their RTL
names; the only new register is ``u_samples.armed``). ``flow/eco_patch.py``
then simulated release 1.0's routed netlist and the new netlist from one
assignment of every register output, port and macro output (16,384 patterns,
half of them biased). It found 44 targets: ``u_jtag.dr_shift[28]``,
``u_samples.in_sector``, the new ``u_samples.armed``, ``u_refresh.mode[1:0]``
and 39 refresh start registers. No clock gate enable, macro input or output
changed.

For the 39 start registers the new function differs from the release input
only in the RESTART state with ``u_stats.slot_odd`` low, and a SAT proof of
each literal confirmed it. Those targets keep their release input and gain one
selecting gate (AO22 or AO32) after it, and the cube is built once and
buffered in groups of 16 loads. ``mode[1]`` selects on ``mode[1]`` alone. For
``mode[0]`` the literal ``mode[0]`` was shown to cover the difference by the
patterns but failed its SAT proof, because the drain with every engine idle
also differs, so ``mode[0]`` takes a copy of its new logic, as do
``in_sector``, ``armed`` and ``dr_shift[28]``. The late synchronous reset
enters at the last gates. The edit adds 109 cells (108 gates and the scan flop
``armed``), touches 228 nets and reuses 76 release nets: 71 proved equal by
exhaustive simulation of both cones, 3 register outputs of the cubes, and 2
taken on the random patterns with identical cut points. It leaves 3 release
gates without a load.

The self-check simulated the edited netlist again from 8,192 other patterns:
15,057 endpoints match the new netlist and the other 41,039 are unchanged; 12
targets are also proved by exhaustive simulation of their cones and 31 rest on
the random patterns. Leaving one pin move out (``--drop-move``) made the check
fail and no edit was written. Of 276 cube literals that the patterns showed to
cover their target's difference, the SAT proof refused two (``mode[0]`` for
both mode bits).

3 Layout
========

``flow/eco.tcl`` ran on release 1.0's routed database in about a minute with 4
threads. The figures below are from its report and from
``flow/eco_compare.py``, which compares every release instance and net of the
two DEFs (ECO DEF ``65b4e64e51f5148c``).

==========================================  ==============
Figure                                      Release 1.1
==========================================  ==============
Logic cells added (edit and repair)         132
Release cells moved, resized                0, 0
Release cells with a signal pin removed     0
Fill and decap cells taken out, put back    159, 236
Nets routed anew (new or changed)           263
Router violations, nets without wire        0, 0
Setup at SS, whole design (flow's report)   +7.51 ps (release +7.51)
Hold at FF, whole design                    +12.50 ps (release +12.50)
Setup at SS, touched endpoints              +22.25 ps
Hold at SS and FF, touched endpoints        +60.21 ps, +21.15 ps
Slew, capacitance and fanout misses         0
==========================================  ==============

The 132 cells are the 109 of the edit and 23 buffers, put at the driver of a
release net whose new loads would have cost its release loads more than 5 ps,
or by the limit repair of the new nets. No hold buffer was needed. ``armed`` is
placed next to the ``smp_sector`` input, is clocked from the nearest ungated
``core_clk`` leaf net, and joins chain 11 between two flops of
``gen_engine[5]``, so chain 11 grows from 812 to 813 flops and the chains stay
at 812 or 813. Its scan input has 81.8 ps of hold at SS and 29.6 ps at FF, and
the next flop's 68.9 ps and 22.5 ps.

4 Faults of the first two layouts
=================================

The first ECO layout (DEF ``00f7110e8cd6c5f0``) passed the flow's checks and
the patch's self-check, but two checks of its behaviour failed. The
equivalence proof (``make equiv-eco``) found a difference at the derivative
tables' enables, and sign-off's gate-level run of the workload on the ECO
netlist lost 33 of 21,629 transitions:

.. code-block:: text

   NOT-EQUIVALENT: the designs differ at u_lane0.u_deriv.u_macro.ce_in in frame 1577
   BENCH FAIL workload: samples_per_cycle 3.9970 is below 4.0 (core cycle 124486, 92206.613 ns)

The patch had given ``in_sector`` the reset from release net ``_082369_``,
whose simulated value equalled the synchronous reset on all 16,384 patterns.
Its cone reads 21 registers, the reset's own four and 17 of the tap table
(``u_taps.read_ctx``, ``shadow_full`` and others), so it is the reset ANDed
with a condition that random states almost never meet. The cone was too large
for the exhaustive proof, and the net was taken on the random patterns alone.
In the workload the condition occurs, ``in_sector`` drops for a cycle, and
the lanes lose that cycle's transitions. Since then a release net is taken on
random patterns only if its cone reads exactly the new net's cut points.

On the second layout (DEF ``fc63611b9873d3e7``) the equivalence search found
no difference but ended without a proof, and sign-off's own equivalence check
of it failed:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 2050 s
         fail registers: 2 of 13086 registers' next states differ from the synthesised netlist: u_refresh.mode[0], u_refresh.mode[1]

The cube that the patch chose for both mode bits was ``mode == 2'b11``. The
new function also differs in the drain once every engine is idle (the drain
now ends in RESTART), but sixteen engine signals at 0 together never occurred
in uniform patterns, so the cube looked sufficient. Since then half of the
patterns are biased, and every literal of a cube must pass a SAT proof; it
refused ``mode[0]`` for both bits, as above. The run of sign-off on the
second layout was stopped there.

5 Sign-off of the ECO layout
============================

``signoff run signoff/urtite_mnt_eco.toml -j 4 --record`` ran on the ECO
layout in the working folder (commit ``7c52bd4``, 101 minutes beside other
runs) and wrote the ECO's figures into ``runs/signoff.csv``. Its
configuration includes the same locked limits file as release 1.0's, points
its design at the patched RTL and testbench, and has a frozen table whose
start is release 1.0's routed DEF. The lines that matter:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 578 s
   PASS  equiv        6 of 6 items passed, 562 s
   PASS  rtl          6 of 6 items passed, 2720 s
   PASS  bench        16 of 16 items passed, 2347 s
   PASS  slack        72 of 72 items passed, 3148 s
   PASS  power        5 of 5 items passed, 3856 s
   PASS  gatesim      22 of 22 items passed, 5496 s
   PASS  drc          3 of 3 items passed, 5861 s
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS urtite_mnt_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check's figures are cells_added 132, cells_removed 0,
cells_resized 0, cells_moved 0 and nets_rerouted 263, within the goals of 200
added cells, 600 rerouted nets and none moved or removed. Setup slack is
+11.4 ps at SS (release 1.0: +11.4 ps), hold slack +12.6 ps at FF, power
126.3 mW and static drop 1.82%, as in release 1.0. Coverage is 99.8% of lines
and 97.7% of branches, and every drawn mutant was caught. ``make
equiv-eco`` proved the patched synthesis equal to the patched RTL and the
ECO netlist equal to that synthesis.

The project's own scripts passed on the ECO layout, with the patched
testbenches and the ECO's copy of the scripts:

.. code-block:: text

   11 passed, 0 failed                      (scan chains: 812 to 813 flops a chain, 13004 in all)
   24 passed, 0 failed                      (floorplan check)
   PASS scan view: 16 chains of 812 to 813 flops, 4 lockup latches, the same in the DEF and the netlist
   SCAN SHIFT PASS: 16 chains
   SCAN CAPTURE PASS: 6 patterns (4 on core_clk, 2 on reg_clk), 13004 flops checked in each, 22867 changed by capture, 78024 bits unloaded
   PASS bist netlist: 26 macros, 5412 core cycles, 200 test clock cycles

The netlist BIST bench of release 1.1 reads IDCODE 32'h1A7E_1003 through the
TAP (``eco/tests.patch``), and the sequence check compares it with the
interface specification's table, which gives release 1.1's value. CI (26 steps, 24.9 minutes, empty HOME,
clean clone of ``d5b5ef6``) ran the ECO stage, its flow check, floorplan and
scan checks and that proof, and passed.

6 Ten worst paths before and after
==================================

``make worst-paths`` extracted each layout as sign-off does and timed it in
each mode, one corner a session, with the SDC's 5% OCV. It listed the ten
worst setup paths at SS and the ten worst hold paths at FF of release 1.0's
layout (DEF ``77de3e47f75d31d9``) and of the ECO layout (DEF
``65b4e64e51f5148c``). The tables are in ``r16-paths-release.txt`` and
``r16-paths-eco.txt``. The worst of each is given below.

=======  ===================  ===================  ===================  ===================
Mode     Setup SS, 1.0 (ps)   Setup SS, 1.1 (ps)   Hold FF, 1.0 (ps)    Hold FF, 1.1 (ps)
=======  ===================  ===================  ===================  ===================
func     11.4                 11.4                 12.6                 12.6
shift    1,299.9              1,299.9              12.6                 12.6
capture  11.4                 11.4                 12.6                 12.6
bist     11.4                 11.4                 12.6                 12.6
=======  ===================  ===================  ===================  ===================

The ten paths of every table are the same paths with the same slacks in both
layouts, apart from two paths of equal slack (17.5 ps) that trade places. No
path of the ECO is among them: its worst touched endpoint has 22.3 ps of setup
in the flow's report. The worst setup path of func, capture and bist runs from
``u_lane3.taps_word[42]`` to ``u_lane3.prod_width_low[1][13]``; shift is
bounded by ``jtag_tdo``; all ten hold paths end on scan inputs.

7 Global-route overflow of release 1.0
======================================

Release 1.0's first global route leaves 10 tracks of overflow on 10 gcell
edges, all on M6, which detailed routing then clears (runs r11 to r15, and
the rebuild of this run). The edges are in the top of the statistics row, at
y = 140 to 148 um: three at x = 83.2 um on the pin face of bank 5, four at
x = 99.8 to 102.0 um over bank 6 up to its pins, and three at x = 153.9 to
157.3 um between banks 9 and 10 and over bank 10. Each is one track over the
capacity that the global router's layer adjustment leaves (6 or 7 of 8 or 9
tracks in a 0.57 um gcell).

Over the 16 banks the macros block M1 to M4, and M5 and M7 run vertically, so
M6 is the only horizontal layer there, and it loses a strap pair every 5.4 um.
The banks' address, write data and enable pins lie at y = 130 to 153 um, and
the shared buses of the fold, the refresh, the register port and BIST fan out
along the row at that height. Counted from the placed cells, 186 to 241 such
nets cross the central banks against about 200 usable M6 tracks in that band.
The placer also pulls each bank's input multiplexers and BIST registers
towards the centre of the row: for banks 0, 1, 14 and 15, 40 or 41 of the 43
macro inputs are driven from more than 13 um away, and bank 10 takes three
address bits from multiplexers 20 um off in the next channel. Cell density is
not the cause (47 to 51% in the channels).

A later placement run could hold each bank's multiplexers and BIST registers
in the channel that its pins face (a region or group per bank), mirror the
banks so that their inputs face the logic below the row (the read path, which
binds, must then be checked again), or thin the M6 straps over the row (the
static drop must then be checked again). The ECO keeps release 1.0's
placement, so none of this is done here.

