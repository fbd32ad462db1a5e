.. ============================================================================
   specification.rst    Block specification of urtite-mnt
   ============================================================================

##########################
urtite-mnt specification
##########################

1 Design
========

urtite-mnt is the media-noise model tracker of a shingled-drive read channel. It
is one flat block, ``urtite_mnt``, in ASAP7 with a core clock of 1.35 GHz
(740.7 ps at SS, 0.63 V, 100 C). The SoC carries two copies, one per actuator.
The detector abuts the block on its south edge. Every cycle it sends four
equalized 8-bit samples with their hard decisions, without backpressure, and it
receives predictor taps in return.

The block learns, per zone and per data-dependent context, how much of the
residual noise is transition jitter and how much is transition width, and
turns that into a three-tap noise predictor and a gain for the detector. Data
flows through six steps:

1. Four lanes take one sample each per cycle. For every detected transition a
   lane forms a 7-bit context, reads the jitter and width derivatives of that
   context, projects the residual onto them and squares the projections.
2. Each lane sums the squares by context in its own accumulator.
3. When a data field ends, the fold unit combines the four lanes, divides the
   sums by the count and blends the means into the zone's stored variances.
4. The statistics hold the variances of 32 zones by 128 contexts, protected by
   a SEC-DED code.
5. The synthesis engines rebuild each context's noise covariance, solve a
   three-tap predictor with its gain, and write them to the shadow tap table.
6. The complete table swaps with the active one, which streams to the detector.

The main figures are given in the table below. ``ENGINES`` is the sizing
parameter of the engines (default 8, legal 2 to 8).

============================  ======================================================
Figure                        Value
============================  ======================================================
Core clock                    1.35 GHz (740.7 ps)
Throughput                    4 samples per cycle
Contexts                      128 per zone, 32 zones
Zone refresh                  at most 4,096/``ENGINES`` cycles
Statistics read to tap write  29 cycles (at most 32)
Macros                        26
Cells                         105,187 without macros, buffers and ties (commit 843ce59)
============================  ======================================================

2 Units
=======

The block consists of the units below. The planned cell counts were made at
``ENGINES`` = 8 before scan. The first synthesis (run r01) gave 84,056 cells,
within 0.1% of the 84,000-cell estimate, so ``ENGINES`` stayed at 8. The
measured counts are those of the synthesized netlist of the RTL at commit
843ce59, which differs from the frozen RTL (commit 0ea2374) in the reciprocal's
two products alone (section 6.2), at ``ENGINES`` = 8. Scan
flops replace flops one for one after the floorplan, so neither count includes
scan. The counts at runs r01 to r04 were taken again by synthesizing each
run's commit with the same script. Synthesis draws cells anew on any change of
the text, so a unit whose RTL did not change can still move from one run to
the next: by about 2% in most units, and by 18% in the statistics, whose bank
wrappers took 3,015 cells against 2,360 in the netlist of run r08.

================  =============================  ===========  ========================================  =============================  =========  ===========  ============================================================
Unit              Module                         Copies       Function                                  Macros                         Planned    Measured     Cause of the difference
================  =============================  ===========  ========================================  =============================  =========  ===========  ============================================================
Samples           ``mnt_samples``                1            input registers, residuals, field marks   none                           in lanes   800          Adders without FAx1 (r02). Target taps copied beside the
                                                                                                                                                               residuals (r04).
Lane              ``mnt_lane``                   4            context, projection, squares, accumulate  derivative table, accumulator  4 x 4,500  4 x 6,075    4 x 4,650 at r01. Adders without FAx1 (r02) added about 700
                                                                                                                                                               per lane, and the pair-sum, relay and square stages (r04)
                                                                                                                                                               about 470. The two memory wrappers hold 420 per lane.
Fold              ``mnt_fold``                   1            lane sum, divider of both means, blend    none                           7,000      6,407        4,750 at r01. Adders without FAx1 (r02) added 490, and one
                                                                                                                                                               pipelined radix-4 divider for both means (r04) 880.
Statistics        ``mnt_stats``                  1            16 banks, SEC-DED, time slots             16 banks                       3,000      4,221        4,210 at r01 and 4,880 at r03. One read multiplexer and
                                                                                                                                                               decoder per half-row (r04) brought it to 3,562 at r08. The
                                                                                                                                                               16 bank wrappers hold 3,015 (2,360 at r08).
Engine            ``mnt_engine``                 ``ENGINES``  covariance, Levinson-Durbin, gain         none                           8 x 5,800  8 x 7,923    8 x 6,230 at r01. Multipliers without FAx1 (r02) added 1,200
                                                                                                                                                               per engine, the registered product, operand selects and
                                                                                                                                                               lag sum (r03) about 170 (7,601 at r08), and the
                                                                                                                                                               reciprocal's products written as radix-4 trees (843ce59)
                                                                                                                                                               about 320.
Refresh and taps  ``mnt_refresh``, ``mnt_taps``  1 each       context issue, double buffer, stream      2 tap tables                   2,500      374 + 1,742  2,130 at r01. Tap valid and context flops duplicated (r03).
                                                                                                                                                               The two table wrappers hold 449.
Registers         ``mnt_regs``                   1            register port, CSRs, crossings            none                           4,000      3,552        3,370 at r01. Counters segmented with registered carries
                                                                                                                                                               (r04) added 190 flops.
Test              ``mnt_bist``, ``mnt_jtag``     1 each       March C-, comparators, TAP                none                           3,500      252 + 227    The BIST registers, multiplexers and comparators of each
                                                                                                                                                               macro lie in its memory wrapper (5,139 cells in all),
                                                                                                                                                               counted with its unit.
Top level         ``urtite_mnt``                 1            reset synchronizers                       none                           none       82           Reset synchronizers, and logic read only by output ports.
================  =============================  ===========  ========================================  =============================  =========  ===========  ============================================================

Synthesis keeps the instance names of registers, clock gates and macros only.
Every other cell is counted with the units that read its output, traced
through unnamed cells to the registers, macros and output ports that it
feeds. A cell that several units read is shared among them in equal parts by
reader.

The netlist holds 105,363 cells: 26 macros, 132 buffers, 18 ties, 13,053
flops, 32 clock gates and the logic. Without macros, buffers and ties, as
sign-off's size check counts them, 105,187 cells remain (101,019 in the
netlist of run r08). The plan was about 85,000 cells with about 14,000 flops,
and the first synthesis gave 84,056 cells with 11,614 flops. Of the 21,131
cells added since then, the engines and lanes took about 19,250, most of them in the
adders and multipliers built without FAx1.

The synthesized size at three engine counts is given in the table below. It
was made by ``make engines-cells``, which runs the flow's synthesis step on the
RTL of commit 843ce59 at each count and counts the netlist with
``tests/engines/cell_count.py``. Each engine adds about 8,075 cells, its own
7,900 and a share of the issue and tap write logic.

===========  =======  ================================  ======  ==========
``ENGINES``  Cells    Without macros, buffers and ties  Flops   Area (um2)
===========  =======  ================================  ======  ==========
2            56,836   56,738                            9,133   16,325
5            78,898   78,783                            11,094  19,289
8            105,363  105,187                           13,053  22,520
===========  =======  ================================  ======  ==========

Macros, clock gates and synchronizers are instantiated only inside the
wrappers ``mnt_sram_128x64``, ``mnt_sram_256x32``, ``mnt_regfile_128x64``,
``mnt_clock_gate``, ``mnt_sync`` and ``mnt_reset_sync``.

3 Lanes
=======

3.1 Samples, transitions and contexts
-------------------------------------

Core cycle k carries the samples n = 4k + i, where lane i takes
``smp_data[8i+7:8i]`` (signed) as x[n] and ``smp_dec[i]`` as the decision d[n].
The symbol is a[n] = +1 for d[n] = 1 and -1 for d[n] = 0. The samples unit
registers every input and delays each cycle by one, so that the decisions of
cycle k+1 are known when cycle k is processed. That cycle is called the centre
cycle.

A transition at n is d[n] different from d[n-1] in a centre cycle k in which
``smp_sector`` was high. Its context is the 7-bit code
c = {d[n-4], d[n-3], d[n-2], d[n], d[n+1], d[n+2], d[n+3]}, with c[6] = d[n-4].
d[n-1] is implied by d[n], so all 128 codes can occur. Decisions of cycles
outside the field are used where the window reaches them.

The residual is r[n] = x[n] - (t0 a[n] + t1 a[n-1] + t2 a[n-2]), with the signed
8-bit taps t0, t1, t2 of the TARGET register. It lies in -512..511 and is held
in 11 bits, so it never overflows.

3.2 Projection and squares
--------------------------

Each lane has a 128 x 64 derivative table, loaded through the register port
and read at the transition's context. The word holds four signed 8-bit jitter
taps in bits [31:0] (tap j at [8j+7:8j]) and four width taps in bits [63:32]
(tap j at [32+8j+7:32+8j]). Tap j multiplies r[n-2+j]. With
``shift`` = PROJECT[3:0], both projections are formed alike::

    pj  = sum(j = 0..3) jtap[j] * r[n-2+j]        20-bit signed, |pj| <= 2^18
    qj  = clamp(pj >>> shift, -127, 127)          arithmetic shift, rounds down
    sqj = qj * qj                                 14 bits, at most 16,129

The width projection pw, qw and sqw follow from the width taps.

A register access to the derivative table is served in the first cycle in which
the lane has no derivative read, and a written word takes effect for
transitions whose derivative read comes later.

3.3 Accumulators
----------------

Each lane has a 128 x 64 two-port accumulator, addressed by context. Its word
is {count[11:0], width_sum[25:0], jitter_sum[25:0]}, with the count in bits
[63:52], the width sum in [51:26] and the jitter sum in [25:0]. A transition
adds one to the count and its squares to the sums. A context whose count is
4,095 is left unchanged and the transition is dropped and counted in
DROP_COUNT. The sums then never exceed 4,095 x 16,129 = 66,048,255, which is
below 2^26.

Transitions are accepted when the initial sweeps have ended and
CONTROL.track_en is 1. In-field transitions during the initial sweeps or while
CONTROL.track_en is 0 are dropped and counted in DROP_COUNT. Samples that
arrive during a core reset or a BIST hold are ignored. After every functional
reset a clear sweep writes zero to all 128 words of every accumulator (128
cycles).

3.4 Lane pipeline
-----------------

A lane takes one sample per cycle through the pipeline below. The cycles are
counted from the one in which the samples unit's input registers hold the
sample.

=====  ==========================================================================
Cycle  Work
=====  ==========================================================================
1      input registers, residual of each sample (samples unit)
2      residual and decision registers
3      transition and context in the centre cycle, from three cycles of decisions
4      derivative table read issued
5      derivative word registered
6      residual products, each tap split into a signed high and a low nibble
7      pair sums (taps 0 and 1, taps 2 and 3)
8      projection sums
9      shift and clip
10     relay register, which carries the clipped values towards the accumulator
11     squares
12     accumulator read issued
13     add with bypass into the sum register
14     accumulator write
=====  ==========================================================================

The accumulator read is a read-modify-write on the two-port macro. The read is
issued in cycle t (cycle 12 above), the word arrives in t+1, and the add runs
in t+1 on the youngest value of that context: the sum register of distance 1
(being written in t+1) if it holds the same context, else the value of distance
2 (written in t, which the read in t does not see), else the macro's word. The
result is registered and written in t+2. The add-and-bypass loop therefore
closes in one cycle, so a lane can hit one context on every cycle.

3.5 Sweep operation
-------------------

The fold reads the accumulators through the lanes' own pipelines. A sweep
operation for context c enters a lane's pipeline at the accumulator read, in
a cycle in which that lane issues no read for a transition. It reads the word
like an update, and at the accumulate stage it copies the bypassed value into
the lane's hold register instead of adding. Its result is
zero, which is written back and bypassed to younger updates of c. Every
increment is therefore folded exactly once, and the sweep drops no transition.
The sweep waits for a free cycle for as long as needed, and the gaps between
fields always give one.

4 Fold
======

4.1 Fields and sweeps
---------------------

A data field is the run of cycles in which ``smp_sector`` is high. The zone is
captured from ``smp_zone`` in the cycle in which ``smp_sector`` rises. The
field start and field end marks are aligned to the centre cycle, so every
in-field transition enters its lane before the field end.

At the field end the fold latches the field's zone as its pending request, so a
following field in another zone cannot redirect the fold. If no sweep runs, a
sweep starts about eight cycles after the field end, once the field's last
transitions have read their accumulators. If one runs, the request waits. If
one already waits, the later zone replaces it and MERGED_COUNT increments, so
the increments of both fields fold into the later zone.

A sweep steps a pointer through contexts 0 to 127. Each lane captures the
pointer's context in its hold register when it has a free cycle. When all four
hold it, the fold takes the four words and the pointer moves on. Lanes keep
accumulating the next field meanwhile. A transition of the next field into a
context that the sweep has not reached yet is folded with the previous field.
With random data a lane is free about half the time, so a sweep takes about
350 cycles. FIELD_COUNT increments when a sweep completes.

4.2 Per-context arithmetic
--------------------------

For each context the fold computes the values below. alpha = FOLD[2:0] and
min_count = FOLD[15:4]::

    N  = count0 + count1 + count2 + count3               14 bits
    SJ = jsum0 + jsum1 + jsum2 + jsum3                   28 bits (SW likewise)
    FOLDED_TRANSITIONS += N                               every context

    if N >= max(1, min_count):
        mj  = min(floor(SJ / N), 8191)                    a clip counts in SAT_COUNT
        mw  = min(floor(SW / N), 8191)                    a clip counts in SAT_COUNT
        (vj, vw) = decoded statistics word (zone, c)
        rj  = lfsr[7:0]  & (2^alpha - 1)
        rw  = lfsr[15:8] & (2^alpha - 1)
        vj' = vj + ((mj - vj + rj) >>> alpha)             arithmetic shift, rounds down
        vw' = vw + ((mw - vw + rw) >>> alpha)
        write (vj', vw') encoded to (zone, c)
        step the LFSR once
    else:
        no statistics access

The blended values stay between the old variance and the mean, so they never
leave 0..8191. The means saturate at 8,191 because the variance fields are 13
bits wide while a mean of squares can reach 16,129.

4.3 Dithered blend
------------------

A plain blend v += (m - v) >>> alpha stops up to 2^alpha - 1 below a rising
mean. The dither r, uniform over 0 to 2^alpha - 1, makes the average step
exactly (m - v)/2^alpha, so the stored variance converges to the mean in
both directions. The dither comes from a 16-bit Fibonacci LFSR, set to
16'hACE1 by every functional reset and stepped once per blended context::

    lfsr_next = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]}

The blend of a context uses the current LFSR value, and the step follows it.

5 Statistics
============

5.1 Layout and time slots
-------------------------

The 4,096 statistics words are zone by context, in 16 banks of 256 x 32. The
word of zone z and context c lies in bank c[3:0] at address {z[4:0], c[6:4]}.
Its data is {width variance[25:13], jitter variance[12:0]}, and bits [31:26]
hold the check bits.

Every bank is time-sliced by a slot phase that toggles every cycle from the
functional reset (the first cycle after the reset is even). The users of a bank
are listed below.

=============  =======================================  ===========================================================
User           Cycles                                   Notes
=============  =======================================  ===========================================================
Fold           even                                     read in cycle t and write-back in t+6 of a read-modify-write
Refresh        odd                                      one read per odd cycle at most
Register port  any slot that neither uses in that bank  a read also waits for a cycle without fold or refresh read
BIST           all                                      owns every bank while it runs
=============  =======================================  ===========================================================

A register write also waits while any fold read-modify-write is open, and a
register access is issued no earlier than the second cycle of its request,
because its check bits are formed in the first.

A read is issued with its address in cycle t, and the word leaves the macro in
t+1. In that cycle each half of the row (banks 0 to 7 and 8 to 15) selects its
bank and forms the syndrome and the parity, and in t+2 the word is corrected.
The refresh takes the corrected word in t+2 from a bus common to all engines,
which is what the engines' fixed schedule needs. The fold and the register port
take it one cycle later from registers beside the decoders, which keeps them
off that bus. All reads share the bank multiplexers and decoders, so at most
one read is issued in a cycle. The read latencies are given in the table below.

=============  ====================  ==============================
Reader         Read issued in cycle  Corrected word and error flags
=============  ====================  ==============================
Refresh        t (odd)               t+2
Fold           t (even)              t+3
Register port  t                     t+3
=============  ====================  ==============================

After every functional reset an initial sweep writes DEFAULT_VAR with valid
check bits to all 4,096 words (256 cycles, all banks together) before the fold
or the refresh may start.

5.2 SEC-DED code
----------------

Each word holds 26 data bits and six check bits. The code follows the Hamming
register scheme of "Register Transfer Level Workflow for Application and
Evaluation of Soft Error Mitigation Techniques", section III.B (Hamming
Encoding), which protects groups of 26 data bits. A (31,26) Hamming code
corrects single errors, and an overall parity bit is added so that double
errors are detected.

The data bits take the Hamming positions 1 to 31 that are not powers of two, in
increasing order, and check bit cj takes position 2^j. The placement is given
in the table below.

========  ===  ========  ===  ========  ==========
Position  Bit  Position  Bit  Position  Bit
========  ===  ========  ===  ========  ==========
1         c0   9         d4   17        d11
2         c1   10        d5   18        d12
3         d0   11        d6   19 to 31  d13 to d25
4         c2   12        d7
5         d1   13        d8
6         d2   14        d9
7         d3   15        d10
8         c3   16        c4
========  ===  ========  ===  ========  ==========

Check bit cj (j = 0 to 4) is the XOR of the data bits whose position has bit j
set, and c5 is the XOR of d[25:0] and c0 to c4, so that the 32 stored bits have
even parity. The resulting equations are::

    c0 = d0^d1^d3^d4^d6^d8^d10^d11^d13^d15^d17^d19^d21^d23^d25
    c1 = d0^d2^d3^d5^d6^d9^d10^d12^d13^d16^d17^d20^d21^d24^d25
    c2 = d1^d2^d3^d7^d8^d9^d10^d14^d15^d16^d17^d22^d23^d24^d25
    c3 = d4^d5^d6^d7^d8^d9^d10^d18^d19^d20^d21^d22^d23^d24^d25
    c4 = d11^d12^d13^d14^d15^d16^d17^d18^d19^d20^d21^d22^d23^d24^d25

The stored word is {c5, c4, c3, c2, c1, c0, d[25:0]}, so bit 26 is c0 and bit
31 is c5. A word is encoded on every write and decoded on every read. The
decoder forms the syndrome s, the recomputed c[4:0] XOR the stored c[4:0], and
the parity P of all 32 stored bits. Its outcome is given in the table below.

============  =  ==========================================  ==============  ================
s             P  Outcome                                     Data returned   Counted in
============  =  ==========================================  ==============  ================
0             0  clean                                       stored data     none
0             1  single error in c5                          stored data     ECC_SINGLE_COUNT
power of two  1  single error in that check bit              stored data     ECC_SINGLE_COUNT
other         1  single error in the data bit at position s  corrected data  ECC_SINGLE_COUNT
not 0         0  double error                                DEFAULT_VAR     ECC_DOUBLE_COUNT
============  =  ==========================================  ==============  ================

Every decode, whether for the fold, the refresh or the register port, counts
its error and records the word's {zone, context} in ECC_LAST. Two decodes can
end in one cycle, a fold's with a refresh's or a refresh's with a register
port's. Both errors are then counted, and ECC_LAST records the fold's before
the refresh's and the refresh's before the register port's. Nothing is written
back by the decoder, so an error stays in the macro until the word is next
written.

6 Engines and refresh
=====================

6.1 Issue schedule
------------------

The refresh targets the zone of the latest field start (zone 0 after a reset).
It starts when the initial sweeps have ended, CONTROL.refresh_en is 1 and the
shadow tap table is free. It issues contexts 0 to 127 in order. Context c goes
to engine e = c mod ``ENGINES``, and its statistics read is issued in cycle::

    T(c) = T0 + 2e + floor(c / ENGINES) * 30          T0 odd

Every read falls in an odd cycle, engines start two cycles apart, and an engine
takes a new context every 30 cycles. The latency from statistics read to tap
write is 29 cycles, so no two engines write the tap table in one cycle (the RTL
asserts this). When context 127 is written the shadow table is complete and its
zone is recorded. A new refresh starts whenever the conditions above hold, so
the refresh repeats for as long as it is enabled. Clearing CONTROL.refresh_en
stops no refresh that has started, and its table is completed.

If a field starts with another zone during a refresh, issue stops, the engines
drain (at most 30 cycles), and the refresh restarts at context 0 with the new
zone into the same shadow table.

6.2 Engine schedule
-------------------

An engine solves one context at a time on a fixed schedule of 29 cycles, which
is given in the table below. Cycle 0 is the statistics read, which the refresh
issues together with the engine's start. The corrected word arrives in cycle 2,
and the tap word is on the engines' write bus in cycle 29, which is the tap
write that every latency figure counts. The tap tables register the bus, so
the macro is written in cycle 30. A product issued in cycle N is in its result
register at the end of cycle N+1.

========  ==========================================================================
Cycles    Step
========  ==========================================================================
0 to 1    statistics read, bank select and ECC check
2         correction, variances taken into the operand registers
3 to 8    covariance: lag k issued in cycle 3+k, its two products summed in 4+k,
          r[k] saturated into its register at the end of 5+k
6 to 8    order 1 reciprocal of E0 = r0
9 to 10   order 1 reflection k1
11 to 12  order 1 update: E1 and the order 2 numerator n2
13 to 15  order 2 reciprocal of E1
16 to 17  order 2 reflection k2
18 to 19  order 2 update: E2, a1 and r3 - q14(k2, r1)
20 to 21  order 3 numerator n3, beside the reciprocal of E2 (20 to 22)
23 to 24  order 3 reflection k3
25 to 26  order 3 update: E3, a1 and a2
27        E3 normalized
28        gain formed, tap word {gain, p3, p2, p1} registered
29        tap word on the write bus
========  ==========================================================================

Each order takes seven cycles: three for the reciprocal of the error register,
two for the reflection coefficient (product, then shift and clamp) and two for
the update, whose result register is the next order's reciprocal input. The
error is registered before the reciprocal normalizes it, because the product
adder that forms it leaves no room for the leading-one search in the same
cycle. The covariance runs over the first reciprocal, because only r0 is on the
critical chain. The gain takes two cycles after the last update, one to
normalize E3 and one to form and register the tap word, so the word reaches
the write bus in cycle 29.

General products use three two-stage 18 x 18 multipliers per engine, because a
single-cycle 17-bit product takes about 850 ps at SS in LVT. The reciprocal
takes three cycles from the registered error: normalization with the lookup of
a 256-entry seed, then the Newton-Raphson error (7 x 16 bits) and its
correction (16 x 8 bits), each on a narrow single-cycle multiplier. Both
products are written in the RTL as radix-4 rows in a carry-save tree, with the
subtraction folded into the rows, because that is the form in which synthesis
builds them: with the plain product operator, the equivalence of the error
and update registers could not be proved at the register level.

6.3 Engine arithmetic
---------------------

The engine is specified bit for bit below, and the reference model and the
testbench are written from this text. All values are integers.
``x >>> n`` and floor(x / 2^n) are the same arithmetic shift, which rounds
towards minus infinity. clamp(x, lo, hi) limits x to lo..hi. sat18 limits to
-131,072..131,071 and sat16 to -32,768..32,767. The inputs are the corrected
variances jv and wv (13-bit unsigned), the templates TJ[k] and TW[k] (16-bit
signed, JIT_TEMPLATE0..3 and WID_TEMPLATE0..3) and the noise floor nf (16-bit
unsigned, NOISE_FLOOR).

Covariance, k = 0 to 3::

    r[k] = sat18( floor((jv*TJ[k] + wv*TW[k]) / 2^12) + (k == 0 ? nf : 0) )

Reciprocal of 1 <= E <= 131,071::

    L   = floor(log2(E))                  0..16
    s   = 16 - L
    m   = E << s                          2^16 <= m < 2^17
    idx = (m >> 8) & 255
    y0  = SEED[idx]
    t   = ((m >> 1) * y0) >> 15
    e   = clamp(t - 65536, -512, 511)
    y1  = y0 - floor(y0 * e / 2^16)
    recip(E) = (y1, s)                    1/E is about y1 * 2^(s - 32)

    SEED[i] = floor(2^25 / (2*(256 + i) + 1)),  i = 0..255   (16 bits, 32,800..65,408)

Reflection coefficient (Q14)::

    reflect(num, E) = 0                                          if E <= 0
                    = clamp(floor(num * y1 / 2^(18 - s)), -16383, 16383)
                                                   with (y1, s) = recip(E)

Levinson-Durbin, with q14(a, b) = floor(a*b / 2^14)::

    E0 = r0

    order 1:  k1 = reflect(r1, E0)
              a1 = k1
              E1 = sat18(E0 - q14(k1, r1))

    order 2:  n2 = sat18(r2 - q14(a1, r1))
              k2 = reflect(n2, E1)
              a1 = sat18(a1 - q14(k2, a1))
              a2 = k2
              E2 = sat18(E1 - q14(k2, n2))

    order 3:  n3 = sat18(r3 - q14(a1, r2) - q14(a2, r1))
              k3 = reflect(n3, E2)
              a1 = sat18(a1 - q14(k3, a2))
              a2 = sat18(a2 - q14(k3, a1))
              a3 = k3
              E3 = sat18(E2 - q14(k3, n3))

Within orders 2 and 3 every right-hand side uses the values from before that
order's updates. In order 3, for example, the new a2 is formed from the a1 of
order 2, not from the new a1.

Taps and gain::

    p1 = sat16(a1)        p2 = sat16(a2)        p3 = a3        Q14, 16384 = 1.0

    gain = 0                                      if E3 <= 0
    gain[15:11] = L + 1,  L = floor(log2(E3))     otherwise
    gain[10:0]  = ((E3 << 11) >> L) & 0x7FF

    tap word = {gain[63:48], p3[47:32], p2[31:16], p1[15:0]}

The gain is a 16-bit floating format, a 5-bit exponent L + 1 and the 11 bits
below the leading one of E3.

6.4 Refresh time
----------------

With E engines, issue interval S and latency L, context 127 goes to engine
127 mod E as that engine's ceil(128/E)-th context, so the refresh takes::

    refresh_cycles = 2 * (127 mod E) + (ceil(128/E) - 1) * S + L

from the read of context 0 after the last restart to the last tap write. With
S = 30 and L = 29 the figures are as below, all within the requirement of 4,096
cycles times engines.

=  ===========  =========  ==============  =====  =======
E  ceil(128/E)  127 mod E  refresh_cycles  x E    4,096/E
=  ===========  =========  ==============  =====  =======
2  64           1          1,921           3,842  2,048
3  43           1          1,291           3,873  1,365
4  32           3          965             3,860  1,024
5  26           2          783             3,915  819
6  22           1          661             3,966  682
7  19           1          571             3,997  585
8  16           7          493             3,944  512
=  ===========  =========  ==============  =====  =======

An engine solves one context at a time, so S is at least L, and S is even so
that every read stays in an odd cycle. The tightest case is E = 7, where
19 S + 2 <= 585 allows S up to 30. The latency may therefore be at most 30
cycles, and the RTL asserts that bound, which is tighter than the requirement's
32 cycles. The schedule uses L = 29 with S = 30.

7 Tap tables and stream
=======================

Two 128 x 64 two-port tables are double-buffered. The engines write the shadow
table through its write port, one cycle after the word is on their write bus,
and the stream reads the active table through its read port. When the shadow
table is complete and the stream is idle, the tables swap, the stream sends 128
words (contexts 0 to 127, with the table's zone), and the next refresh may
start into the old active table. If the detector holds ``tap_ready`` low, the
next refresh waits once its table is complete.

A word moves at a rising edge where ``tap_valid`` and ``tap_ready`` are both
high. The output stage (``tap_valid``, ``tap_zone``, ``tap_ctx``, ``tap_data``,
77 flops) sits next to the pins and loads when ``tap_valid`` is low or
``tap_ready`` is high. That load enable is the only use of ``tap_ready``, which
leaves about 390 ps for its buffer tree, and ``tap_valid`` does not depend on
``tap_ready`` through logic. The valid and context flops have a second copy
(8 flops) that drives the skid buffer's bookkeeping, so the flops that drive
the pins have no other load. Behind the output stage a skid buffer of two words
takes the table's read data, and table reads are issued from a credit count of
free skid entries.

After a functional reset no table is valid, and ``tap_valid`` stays low until
the first refresh completes. A functional reset during a stream ends it.
``tap_valid`` falls at the first edge at which the reset acts, and the rest of
the table is not sent.

8 Memories
==========

All 26 macros are kit macros behind wrappers that hold the BIST multiplexer and
comparator and a clock gate on each macro clock. The macros used are given in
the table below.

================  ======================  ======  =============  ==========  ===================
Use               Kit macro               Copies  Size (um)      Area (um2)  Ports
================  ======================  ======  =============  ==========  ===================
Derivative table  ``fakeram7_128x64``     4       16.72 x 21.60  4 x 361.2   one read/write
Accumulator       ``fakeregfile_128x64``  4       8.36 x 33.60   4 x 280.9   one read, one write
Statistics bank   ``fakeram7_256x32``     16      8.36 x 42.00   16 x 351.1  one read/write
Tap table         ``fakeregfile_128x64``  2       8.36 x 33.60   2 x 280.9   one read, one write
Total                                     26                     8,748
================  ======================  ======  =============  ==========  ===================

The pins of every macro lie on its west edge on M4, and the macros block M1 to
M4 only. Read data is valid in the cycle after the read and holds until the
next read. On a two-port macro a read and a write of one address in one cycle
return the old word. The project has its own simulation models with the kit's
module names and pins, because the kit's models are missing or have other
ports.

The macros have typical timing only (clock to output 218 ps). Timing analysis
derates them by 10% at every corner, and every figure that rests on their
views (macro paths, power, IR drop) is an estimate.

The macros' Liberty gives 1.345 pJ for each clock edge, which is 3.6 mW for a
free-running clock pin at 1.35 GHz. Each wrapper therefore gates its macro's
clock (both clocks of a two-port macro) with an ICG (``ICGx1_ASAP7_75t_R``,
test enable on ``scan_en``) on the functional or BIST access enable. The
block has 32 such gates. The power figures count every macro's Liberty energy
from the workload's activity plus the requirement's 1.5 mW for a macro accessed
every cycle, which over-counts.

9 Clocks, resets and modes
==========================

9.1 Clocks
----------

Three clocks are used, each with its SDC name equal to its port, and no other
clock is created. The clocks are given in the table below.

============  =========================  =========================  ================  ==================================================
Clock         Period                     Setup uncertainty          Hold uncertainty  Domain
============  =========================  =========================  ================  ==================================================
``core_clk``  740.7 ps (10 ns in shift)  22.2 ps (300 ps in shift)  8 ps              lanes, fold, statistics, engines, taps, BIST, CSRs
``reg_clk``   10 ns                      300 ps                     8 ps              register-port handshake
``jtag_tck``  20 ns                      600 ps                     8 ps              TAP and its data registers
============  =========================  =========================  ================  ==================================================

The setup uncertainty is 3% of each period. Timing uses 5% OCV at every corner
and is closed at SS for setup and at SS and FF for hold. After detailed routing
the flow repairs hold on extracted wires to 12 ps, and pads only the endpoints
under that margin. Sign-off reads hold about 1 ps below the flow on the same
paths (runs r10 and r20), so its hold slack lands at 11 ps or more. The clocks
are asynchronous to each other in every mode except shift, where ``core_clk``
and ``reg_clk`` run at 10 ns on the same edge. SLVT cells may make up at most
28% of the instances.

9.2 Modes
---------

Timing is closed in four modes, given in the table below.

===========  ==================================================================  =================================================
Mode         Clocks                                                              Held by case analysis
===========  ==================================================================  =================================================
``func``     functional periods                                                  ``scan_mode`` = 0, ``scan_en`` = 0, BIST inactive
``shift``    ``core_clk`` and ``reg_clk`` 10 ns on one edge, ``jtag_tck`` 20 ns  ``scan_mode`` = 1, ``scan_en`` = 1
``capture``  ``core_clk`` 740.7 ps, ``reg_clk`` 10 ns                            ``scan_mode`` = 1, ``scan_en`` = 0
``bist``     as ``func``                                                         ``scan_mode`` = 0, ``scan_en`` = 0, BIST active
===========  ==================================================================  =================================================

9.3 Crossings
-------------

Signals cross between clocks only by the schemes in the table below. A level
crosses through ``mnt_sync`` (two flops without reset), and the registers that
hold a crossing's address and data have no reset, so a reset on one side cannot
change them while the other side samples them.

====================  ============================  =================  ==================================
Crossing              Direction                     Synchronized       Held stable
====================  ============================  =================  ==================================
Register request      ``reg_clk`` to ``core_clk``   request level      address, write data, write enable
Register acknowledge  ``core_clk`` to ``reg_clk``   acknowledge level  read data
Core reset state      ``core_clk`` to ``reg_clk``   in-reset level     none
BIST run              ``jtag_tck`` to ``core_clk``  run level          none
BIST status           ``core_clk`` to ``jtag_tck``  done               pass, fail map (qualified by done)
Reset ports           asynchronous to each domain   reset level        none
====================  ============================  =================  ==================================

Every crossing is constrained with ``set_max_delay -ignore_clock_latency`` of
one destination period and ``set_false_path -hold``. There are no multicycle
paths in ``core_clk``.

9.4 Resets
----------

The resets ``core_rst_n``, ``reg_rst_n`` and ``jtag_trst_n`` are active low. Each
passes a synchronizer of two flops without reset into its own domain and is
then used synchronously. No flop has an asynchronous reset. In ``scan_mode``
the synchronizers are bypassed.

The functional units (samples, lanes, fold, statistics control, refresh,
engines and taps) use the functional reset, which is the synchronized core
reset or the BIST hold. The CSRs and counters, the BIST controller and the
wrappers' BIST registers use the synchronized core reset alone, so they keep
their values through a BIST run. After every functional reset the initial
sweeps run (statistics 256 cycles, accumulators 128 cycles, together).

No port accepts a transfer while the logic behind it is in reset. The core's
reset state is synchronized into ``reg_clk``, and while the core is in reset
the register side passes no request and acknowledges nothing. Accesses to the
derivative tables and statistics also wait through the BIST hold and the
initial sweeps. The interface specification (sections 6 and 7) gives every
outcome at the ports.

BIST starts only on a 0 to 1 change of the run level as synchronized into
``core_clk``. The core's copy of that level is loaded from the synchronizer in
every cycle, also during a core reset, so no reset of either side can start a
run.

9.5 Minimum reset lengths
-------------------------

A reset's synchronizer passes a change within three edges of its clock: two
stages, and one more edge when the first sample falls in the flop's setup-hold
window and resolves to the old level. The synchronous reset acts at the next
edge. A reset has therefore reached every flop of a domain four periods of that
domain's clock after it reaches the domain's synchronizer. Each port must stay
low at least that long for every domain that must see it, so that no
synchronizer can miss the reset and every handshake that it clears has seen
it. Every clock must run during the reset.

===============  ===========================================  ================  ==============
Reset            Domains that must see it                     Four periods      Minimum length
===============  ===========================================  ================  ==============
``core_rst_n``   ``core_clk`` and ``reg_clk`` (acknowledges)  3.0 ns and 40 ns  40 ns
``reg_rst_n``    ``reg_clk``                                  40 ns             40 ns
``jtag_trst_n``  ``jtag_tck``                                 80 ns             80 ns
===============  ===========================================  ================  ==============

The core reset reaches the register side as the core's synchronized reset
state. That state follows the port by the same core synchronizer delay at both
ends, so its width equals the port's to within one core period (0.74 ns). The
third period counted above covers this, because the window that it allows for
is only a few picoseconds wide. A register reset is not needed by the core,
which sees only the request level fall and ends its side of the handshake as a
normal one. A TAP reset reaches the core only as a fall of the run level, which
is a normal end of a BIST run.

A gated flop resets only on an edge that its gate passes, so every gate's
enable contains its bank's reset. The four-state reset simulation (``make
reset-check``) checks this at the lengths above. Before it runs,
``scripts/gated_resets.py`` elaborates the RTL and lists, for every clock
gate, the flops on its gated clock that have a synchronous reset, with their
reset values and the reset ports that reach the reset through logic and
synchronizer stages. The testbench starts with all three resets low for
80 ns from an unknown state, and then applies each reset alone, falling just
after an edge of its own clock and held low for exactly its minimum length
with every clock running. The listed flops of that reset are made unknown
as it falls, and when it rises each must be known and at its reset value. A
gate whose enable is unknown passes an unknown edge, which the simulator
would take as a rising edge, so after every such edge the flops behind the
gate are made unknown again, and only an edge that the gate surely passes
can reset them. No control output may be unknown once the resets have acted.

9.6 Register clock gating
-------------------------

Release 1.2 gates register banks as well as the 32 macro clocks. A bank is a
group of flops in one unit that share a load condition. Its flops sit behind
one ``mnt_clock_gate`` (an ``ICGx1_ASAP7_75t_R`` whose test enable is
``scan_en``), instantiated in the unit's RTL as ``u_gate_<bank>``, and they
lose the multiplexer that held them. A flop whose own load condition is
narrower than its bank's keeps a multiplexer for that condition.

A bank's enable is the OR of every condition under which any of its flops
changed in release 1.1's RTL. This includes a register's second users (a
register-port read of a word that the unit's main path also loads, or a sweep
issue), the pending carry of a counter, which lands a cycle after its event,
and the bank's synchronous reset, because a gated flop takes its reset only on
an edge that its gate passes. Where 1.1 loaded a register with zero in every
idle cycle, the enable also holds while the register is not zero. With each
gate read as a load enable, the 1.2 RTL equals the 1.1 RTL register by
register (``make prove-gating``; the engines' pipeline gates are read as open
on the engine-level proof below, and the 1.1 RTL first takes the BIST result
hold of section 10.2, which it lacks).

A pipeline register that 1.1 loads on every edge changes only in the cycle
after a register of its input cone loads. Such a bank is gated by a delayed
enable: a flop that registers the load enables of the bank's sources, so that
the gate opens in the cycle after they load, and that is set while the unit's
reset is held, so that the gate passes during and just after reset. From
reset on, the bank then holds in every closed cycle the value that 1.1 would
have loaded again. A chain of stages takes one such flop for each stage, each
the copy of the one before it. The proof closes these registers by induction
over up to three cycles, from states in which both designs have agreed as
long, as after a reset. For the engines' multipliers and the reciprocal's
later stages an engine-level proof comes first: from any state after one
reset cycle, each of these gates is open in the cycle after every reset cycle,
and whenever it is closed every operand bit of its bank holds its previous
value (property-directed reachability on the engine, ``make
prove-engine-gating``). The block's proof then reads those gates as open.

The following are never gated:

- a flop that 1.1 loads on every edge from sources that change in most
  cycles, or whose sources no delayed enable covers cheaply (the statistics
  unit's time-sliced registers, the address selects and gathered words of the
  register unit, the fold's 108 read-data registers, which follow the
  statistics read data, changing in 60% of the workload's cycles, and the
  fold's copies of ``cfg_alpha`` and ``min_count``);
- synchronizer and reset-synchronizer stages, and the handshake flops of the
  register-port crossing;
- the TAP and its data registers;
- banks under 16 flops, and the BIST controller.

The gated banks are listed in the following table, with the flops behind
each gate (the counter of FOLDED_TRANSITIONS has 34). A number in parentheses
counts the gates of one unit copy. The share is the part of the cycles in
which the gate is open, in the workload's power window (every engine
refreshing) and in full-rate tracking with the refresh idle.

=========  ============================================  =====  ==================================================================  =================
Unit       Gates                                         Flops  Enable                                                              Share (%)
=========  ============================================  =====  ==================================================================  =================
engine     ``u_gate_templates``                          32     steps 2 to 5, or either template register not zero                  16 / 0
engine     ``u_gate_lag_sum``                            24     lag sum decoded                                                     13 / 0
engine     ``u_gate_lags``                               54     lag 1, 2 or 3 finishing                                             10 / 0
engine     ``u_gate_energy``                             18     lag 0 or an update finishing                                        13 / 0
engine     ``u_gate_reflection``                         18     step 2, a reflection or update 2 finishing                          16 / 0
engine     ``u_gate_coefficients``                       36     reflection 1 or 2, update 2 or 3 finishing                          13 / 0
engine     ``u_gate_numerator``                          19     step 2 or 8, update 1 or 2, numerator 3 finishing                   16 / 0
engine     ``u_gate_result``                             72     reset, step 28, or the write word not zero                          6 / 0
engine     ``u_gate_divisor``                            55     reset, or ``energy_q`` loaded in the cycle before                   13 / 0
engine     ``u_gate_normalized``                         45     reset, or the divisor stage loaded in the cycle before              12 / 0
engine     ``u_gate_inverse``                            17     reset, or the normalized stage loaded in the cycle before           12 / 0
engine     ``gen_multiplier[u].u_gate_carry_save`` (3)   72     reset, or an operand of the multiplier loaded or its select         62, 37, 25 / 0
                                                                changing in the cycle before
fold       ``u_gate_take``                               147    sweep takes a context                                               14 / 14
fold       ``u_gate_mean``                               42     divider result arrives                                              14 / 14
fold       ``u_gate_dither``                             16     reset, or a statistics read                                         14 / 14
fold       ``u_gate_sum``                                83     reset, or the take bank loaded in the cycle before                  15 / 15
fold       ``u_gate_entry``                              83     reset, or the sum stage loaded in the cycle before                  15 / 15
fold       ``gen_stage[s].u_gate_stage`` (7)             99     reset, or the stage before loaded in the cycle before               14 to 15 / 15
fold       ``u_gate_lookup``                             42     a target loaded in the cycle before (a mean, a dither step, a       32 / 33
                                                                reset or ``cfg_alpha`` changing), or a mean valid
fold       ``u_gate_check``                              42     reset, or the lookup stage loaded in the cycle before               33 / 34
fold       ``u_gate_return``                             42     reset, or the check stage loaded in the cycle before                32 / 34
fold       ``u_gate_old``                                42     reset, or the return stage loaded in the cycle before               32 / 33
fold       ``u_gate_writeback``                          28     reset, or the old stage loaded in either of the two cycles before   38 / 39
refresh    ``u_gate_issue``                              55     reset, refresh enabled, refresh busy, or a read                     100 / 0
refresh    ``u_gate_result``                             21     reset, or a tap write                                               26 / 0
taps       ``u_gate_entry``                              128    table read lands in an entry (each entry keeps its select)          25 / 0
taps       ``u_gate_word``                               83     reset, or a head word available                                     26 / 0
registers  ``u_core.u_gate_access``                      49     request captured                                                    0 / 0
registers  ``u_core.u_gate_staging``                     32     derivative write, first half                                        0 / 0
registers  ``u_core.u_gate_configuration``               71     write of CONTROL, TARGET, PROJECT, FOLD or DEFAULT_VAR              0 / 0
registers  ``u_core.u_gate_engine_settings``             144    write of a template or NOISE_FLOOR                                  0 / 0
registers  ``u_core.u_gate_ecc_inject``                  32     write of ECC_INJECT, or the mask used                               0 / 0
registers  ``u_core.gen_counter[k].u_gate_counter`` (8)  35     write of the counter, an event, or a carry pending                  0 to 15 / 0 to 15
registers  ``u_core.u_gate_read_word``                   32     read word ready                                                     0 / 0
registers  ``u_port.u_gate_request_word`` (``reg_clk``)  49     request accepted                                                    0 / 0
registers  ``u_port.u_gate_read_data`` (``reg_clk``)     32     read completed                                                      0 / 0
lanes      ``u_gate_hold``                               64     sweep takes a word, or a sweep word enters an empty entry           sweeps only
lanes      ``u_gate_spare``                              64     a sweep word                                                        sweeps only
wrappers   ``u_gate_bist`` (26)                          17     reset, or a BIST command field, check, expect or mismatch changing  0 / 0
=========  ============================================  =====  ==================================================================  =================

The shares of the engines, the fold's take, mean and dither banks and the
wrappers are estimated from the RTL's schedule; those of the fold's delayed
banks were counted in a simulation of the RTL over both windows, those of the
register unit, the refresh and the taps over the workload's window, and the
other refresh-idle shares are estimated; the multipliers' shares are counted
in busy cycles of one engine and scaled by its 93% busy share. With two gates
in each lane, fourteen in each engine and one in each wrapper, the table
stands for 183 gates clocking 8,069 of the block's 13,117 flops (63 of them
the delayed enables).

The enable must settle before the gate's clock edge less the ICG's setup
time. The gate sits above its gated subtree, so its clock pin sees the edge
earlier than the flops that launch the enable. At SS the enable therefore has
the following budget from the launching edge::

    core_clk period                                       740.7 ps
    setup uncertainty                                    - 22.2 ps
    ICG setup (57 to 75 ps for 5 to 40 ps slews)         - 75.0 ps
    lead of the gate's clock pin over its leaves         -100.0 ps
    enable budget after the launching edge                543.5 ps

Enables come from flops, or from a few gate levels after them. After
synthesis of each unit the latest arrived at 554 ps in the engines (the step
decode shared with the operand selects), at 420 ps in the taps and at 313 ps
in the register unit. The wrappers' enables compare the BIST command with its
registers four gate levels after the command's long wires, which reach the
wrappers 329 to 386 ps after the controller's edge, so these 26 paths close
only in fast cells. The flow times every gate's enable as a clock gating check.

The flow places each gate in the middle of the flops that it clocks, after
resizing, and copies it for every further cluster of at least eight leaves
where the leaves span more than 40 um, so that each gated net stays short. The
tree is then built through the gates and balances gated leaves against
ungated ones. Hold from a gated flop to an ungated neighbour in a scan chain
is timed like any other path, and no lockup latch is needed between them,
because they share one clock.

10 Test
=======

10.1 Scan
---------

Every flop except those of the ``jtag_tck`` domain is scanned. The TAP
(``u_jtag``) and its reset synchronizer (``u_rst_jtag``) hold the test set-up,
so their 50 flops stay off the chains. Shifting them would change the set-up
while the tester uses it. The other flops form 16 chains, chain k
running from ``scan_in[k]`` to ``scan_out[k]``.

Synthesis maps every flop to a ``DFFHQNx*`` cell. After the floorplan, each
one outside the TAP is replaced by the ``SDFHx*`` cell of the same drive and
threshold voltage, with its ``SE`` pin on ``scan_en``. Both cells have a ``QN``
output only, so the functional polarity is kept.

The chains are stitched by location after global placement. The scan flops
are split from west to east into 16 strips of equal count, so the lengths
differ by one flop at most. Chain k runs from ``scan_in[k]`` on the north edge
down the west half of the k-th strip and back up its east half to
``scan_out[k]``. The ``reg_clk`` flops of a chain are kept together, so that
the chain changes clock twice at most. A ``DLLx1_ASAP7_75t_R`` lockup latch,
clocked by the flop before it, is placed wherever a chain passes between
``core_clk`` and ``reg_clk`` flops. Every chain starts and ends on a
``core_clk`` flop and never ends on a synchronizer's first stage.
``scan_out[k]`` is driven from the ``QN`` output of the last flop of chain k
through a buffer of its own.
Clock gates take ``scan_en`` on their test enable, and ``scan_en`` reaches
the flops through a buffer tree.

A chain shifts with ``scan_mode`` = 1 and ``scan_en`` = 1, and ``core_clk``
and ``reg_clk`` at 10 ns on the same rising edge. A bit on ``scan_in[k]`` at
a rising edge appears on ``scan_out[k]`` after as many rising edges as chain k
has flops. Every scan flop inverts its scan input, so a chain of odd length
delivers the complement of the bits shifted in. The lockup latches add no
cycle. Capture runs at the core clock.

The chains of the routed design of run r11 are listed in the following table.

==================  =====  ==============  ========
Chains              Flops  Lockup latches  Output
==================  =====  ==============  ========
0 to 7 and 10       813    none            inverted
8 and 9             813    2 each          inverted
11 to 15            812    none            true
==================  =====  ==============  ========

Four scripts cover the chains. ``scripts/check_scan.py`` (``make
check-scan``) traces them in a placed or routed DEF and checks the rules
above. ``scripts/scan_view.py`` (``make scan-view``) traces them again in the
routed netlist and in the DEF, fails if the two differ, and writes the scan
view for the tester and the pattern generator: for each chain its scan-in and
scan-out port, its length, its lockup latches, and its flops in shift order
with the polarity at which each loads from ``scan_in`` and unloads at
``scan_out``, and the test-mode pin values of shift and capture, which it
checks against the case analysis of the constraints. The shift simulation
(``make scan-shift``) runs a netlist written from the same database in
Verilator, with cell models made from the kit's Liberty and the project's
own model of the clock gate, and takes its chains from the view. It applies
the view's pin values, drives every other input at random, flushes each chain
with zeros, steps it to ones to measure its length, shifts the pattern 0011
and random data through it, comparing every bit that leaves the chain with the
one sent that many cycles before, and compares every flop's state with the
view's position and polarity on each cycle of the last random segment.
Flops behind a clock gate shift only because ``scan_en`` opens the gate, and
the script reports how many there are. With ``--tie-se-low GATE`` it
simulates a copy of the netlist in which that gate's test enable is tied
low.

The capture simulation (``make scan-capture``) builds the same netlist with
probes on every flop's ``D`` and ``CLK`` pins and every clock gate's ``ENA``
pin. It traces each flop's clock in the netlist, through buffers, to
``core_clk`` or ``reg_clk`` and any clock gate. Each pattern is loaded
through all chains and checked flop by flop, the capture pin values are
applied with every other input at random, and one clock is pulsed once. A
gate is expected to pass the edge when its ``ENA`` or ``scan_en`` is high.
Every flop on the pulsed clock behind a passing gate must then hold the value
its ``D`` pin had before the edge, every other flop its loaded value, and
every flop's ``CLK`` pin must be high at mid-pulse exactly when it is
clocked. The pattern is unloaded through ``scan_out`` while the next one is
loaded, and each bit is compared with the captured state at the view's
polarity. The default run has four random ``core_clk`` and two random
``reg_clk`` patterns.

A clock gate's enable is a function of flop states and inputs, so random
loads may leave a gate open or closed in every pattern. The script therefore
collects the logic that drives each gate's ``ENA`` pin back to flops and
ports, with the cell functions of the kit's Liberty, and asks a solver for
loads and input values that open and close every gate at a pulse of its own
clock, as many gates to a pattern as can be met together. These targeted
patterns follow the random ones, with their other bits at random. The
testbench checks that each gate is in the state that its load aimed at,
counts for every gate and gated flop the captures in which it passed and
blocked the edge, and fails if a gate was not seen both ways. A blocked edge
shows in the captured state only when some flop behind the gate has a ``D``
other than its loaded value. In a bank whose flops all keep their own load
condition, ``D`` equals ``Q`` whenever the gate is closed, so there a
blocked edge is seen at the ``CLK`` pins alone.

The results on release 1.2's candidate layout (run r22, ``SCAN_STAGE=6_final``)
are given in the following table.

=====================  ======================================================
Check                  Result
=====================  ======================================================
``make check-scan``    every check passes, 16 chains of 812 or 813 flops, 14 lockup latches
``make scan-shift``    16 of 16 chains pass on the routed netlist, every flop as the view gives it
``make scan-capture``  11 of 11 patterns pass (4 random on ``core_clk``, 2 on ``reg_clk``, 5 targeted), 173 of 173 placed gates and all 4,350 gated flops seen passing and blocking, 13,004 flops checked after each capture and unload
=====================  ======================================================

10.2 Test access port
---------------------

The TAP (``u_jtag``) follows IEEE 1149.1 on ``jtag_tck``, with a 4-bit
instruction register and the data registers IDCODE, BYPASS, MBIST_CTRL and
MBIST_STATUS. Unlike the asynchronous TRST* of the standard, ``jtag_trst_n``
acts only at ``jtag_tck`` edges, because it passes a synchronizer like every
reset (section 9.4). Its instruction codes, the fields of every register, the
macro behind each fail bit, and the sequence that runs the BIST and reads its
result are given in the interface specification (section 5).

Done crosses into ``jtag_tck`` through a two-flop synchronizer, so a capture
can still show done after it has fallen, for as long as the synchronizer holds
the old level. Pass and the fail map stay in core-clock registers (``u_bist``)
that have no reset. They change only when a run starts, which clears them, and
when it ends, which loads them as done rises, so they hold through a core reset
and the fall of the run level. A capture that shows done therefore also shows
the result of that run. MBIST_STATUS captures 0 while the synchronized done is
0, which also masks pass and the fail map before the first run, when they are
unknown. Each macro's fail bit is sticky in its wrapper from the start of a
run, which clears it, to the next start.

10.3 Memory BIST
----------------

One March C- controller (``u_bist``) tests all 26 macros in parallel at the
core clock, with ECC bypassed so that all 32 bits of a statistics word are
tested. Each operation takes one cycle, and the sweep covers 256 addresses (the
128-word macros ignore addresses 128 to 255)::

    up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)

Two-port macros are written through the write port and read through the read
port. The data background is all zeros or all ones. Each wrapper registers the
BIST command, so the broadcast wires get a whole cycle and the functional path
sees one multiplexer. It compares the read data two cycles after the operation
and holds a sticky fail bit.

While the run level is 1 the functional units are held in reset (BIST hold).
When it falls they restart with the initial sweeps, so the statistics read
DEFAULT_VAR again and the accumulators are zero. The derivative tables must be
reloaded.

The controller's command bus is active for exactly 2,565 core cycles before
done rises. The first cycle carries the command that clears the fail bits, the
next 10 x 256 = 2,560 carry the operations, and in the last four the final read
passes the wrapper's command register, the macro, the compare register and the
fail bit, which the controller samples as it raises done. The bus becomes
active three to four core cycles after the ``jtag_tck`` edge that raises the
run level, because the level passes a two-flop synchronizer, an edge detector
and the command register, and one cycle later when the first synchronizer
stage resolves late. Done therefore rises 2,568 to 2,570 core cycles after the
run level, and it reaches an MBIST_STATUS capture two to three ``jtag_tck``
cycles after that.

The sequence of the interface specification (section 5.2) polls done with
one-bit scans of five ``jtag_tck`` cycles. Counted from the edge that raises
the run level, its polls capture at ``jtag_tck`` edges 15, 20, 25 and so on.
Done rises 95.1 to 95.2 ``jtag_tck`` cycles after the run level, and a capture
shows it from edge 98 on (99 if the TAP's synchronizer resolves late). The
17th poll, at edge 95, therefore never shows done, and the 18th, at edge 100,
always does. The sequence then takes 110 + 5 x 18 = 200 ``jtag_tck`` cycles up
to the status read that shows the pass, which is 5,400 core cycles at 27.0
core cycles per ``jtag_tck`` cycle. The requirement allows 30,000. The figures
measured on the RTL and on the routed netlist are given with the sequence.

11 Floorplan and power
======================

11.1 Core size
--------------

The floorplan starts at 63% utilization of cells and macros over the core. The
planned cell area is 12,000 um2 and the macros take 8,748 um2, so::

    core area = (12,000 + 8,748) / 0.63 = 32,933 um2
    height    = sqrt(32,933 / 1.6)      = 143.5 um
    width     = 1.6 x 143.5             = 229.6 um

These are planned values, and the first synthesis fixes them. The core then
holds about 531 rows of 0.270 um, and the logic takes about 50% of the area
that the macros leave. Regions are sized from the synthesized unit areas, and
none is planned above 70% local density.

11.2 Placement
--------------

The regions are placed from the data flow:

- North row: the 16 statistics banks in eight mirrored pairs. The two banks of
  a pair face one shared channel. The pairs need 8 x 2 x 8.36 = 133.8 um, so at
  a core width of 229.6 um each channel is at most 12.0 um wide with
  neighbouring pairs back to back. Each bank's wrapper, with the logic that
  serves its macro alone (input multiplexers, BIST registers, comparator and
  the bank's own slot selection, about 170 cells), is placed in its channel,
  which global placement keeps clear of other cells. Wires from there to the
  macro pins then stay in the channel, because M6 is the only horizontal layer
  over the banks. The statistics read path, the engines and the refresh unit
  sit in the band below the row.
- Centre: the fold unit, between the accumulators and the statistics row.
- South row, a few rows above the south edge: per lane, west to east, the
  derivative table and the accumulator, facing a shared channel, then the two
  tap tables at the east end under the tap-stream pins. The row takes about
  177 um with 12 um channels, and the width it leaves holds the tap write and
  stream logic. Lane datapaths sit above the row.
- South band, under the row: the sample input registers and the tap output
  stage, next to their pins.
- North-east: register port, CSRs, TAP and BIST controller, next to their pins.

The lane and tap buses cross the south row, and the north-edge buses cross the
statistics row, through the channels and over the macros on M5 to M7. The stock
tap step leaves rows narrower than 14 um without taps, so the floorplan places
a tap in every row segment of such a channel.

Each clock gate is placed at the registers or macro pins that it clocks. Where
those leaves form clusters whose box exceeds 40 um in width plus height, each
further cluster of at least 8 leaves gets its own copy of the gate, on the same
clock, enable and test enable, so that each gated net stays short.

11.3 Pins
---------

Pins are on M5, whose pitch is 0.048 um. The south edge carries 122 pins in the
detector's order, west to east: lanes 0 to 3 (``smp_data[8i+7:8i]`` with
``smp_dec[i]``), ``smp_zone[4:0]``, ``smp_sector``, ``core_clk``,
``core_rst_n``, ``tap_ready``, ``tap_valid``, ``tap_zone[4:0]``,
``tap_ctx[6:0]`` and ``tap_data[63:0]``. The north edge carries the register
port, the TAP and the scan pins (124 pins). Signals route on M1 to M7 only.
The integration notes (section 3) give the position and pitch of every pin.

11.4 Power grid and drop
------------------------

The grid has M1 and M2 rails, M5 and M6 straps at moderate density (also over
the macros, to reach their M4 supply pins), M7 straps, and wide M8 and M9
meshes that carry power only. Bumps lie on a 50 um pitch from (25, 25) um, VDD
and VSS alternating, each with a 20 um landing pad, which gives 15 bumps at the
planned size. The feed points for the drop analysis are the M9 points under
each pad.

The drop limit is 3% per rail at 1.25 times the power of the workload
(full-rate tracking with every engine refreshing). Static drop is linear in
current, so the limit at the workload's power is::

    3% / 1.25 = 2.4% of 0.70 V = 16.8 mV per rail

The power is estimated at about 130 mW, or 4 W/mm2 over the planned core
(estimate, resting on the macros' typical views). The grid is therefore sized
at the first placement run, not after routing. In a hierarchy the drop limit is
shared between the levels, because their drops add. The 2.4% holds for the
block fed at its own bumps, and any drop that the SoC adds ahead of those
points comes out of the same limit.

12 Bench figures
================

The testbench prints the figures below as ``FIGURE name value`` lines, and the
sign-off configuration holds them to the limits given.

=========================  ========  ============================================================================  ===============================
Figure                     Run       Definition                                                                    Limit
=========================  ========  ============================================================================  ===============================
``samples_per_cycle``      workload  (in-field samples - lost transitions) / in-field cycles                       at least 4.0
``engines``                workload  ENGINE_INFO[15:8]                                                             none
``refresh_cycles``         workload  REFRESH_CYCLES                                                                times ``engines`` at most 4,096
``engine_latency_cycles``  workload  ENGINE_INFO[7:0]                                                              at most 32
``bist_cycles``            bist      core cycles from the first TAP access to the status read that shows the pass  at most 30,000
=========================  ========  ============================================================================  ===============================

Lost transitions are the in-field transitions sent minus FOLDED_TRANSITIONS
after the last fold. The workload also reads and reports DROP_COUNT, which must
be zero.
