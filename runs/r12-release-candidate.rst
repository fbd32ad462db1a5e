.. ============================================================================
   r12-release-candidate.rst    Release run of the first release candidate
   ============================================================================

##################################################
r12: release run of the first release candidate
##################################################

A clean clone of commit 376dd43, with an empty build folder, ran ``make
signoff FLOW_THREADS=4 JOBS=4 SIGNOFF_FLAGS=--release``: the flow from
synthesis to GDS, the whole sign-off with the release bars, and the
project's own scripts on the routed layout. It took 54 minutes, beside a CI
run from another clean clone of the same commit with an empty HOME, which
passed its 14 steps in 6.2 minutes. The flow inputs are those of run r11, and the routed DEF came out
byte for byte the same (SHA-256 ``77de3e47f75d31d9``). The GDS differs from
run r11's only by the time stamps that the stream writer puts in it.

1 Result
========

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 306 s
   PASS  equiv        6 of 6 items passed, 472 s
   PASS  slack        72 of 72 items passed, 1143 s
   PASS  ir           2 of 2 items passed, 1666 s
   PASS  gatesim      22 of 22 items passed, 2127 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS urtite_mnt: 29 passed; not applicable: frozen, antenna,
                rebuilt, levels, faults
   24 passed, 0 failed                      (floorplan check)
   11 passed, 0 failed                      (scan chains)
   SCAN SHIFT PASS: 16 chains
   PASS bist netlist: 26 macros, 5412 core cycles, 200 test clock cycles

Every figure equals run r11's: setup slack +11.4 ps at SS, hold slack
+12.6 ps at FF, 105,337 synthesized cells, 126.3 mW, die 38,870 um2.

2 Why this commit was not released
==================================

A new check of the abstract, written while the run went on, reads the
routed DEF with a parser of its own and requires every piece of the block's
M5 metal to lie under the abstract's obstruction or its own pin. On the
abstract that ``make views`` wrote from this layout it failed:

.. code-block:: text

   FAIL M5 coverage: 168 nets with M5 metal that neither the OBS nor their
        own pin covers, 0.175800 um2 in all; 2 reach into another pin's
        opening or off the die, 166 only into their own pin's opening

The abstract's M5 obstruction was cut one track around each signal pin. The
router had left short M5 stubs of ``tap_data[5]`` and ``tap_data[9]`` inside
the openings of ``tap_data[2]`` and ``tap_data[6]``, 0.024 um from those
pins, and 166 pins' own wires cross the opening beside their pin. A top
router could take that track and short to the block's metal. The abstract
writer now keeps every piece of the block's metal inside an opening under
the obstruction (243 rectangles on this layout), and the check passes on
the new abstract. The views of this run were stopped, and the release run
was made again from the commit with the fix (run r13).
