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
