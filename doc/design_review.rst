.. ============================================================================
   design_review.rst    Design review findings and their cover
   ============================================================================

##########################
urtite-mnt design review
##########################

1 Findings
==========

The block's design was reviewed before any RTL was written, by working
concrete cases through it, and again after the changes that followed. The table
below lists every fault that was shown, with its failing case, its fix and the
test or run that covers it. Rows R1 to R10 come from the first review and rows
S1 to S5 from the second. Rows E1 to E3 are the defects of release 1.0 that
release 1.1 corrects, found by reading the released RTL against the interface
specification, and rows V1 to V6 come from the review of the release 1.1 ECO
plan, which was held before its scripts were written. Rows P1 to P5 come from
the review of release 1.2's clock gating plan, rows G1 to G5 from a second
review of that plan as specified (specification section 9.6) against the
requirements and the gated RTL, and rows G6 to G9 from a review of the
pipelines gated by delayed enables.

A testbench run is named by its plusargs (``+test=NAME``), a layout run by its
record (run r05), a script of the project by its make target, and an RTL
assertion by its label. The assertions are checked in every testbench run.

+-----+----------+--------------------------------------+------------------------------------+------------------------------------------+
| Id  | Severity | Failing case                         | Fix                                | Covered by                               |
+=====+==========+======================================+====================================+==========================================+
| R1  | high     | With ``tap_ready`` registered before | The raw ``tap_ready`` drives only  | ``+test=stream`` (ready patterns and a   |
|     |          | it acted, a ready pattern of 1, 1,   | the output stage's load enable,    | 1,500-cycle stall), assertions           |
|     |          | 0, 1, 1 delivered D0, D0, D2, D2,    | with a two-word skid buffer behind | ``skid_bound`` and ``stage_copies``.     |
|     |          | losing one word and repeating        | it that is filled by a credit      |                                          |
|     |          | another.                             | count.                             |                                          |
+-----+----------+--------------------------------------+------------------------------------+------------------------------------------+
| R2  | high     | With the fold given priority on a    | Banks are time-sliced (fold in     | ``+test=fields`` (field ends and a zone  |
|     |          | statistics bank, a field end during  | even cycles, refresh reads in odd  | change during refreshes),                |
|     |          | a refresh made an engine read the    | cycles, register port in free      | ``+test=workload``, assertions           |
|     |          | fold's word or slip into the next    | slots), and engines start two      | ``fold_even_only``,                      |
|     |          | engine's tap write.                  | cycles apart.                      | ``refresh_odd_only``, ``one_reader``,    |
|     |          |                                      |                                    | ``statistics_on_time`` and               |
|     |          |                                      |                                    | ``write_bus_one_hot``.                   |
+-----+----------+--------------------------------------+------------------------------------+------------------------------------------+
| R3  | high     | A fixed 160-cycle fold window lost   | Lanes keep accumulating while the  | ``+test=fields`` (back-to-back fields    |
|     |          | the start of a field that followed   | sweep uses their free cycles, and  | and the fold's zone), ``+test=sweep``,   |
|     |          | 40 to 64 cycles later (3.94 samples  | the fold latches its own zone.     | ``+test=workload``                       |
|     |          | per cycle), and the new zone         |                                    | (``samples_per_cycle`` of 4.0).          |
|     |          | redirected the unfinished fold.      |                                    |                                          |
+-----+----------+--------------------------------------+------------------------------------+------------------------------------------+
| R4  | medium   | Means of squares reach 16,129 but    | Means saturate at 8,191, and each  | ``+test=clip`` (SAT_COUNT and a context  |
|     |          | the variance fields hold 8,191, so a | clip counts in SAT_COUNT.          | that saturates at 8,191).                |
|     |          | clipping context wrapped to a small  |                                    |                                          |
|     |          | variance and got the quietest        |                                    |                                          |
|     |          | predictor.                           |                                    |                                          |
+-----+----------+--------------------------------------+------------------------------------+------------------------------------------+
| R5  | high     | Single-cycle 17-bit products need    | Two-stage 18 x 18 multipliers, a   | ``+test=engine`` (bit-exact solves),     |
|     |          | about 850 ps at SS in LVT against    | four-cycle reciprocal on narrow    | runs r03, r04 and r05 (setup met after   |
|     |          | 740.7 ps, and the 28% SLVT limit     | products, and a 29-cycle schedule. | routing in run r05), ``make vt-share``.  |
|     |          | cannot cover 32 multipliers.         |                                    |                                          |
+-----+----------+--------------------------------------+------------------------------------+------------------------------------------+
| R6  | medium   | With the start stagger and an uneven | Engines start two cycles apart,    | ``+test=workload`` (``refresh_cycles``   |
|     |          | share of contexts, a 32-cycle        | and a latency ceiling of 30        | of 493 and ``engine_latency_cycles`` of  |
|     |          | schedule refreshed a zone in 519     | cycles, derived for every engine   | 29 at 8 engines), assertions             |
|     |          | cycles at 8 engines against 512, and | count, is asserted in the RTL. The | ``latency_bound`` and                    |
|     |          | also missed at 6 and 7 engines.      | schedule takes 29.                 | ``write_follows_read``. No run uses      |
|     |          |                                      |                                    | another engine count, so 2 to 7 engines  |
|     |          |                                      |                                    | rest on the derivation in the            |
|     |          |                                      |                                    | specification (section 6.4) alone.       |
+-----+----------+--------------------------------------+------------------------------------+------------------------------------------+
| R7  | high     | Free-running macro clocks at 1.345   | Each wrapper gates its macro       | Run r05 (the flow's drop estimate,       |
|     |          | pJ per edge, with the 1.5 mW access  | clocks on the access enable (about | ``make ir``), runs r06 to r08            |
|     |          | figure, put the block at about 158   | 130 mW), and the grid is sized at  | (sign-off's power and ir checks on the   |
|     |          | mW on a grid sized for 100 mW.       | the first placement.               | routed block, with 1.5 mW a macro from   |
|     |          |                                      |                                    | run r07 on).                             |
+-----+----------+--------------------------------------+------------------------------------+------------------------------------------+
| R8  | high     | The logic band between the macro     | Mirrored macro pairs share         | ``make floorplan-check`` (channels, well |
|     |          | rows was planned about 92% full, and | channels of about 12 um, regions   | taps and utilization), run r01 (all 23   |
|     |          | wrappers in 5 um channels between    | stay at 70% density or less, and   | items pass), run r05 (sign-off's         |
|     |          | macros had no well tap within reach. | the floorplan taps every short     | placement and grid checks pass).         |
|     |          |                                      | channel row.                       |                                          |
+-----+----------+--------------------------------------+------------------------------------+------------------------------------------+
| R9  | high     | A one-sided reset broke a crossing,  | BIST starts only on a 0 to 1       | ``+test=resets`` (each reset alone in    |
|     |          | as when a core reset after a BIST    | change of the synchronized run     | mid-access, a core reset after BIST and  |
|     |          | run made a start edge, a register    | level, whose core copy is loaded   | a TAP reset during BIST),                |
|     |          | reset in mid-access let the core     | during reset. Crossing holding     | ``+test=bist``.                          |
|     |          | write a half-cleared address, or a   | registers have no reset, and the   |                                          |
|     |          | core reset after acknowledge let     | core acknowledges nothing while in |                                          |
|     |          | ``reg_ack`` finish a read from logic | reset.                             |                                          |
|     |          | in reset.                            |                                    |                                          |
+-----+----------+--------------------------------------+------------------------------------+------------------------------------------+
| R10 | high     | After power-up the accumulators and  | Initial sweeps after every         | ``+test=resets``, ``+test=bist``,        |
|     |          | statistics hold random words, so     | functional reset clear the         | ``make reset-check`` (four-state), runs  |
|     |          | counts near 4,095 saturate at once   | accumulators and write DEFAULT_VAR | r06 to r08 (sign-off's gatesim: every    |
|     |          | and the ECC flags double errors.     | with valid check bits, and nothing | bench run on both netlists from three    |
|     |          |                                      | streams before the first refresh.  | random starts and from all ones).        |
+-----+----------+--------------------------------------+------------------------------------+------------------------------------------+
| S1  | high     | A sweep read taken at the macro      | The sweep operation passes through | ``+test=sweep``, assertions              |
|     |          | port, beside the lane's pipeline,    | the accumulate stage, takes the    | ``one_source``, ``hold_never_overflows`` |
|     |          | missed increments still in the       | bypassed sum and writes zero, so   | and ``take_only_held``.                  |
|     |          | add-and-bypass loop or folded them   | no stale bits are needed.          |                                          |
|     |          | twice once their write cleared the   |                                    |                                          |
|     |          | stale bit.                           |                                    |                                          |
+-----+----------+--------------------------------------+------------------------------------+------------------------------------------+
| S2  | high     | A forced sweep read after eight      | The sweep never forces a read. It  | ``+test=sweep`` (a fully busy field      |
|     |          | cycles without a free slot dropped   | waits for free cycles, which the   | right after another), ``+test=fields``   |
|     |          | the transition that needed the port, | gaps between fields always give.   | (a stalled sweep), ``+test=workload``    |
|     |          | so busy fields lost transitions.     |                                    | (``drop_count`` of 0).                   |
+-----+----------+--------------------------------------+------------------------------------+------------------------------------------+
| S3  | medium   | The blend v += (m - v) >>> alpha     | The blend adds a dither from an    | ``+test=clip`` (a blended variance that  |
|     |          | stops up to 2^alpha - 1 below a      | LFSR, so its average step is       | reaches the saturated mean),             |
|     |          | rising mean (7 at alpha = 3), so the | exactly (m - v)/2^alpha.           | ``+test=fields``.                        |
|     |          | variance could not follow small      |                                    |                                          |
|     |          | rises or reach a saturated mean.     |                                    |                                          |
+-----+----------+--------------------------------------+------------------------------------+------------------------------------------+
| S4  | high     | After a BIST run the functional      | The BIST hold keeps the functional | ``+test=bist`` (statistics, derivative   |
|     |          | units went on with macros holding    | units in reset, the initial sweeps | tables and tap stream after the run),    |
|     |          | the last March pattern, so the       | follow it, and the derivative      | ``+test=resets`` (a core reset after     |
|     |          | statistics read zero variances and   | tables are reloaded.               | BIST).                                   |
|     |          | the refresh built taps from them.    |                                    |                                          |
+-----+----------+--------------------------------------+------------------------------------+------------------------------------------+
| S5  | medium   | A register write to a statistics     | Register writes to statistics wait | ``+test=fields`` (register writes        |
|     |          | word that fell between a fold's read | while a fold read-modify-write is  | stepped across a fold                    |
|     |          | and its write-back was overwritten   | open.                              | read-modify-write).                      |
|     |          | by that write-back.                  |                                    |                                          |
+-----+----------+--------------------------------------+------------------------------------+------------------------------------------+
| E1  | high     | A field of zone 5 runs and           | A new register ``armed`` records   | ``+test=resets`` and ``+test=bist``      |
|     |          | ``smp_zone`` then shows 9. A core    | that ``smp_sector`` was seen low,  | (a field across a core reset and across  |
|     |          | reset or the end of a BIST run while | also in reset, and ``in_sector``   | a BIST run, ``smp_zone`` changed after   |
|     |          | ``smp_sector`` stays high made the   | takes ``smp_sector & armed``, so a | the rise: FIELD_COUNT, DROP_COUNT,       |
|     |          | first high sample a rise, so the     | field in progress at the end of a  | ZONES, statistics of zones 5 and 9, the  |
|     |          | rest of the field was tracked,       | reset is ignored to its end.       | first table's ``tap_zone``), run r16.    |
|     |          | folded and counted in zone 9 and the |                                    |                                          |
|     |          | first table streamed as zone 9.      |                                    |                                          |
+-----+----------+--------------------------------------+------------------------------------+------------------------------------------+
| E2  | medium   | CONTROL = 1 written during a refresh | The refresh's unused fourth state, | ``+test=stream`` (refresh_en cleared     |
|     |          | of zone 4 and a field of zone 9      | RESTART, ends the drain and starts | before the zone change, and 4 and 12     |
|     |          | starting before context 127 (or the  | like IDLE without the enable, so   | cycles into the drain: STATUS,           |
|     |          | write landing in the drain): the     | the table of the new zone          | REFRESH_COUNT, the zone 9 table and no   |
|     |          | drain returned to IDLE, where the    | completes and is streamed.         | later refresh), run r16.                 |
|     |          | cleared enable stopped the restart,  |                                    |                                          |
|     |          | so no table completed and            |                                    |                                          |
|     |          | STATUS.refresh_busy read 0.          |                                    |                                          |
+-----+----------+--------------------------------------+------------------------------------+------------------------------------------+
| E3  | low      | The interface specification said     | The specification states the       | ``+test=ecc`` (a fold and a refresh      |
|     |          | ECC_LAST records the fold's error    | same-cycle priority (fold, then    | decode error in the same cycle, placed   |
|     |          | before the refresh's, which reads as | refresh, then register port) and   | from a core reset, and the fold two      |
|     |          | a time order as well as the RTL's    | that errors of different cycles    | cycles earlier), run r16. The refresh    |
|     |          | same-cycle priority.                 | are recorded in time order.        | over the register port is not tested.    |
+-----+----------+--------------------------------------+------------------------------------+------------------------------------------+
| V1  | high     | The plan changed IDCODE in the RTL   | The testbench patch expects        | ``+test=bist``, ``+test=bist_fault``,    |
|     |          | only: the testbench and the netlist  | 32'h1A7E_1003, the netlist BIST    | ``+test=resets``, ``make                 |
|     |          | BIST bench still expected            | bench is patched too, and the      | check-bist-sequence`` (each revision's   |
|     |          | 32'h0A7E_1003, and the sequence      | sequence check compares each       | bench), netlist BIST on both layouts.    |
|     |          | check then failed on release 1.0.    | revision's bench with its value.   |                                          |
+-----+----------+--------------------------------------+------------------------------------+------------------------------------------+
| V2  | high     | With only IDCODE corrected, release  | Tests for E1 and E2 written from   | As E1 and E2, run r16 (the tests fail on |
|     |          | 1.0's testbench passes on both RTLs, | the interface specification and    | release 1.0).                            |
|     |          | so reverting either fix would go     | seen to fail on release 1.0.       |                                          |
|     |          | unnoticed.                           |                                    |                                          |
+-----+----------+--------------------------------------+------------------------------------+------------------------------------------+
| V3  | medium   | With ``smp_sector`` low through a    | The interface specification        | ``+test=resets`` (a field rising at the  |
|     |          | 40 ns core reset, a field that rises | (section 2) states that a field    | first edge after ``core_rst_n`` rises is |
|     |          | at the first or second ``core_clk``  | rising before the logic has left   | ignored, one rising at the fourth is     |
|     |          | edge after ``core_rst_n`` rises is   | reset, two to three edges after    | tracked), run r16. Edges 2 and 3, and    |
|     |          | ignored whole in release 1.1,        | the port, or before a BIST hold    | the end of a BIST hold, are not tested.  |
|     |          | because the reset synchronizer still | has ended, is ignored.             |                                          |
|     |          | holds the logic in reset. The window |                                    |                                          |
|     |          | was not specified.                   |                                    |                                          |
+-----+----------+--------------------------------------+------------------------------------+------------------------------------------+
| V4  | medium   | New cells need free sites, and every | New cells take only the fill and   | Sign-off's frozen check (placement kept, |
|     |          | row of release 1.0 is filled, so     | decap cells that they cover, and   | cells_removed 0 counts no fill) and      |
|     |          | taking fill out could count against  | fill goes back only into those     | ``eco_compare.py`` (no release cell with |
|     |          | "no release cell removed".           | gaps. Fill and decap cells hold no | a signal pin moved or removed), run r16. |
|     |          |                                      | logic and are not start cells of   |                                          |
|     |          |                                      | the frozen check.                  |                                          |
+-----+----------+--------------------------------------+------------------------------------+------------------------------------------+
| V5  | low      | ``u_jtag.dr_shift[28]`` differs in   | The target search simulates 16,384 | The patch's self-check and the           |
|     |          | only 1 of 512 random vectors, so a   | patterns, and the equivalence      | equivalence proof of the ECO netlist     |
|     |          | short random search could miss it    | proof of the edited netlist        | against the patched RTL (``make          |
|     |          | as a target.                         | against the patched RTL is final.  | equiv-eco``, sign-off's equiv and rtl).  |
+-----+----------+--------------------------------------+------------------------------------+------------------------------------------+
| V6  | low      | The plan repaired hold at the fast   | Hold is checked and repaired at    | Sign-off of the ECO layout (hold in      |
|     |          | corner only and with no margin,      | both corners with the flow's 10 ps | every mode at both corners), run r16.    |
|     |          | where the release flow keeps 10 ps   | margin on every touched endpoint.  |                                          |
|     |          | at both corners.                     |                                    |                                          |
+-----+----------+--------------------------------------+------------------------------------+------------------------------------------+
| P1  | high     | A bank gated on its unit's main      | Each enable is the OR of every     | make prove-gating (122 gates read as     |
|     |          | activity misses a second user: a     | condition under which 1.1 changed  | load enables, every register paired with |
|     |          | derivative read in a field gap       | the bank's flops, with the reset.  | 1.1's); +test=regs, +test=stream,        |
|     |          | returns the last transition's word,  | taps_word, the statistics held     | +test=workload.                          |
|     |          | a statistics read returns the fold's | word and bank_select stay on the   |                                          |
|     |          | word, and refresh reads take the     | free clock, since 1.1 loads them   |                                          |
|     |          | wrong bank when bank_select is gated | every cycle.                       |                                          |
|     |          | with the fold.                       |                                    |                                          |
+-----+----------+--------------------------------------+------------------------------------+------------------------------------------+
| P2  | medium   | A counter gated on increment, write  | Each counter's enable holds its    | make prove-gating (fails with the carry  |
|     |          | or reset leaves its registered carry | pending carries.                   | term removed, tests/gating_proof);       |
|     |          | behind a closed gate after the low   |                                    | +test=regs (times out on that version).  |
|     |          | byte wraps, and the regs run times   |                                    |                                          |
|     |          | out on counter_waiting.              |                                    |                                          |
+-----+----------+--------------------------------------+------------------------------------+------------------------------------------+
| P3  | medium   | Hold repaired to the flow's 10 ps    | The repair after routing pads only | Sign-off hold at FF in every mode (run   |
|     |          | lands sign-off near +9.1 ps, since   | endpoints under a 12 ps margin.    | r20: +11.2 ps on 1.1's RTL; run r22 on   |
|     |          | sign-off reads about 1 ps below the  |                                    | the gated layout); 5_eco_hold.rpt counts |
|     |          | flow.                                |                                    | the buffers.                             |
+-----+----------+--------------------------------------+------------------------------------+------------------------------------------+
| P4  | medium   | The idle-refresh power target had no | tests/power gives full-rate        | Runs r19 (release 1.1) and r22 (release  |
|     |          | window in the locked bench, and the  | tracking with the refresh idle,    | 1.2); the cell_area_um2 goal.            |
|     |          | area baseline was release 1.0's      | run by make power-breakdown on     |                                          |
|     |          | 15,708 um2.                          | both layouts; the area goal is     |                                          |
|     |          |                                      | 15,722 um2.                        |                                          |
+-----+----------+--------------------------------------+------------------------------------+------------------------------------------+
| P5  | medium   | A 1.2 die reads the same IDCODE as   | The IDCODE stays 32'h1A7E_1003;    | Integration notes section 11; the 1.2    |
|     |          | 1.1, so a tester that picks the scan | the integration notes say that 1.2 | scan view (make scan-view) is new.       |
|     |          | view by IDCODE loads 1.1's chains.   | has its own scan view and pattern  |                                          |
|     |          |                                      | set, chosen by the SoC's revision. |                                          |
+-----+----------+--------------------------------------+------------------------------------+------------------------------------------+
| G1  | high     | After synthesis of one engine the    | None in the RTL: the flow times    | Sign-off slack of every mode at SS on    |
|     |          | latest gate enable arrived at 554    | every enable as a clock gating     | the gated layout (run r22; flow +25.5 ps |
|     |          | ps, over the 543.5 ps budget, and    | check and repairs it with the      | over all checks).                        |
|     |          | the +10 ps goal leaves 528.5 ps.     | rest. A registered early enable    |                                          |
|     |          |                                      | stays the fallback.                |                                          |
+-----+----------+--------------------------------------+------------------------------------+------------------------------------------+
| G2  | medium   | ICGx1 drives at most 46 fF, and the  | The tree builder buffers every     | 4_clock_leaves.rpt (gated against        |
|     |          | largest banks present 64 to 66 fF of | gated net below its gate, and the  | ungated leaves), sign-off's clocks and   |
|     |          | clock pins; the 100 ps lead of a     | flow copies a gate whose leaves    | electrical checks, run r22.              |
|     |          | gate over its leaves is assumed.     | span over 40 um; the lead is read  |                                          |
|     |          |                                      | from the tree.                     |                                          |
+-----+----------+--------------------------------------+------------------------------------+------------------------------------------+
| G3  | medium   | The wrappers' BIST enables compare   | Kept; the paths are timed as       | Sign-off slack in the bist mode, run     |
|     |          | the command four gate levels after   | gating checks in the bist mode. A  | r22; +test=bist and +test=bist_fault;    |
|     |          | its long wires, which reach the      | registered change bit from the     | make bist-netlist.                       |
|     |          | wrappers at 329 to 386 ps.           | controller is the fallback.        |                                          |
+-----+----------+--------------------------------------+------------------------------------+------------------------------------------+
| G4  | medium   | Random capture patterns cannot show  | The capture simulation plans       | make scan-capture SCAN_STAGE=6_final.    |
|     |          | each gate open and closed: one gate  | targeted loads from each gate's    |                                          |
|     |          | opens with probability 1/16 a        | enable logic and fails a gate that |                                          |
|     |          | pattern, another closes with 2^-32.  | is never seen both ways.           |                                          |
+-----+----------+--------------------------------------+------------------------------------+------------------------------------------+
| G5  | low      | The gates' table mixed totals and    | Flops are given per gate; the      | Review of specification section 9.6.     |
|     |          | per-gate counts, and cited a section | proof is named by its make target. |                                          |
|     |          | that does not exist.                 |                                    |                                          |
+-----+----------+--------------------------------------+------------------------------------+------------------------------------------+
| G6  | low      | A reset in mid-operation is covered, | Open. This RTL meets the           | Open. A bounded proof of the fold and    |
|     |          | since both designs agree before it,  | condition, because the valid       | the engine as built against release      |
|     |          | but from an arbitrary start          | flags, the engine's ``step``,      | 1.1's, from one arbitrary common state   |
|     |          | (power-up, or the end of a scan      | ``finish`` and select flops are    | through a single reset cycle and 12      |
|     |          | test) equality with 1.1 is argued    | reset at that edge and nothing     | cycles deep (9 stages and the            |
|     |          | and not proved. The block's          | enters the pipelines before the    | induction's 3), would cover it.          |
|     |          | induction needs three cycles in      | initial sweeps end                 |                                          |
|     |          | which both designs agree, and the    | (``pick_inverse`` rises at step 9  |                                          |
|     |          | k-th stage of a delayed chain        | at the earliest). Specification    |                                          |
|     |          | matches 1.1 only after the k-th edge | section 9.6 should state the depth |                                          |
|     |          | that follows the reset's first edge  | and the condition.                 |                                          |
|     |          | (9 for the divider's last stage, 6   |                                    |                                          |
|     |          | for the blend's new stage). The      |                                    |                                          |
|     |          | engine proof makes each of its banks |                                    |                                          |
|     |          | follow its operands after the first  |                                    |                                          |
|     |          | such edge, so the reciprocal's       |                                    |                                          |
|     |          | inverse, three stages behind         |                                    |                                          |
|     |          | ``energy_q``, matches after the      |                                    |                                          |
|     |          | third. A register that sampled one   |                                    |                                          |
|     |          | of these stages earlier would pass   |                                    |                                          |
|     |          | both proofs.                         |                                    |                                          |
+-----+----------+--------------------------------------+------------------------------------+------------------------------------------+
| G7  | low      | Specification section 9.6 says that  | Open. Both documents should name   | Review of specification section 9.6 and  |
|     |          | with each gate read as a load enable | the two proofs and what each gate  | integration notes section 11.            |
|     |          | the 1.2 RTL equals 1.1's register by | is read as, and the reference      |                                          |
|     |          | register, and the integration notes  | should be dropped.                 |                                          |
|     |          | (section 11) repeat it, but the      |                                    |                                          |
|     |          | block's proof reads the 40 gates of  |                                    |                                          |
|     |          | the engines' multipliers, normalized |                                    |                                          |
|     |          | stages and inverses as open, on the  |                                    |                                          |
|     |          | engine proof's verdict. The same     |                                    |                                          |
|     |          | sentence cites a section 13.2, which |                                    |                                          |
|     |          | the specification does not have.     |                                    |                                          |
+-----+----------+--------------------------------------+------------------------------------+------------------------------------------+
| G8  | low      | The block's proof has never been     | Open. A case that drops the        | ``make prove-gating-test``, once the two |
|     |          | seen to fail on a broken delayed     | ``cfg_alpha`` term of              | cases are added.                         |
|     |          | enable. Its test cases are samples   | ``target_loaded`` should fail on   |                                          |
|     |          | of the register unit (a missing      | the lookup bank, and one that      |                                          |
|     |          | reset, a missing carry, an early     | resets ``sum_enable`` to 0 on the  |                                          |
|     |          | copy, a changed wire), and only the  | sum bank, through a take in a      |                                          |
|     |          | engine proof is tested with broken   | reset cycle.                       |                                          |
|     |          | pipeline enables. The fold's 14      |                                    |                                          |
|     |          | delayed gates and the engines'       |                                    |                                          |
|     |          | divisor gates rest on the block's    |                                    |                                          |
|     |          | induction alone, for example the     |                                    |                                          |
|     |          | lookup gate's term for ``cfg_alpha`` |                                    |                                          |
|     |          | changing, which a FOLD write needs   |                                    |                                          |
|     |          | while no mean arrives.               |                                    |                                          |
+-----+----------+--------------------------------------+------------------------------------+------------------------------------------+
| G9  | medium   | No run record or commit message      | Open. Each of these runs is needed | ``make prove-gating`` (with ``make       |
|     |          | gives the verdict of ``make          | on the candidate RTL, recorded     | prove-engine-gating``), the locked bench |
|     |          | prove-gating``, the locked bench,    | with its figures, before its gates | (``+test=workload`` among its 16 runs),  |
|     |          | ``make reset-check`` or ``make       | count as closed.                   | ``make reset-check`` and ``make          |
|     |          | scan-capture`` on the RTL with the   |                                    | scan-capture SCAN_STAGE=6_final`` on the |
|     |          | multipliers' and inverses' gates     |                                    | candidate's layout.                      |
|     |          | (commit ``be87a1d``). The last block |                                    |                                          |
|     |          | proof recorded is of commit          |                                    |                                          |
|     |          | ``41eb913`` (run r24, 150 gates),    |                                    |                                          |
|     |          | and the last capture run saw 173     |                                    |                                          |
|     |          | placed gates and 4,350 gated flops   |                                    |                                          |
|     |          | (run r22), against 183 gates in the  |                                    |                                          |
|     |          | RTL (325 placed in run r23) and      |                                    |                                          |
|     |          | 8,069 gated flops now.               |                                    |                                          |
+-----+----------+--------------------------------------+------------------------------------+------------------------------------------+
