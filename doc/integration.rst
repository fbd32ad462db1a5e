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

The views below are built from the final database by the Makefile. Figures
that are estimates or not yet measured are listed in section 8.

============  ============================================================================================
View          Content
============  ============================================================================================
GDS           the routed block, with the kit's fake macros as cells without layout (the kit provides none)
LEF abstract  outline, signal pins on M5, supply pins on M9, obstructions over the routed layers
Liberty       one view per mode (``func``, ``shift``, ``capture``, ``bist``) and corner (slow, fast)
Netlist       the routed netlist with scan chains and lockup latches
SPEF          extracted parasitics, one file per corner
SDC           the block's constraints, one file per mode
============  ============================================================================================

Each Liberty view is written in a session with one corner loaded, from an SDC
without ``set_driving_cell``, so that each corner's view keeps its own
clock-to-output delays and the clock port's driver is not counted into every
arc. The macros have typical timing only, so every arc through a macro is an
estimate.

3 Pins
======

All pins are on M5. The south edge carries the detector's interface in the
detector's order, from west to east, as listed below.

=====  ============================================  =====
Order  Pins                                          Count
=====  ============================================  =====
1      ``smp_data[7:0]``, ``smp_dec[0]`` (lane 0)    9
2      ``smp_data[15:8]``, ``smp_dec[1]`` (lane 1)   9
3      ``smp_data[23:16]``, ``smp_dec[2]`` (lane 2)  9
4      ``smp_data[31:24]``, ``smp_dec[3]`` (lane 3)  9
5      ``smp_zone[4:0]``                             5
6      ``smp_sector``                                1
7      ``core_clk``                                  1
8      ``core_rst_n``                                1
9      ``tap_ready``                                 1
10     ``tap_valid``                                 1
11     ``tap_zone[4:0]``                             5
12     ``tap_ctx[6:0]``                              7
13     ``tap_data[63:0]``                            64
=====  ============================================  =====

The north edge carries the register port (85 pins), the TAP (5) and the scan
pins (34). The exact pin positions are in the LEF abstract. Signals route on
M1 to M7 inside the block, and M8 and M9 hold its power meshes, so no SoC
signal should cross the block.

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
delay inside the block is to be measured, and the SoC's tree must balance the
detector's registers against it. In scan shift the SoC drives
``core_clk`` and ``reg_clk`` at 100 MHz from one edge.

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
times that power. In a hierarchy the drop limit is shared between the levels,
because their drops add. If the SoC feeds the block from bumps at these
points, the block's own drop is the whole of it. Any drop that the SoC's grid
or package adds ahead of those points must fit in the share that the block
leaves, which is 2.4% less the block's measured drop (to be measured).

8 Estimates and open figures
============================

The figures below are planned or estimated. Those marked as estimates rest on
the macros' typical-only timing (derated by 10%) or on their Liberty access
energy, and they stay estimates after measurement.

============================  =======================  =========================
Figure                        Planned                  Measured
============================  =======================  =========================
Cells                         about 84,000             to be measured
Core                          229.6 x 143.5 um         to be measured
Power at full-rate tracking   about 130 mW (estimate)  to be measured (estimate)
Static IR drop                at most 2.4%             to be measured (estimate)
Macro path slack              closed with 10% derate   to be measured (estimate)
``core_clk`` insertion delay  not planned              to be measured
Scan chain length             about 875 flops          to be measured
BIST through the TAP          5,292 core cycles        to be measured
============================  =======================  =========================
