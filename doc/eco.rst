.. ============================================================================
   eco.rst    Release 1.1 functional ECO plan
   ============================================================================

##################################
urtite-mnt release 1.1 ECO plan
##################################

1 Change
========

Release 1.1 corrects two functional defects of release 1.0 and sets the
IDCODE version field to 4'h1. It is made on release 1.0's routed database, with
the ports, pins, pin order, outline and placement of release 1.0 kept, so that
the top level takes the block's views again with the least change. Release
1.0's RTL, testbench, constraints and flow scripts are not edited. The RTL and
test changes stand as patches in ``eco/``, which make applies to a copy in the
build folder, and make still rebuilds release 1.0's routed database exactly.

The defects and their fixes are listed in the table below. Their failing
cases are given in the design review (rows E1 to E3).

+-----+------------------------------------------+---------------------------------------------------+
| Id  | Defect                                   | RTL fix                                           |
+=====+==========================================+===================================================+
| E1  | ``in_sector`` leaves reset at 0, so the  | A new register ``armed`` in ``mnt_samples`` holds |
|     | first high sample of ``smp_sector``      | whether ``smp_sector`` has been seen low. It      |
|     | after a core reset or the end of a BIST  | takes ``~smp_sector`` in reset and                |
|     | run looks like a rise, and the rest of   | ``armed | ~smp_sector`` after it, and             |
|     | the field is tracked in whatever zone    | ``in_sector`` takes ``smp_sector & armed``. A     |
|     | ``smp_zone`` shows in that cycle.        | field in progress at the end of a reset is then   |
|     |                                          | ignored to its end.                               |
+-----+------------------------------------------+---------------------------------------------------+
| E2  | A zone change after ``refresh_en`` is    | The refresh state machine uses its unused fourth  |
|     | cleared drains the engines and returns   | state, RESTART. The drain ends in RESTART, which  |
|     | to IDLE, where the cleared enable stops  | starts like IDLE but without the enable, so the   |
|     | the restart. No table completes.         | table for the new zone completes. ``busy`` is     |
|     |                                          | ``mode != IDLE`` as before and so reads 1 until   |
|     |                                          | the restarted table is complete.                  |
+-----+------------------------------------------+---------------------------------------------------+
| E3  | The specification read as a time order   | None: the specification now states the            |
|     | where the RTL gives a same-cycle         | same-cycle priority.                              |
|     | priority.                                |                                                   |
+-----+------------------------------------------+---------------------------------------------------+
| ID  | IDCODE version 4'h0.                     | ``IDCODE_VALUE`` is 32'h1A7E_1003.                |
+-----+------------------------------------------+---------------------------------------------------+

2 Netlist edit
==============

The patched RTL is synthesized by the release's own synthesis step, and its
netlist is compared with release 1.0's routed netlist by random simulation of
both from the same values at every register output, port and macro output.
Registers are paired by name. Every register input, clock gate enable, macro
input and output whose function differs, and every register that only the new
netlist has, is a target. The edit then rebuilds each target's input from the
new netlist's gates, and takes an existing net of the routed netlist wherever
one has the same function, so that only gates whose function is new are added.

Where a target's new function differs from its release input only inside a
cube of at most three register outputs, the release input is kept with all
its logic and one gate is added after it. That gate takes the release input
outside the cube and, inside it, the new function with the cube's outputs
held at their values. The cube and its complement are built once and shared
by every target that uses them, with one buffer for each group of 16 loads.
The late synchronous reset enters that last gate, or a gate of the cube for
one group of loads, so that it passes at most two gates. Targets without such
a cube, or where a whole copy of the new logic is smaller, take the copy.
Half of the random patterns are uniform, and the other half come in blocks in
which every input is 1 with a probability of 1/16, 1/4, 3/4 or 15/16, so that
states such as every engine idle are reached. A release net is taken for a
new one on random patterns only where its cone reads exactly the same cut
points, and otherwise only where exhaustive simulation of both cones proves
them equal. Each literal of a cube is kept only where a SAT proof shows that
the new and the release functions differ only inside it. A self-check
simulates the edited netlist again from other random values and fails unless
every target matches the new netlist and nothing else changed.
The equivalence proof of the edited layout against the patched RTL is the
final check.

The registers whose next state changes are listed below with the gates that
the change implies.

===========================  ====================================================================
Register                     Change of next state
===========================  ====================================================================
``u_samples.armed``          new scan flop, input ``~smp_sector | (func_rst_n & armed)``
``u_samples.in_sector``      ANDed with ``armed``
``u_refresh.mode[1:0]``      DRAIN with the engines drained goes to RESTART (2'b11), not IDLE
refresh start registers      the start condition also holds in RESTART without the enable:
                             ``position``, ``next_ctx``, ``refresh_zone``, ``ref_rd``,
                             ``ref_rd_addr``, ``eng_start[0]``, ``eng_ctx`` (39 flops;
                             ``eng_start[7:1]`` are 0 at a start as in any other cycle)
``u_jtag.dr_shift[28]``      captures 1 with IDCODE selected
===========================  ====================================================================

The old gates whose outputs lose every load stay in place unconnected, since
no release cell is removed. Their count is given in the run record.

3 Placement and routing
=======================

New cells are placed in free sites nearest the pins that they connect to, with
every release cell locked, so that no release cell moves. Filler cells are
taken out only where a new cell goes and put back around it. Only nets that
gain, lose or change a pin are rerouted: their wires are deleted, global
routing is redone incrementally for them, and detailed routing routes them
while the other wires stay.

``armed`` is the only new register. It joins a ``core_clk`` scan chain between
two neighbouring flops of the shortest chain, so that the 16 chains stay within
one flop of each other, and takes ``scan_en`` from the net that its neighbours
use. Its clock pin goes on the clock tree leaf net of a nearby ungated
``core_clk`` flop, so the tree gains one sink and no buffer. The scan view and
the clock tree are therefore not frozen, and the difference in each is listed
in the run record.

4 Timing repair
===============

The edit touches paths in the sample input stage, the refresh control and the
TAP. Every release cell and release net is held during repair, so that slew,
capacitance, fanout and setup are repaired by sizing and buffering the new
cells and nets only. A release net that only gains a load gets one buffer in
front of its new loads, placed at its driver, where the new loads take it over
a limit or cost its release loads more than 5 ps and leave them under 60 ps of
setup slack. A new gate whose only load is a release cell is placed next to
that cell. Setup is checked at the slow corner and hold at both corners, with
the flow's hold margin, on every touched endpoint, including the new scan hop,
and a hold miss is mended by a delay buffer on the pin that misses. Sign-off
of the ECO layout then times the whole block in every mode at both corners.

5 Targets
=========

The ECO's own targets stand as goals in its sign-off configuration, beside the
locked limits of the block.

======================  ==========  ====================================================
Figure                  Bound       Reason
======================  ==========  ====================================================
``cells_moved``         0           the placement of release 1.0 is kept
``cells_removed``       0           no release cell is removed
``cells_added``         200         edit and repair buffers, from section 2
``nets_rerouted``       600         new nets and nets that gain or lose a pin
======================  ==========  ====================================================
