.. ============================================================================
   integration.rst    Integration notes for the SoC team
   ============================================================================

###############################
urtite-mnt integration notes
###############################

1 Block
=======

``urtite_mnt`` is a flat hardened block, placed once for each actuator's read
channel, with the detector abutting it to the south. Its ports, registers and
protocols are given in the interface specification, and its function, clocks
and floorplan in the specification. Both copies are identical and have the same
IDCODE.

2 Hand-off views
================

The views below are written by ``make views`` into ``build/views/`` from the
routed database that the release's sign-off run judged, after ``make
signoff``, and the same target checks them against that layout and against
sign-off's timing. ``MANIFEST`` names the commit and the SHA-256 of the
database, DEF, GDS, SDC and every view. The corners are slow, typical and
fast, and the modes are ``func``, ``shift``, ``capture`` and ``bist``.
Figures that are estimates are listed in section 9. Release 1.0 was built
by run r13, whose routed DEF is byte for byte that of run r11, so the
figures that these notes take from run r11 are those of the release too.

============  ======================================  ===================================================================================
View          Files                                   Content
============  ======================================  ===================================================================================
GDS           ``urtite_mnt.gds``                      the routed block, with the kit's fake macros as cells without layout (the kit has none)
LEF abstract  ``urtite_mnt.lef``                      outline, 246 signal pins on M5, ``VDD`` and ``VSS`` on M9, obstructions on M1 to M9,
                                                      with M5 cut one track (0.048 um) around each signal pin, the block's own
                                                      metal inside each cut still obstructed
Netlist       ``urtite_mnt.v``, ``urtite_mnt_pg.v``   routed netlist with scan chains and lockup latches, the second with supply pins
SPEF          ``urtite_mnt_<corner>.spef``            extracted parasitics, one file per corner, equal to sign-off's extraction
Liberty       ``urtite_mnt_<mode>_<corner>.lib``      timing model of each mode at each corner (12 files)
SDC           ``urtite_mnt_<mode>.sdc``               the block's constraints of each mode, resolved on the routed block
Scan view     ``urtite_mnt.scan``                     the chains as built, with the test-mode pin values (section 8), traced from the same DEF
Manifest      ``MANIFEST``                            commit, and SHA-256 of the layout and of every view
============  ======================================  ===================================================================================

The pin order is in the document *urtite-mnt pin order*, generated from the
routed layout by ``scripts/pin_order.py``. ``make views`` also writes
*urtite-mnt hand-off view figures* (``doc/views_figures.rst``), with the
clock insertion delays and the port budgets that the top must meet at each
corner. That file is generated; the committed copy comes from the views of
the release run.

The netlists leave out the tap, filler and decap cells, which have no signal
pin. The kit's extraction rules hold one model, so the three SPEF files carry
the same parasitics. Each Liberty view is written in a session with its
corner alone and without input drivers, so that each corner keeps its own
clock-to-output delays and the clock port's driver is not counted into every
arc. The area of its cell is the die area. The macros have typical timing
only, so every arc through a macro is an estimate.

The top uses the models as follows:

- Their setup, hold and minimum-period checks already hold the block's 5%
  OCV derates. Their clock-to-output arcs and clock tree paths do not, so the
  top derates the block instance as it derates its own cells (0.95 early,
  1.05 late), and does not derate the checks a second time.
- An output's tables count the block's own pin wire, which the model gives as
  the pin's capacitance; the top's load adds to it. The budgets were computed
  with 5 fF on the south-edge outputs and 10 fF on the north-edge ones.
- Inputs are modelled without a driver, since the top's own cell drives the
  pin. Each input's first cell sits at its pin, so the pin wire is short.

``make views`` compares every model, pin by pin, with a session that times
the block with sign-off's libraries, parasitics and settings (itself checked
to equal sign-off's worst slacks within 1 ps), adding a BUFx4 driver to the
model side at the inputs. An optimistic error, where the model asks less of
the top than flat timing, is held to 5 ps; a pessimistic one to 15 ps or 4%.
The views of release 1.0, written from the layout of run r13 in that run's
build folder, passed all 88 checks of ``make views`` and the pin opening
check: every model of the four modes at the
three corners was within that tolerance, pin by pin. The worst optimistic
error was 3.1 ps (the hold of ``scan_in[7]`` in ``shift`` at the slow
corner) and the worst pessimistic one +5.8 ps (the hold of ``tap_ready`` at
the slow corner). The scan view was traced from the same DEF, and the SPEF
files equal sign-off's extraction after the header. On earlier layouts two
larger errors were seen: without the input buffers at their pins (run r10's
layout), 23 register-port and sample inputs were up to 10.4 ps optimistic in
hold at the slow corner, and on a trial layout the model writer's arc
through the TAP's inverter chain overstated the setup of ``jtag_tms`` by
12.5 ps.

3 Pins
======

Every signal pin is on M5, on the die edge, and is placed by the flow once the
macros are placed, so that each group lies over the logic that it serves. The
south edge carries the detector's interface in the detector's order, and the
north edge the register port, the TAP and the scan pins. Every pin with its
edge, layer and position is in the document *urtite-mnt pin order*, which the
floorplan check holds the placed layout to. The pins are listed
in the table below from west to east, and within a bus the bits run from bit 0
at the west end.

=====  ===============  =========================================================================================================================================================  =====  ==============  =======================================
Edge   Group            Pins, west to east                                                                                                                                         Count  Pitch (um)      Position
=====  ===============  =========================================================================================================================================================  =====  ==============  =======================================
south  lane 0           ``smp_data[0]`` to ``smp_data[7]``, ``smp_dec[0]``                                                                                                         9      0.96            centred on lane 0's macro channel
south  lane 1           ``smp_data[8]`` to ``smp_data[15]``, ``smp_dec[1]``                                                                                                        9      0.96            centred on lane 1's macro channel
south  lane 2           ``smp_data[16]`` to ``smp_data[23]``, ``smp_dec[2]``                                                                                                       9      0.96            centred on lane 2's macro channel
south  lane 3           ``smp_data[24]`` to ``smp_data[31]``, ``smp_dec[3]``                                                                                                       9      0.96            centred on lane 3's macro channel
south  field and clock  ``smp_zone[0]`` to ``smp_zone[4]``, ``smp_sector``, ``core_clk``, ``core_rst_n``                                                                           8      0.96            from two pitches east of ``smp_dec[3]``
south  tap stream       ``tap_ready``, ``tap_valid``, ``tap_zone[0]`` to ``[4]``, ``tap_ctx[0]`` to ``[6]``, ``tap_data[0]`` to ``[63]``                                           78     0.336           centred on the tap tables' channel
north  scan             ``scan_en``, ``scan_mode``, then ``scan_in[k]`` and ``scan_out[k]`` for k = 0 to 15                                                                        34     (x_r - 8.0)/34  from x = 4.0 um
north  register port    ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr[0]`` to ``[15]``, ``reg_wdata[0]`` to ``[31]``, ``reg_ack``, ``reg_rdata[0]`` to ``[31]``  85     0.384           ``reg_clk`` at x_r
north  TAP              ``jtag_tck``, ``jtag_trst_n``, ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``                                                                                    5      0.384           last pin 4.384 um from the east edge
=====  ===============  =========================================================================================================================================================  =====  ==============  =======================================

A lane's macro channel lies between its derivative table and its accumulator,
and the tap tables' channel between tap table 0 and tap table 1. The pitches
are whole numbers of M5 tracks (0.048 um): 20 for the samples, 7 for the tap
stream and 8 for the register port and the TAP. The register port and the TAP
form one row of 90 pins, whose last pin lies 4.0 um and one pitch from the east
edge, and x_r is the position of its first pin (``reg_clk``). The scan pins
share the rest of the north edge evenly, from 4.0 um at the west edge to 4.0
um and one scan pitch before ``reg_clk``. The south edge holds 122 pins and
the north edge 124.

Signals route on M1 to M7 inside the block, and M8 and M9 hold its power
meshes, so no SoC signal should cross the block. The exact pin positions are
in the LEF abstract.

4 Clocks
========

The block takes three clocks, each with its own reset. Their sources are
listed below.

============  =========  ===========================================================
Clock         Frequency  Source
============  =========  ===========================================================
``core_clk``  1.35 GHz   the detector's own clock, at the same phase at the boundary
``reg_clk``   100 MHz    the SoC's register bus clock, asynchronous
``jtag_tck``  50 MHz     the SoC's test access chain, asynchronous
============  =========  ===========================================================

The sample budget (300 ps) and the tap-stream budget (330 ps each way) count
from ``core_clk`` at the block's registers, so ``core_clk`` must come from the
detector's clock tree at the detector's phase. The core clock's insertion
delay inside the block, from its pin to its 12,913 ``core_clk`` registers
(macros left out) on the layout of run r13, is given below as ``make views``
measured it in the ``func`` mode without derates; the SoC's tree must
balance the detector's registers against its mean. The document *urtite-mnt
hand-off view figures* gives the same table with the timing model's shortest
and longest clock paths, and the port budgets.

=======  =======  =======  =====
Corner   Minimum  Maximum  Mean
=======  =======  =======  =====
slow     207.9    219.7    213.7
typical  152.5    167.7    159.6
fast     122.0    138.9    129.9
=======  =======  =======  =====

Sign-off's own clock latency figure for ``core_clk`` in run r11 is 219.2 ps
at the slow corner, and its clock skew 17.0 ps. In scan shift the SoC drives
``core_clk`` and ``reg_clk`` at 100 MHz from one edge.

The port budgets that the top must meet at the block's pins on the layout
of run r13, at the worst pin of each interface, are given below in ps, as
``make views`` measured them with sign-off's libraries, parasitics and
settings. Input setup is the time before the clock edge at the block's clock
pin by which the data must arrive (negative: after the edge), and input hold
the time after the edge for which it must stay. The outputs change between
the earliest and the latest time after the edge; ``jtag_tdo`` counts from the
falling edge of ``jtag_tck``. The interfaces are timed in ``func``, the scan
pins in ``shift``. Inputs are driven by the cell that the interface
specification states, and their times count at that cell's input; the
outputs carry 5 fF on the south edge and 10 fF on the north edge. The worst
pin of each figure is named in *urtite-mnt hand-off view figures*.

============================  =======  ============  ===========  ==========  =============  ===============
Interface                     Corner   Clock         Input setup  Input hold  Output latest  Output earliest
============================  =======  ============  ===========  ==========  =============  ===============
samples (``smp_*``)           slow     ``core_clk``  19.0         133.1       -              -
samples (``smp_*``)           typical  ``core_clk``  -6.3         104.4       -              -
samples (``smp_*``)           fast     ``core_clk``  -20.9        90.1        -              -
taps (``tap_*``)              slow     ``core_clk``  58.6         117.8       444.2          320.0
taps (``tap_*``)              typical  ``core_clk``  28.7         93.2        309.1          230.7
taps (``tap_*``)              fast     ``core_clk``  15.6         83.3        234.5          180.4
register port (``reg_*``)     slow     ``reg_clk``   283.9        -32.6       445.6          277.7
register port (``reg_*``)     typical  ``reg_clk``   178.9        -13.2       304.9          201.7
register port (``reg_*``)     fast     ``reg_clk``   121.6        -2.9        242.5          159.1
TAP (``jtag_*``)              slow     ``jtag_tck``  432.1        -69.1       232.0          194.9
TAP (``jtag_*``)              typical  ``jtag_tck``  276.9        -49.1       171.5          146.0
TAP (``jtag_*``)              fast     ``jtag_tck``  187.0        -32.8       136.9          117.8
scan (``scan_*``, ``shift``)  slow     ``core_clk``  17.8         127.8       462.3          333.2
scan (``scan_*``, ``shift``)  typical  ``core_clk``  -10.8        104.8       326.7          240.0
scan (``scan_*``, ``shift``)  fast     ``core_clk``  -24.4        93.5        250.3          188.4
============================  =======  ============  ===========  ==========  =============  ===============

5 Reset sequencing
==================

The resets ``core_rst_n``, ``reg_rst_n`` and ``jtag_trst_n`` are asynchronous
and active low, and each is synchronized inside the block. They must be held
low for at least 40 ns, 40 ns and 80 ns with every clock running, and they
may be applied and released in any order. Each reset alone acts as the
interface specification (section 7) states.

6 Programming after power-up
============================

The derivative tables are not cleared by a reset, and CONTROL enables tracking
and refresh from its reset value, so the tables must be loaded before the
detector sends a field. The sequence is:

1. Start the clocks, and hold all three resets low for their minimum lengths.
2. Release the resets. Keep ``smp_sector`` low, or write CONTROL to 0 first.
3. Read STATUS until init_busy is 0 (about 256 core cycles).
4. Write TARGET, PROJECT, FOLD, DEFAULT_VAR, the templates and NOISE_FLOOR
   where the reset values do not suit.
5. Load the derivative tables of all four lanes, half 0 before half 1 of each
   word (1,024 writes).
6. Optionally run BIST through the TAP (interface specification, section 5.2),
   and then load the derivative tables again. The statistics are re-initialized
   to DEFAULT_VAR by the run.
7. Write CONTROL to 3 to start tracking and refresh.

At a zone change the derivative tables are reloaded between fields. A word
written during a field applies to the transitions after it.

7 Power and IR drop
===================

The block is fed from bumps on a 50 um pitch from (25, 25) um, VDD and VSS
alternating, and its drop is judged at the M9 points under each 20 um pad.
Its limit is 2.4% per rail (16.8 mV at 0.70 V) at the power of full-rate
tracking with every engine refreshing, which is the requirement's 3% at 1.25
times that power. Sign-off counts the power over such a window of the bench's
workload: eight fields in one zone, 85,634 to 90,873 ns, through which every
engine is busy 93.2 to 93.3% of the time and no zone change stops the refresh
(``make engine-busy``, picture in ``runs/engine-busy.png``). Over that window
run r11 gives 126.3 mW at TT, of which 71.6 mW in the macros, and a drop
of 1.75% on VDD and 1.82% on VSS. It counts 1.5 mW for each macro on top
of its Liberty, and is an estimate.

In a hierarchy the drop limit is shared between the levels, because their
drops add. If the SoC feeds the block from bumps at these points, the block's
own drop is the whole of it. Any drop that the SoC's grid or package adds
ahead of those points must fit in the share that the block leaves, which is
2.4% less the block's own drop: 0.58% on the worse rail.

8 Test modes
============

The block has three test modes beside its functional one, selected by two
pins and by the TAP. The pin values are given below. ``make scan-view``
writes them into the scan view with the chains, and checks them against the
case analysis of the constraints.

=========  =============  ===========  ===============================  ==============================================  =============================================
Mode       ``scan_mode``  ``scan_en``  ``jtag_trst_n``, ``jtag_tck``    Clocks                                          Other inputs
=========  =============  ===========  ===============================  ==============================================  =============================================
setup      1                           0, four pulses at 20 ns          none                                            free
shift      1              1            0, held at 0                     ``core_clk`` and ``reg_clk`` at 10 ns on one    free
                                                                        rising edge
capture    1              0            0, held at 0                     one pulse of ``core_clk`` (740.7 ps) or of      the pattern's values; the resets reach the
                                                                        ``reg_clk`` (10 ns), never both                 reset logic directly
func       0              0            as the SoC drives them           functional                                      functional
bist       0              0            as the SoC drives them           functional                                      functional, with the run through the TAP
=========  =============  ===========  ===============================  ==============================================  =============================================

The setup step comes once before the first load. The TAP is not on the
chains, and its reset acts on ``jtag_tck`` edges, so it needs four pulses to
settle. Held in reset, it keeps the BIST run level and ``jtag_tdo`` at 0. A
capture pulses one clock only, because the constraints bound the paths
between ``core_clk`` and ``reg_clk`` in capture for their longest delay alone,
with no hold check. The clock gates take ``scan_en`` on their test enable, so
the memory macros are clocked during shift and lose their contents; this
follows from the RTL and was not simulated. The clock gates drive only the
macros, so every scan flop takes the capture pulse of its own clock.

The 16 chains as built on the layout of run r11 are given below, as ``make
scan-view`` lists them. A bit loaded
at ``scan_in[k]`` enters the chain's first flop, and no chain wire has an
inverter, so a flop at position p (from 0) holds the loaded bit inverted when
p is odd, and ``scan_out[k]`` shows a flop's stored value inverted when the
chain's length less p is odd. The scan view lists every flop in shift order
with both polarities.

===============  =====  ==========================================================  ======================  ========
Chains           Flops  Lockup latches (after position, clock)                      ``reg_clk`` flops       Output
===============  =====  ==========================================================  ======================  ========
0 to 7 and 10    813    none                                                        none                    inverted
8                813    after 12 (``core_clk``) and after 100 (``reg_clk``)         positions 13 to 100     inverted
9                813    after 0 (``core_clk``) and after 4 (``reg_clk``)            positions 1 to 4        inverted
11 to 15         812    none                                                        none                    true
===============  =====  ==========================================================  ======================  ========

The chains hold 13,003 flops. The shift simulation (``make scan-shift``) runs
them on the routed netlist from the view and checks every flop's state
against it. The capture simulation (``make scan-capture``) loads six random
patterns, pulses ``core_clk`` four times and ``reg_clk`` twice with the
capture pin values above, and checks every flop against its ``D`` pin and
every unloaded bit against the captured state. In run r14, on the release
layout, all six patterns passed and the captures changed 22,839 flop states
in all. The simulation is zero-delay, so it shows the capture logic and the
pin values, not at-speed timing, which rests on the sign-off of the capture
mode. Memory BIST runs through the TAP by the
sequence of the interface specification (section 5.2), which the netlist BIST
simulation follows step for step.

9 Estimates and open figures
============================

The planned figures are given below beside those measured. Those marked as
estimates rest on the macros' typical-only timing (derated by 10%) or on
their Liberty access energy, and they stay estimates after measurement.

============================  =======================  =================================================================
Figure                        Planned                  Measured
============================  =======================  =================================================================
Cells                         about 84,000             105,187 synthesized, buffers and ties aside (run r11)
Core                          229.6 x 143.5 um         242.19 x 153.36 um at 63% starting utilization (run r11)
Power at full-rate tracking   about 130 mW (estimate)  126.3 mW over the power window at TT (run r11, estimate)
Static IR drop                at most 2.4%             1.82% worst rail (run r11, estimate)
Worst slack                   closed with 10% derate   +11.4 ps setup at SS, +12.6 ps hold at FF (run r11, estimate)
``core_clk`` insertion delay  not planned              213.7 ps mean at the registers at the slow corner (``make views``, run r13)
Scan chain length             about 875 flops          812 or 813 flops (run r11)
BIST through the TAP          5,292 core cycles        5,412 core cycles, 200 test clock cycles, routed netlist (run r11)
============================  =======================  =================================================================

The core is larger than the one planned, because synthesis gave about
105,000 cells where the plan counted 84,000 (specification, section 2).

10 Release 1.1
==============

Release 1.1 is a functional ECO on release 1.0's routed database, described
in the document *urtite-mnt release 1.1 ECO plan*. It corrects two defects
(design review rows E1 and E2), whose outcomes at the ports the interface
specification states, and sets the IDCODE version field to 4'h1. The IDCODE
then reads 32'h1A7E_1003, against 32'h0A7E_1003 in release 1.0, and test
programs that check it must expect the new value. The ports, pins, outline,
power grid and placement of release 1.0 are kept, and no logic cell of
release 1.0 is moved, resized or removed (run r16).

At commit ``65c5c60``, ``make views-eco`` writes the views of the ECO layout
into ``build/views-eco/`` by the rules of section 2, from the ECO's routed
database, DEF, GDS and netlist, and checks them against that layout and
against the ECO's sign-off run. Its ``MANIFEST`` names the ECO database.
``make views-compare`` then compares them with release 1.0's views in
``build/views/``. The comparison fails if a pin of the abstract, the pin
order, or any flop of the scan view beyond ``u_samples.armed`` changes, or
if any figure of a timing model moves by more than 2 ps (times) or 2%
(capacitances), at any pin and arc of any mode and corner. The bound is well
below the 5 ps to which every model is held against sign-off.

Run r18 wrote both sets of views from the layouts that run r17 signed off
(DEF ``77de3e47f75d31d9`` and ``65b4e64e51f5148c``). The views of the ECO
layout passed 87 of their 88 checks, with every model within 3.1 ps
optimistic and 5.8 ps pessimistic of the ECO's sign-off at every pin. The
one failure is in the check, which reads release 1.0's DEF from the ECO's
sign-off report, where it stands as the start of the frozen table, and not
the ECO's DEF that the same report judged. The comparison found the abstract
and the pin order unchanged and the scan view changed only by ``armed``, and
every timing model moved past the 2 ps bound. The hand-off files and their
SHA-256 are listed in *urtite-mnt release 1.1*, section 3.

The table below gives what the top level takes again from release 1.1 and
what it need not.

=============  ==============================================================  ====================
View           Release 1.1 against release 1.0 (run r18)                       Top level
=============  ==============================================================  ====================
GDS            new cells and rerouted nets                                     takes it again
Netlist        new cells and nets, both netlists                               takes them again
SPEF           extracted from the ECO layout                                   takes them again
Scan view      chain 11 gains ``u_samples.armed`` (812 to 813 flops)           takes it again
Liberty        all 12 models moved past the 2 ps bound, ``smp_sector`` most    takes them again
SDC            same constraints, another reference register for ``core_clk``   takes them again
LEF abstract   the same file (SHA-256 ``ba689798d8fd341e``)                    need not take it
Pin order      every pin on the same edge, layer and position, in order        need not take it
Floorplan      outline, pins, macros, power grid and feed points kept          need not take it
=============  ==============================================================  ====================

The top level must time the block again with the new models, because the
samples interface now asks more of it. The new register ``armed`` lies
behind ``smp_sector``'s input buffer and is reached through the gates of the
netlist edit, so the setup that ``smp_sector`` needs grows and its hold
falls. In the scan modes ``core_rst_n`` reaches ``armed``'s reset directly.
The figures at the pins that moved by more than 2 ps are given below, as
sign-off times them with the top's drivers and loads (``func``, and
``shift`` for ``core_rst_n``). A dash marks a corner where the pin moved by
2 ps or less.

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

``smp_sector`` then sets the samples interface's input setup in the budgets
of section 4, which become 119.8 ps, 62.2 ps and 31.2 ps at the slow,
typical and fast corners (release 1.0: 19.0 ps, -6.3 ps and -20.9 ps, set by
``smp_data[30]``). Within the block's 300 ps input budget, sign-off's setup
slack on ``smp_sector`` falls from +231.6 ps to +64.7 ps at the slow corner.
Every other budget of section 4 moves by 0.5 ps or less. The ``core_clk``
tree gains one sink on a leaf net and no buffer, and its insertion delay at
the registers moves by 0.4 ps or less (mean 213.8 ps at the slow corner).
Inside the models, a few arcs of the register port and the TAP move by up to
7.8 ps (the minimum period of ``jtag_tck``) at the tables' extreme slews and
loads. Sign-off's worst slacks are those of release 1.0 (+11.4 ps of setup
at the slow corner and +12.6 ps of hold at the fast one, run r16), and the
record of run r18 lists every figure that moved.

The new register joins chain 11, one of the chains of 812 flops, on
``core_clk``, with no lockup latch. That chain then holds 813 flops and its
output becomes inverted, and the chains hold 13,004 flops, still within one
flop of each other. Every other chain, the lockup latches and the test-mode
pin values of section 8 are unchanged. Because every flop inverts towards
the next one, each flop of that chain changes either its load or its unload
polarity (428 flops their load and 384 their unload, run r18), so the
chain's test patterns must be generated again from the new scan view.

11 Release 1.2
==============

Release 1.2 is a new implementation of release 1.1's function, rebuilt from
RTL through the same flow with register clock gates (specification section
9.6). No port, register or TAP instruction changes. One outcome does: in
release 1.1 an MBIST_STATUS capture up to two ``jtag_tck`` edges after a core
reset began could read done without its result (28'h000_0001), and in
release 1.2 it reads 28'h000_0003 or 28'h000_0000, because pass and the fail
map hold until the next run starts (specification section 10.2). With that
change made in release 1.1's RTL as well, the 1.2 RTL equals release 1.1's
register by register with each clock gate read as a load enable (``make
prove-gating``).

The outline, every pin's position, layer and order, the 26 macros' positions
and orientations, and the bump and M8/M9 grid are kept from release 1.1.
``make frame-check`` holds each routed layout to them, from a record of
release 1.1's routed DEF (``tests/cases/release_1.1_frame.txt``). The LEF
abstract's pins are therefore expected to stay identical, and the top level's
floorplan and pin order stay valid.

The block's IDCODE stays 32'h1A7E_1003, because its version field counts
revisions that firmware can see, and release 1.2 has none. Release 1.2 has
its own scan view and its own pattern set, since its chains are stitched
anew and 8,069 of its flops sit behind clock gates. The block's IDCODE does not
tell 1.1 from 1.2, so a test program must choose the scan view and patterns
by the SoC's own revision, which identifies the die.

The hand-off views of release 1.2 have not been written yet. Until ``make
views`` has run on the signed-off layout and ``make views-compare`` has
compared them with release 1.1's, the top level must not take any view of
release 1.2. At commit ``65c5c60`` release 1.1's views come from ``make
views-eco``; ``make views-compare VIEWS_REFERENCE_DIR=<that folder>`` then
fails if a pin of the abstract, the outline or the pin order differs, or if a
timing model is missing, and lists every other difference of the timing
models with its size (worst first, the whole list in
``compare_liberty.txt`` of the work folder) and the scan view's chains
against the reference's, which are expected to differ. What the top takes
again follows from that list.
