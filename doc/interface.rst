.. ============================================================================
   interface.rst    Ports, registers and protocols of urtite-mnt
   ============================================================================

######################
urtite-mnt interface
######################

1 Ports
=======

The block ``urtite_mnt`` has the ports below, in the order of its module header:
the south edge from west to east, then the north edge. Every port is sampled or
launched on the rising edge of its clock, except ``jtag_tdo``, which changes on
the falling edge of ``jtag_tck``. The parameter ``ENGINES`` (default 8, legal 2
to 8) sets the number of engines.

===============  ===  =====  ====================  =====  ======================
Port             Dir  Width  Clock                 Side   Budget
===============  ===  =====  ====================  =====  ======================
``smp_data``     in   32     ``core_clk``          south  input 300 ps
``smp_dec``      in   4      ``core_clk``          south  input 300 ps
``smp_zone``     in   5      ``core_clk``          south  input 300 ps
``smp_sector``   in   1      ``core_clk``          south  input 300 ps
``core_clk``     in   1                            south  clock, 740.7 ps
``core_rst_n``   in   1      asynchronous          south  low for at least 40 ns
``tap_ready``    in   1      ``core_clk``          south  input 330 ps
``tap_valid``    out  1      ``core_clk``          south  output 330 ps
``tap_zone``     out  5      ``core_clk``          south  output 330 ps
``tap_ctx``      out  7      ``core_clk``          south  output 330 ps
``tap_data``     out  64     ``core_clk``          south  output 330 ps
``reg_clk``      in   1                            north  clock, 10 ns
``reg_rst_n``    in   1      asynchronous          north  low for at least 40 ns
``reg_req``      in   1      ``reg_clk``           north  input 4.5 ns
``reg_we``       in   1      ``reg_clk``           north  input 4.5 ns
``reg_addr``     in   16     ``reg_clk``           north  input 4.5 ns
``reg_wdata``    in   32     ``reg_clk``           north  input 4.5 ns
``reg_ack``      out  1      ``reg_clk``           north  output 4.5 ns
``reg_rdata``    out  32     ``reg_clk``           north  output 4.5 ns
``jtag_tck``     in   1                            north  clock, 20 ns
``jtag_trst_n``  in   1      asynchronous          north  low for at least 80 ns
``jtag_tms``     in   1      ``jtag_tck``          north  input 8 ns
``jtag_tdi``     in   1      ``jtag_tck``          north  input 8 ns
``jtag_tdo``     out  1      ``jtag_tck`` falling  north  output 8 ns
``scan_en``      in   1      static in function    north  input 5 ns
``scan_mode``    in   1      static in function    north  input 5 ns
``scan_in``      in   16     shift clock           north  input 5 ns
``scan_out``     out  16     shift clock           north  output 5 ns
===============  ===  =====  ====================  =====  ======================

An input budget is the delay outside the block after the clock edge, and an
output budget is the time that the receiver needs before the next edge. Both
count from the mean clock arrival at the block's registers. Every input is
driven by a ``BUFx4_ASAP7_75t_R``, and outputs drive 5 fF on the south edge and
10 fF on the north edge. The three clocks are asynchronous to each other in
function. The pin of every port, with its edge, layer and pitch, is given in
the integration notes (section 3).

The scan chains exist only in the layout. The RTL leaves ``scan_in``
unconnected and ties ``scan_out`` low, and it uses ``scan_en`` only at the
clock gates' test enables and ``scan_mode`` only at the reset synchronizers.
The 16 chains are stitched in placement order, from ``scan_in[k]`` to
``scan_out[k]``, in the netlist after global placement (specification, section
10.1). The RTL and the layout netlist therefore differ at the scan ports, and
the sign-off configuration lists ``scan_in`` and ``scan_out`` as ports inserted
in the layout, with ``scan_en`` held at 0 wherever the netlist is checked
against the RTL. In function ``scan_en`` and ``scan_mode`` must be 0.

2 Sample stream
===============

The detector sends four samples with their decisions in every ``core_clk``
cycle, without backpressure. In cycle k, lane i (0 to 3) carries sample
n = 4k + i as ``smp_data[8i+7:8i]`` (two's complement) and its decision as
``smp_dec[i]`` (1 for the +1 symbol, 0 for -1). A data field is the run of
cycles in which ``smp_sector`` is high. ``smp_zone`` is sampled only in the
cycle in which ``smp_sector`` rises, and its value in other cycles is ignored.
Fields may follow each other with any gap of one cycle or more.

A field starts at a rise, a cycle in which ``smp_sector`` is high after a cycle
in which it was low. ``smp_sector`` is sampled in reset and in BIST hold too,
so a field that is already in progress when a core reset or a BIST run ends is
ignored, its end included, until ``smp_sector`` has been seen low. Such a field
tracks and drops no transition, requests no fold, and changes neither ZONES nor
FIELD_COUNT. The logic leaves a core reset two to three ``core_clk`` edges after
``core_rst_n`` rises (section 7.3), and a BIST hold five to six ``core_clk``
edges after the ``jtag_tck`` edge that lowers the run level. A field that rises
before then is also in progress at the end of the reset or the hold and is
ignored. In release 1.0 the first high sample after the reset counted as a
rise, and the rest of the field was tracked in the zone that ``smp_zone``
showed in that cycle.

A transition is tracked when d[n] differs from d[n-1] in a cycle of the field.
Its context is {d[n-4], d[n-3], d[n-2], d[n], d[n+1], d[n+2], d[n+3]}, and the
decisions on either side are taken even where they lie outside the field. The
arithmetic is given in the specification (sections 3 and 4).

The example below shows a field in zone 5 that lasts from cycle 1 to cycle 3.

=====  ==============  ============  =====================================
Cycle  ``smp_sector``  ``smp_zone``  Effect
=====  ==============  ============  =====================================
0      0               7             outside a field
1      1               5             field starts, zone 5 captured
2      1               9             in the field, ``smp_zone`` ignored
3      1               9             last cycle of the field
4      0               9             field ended, fold of zone 5 requested
=====  ==============  ============  =====================================

The next example shows the contexts formed in cycle k of a field from the
decisions of cycles k-1, k and k+1.

=====  ================  ===========  ==========  =============  ==========
Cycle  ``smp_dec[3:0]``  Lane 0       Lane 1      Lane 2         Lane 3
=====  ================  ===========  ==========  =============  ==========
k-1    4'b0011
k      4'b1001           context 105  context 67  no transition  context 46
k+1    4'b1011
=====  ================  ===========  ==========  =============  ==========

Samples are ignored while the core is in reset or in BIST hold. In-field
transitions during the initial sweeps that follow (about 256 cycles) or while
CONTROL.track_en is 0 are dropped and counted in DROP_COUNT.

3 Tap stream
============

The block sends a complete tap table as 128 words, contexts 0 to 127 in order,
each with ``tap_zone`` set to the table's zone and ``tap_data`` =
{gain, p3, p2, p1} (16 bits each, p1 in bits [15:0]). The word format is given
in the specification (section 6.3). A word moves at a rising edge of
``core_clk`` where ``tap_valid`` and ``tap_ready`` are both high.

- ``tap_valid``, ``tap_zone``, ``tap_ctx`` and ``tap_data`` come from flops.
- Once ``tap_valid`` is high, the word holds and ``tap_valid`` stays high until
  the word moves.
- ``tap_valid`` never depends on ``tap_ready`` within a cycle.
- ``tap_valid`` may be low between words, also within a table.
- Nothing is sent after a core reset or a BIST hold until the first refresh
  completes, and a new table follows only after the last word of the previous
  one.
- A core reset or a BIST hold in mid-table ends the table. ``tap_valid`` is low
  after the first edge at which the reset acts (a word moves at that edge only
  if ``tap_ready`` is high), and the rest of the table is not sent.

The example below shows the detector lowering ``tap_ready`` for one cycle.

=====  =============  ===========  =============  ==========
Cycle  ``tap_valid``  ``tap_ctx``  ``tap_ready``  Word moved
=====  =============  ===========  =============  ==========
0      1              0            1              context 0
1      1              1            1              context 1
2      1              2            0              none
3      1              2            1              context 2
4      1              3            1              context 3
=====  =============  ===========  =============  ==========

If the detector holds ``tap_ready`` low, the refresh that follows waits once
its table is complete, so no table is lost or overwritten.

4 Register port
===============

4.1 Handshake
-------------

The register port is a four-phase handshake on ``reg_clk``. The requester
raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, and
holds them until ``reg_ack`` is 1. It then lowers ``reg_req``, and ``reg_ack``
falls after that. A new request may start once ``reg_ack`` is 0. For a read,
``reg_rdata`` is valid while ``reg_ack`` is 1. Addresses select 32-bit words.

The access itself runs in ``core_clk``, so the number of cycles between the
edges is not fixed, and a requester must wait for each edge. The example below
shows one possible timing of a read of ID.

=====  ===========  ============  ===========  =============
Cycle  ``reg_req``  ``reg_addr``  ``reg_ack``  ``reg_rdata``
=====  ===========  ============  ===========  =============
0      1            16'h0000      0
1      1            16'h0000      0
2      1            16'h0000      0
3      1            16'h0000      0
4      1            16'h0000      1            32'h4D4E_0100
5      0                          1            32'h4D4E_0100
6      0                          1            32'h4D4E_0100
7      0                          0
8      1            next address  0
=====  ===========  ============  ===========  =============

4.2 Register map
----------------

The registers are listed below. RO registers ignore writes, RW registers read
back what was written in the fields given (other bits read 0), and CNT
registers are 32-bit counters that count up, wrap, and load the written value
(write 0 to clear). All CSRs and counters take their reset values at a core
reset and keep them through a BIST run and a register reset. STATUS, ZONES and
REFRESH_CYCLES show the state of the functional units instead, which the BIST
hold resets like a core reset, so ZONES and REFRESH_CYCLES read 0 after a BIST
run until the next field and the next completed refresh.

====================  ==================  ======  =====================  ================================================================================
Address               Name                Access  Reset                  Fields
====================  ==================  ======  =====================  ================================================================================
16'h0000              ID                  RO      32'h4D4E_0100          identification
16'h0001              CONTROL             RW      32'h0000_0003          [0] track_en, [1] refresh_en
16'h0002              STATUS              RO      live                   [0] init_busy, [1] fold_busy, [2] refresh_busy, [3] stream_busy, [4] bist_hold
16'h0003              ZONES               RO      32'h0000_0000          [4:0] latest field zone, [12:8] zone of the refresh in progress, or of the last one
                                                                         started, [20:16] zone of the streamed table
16'h0004              TARGET              RW      32'h00F0_2040          [7:0] t0, [15:8] t1, [23:16] t2, signed
16'h0005              PROJECT             RW      32'h0000_0004          [3:0] shift
16'h0006              FOLD                RW      32'h0000_0013          [2:0] alpha, [15:4] min_count
16'h0007              DEFAULT_VAR         RW      32'h0080_0400          [12:0] jitter variance, [25:13] width variance
16'h0008              JIT_TEMPLATE0       RW      32'h0000_1000          [15:0] signed, lag 0 (4096)
16'h0009              JIT_TEMPLATE1       RW      32'h0000_0800          [15:0] signed, lag 1 (2048)
16'h000A              JIT_TEMPLATE2       RW      32'h0000_0200          [15:0] signed, lag 2 (512)
16'h000B              JIT_TEMPLATE3       RW      32'h0000_0000          [15:0] signed, lag 3 (0)
16'h000C              WID_TEMPLATE0       RW      32'h0000_1000          [15:0] signed, lag 0 (4096)
16'h000D              WID_TEMPLATE1       RW      32'h0000_FC00          [15:0] signed, lag 1 (-1024)
16'h000E              WID_TEMPLATE2       RW      32'h0000_0100          [15:0] signed, lag 2 (256)
16'h000F              WID_TEMPLATE3       RW      32'h0000_0000          [15:0] signed, lag 3 (0)
16'h0010              NOISE_FLOOR         RW      32'h0000_0040          [15:0] unsigned (64)
16'h0020              DROP_COUNT          CNT     0                      dropped in-field transitions
16'h0021              SAT_COUNT           CNT     0                      clipped means
16'h0022              ECC_SINGLE_COUNT    CNT     0                      corrected words
16'h0023              ECC_DOUBLE_COUNT    CNT     0                      uncorrectable words
16'h0024              ECC_LAST            RO      0                      [11:0] {zone, context} of the last error, [16] it was double
16'h0025              FIELD_COUNT         CNT     0                      completed sweeps
16'h0026              FOLDED_TRANSITIONS  CNT     0                      sum of N over folded contexts
16'h0027              MERGED_COUNT        CNT     0                      field ends that replaced a waiting fold
16'h0028              REFRESH_COUNT       CNT     0                      completed tap tables
16'h0029              REFRESH_CYCLES      RO      0                      last completed refresh, from the read of context 0 after the last restart to
                                                                         the last tap write
16'h002A              ENGINE_INFO         RO      ``ENGINES`` in [15:8]  [7:0] longest statistics read to tap write, [15:8] ``ENGINES``
16'h0030              ECC_INJECT          RW      0                      XOR mask for the next register write to STATS
16'h1000 to 16'h13FF  DERIV               RW      none                   derivative tables
16'h2000 to 16'h2FFF  STATS               RW      DEFAULT_VAR            statistics words
====================  ==================  ======  =====================  ================================================================================

STATUS.init_busy is 1 while the initial sweeps run. STATUS.fold_busy is 1 from
a field end until its sweep has written back, refresh_busy from a refresh's
start to its last tap write, and stream_busy from the swap to the last word
moved. In the two cycles between a table's last tap write and its swap all
three may read 0. DEFAULT_VAR is the value that the initial sweeps write and
that a double error reads as. A core reset restores its reset value, so a
written value reaches the stored words only through the initial sweeps after a
BIST run or through STATS writes.
DROP_COUNT counts transitions dropped at the 4,095 stop and while tracking is
not accepted. SAT_COUNT counts each clipped mean, so a context can add two.
ENGINE_INFO[7:0] is the longest latency seen since the core reset.

4.3 Derivative and statistics windows
-------------------------------------

A derivative word is addressed as 16'h1000 + lane x 16'h100 + context x 2 +
half. Half 0 is bits [31:0] (jitter taps) and half 1 is bits [63:32] (width
taps). A write of half 0 goes to a staging register only, and it is served at
once, without waiting for a free lane cycle. A write of half 1 writes the whole
word {``reg_wdata``, staging} to the table, so half 0 must be written first. A
read returns the addressed half from the table.

A statistics word is addressed as 16'h2000 + zone x 128 + context. A read
returns the decoded data in bits [25:0] (a double error reads as DEFAULT_VAR)
and the stored check bits {c5, ..., c0} in bits [31:26], and it counts any
error like every other decode. A write takes bits [25:0], encodes them, XORs the
32-bit result with ECC_INJECT and writes it. ECC_INJECT is then cleared, so a
mask with one bit set plants a single error and one with two bits set a double
error.

Other addresses ignore writes and read 0, and they are acknowledged.

5 Test access port
==================

5.1 Instructions and data registers
-----------------------------------

The TAP follows IEEE 1149.1 on ``jtag_tck``. It is reset by ``jtag_trst_n``,
which, unlike the asynchronous TRST* of IEEE 1149.1, acts only at ``jtag_tck``
edges, so ``jtag_tck`` must run while it is low (section 7.2), also where the
TAP is not used. It is also reset by five ``jtag_tck`` cycles with
``jtag_tms`` high, and the reset, like every pass through Test-Logic-Reset,
selects IDCODE and sets the run level to 0. The TAP may ignore ``jtag_tms`` at
up to the first three rising edges of ``jtag_tck`` after ``jtag_trst_n``
rises, so ``jtag_tms`` must be high at them (section 7.3). ``jtag_tms`` and
``jtag_tdi`` are sampled at the rising edge, and ``jtag_tdo`` changes on the
falling edge and is 0 outside Shift-IR and Shift-DR. Every register shifts
from ``jtag_tdi`` into its top bit towards ``jtag_tdo`` at bit 0, so bit 0
leaves first. Capture and update take place at the rising edge that leaves
Capture-IR or Capture-DR and Update-IR or Update-DR, so an update comes half
a ``jtag_tck`` cycle later than the standard's falling edge in Update-DR.

The Test column of the tables in this section names the tests that check a
row. These are the testbench's runs by their ``+test`` name (``bist``,
``bist_fault`` and ``resets``), the netlist BIST simulation, which runs the
sequence of section 5.2 on the routed netlist (``make bist-netlist``), and its
stuck-cell runs, which hold one bit of one macro at 0 or 1 and expect that
macro's fail bit alone (``make bist-netlist BIST_STUCK=...``).

The instruction register has 4 bits. The instructions are given in the table
below, and every code that is not listed selects BYPASS.

=======  ============  =============  =========  ==================================================
Code     Instruction   Data register  Bits       Test
=======  ============  =============  =========  ==================================================
4'b0001  IDCODE        IDCODE         32         ``bist``, ``resets``, netlist BIST
4'b1000  MBIST_CTRL    MBIST_CTRL     1          ``bist``, ``bist_fault``, ``resets``, netlist BIST
4'b1001  MBIST_STATUS  MBIST_STATUS   28         ``bist``, ``bist_fault``, ``resets``, netlist BIST
4'b1111  BYPASS        BYPASS         1          ``bist``
other    BYPASS        BYPASS         1          ``bist`` with 4'b0011, none for the other 11 codes
=======  ============  =============  =========  ==================================================

The fields of the instruction register and of every data register are given in
the table below. Capture is the value that the register takes at Capture-IR or
Capture-DR, and Update is what Update-IR or Update-DR does with the shifted
value.

============  =======  ============  ============================  =========================  ==================================================================
Register      Bits     Field         Capture                       Update                     Test
============  =======  ============  ============================  =========================  ==================================================================
IR            [3:0]    instruction   4'b0001                       selects the instruction    ``bist``, ``bist_fault``, ``resets``, netlist BIST
IDCODE        [0]      fixed         1                             none                       ``bist``, ``resets``, netlist BIST
IDCODE        [11:1]   manufacturer  11'h001                       none                       ``bist``, ``resets``, netlist BIST
IDCODE        [27:12]  part          16'hA7E1                      none                       ``bist``, ``resets``, netlist BIST
IDCODE        [31:28]  version       4'h1 (release 1.0: 4'h0)      none                       ``bist``, ``resets``, netlist BIST
BYPASS        [0]      bypass        0                             none                       ``bist``
MBIST_CTRL    [0]      run           the run level                 run level = bit 0          update: ``bist``, ``bist_fault``, ``resets``, netlist BIST; capture: netlist BIST
MBIST_STATUS  [0]      done          the March sweep has ended     none                       ``bist``, ``bist_fault``, ``resets``, netlist BIST
MBIST_STATUS  [1]      pass          done and no fail bit set      none                       ``bist``, ``bist_fault``, ``resets``, netlist BIST, stuck-cell runs
MBIST_STATUS  [27:2]   fail          fail map, bit 2 + i for       none                       ``bist`` and netlist BIST (all clear), ``bist_fault`` (all set),
                                     macro i of the table below                               stuck-cell runs (each bit alone)
============  =======  ============  ============================  =========================  ==================================================================

The IDCODE value is 32'h1A7E_1003 from release 1.1 on, and was 32'h0A7E_1003
in release 1.0. A TAP reset by ``jtag_trst_n`` is
checked by ``resets``, which reads IDCODE after it and sees a run end when it
clears the run level. No test resets the TAP by five cycles of ``jtag_tms``
high. The lengths of the instruction register and of MBIST_CTRL are checked
wherever an instruction is loaded or a run is started, because with another
length the instruction or the run level would be wrong, and the length of
BYPASS is checked by ``bist``. No test shifts past the last bit of IDCODE or
MBIST_STATUS, so their lengths are checked by none.

The run level is 1 from the update that sets it until an update that clears
it or a TAP reset. While it is 1 the functional units are held in reset (BIST
hold). While done is 0 the whole of MBIST_STATUS captures 0, so pass and the
fail map are seen only together with done. Done is cleared when the run level
falls and by a core reset. Pass and the fail map change only when a run starts,
which clears them, and when it ends, which loads its result, so a capture that
shows done also shows the result of that run. The macro behind each fail bit is
given in the table below.

==========  =========  ======================================  ======================  ===========================  ==============================
Status bit  Map index  Macro instance                          Kit macro               Use                          Test
==========  =========  ======================================  ======================  ===========================  ==============================
2           0          ``u_lane0.u_deriv.u_macro``             ``fakeram7_128x64``     derivative table, lane 0     ``bist_fault``, stuck-cell run
3           1          ``u_lane1.u_deriv.u_macro``             ``fakeram7_128x64``     derivative table, lane 1     ``bist_fault``, stuck-cell run
4           2          ``u_lane2.u_deriv.u_macro``             ``fakeram7_128x64``     derivative table, lane 2     ``bist_fault``, stuck-cell run
5           3          ``u_lane3.u_deriv.u_macro``             ``fakeram7_128x64``     derivative table, lane 3     ``bist_fault``, stuck-cell run
6           4          ``u_lane0.u_accum.u_macro``             ``fakeregfile_128x64``  accumulator, lane 0          ``bist_fault``, stuck-cell run
7           5          ``u_lane1.u_accum.u_macro``             ``fakeregfile_128x64``  accumulator, lane 1          ``bist_fault``, stuck-cell run
8           6          ``u_lane2.u_accum.u_macro``             ``fakeregfile_128x64``  accumulator, lane 2          ``bist_fault``, stuck-cell run
9           7          ``u_lane3.u_accum.u_macro``             ``fakeregfile_128x64``  accumulator, lane 3          ``bist_fault``, stuck-cell run
10 + b      8 + b      ``u_stats.gen_bank[b].u_bank.u_macro``  ``fakeram7_256x32``     statistics bank b (0 to 15)  ``bist_fault``, stuck-cell run
26          24         ``u_taps.u_table0.u_macro``             ``fakeregfile_128x64``  tap table 0                  ``bist_fault``, stuck-cell run
27          25         ``u_taps.u_table1.u_macro``             ``fakeregfile_128x64``  tap table 1                  ``bist_fault``, stuck-cell run
==========  =========  ======================================  ======================  ===========================  ==============================

``bist_fault`` sets every fail bit at once, so it shows that each comparator
works but not which bit it drives. A stuck-cell run shows both for its macro,
and ``make bist-netlist BIST_STUCK=all`` makes one run for each of the 26
macros.

5.2 Memory BIST procedure
-------------------------

A BIST run tests all 26 macros with March C- at the core clock. The
controller writes and compares all 32 bits of a statistics word and so
bypasses ECC itself, and no register needs to be set first. The run is
started, waited for and read through the TAP by the sequence in the table
below, which begins with the TAP in Test-Logic-Reset after ``jtag_trst_n``.
TMS is listed in time order, one value for each ``jtag_tck`` cycle, before and
after the shift. In a shift TMS is 0 for every bit except the last, where it is
1 and leads to Exit1-IR or Exit1-DR. TDI and TDO are values whose bit 0 is
shifted first. TDI is 0 outside the shifts, and TDO is compared only in the
shift. The netlist BIST simulation runs exactly these steps from a table of its
own, and ``make check-bist-sequence``, which ``make bist-netlist`` runs first,
fails on any difference between the two tables.

=======================  ================  ==========  ====  ====  =================  =================  =========  ================  =============================  ======
Step                     Start state       TMS before  Scan  Bits  TDI                TDO                TMS after  End state         Repeat                         Cycles
=======================  ================  ==========  ====  ====  =================  =================  =========  ================  =============================  ======
``reset_hold``           Test-Logic-Reset  ``111``     none  0                                                      Test-Logic-Reset  once                           3
``idcode_read``          Test-Logic-Reset  ``00100``   DR    32    ``32'h0000_0000``  ``32'h1A7E_1003``  ``10``     Run-Test/Idle     once                           39
``ctrl_instruction``     Run-Test/Idle     ``001100``  IR    4     ``4'b1000``        ``4'b0001``        ``10``     Run-Test/Idle     once                           12
``run_level_high``       Run-Test/Idle     ``00100``   DR    1     ``1'b1``           ``1'b0``           ``10``     Run-Test/Idle     once                           8
``status_instruction``   Run-Test/Idle     ``001100``  IR    4     ``4'b1001``        ``4'b0001``        ``10``     Run-Test/Idle     once                           12
``done_poll``            Run-Test/Idle     ``100``     DR    1     ``1'b0``           ``1'b1``           ``1``      Update-DR         until TDO matches, 40 at most  5 each
``status_read``          Update-DR         ``000100``  DR    28    ``28'h000_0000``   ``28'h000_0003``   ``10``     Run-Test/Idle     once                           36
``release_instruction``  Run-Test/Idle     ``001100``  IR    4     ``4'b1000``        ``4'b0001``        ``10``     Run-Test/Idle     once                           12
``run_level_low``        Run-Test/Idle     ``00100``   DR    1     ``1'b0``           ``1'b1``           ``10``     Run-Test/Idle     once                           8
``clear_instruction``    Run-Test/Idle     ``001100``  IR    4     ``4'b1001``        ``4'b0001``        ``10``     Run-Test/Idle     once                           12
``status_cleared``       Run-Test/Idle     ``00100``   DR    28    ``28'h000_0000``   ``28'h000_0000``   ``10``     Run-Test/Idle     once                           35
=======================  ================  ==========  ====  ====  =================  =================  =========  ================  =============================  ======

The steps do the following:

- ``reset_hold`` keeps the TAP in Test-Logic-Reset through the three edges at
  which it may ignore TMS after ``jtag_trst_n``. Without ``jtag_trst_n``, five
  cycles of TMS high reset the TAP instead, and the sequence is two cycles
  longer.
- ``idcode_read`` reads IDCODE, the instruction after the reset, and shows
  that the TAP works.
- ``ctrl_instruction`` and ``run_level_high`` raise the run level at the
  rising edge that leaves Update-DR, the last edge of ``run_level_high``. The
  capture shows the run level before the update (0). The core starts the run
  on the 0 to 1 change, holds the functional units in reset
  (STATUS.bist_hold = 1), keeps ``tap_valid`` low and ignores samples.
- ``done_poll`` is the wait. Each poll captures MBIST_STATUS, shifts out done
  alone, and passes Update-DR. A poll that shows done 0 is followed by the
  next from Update-DR, where TMS 1 also leads to Select-DR-Scan. Done rises
  2,568 to 2,570 core cycles after the run level (specification, section
  10.3), and at the nominal clocks the 18th poll is the first that shows it.
  Done stays 1 until the run level falls, so at the nominal clocks a tester
  that cannot branch on TDO may run 20 polls and compare only the TDO of the
  last. The limit of 40 polls, twice the expected wait, marks a run that does
  not end.
- ``status_read`` leaves Update-DR for Run-Test/Idle and reads the whole of
  MBIST_STATUS. It must read 28'h000_0003: done and pass 1 and the fail map
  0. A fail bit 2 + i that is set names macro i of section 5.1, so a stuck
  cell in statistics bank 0 (map index 8) reads 28'h000_0401.
- ``release_instruction`` and ``run_level_low`` lower the run level, whose
  capture shows 1. Done clears, which masks pass and the fail map, and the
  functional units restart with the initial sweeps, which re-initialize the
  statistics to DEFAULT_VAR and clear the accumulators. ``clear_instruction``
  and ``status_cleared`` read MBIST_STATUS back as 0.

After the sequence the derivative tables must be reloaded through the register
port, because the run has overwritten them (section 7.4). Register accesses to
CSRs are served during the run. Accesses to DERIV and STATS wait from
``run_level_high`` until the initial sweeps that follow ``run_level_low`` have
ended. A core reset during a run ends it without done, and the functional
units stay held until the run level is lowered. A new run needs the run level
lowered and raised again.

The length of the sequence is 110 + 5n ``jtag_tck`` cycles up to the end of
``status_read`` with n polls, and 67 cycles more to the end of
``status_cleared``. The benches count ``core_clk`` cycles from the start of
the sequence, which includes the wait for the first falling edge of
``jtag_tck``, to the end of ``status_read``. At the nominal clocks 200
``jtag_tck`` cycles take 5,400 core cycles, and the count lies between 5,386
and 5,414 depending on that wait. The requirement allows 30,000 core cycles.
The figures measured on the RTL and on the routed netlist are given in the
table below.

====================================================  =======  ==============
Figure                                                RTL      Routed netlist
====================================================  =======  ==============
Polls in ``done_poll``                                18       18
``jtag_tck`` cycles to the end of ``status_read``     200      200
``core_clk`` cycles to the end of ``status_read``     5,396    5,412
``jtag_tck`` cycles to the end of ``status_cleared``  not run  267
====================================================  =======  ==============

The RTL figures come from the testbench's ``bist`` run (seed 1) at commit
c886087, which gave the same figures in the sign-off of run r08. That run
drives the TMS and TDI of the table up to the end of ``status_read`` and then
goes on with checks of its own. It prints the polls and the core cycles, so
its ``jtag_tck`` count is 110 + 5 x 18. The netlist figures come from ``make
bist-netlist`` on the routed layout of run r08, which run r09 rebuilt byte for
byte, with the netlist bench that carries the table of steps above. On the
same netlist ``make bist-netlist BIST_STUCK=all`` passed its 26 runs, each of
which read done 1, pass 0 and the fail bit of its own macro alone.

6 Requests that meet
====================

Requests can meet on one address or resource in the cases below, whose outcome
is given. Where it says that the order is free, a testbench must accept either
result.

+--------------------------------+------------------------------------------------------------------+
| Requests                       | Outcome                                                          |
+================================+==================================================================+
| Fold, refresh, register port   | They never meet. The fold uses even cycles, refresh reads use    |
| and BIST on a statistics bank  | odd cycles, and the register port waits for a slot that neither  |
|                                | uses in that bank. A register read also waits for a cycle in     |
|                                | which neither reads any bank, because all reads share the bank   |
|                                | multiplexers and decoders. BIST owns every bank while the        |
|                                | functional units are held, and register accesses wait.           |
+--------------------------------+------------------------------------------------------------------+
| Register read of a statistics  | The read returns the word before or after the fold's write-back. |
| word that a fold or a refresh  | The order is free. A refresh read of the same word returns the   |
| also accesses                  | same data.                                                       |
+--------------------------------+------------------------------------------------------------------+
| Register write to a statistics | The write waits while any fold read-modify-write is between its  |
| word during a fold             | read and its write-back, at most until the sweep ends, and is    |
| read-modify-write              | then performed. It is never lost. On the same word it lands      |
|                                | after the fold's write-back, and a later fold of that word       |
|                                | blends into the written value.                                   |
+--------------------------------+------------------------------------------------------------------+
| Register write to a statistics | The refresh reads the word before or after the write. The order  |
| word and a refresh read of it  | is free, and the next refresh of the zone reads the written      |
|                                | value.                                                           |
+--------------------------------+------------------------------------------------------------------+
| Register access to a           | It is served in the first cycle in which that lane has no        |
| derivative table during a      | derivative read, at the latest in the gap after the field.       |
| field                          | Transitions whose derivative read comes later use the new word,  |
|                                | earlier ones the old word.                                       |
+--------------------------------+------------------------------------------------------------------+
| Zone change in mid-refresh     | A field start with another zone stops the issue. The engines     |
|                                | drain (at most 30 cycles) and the refresh restarts at context 0  |
|                                | with the new zone into the same shadow table. A field start with |
|                                | the same zone changes nothing.                                   |
+--------------------------------+------------------------------------------------------------------+
| CONTROL.refresh_en cleared     | The refresh completes its table, which is streamed as usual. No  |
| during a refresh               | new refresh starts until refresh_en is set again.                |
+--------------------------------+------------------------------------------------------------------+
| CONTROL.refresh_en cleared and | The restart is made in either order, and also when refresh_en is |
| a zone change in mid-refresh   | cleared during the drain. The refresh restarts at context 0 with |
|                                | the new zone, completes that table and streams it, and           |
|                                | STATUS.refresh_busy stays 1 until the table is complete. No new  |
|                                | refresh starts after it until refresh_en is set again. In        |
|                                | release 1.0 the refresh stopped after the drain and no table     |
|                                | completed.                                                       |
+--------------------------------+------------------------------------------------------------------+
| Sweep against lane reads       | The sweep reads a context in a free cycle of each lane and takes |
|                                | every earlier increment, in the macro or in flight. A transition |
|                                | of the next field into a context not yet swept is folded with    |
|                                | the previous field. One into a context already swept is folded   |
|                                | with the next field.                                             |
+--------------------------------+------------------------------------------------------------------+
| Field end while a sweep runs   | The request waits while a sweep runs. If one already waits, the  |
| or one waits                   | later zone replaces it and MERGED_COUNT increments, and the      |
|                                | increments of both fields fold into the later zone. After the    |
|                                | last sweep, FIELD_COUNT + MERGED_COUNT equals the number of      |
|                                | field ends.                                                      |
+--------------------------------+------------------------------------------------------------------+
| DEFAULT_VAR written during the | Words swept before the new value arrives hold the old value and  |
| initial sweeps                 | later words the new one. The order is free. A double error reads |
|                                | as the value that DEFAULT_VAR holds at the time of the read.     |
+--------------------------------+------------------------------------------------------------------+
| TARGET, PROJECT, FOLD, a       | A unit takes each setting in the step that needs it, so a        |
| template or NOISE_FLOOR        | transition, a context of a fold or an engine's solve in progress |
| written while the units use it | may use the old value in some steps and the new one in later     |
|                                | steps. The order is free. Results are exact when the settings    |
|                                | are written while no field runs and STATUS.fold_busy and         |
|                                | STATUS.refresh_busy are 0.                                       |
+--------------------------------+------------------------------------------------------------------+
| DERIV or STATS access during a | It is held without acknowledge until the logic behind it is out  |
| core reset, the initial sweeps | of reset, out of BIST hold and past its initial sweeps, and it   |
| or a BIST hold                 | is then performed normally.                                      |
+--------------------------------+------------------------------------------------------------------+
| Any register access during a   | It is held without acknowledge until the core is out of reset    |
| core reset                     | and is then performed on the reset values. A write performed     |
|                                | just before the reset may therefore be performed again.          |
+--------------------------------+------------------------------------------------------------------+
| Counter write and counted      | The written value is loaded and the events of that cycle are     |
| events in the same core cycle  | lost. Events of later cycles count on from the written value.    |
|                                | The port does not show in which core cycle the write lands, so   |
|                                | the order is free, and a testbench must accept the written value |
|                                | plus any part of the events counted around the write.            |
+--------------------------------+------------------------------------------------------------------+
| Errors found by two decodes in | Both errors are counted. ECC_LAST takes the error of one decode  |
| the same cycle                 | by priority: the fold's over the refresh's, and the refresh's    |
|                                | over the register port's. Only a fold and a refresh decode, or a |
|                                | refresh and a register decode, can end in the same cycle.        |
|                                | Errors in different cycles are recorded in time order, so        |
|                                | ECC_LAST holds the latest.                                       |
+--------------------------------+------------------------------------------------------------------+
| MBIST_STATUS capture while     | The capture shows either 0 in all 28 bits or done with the final |
| done rises                     | pass bit and fail map, never a partial result.                   |
+--------------------------------+------------------------------------------------------------------+
| Run level lowered during a run | The run stops without done, and MBIST_STATUS reads 0. The        |
|                                | functional units restart with the initial sweeps, and the        |
|                                | derivative tables hold what the March last wrote, so they must   |
|                                | be reloaded.                                                     |
+--------------------------------+------------------------------------------------------------------+
| Engines on the tap table       | They never meet, because the reads are spaced and the latency is |
|                                | fixed. The RTL asserts that no two engines write in one cycle.   |
+--------------------------------+------------------------------------------------------------------+
| Refresh and stream on the tap  | They never meet. The tables swap only when the shadow table is   |
| tables                         | complete and the stream is idle.                                 |
+--------------------------------+------------------------------------------------------------------+

7 Resets
========

7.1 Effect of each reset
------------------------

Each reset acts on its own domain and reaches the others only through the
crossings. The table below gives, for each reset alone, the effect at each side
of every crossing.

+------------------------+--------------------------+--------------------------+--------------------------+
| Side                   | ``core_rst_n`` alone     | ``reg_rst_n`` alone      | ``jtag_trst_n`` alone    |
+========================+==========================+==========================+==========================+
| Core units and CSRs    | All core logic but the   | Unchanged.               | Unchanged unless a BIST  |
|                        | BIST result is reset:    |                          | run or hold was on. Then |
|                        | CSRs and counters to     |                          | the run ends and the     |
|                        | reset values, units      |                          | units restart with the   |
|                        | idle, BIST controller    |                          | initial sweeps.          |
|                        | idle. Initial sweeps     |                          |                          |
|                        | follow.                  |                          |                          |
+------------------------+--------------------------+--------------------------+--------------------------+
| Register port, core    | Acknowledge level low. A | An access already seen   | Unchanged.               |
| side                   | request still present    | completes (a write may   |                          |
|                        | after the reset is       | or may not have been     |                          |
|                        | performed.               | performed, the order is  |                          |
|                        |                          | free). The core returns  |                          |
|                        |                          | to idle when it sees the |                          |
|                        |                          | request level low.       |                          |
+------------------------+--------------------------+--------------------------+--------------------------+
| Register port,         | Sees the core in reset   | Returns to idle with     | Unchanged.               |
| ``reg_clk`` side       | and passes no request,   | ``reg_ack`` low. An      |                          |
|                        | acknowledges nothing. An | access in progress is    |                          |
|                        | access in progress waits | not acknowledged and     |                          |
|                        | and then completes       | must be repeated.        |                          |
|                        | normally.                |                          |                          |
+------------------------+--------------------------+--------------------------+--------------------------+
| BIST, core side        | Run aborted without      | Unchanged.               | The run level falls,     |
|                        | done. Done clears, and   |                          | which ends a run or a    |
|                        | pass and the fail map    |                          | hold normally.           |
|                        | hold. No new run starts, |                          |                          |
|                        | because the core's copy  |                          |                          |
|                        | of the run level is      |                          |                          |
|                        | loaded during the reset. |                          |                          |
|                        | The hold stays while the |                          |                          |
|                        | run level is 1.          |                          |                          |
+------------------------+--------------------------+--------------------------+--------------------------+
| TAP side               | Unchanged. Status reads  | Unchanged.               | Test-Logic-Reset,        |
|                        | done = 0 until a new     |                          | instruction IDCODE, run  |
|                        | run.                     |                          | level 0.                 |
+------------------------+--------------------------+--------------------------+--------------------------+
| Sample stream          | Ignored during the reset | Unchanged.               | As core side of BIST.    |
|                        | and dropped during the   |                          |                          |
|                        | initial sweeps.          |                          |                          |
+------------------------+--------------------------+--------------------------+--------------------------+
| Tap stream             | ``tap_valid`` low until  | Unchanged.               | As core side of BIST.    |
|                        | the first refresh        |                          |                          |
|                        | completes.               |                          |                          |
+------------------------+--------------------------+--------------------------+--------------------------+

When ``core_rst_n`` and ``reg_rst_n`` are low together, both sides of the
register port return to idle with ``reg_ack`` low, all CSRs and counters take
their reset values, and no access is pending afterwards. With all three resets
low, the block starts as after power-up, and no BIST run starts. The resets may
be applied and released in any order.

7.2 Minimum lengths
-------------------

Each reset must be held low for at least the time below with every clock
running. The lengths are derived in the specification (section 9.5).

===============  =======
Reset            Minimum
===============  =======
``core_rst_n``   40 ns
``reg_rst_n``    40 ns
``jtag_trst_n``  80 ns
===============  =======

7.3 First access after a reset
------------------------------

The logic leaves reset two to three edges of its clock after the port rises. An
access that starts in the first cycle after a reset ends is served normally:

- A register request raised in the first ``reg_clk`` cycle after
  ``reg_rst_n`` or ``core_rst_n`` rises is held by the four-phase handshake
  until the logic can take it, and is then performed and acknowledged.
- The TAP may ignore ``jtag_tms`` at up to the first three rising edges of
  ``jtag_tck`` after ``jtag_trst_n`` rises, so ``jtag_tms`` must be high at
  them. An access that begins with ``jtag_tms`` high for those three cycles,
  as it leaves Test-Logic-Reset in any case, is served normally.
- DERIV and STATS accesses after a core reset are acknowledged once the
  initial sweeps have ended (about 256 core cycles).

7.4 After BIST
--------------

After a BIST run the statistics are re-initialized to DEFAULT_VAR by the
initial sweeps, and the accumulators are cleared. The derivative tables are not
restored, so they must be reloaded through the register port before tracking.
After a complete run every derivative table word reads 0, the background that
the last March element leaves.
CSRs and counters keep their values through the run.
