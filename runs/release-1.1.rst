.. ============================================================================
   release-1.1.rst    Release note of urtite_mnt 1.1
   ============================================================================

######################
urtite-mnt release 1.1
######################

Release 1.1 of ``urtite_mnt`` is commit ``65c5c60``. The repository carries
no tag, so the release is named by its commit. It is a functional ECO on
release 1.0's routed database (commit ``45718e1``). It corrects two defects
of release 1.0 and sets the IDCODE version field to 4'h1:

- A field that is already running when a core reset or a BIST run ends is now
  ignored to its end (design review row E1). Release 1.0 tracked the rest of
  such a field in the zone that ``smp_zone`` showed in its first cycle after
  the reset.
- A refresh restarted by a zone change now completes its table when
  CONTROL.refresh_en was cleared before the zone change or during the drain
  (row E2). In release 1.0 no table completed.
- IDCODE reads 32'h1A7E_1003 (release 1.0: 32'h0A7E_1003).

The interface specification states each outcome, and gives the ECC_LAST
priority of two decodes in one cycle as a priority (row E3). The ports,
pins, pin order, outline, power grid and placement of release 1.0 are kept.

1 Release run
=============

Run r16 signed off the ECO layout with the ECO's own configuration
(``signoff/urtite_mnt_eco.toml``) and ``--record``: SIGNOFF PASS with 29
checks. Run r17 is the release run: ``make signoff FLOW_THREADS=4 JOBS=4
SIGNOFF_FLAGS=--release`` from an empty checkout of ``7c52bd4`` and an empty
build folder, which rebuilds release 1.0 and the ECO and signs off both.
Before the ECO's sign-off began, its checkout was moved on to ``65c5c60``,
which adds the ECO's record in ``runs/signoff.csv``. Run r17 rebuilt release
1.0's routed DEF byte for byte (``77de3e47f75d31d9``) and the ECO's as run
r16 made it (``65b4e64e51f5148c``), and both sign-offs gave SIGNOFF PASS
with the release bars:

.. code-block:: text

   SIGNOFF PASS urtite_mnt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS urtite_mnt_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Run r17 was stopped while the shift simulation of release 1.0's layout was
being built, so the project's own shift, capture and BIST simulations did
not end in it. On the same two DEFs they passed in runs r13 to r15 and r16.
Run r17's record is ``r17-release-1.1.rst``. Run r18 wrote and compared the
hand-off views from r17's build (section 3, record ``r18-views-1.1.rst``).

2 Changes in the layout
=======================

The ECO's changes to release 1.0's layout are given below, from the ECO
stage's report and the comparison of the two DEFs (run r16), and from
sign-off's frozen check in runs r16 and r17.

==========================================  =====================================================
Figure                                      Release 1.1 against release 1.0
==========================================  =====================================================
Logic cells added                           132: the 109 of the netlist edit (108 gates and the
                                            scan flop ``u_samples.armed``) and 23 buffers
Logic cells moved, resized, removed         0, 0, 0 of release 1.0
Fill and decap cells                        159 taken out under the new cells, 236 put back
Nets routed anew (new or changed)           263
Ports, pins, pin order, outline, placement  unchanged (frozen check 7 of 7)
==========================================  =====================================================

Sign-off's frozen check counts logic cells only, so it gives 132 added and 0
removed, and leaves the fill and decap cells out. ``armed`` joins scan chain
11, which grows from 812 to 813 flops, and hangs on a leaf net of the
``core_clk`` tree. The record is ``r16-eco.rst``.

3 Hand-off files
================

Run r18 wrote the hand-off views of both layouts from run r17's build, at
commit ``65c5c60``, and compared them. ``make views-eco`` wrote the 24 views
of the ECO layout and passed 87 of its 88 checks. Every timing model is
within the stated tolerance of the ECO's sign-off at every pin, the
parasitics equal its extraction, the abstract passed the pin opening check
against the ECO's DEF, and the scan view was traced from that DEF. The one
failure is in the check itself, which reads release 1.0's DEF from the ECO's
sign-off report, where it is listed as the start of the frozen table. That
report judged the ECO's DEF, ``65b4e64e51f5148c``.

``make views-compare`` passed 8 of its 20 comparisons. The LEF abstract is
the same file as release 1.0's, and every pin keeps its edge, layer,
position and order. The scan view differs only in chain 11, as expected. All
12 timing models fail the 2 ps bound. At the pin, the setup of
``smp_sector`` grows by 165.9 ps at the slow corner (from -46.1 ps to 119.8
ps) and its hold falls by 49.0 ps (from 130.8 ps to 81.8 ps), in every mode.
The new register ``armed`` lies behind that pin, reached through the edit's
gates, and sign-off's setup slack on the pin at the slow corner falls from
+231.6 ps to +64.7 ps against its 300 ps input budget. In ``shift`` and
``capture`` the setup of ``core_rst_n`` grows by 18.1 ps. A few arcs of the
register port and the TAP move by up to 7.8 ps (the minimum period of
``jtag_tck``), and their pins by 4.2 ps at most. The integration notes
(section 10) give what the top level takes again, and record
``r18-views-1.1.rst`` gives every figure.

The hand-off files of release 1.1 are listed below with their SHA-256, as
the manifest of run r18's ``make views-eco`` gives them. That manifest names
commit ``65c5c60`` with a clean tree, the ECO database ``fc4350c72cbd`` and
the ECO's DEF ``65b4e64e51f5148c``. Each file was checked against its hash
after the run.

==================================  ====================================================================  ===================================
File                                SHA-256                                                               Against release 1.0
==================================  ====================================================================  ===================================
``urtite_mnt.gds``                  ``09304b457558392baa6123f3b4400d326b66ced1721677ffd1f5d0922c6523ed``  new cells and rerouted nets
``urtite_mnt.lef``                  ``ba689798d8fd341ecc3557c3c175407d256d39393549e7102ccc822f3f66594f``  same file
``urtite_mnt.v``                    ``fa9d83bf43bfac1a75c41b86cb6d681b2dd95a073fcaf8fc1f1e0e92c998913f``  new cells and nets
``urtite_mnt_pg.v``                 ``ba783ed135ec2da722b3c5c6702af870d2008a568cf5dc1073e4cf0e0445a721``  new cells and nets
``urtite_mnt.scan``                 ``4730a17bdca304bb6856a21bb94b3e082ae1d88aba83e97ace76af4e06ec3768``  chain 11 gains ``armed``
``urtite_mnt_slow.spef``            ``f37e8c38fdd121c5d1d537ed471843f17310828c29e1e35830ea7602d2c33a63``  new extraction, one for all corners
``urtite_mnt_typical.spef``         ``f37e8c38fdd121c5d1d537ed471843f17310828c29e1e35830ea7602d2c33a63``  new extraction, one for all corners
``urtite_mnt_fast.spef``            ``f37e8c38fdd121c5d1d537ed471843f17310828c29e1e35830ea7602d2c33a63``  new extraction, one for all corners
``urtite_mnt_func_slow.lib``        ``8ba87df71dbf67a10d880647ed1baf14623b1e93fb7440c14aa55235272c7ca9``  moved past the 2 ps bound
``urtite_mnt_func_typical.lib``     ``7a1b9274e31d775859590d897541db822849b113e4f7b09f8ffa6abb3c6838c5``  moved past the 2 ps bound
``urtite_mnt_func_fast.lib``        ``8c38816dd71aca9009e80b15a476c679c69f99a919b2d76fafd7e9effca786b6``  moved past the 2 ps bound
``urtite_mnt_shift_slow.lib``       ``2e09f87c97beeab19173916b7297717bd7b3ae1951003a58d955f0406c2bbf49``  moved past the 2 ps bound
``urtite_mnt_shift_typical.lib``    ``5ed4abda70bca445ddcda437eab29b641364455acb99d866f4611135eba2f501``  moved past the 2 ps bound
``urtite_mnt_shift_fast.lib``       ``6e2310b77549d6d3f6f395c296cf73fcf621914d50463bbd021556d45789e945``  moved past the 2 ps bound
``urtite_mnt_capture_slow.lib``     ``b1ee91da3ad11045b21f5239b2d53733e771b86f8eca68dda90a7213c81e216c``  moved past the 2 ps bound
``urtite_mnt_capture_typical.lib``  ``60fe2783fd606d6e0c5c034dc0649e584c693d964ed27914e11de0292e9ebcf0``  moved past the 2 ps bound
``urtite_mnt_capture_fast.lib``     ``09b1ba20e5801d064f5227d46674eb13229557bdc40e8ef16d26523adb40dbdb``  moved past the 2 ps bound
``urtite_mnt_bist_slow.lib``        ``bd1dc1611cfe88ed9733ba845ac8c96b449c94190a458df004636e0d60e1d1de``  moved past the 2 ps bound
``urtite_mnt_bist_typical.lib``     ``12699d42b1caa8961b9b1570c4f2da1798ac07d8c174f8fa597e604eb106bd51``  moved past the 2 ps bound
``urtite_mnt_bist_fast.lib``        ``53d34ddc66d5f3f5d92648c01eae71c3e35cc97205aba3cf09a1599c170ee3fd``  moved past the 2 ps bound
``urtite_mnt_func.sdc``             ``8a11685e6de7a827d9407ab10beee89d441093721ae85f0baec29b18358ffdae``  another reference register
``urtite_mnt_shift.sdc``            ``17e75466e43df191a14bb9be5744dac26a74da1efd5ee336ccd7ec202736dadf``  another reference register
``urtite_mnt_capture.sdc``          ``d81eb92e39eca9f28bc04925503dfdfd7df6785e35f0375c3b8c9dc36ff5b3b0``  another reference register
``urtite_mnt_bist.sdc``             ``3471fae890abfe1f33ba58dfab71a494162725a9de70c7a7eb72e67d04752b45``  another reference register
==================================  ====================================================================  ===================================

4 Open at the release
=====================

The README lists what is open, with the estimates that release 1.0
already had. For the ECO, three release gates are left without a load, the
refresh's ECC_LAST priority over the register port and a field rising at the
second or third edge after a reset are not tested, and sign-off's DRC read
its default draw of windows only. The shift, capture and BIST simulations
did not end in the release run r17 (they passed on the same DEFs in run
r16). The views check of the ECO layout fails its sign-off report item by
the DEF that it reads (run r18), and the causes of the smaller moves of the
register port and TAP models were not traced.
