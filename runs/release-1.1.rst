.. ============================================================================
   release-1.1.rst    Release note of urtite_mnt 1.1
   ============================================================================

######################
urtite-mnt release 1.1
######################

Release 1.1 of ``urtite_mnt`` is commit ``65c5c60``. The repository carries no
tag, so the release is named by its commit. It is a functional ECO on release
1.0's routed database (commit ``45718e1``). It corrects two defects of release
1.0 and sets the IDCODE version field to 4'h1:

- A field that is already running when a core reset or a BIST run ends is now
  ignored to its end (design review row E1). Release 1.0 tracked the rest of
  such a field in the zone that ``smp_zone`` showed in its first cycle after
  the reset.
- A refresh restarted by a zone change now completes its table when
  CONTROL.refresh_en was cleared before the zone change or during the drain
  (row E2). In release 1.0 no table completed.
- IDCODE reads 32'h1A7E_1003 (release 1.0: 32'h0A7E_1003).

The interface specification states each outcome, and gives the ECC_LAST
priority of two decodes in one cycle as a priority (row E3). The ports, pins,
pin order, outline, power grid and placement of release 1.0 are kept.

1 Release run
=============

Run r16 signed off the ECO layout with the ECO's own configuration
(``signoff/urtite_mnt_eco.toml``) and ``--record``: SIGNOFF PASS with 29
checks. Run r17 is the release run: ``make signoff FLOW_THREADS=4 JOBS=4
SIGNOFF_FLAGS=--release`` from an empty checkout and build folder, which
rebuilds release 1.0 and the ECO and signs off both. Run r17 rebuilt release 1.0's routed DEF byte for byte
(``77de3e47f75d31d9``) and the ECO's as run r16 made it
(``65b4e64e51f5148c``), and both sign-offs gave SIGNOFF PASS with the release bars:

.. code-block:: text

   SIGNOFF PASS urtite_mnt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS urtite_mnt_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The project's own shift, capture and BIST simulations were still running in
r17 when this note was written; on the same DEFs they passed in run r16. Its record will be ``r17-release-1.1.rst``.

2 Changes in the layout
=======================

The ECO adds 101 cells: the 87 of the netlist edit (86 gates and the scan flop
``u_samples.armed``) and 14 buffers. No release cell moved, was resized or was
removed, apart from 113 fill and decap cells that the new cells cover (185
fill and decap cells were put back around them), and 210 nets were routed
anew. Sign-off's frozen check compared the layout with release 1.0's routed
DEF and found ports, pins, pin order, outline and placement unchanged.
``armed`` joins scan chain 11, which grows from 812 to 813 flops, and hangs on
a leaf net of the ``core_clk`` tree. The record is ``r16-eco.rst``.

3 Hand-off files
================

``make views-eco`` writes the views of the ECO layout into
``build/views-eco/`` and ``make views-compare`` compares them with release
1.0's. The LEF abstract and the pin order are those of release 1.0. The scan
view differs in chain 11, which gains ``u_samples.armed``. The GDS, the
netlists and the parasitics are new. The comparison of the timing models had
not been run on the final ECO layout when this note was written.

4 Open at the release
=====================

The README lists what is open, with the estimates that release 1.0
already had. For the ECO: three release gates are left without a load, the
refresh's ECC_LAST priority over the register port and a field rising at the
second or third edge after a reset are not tested, and sign-off's DRC read
its default draw of windows only.
