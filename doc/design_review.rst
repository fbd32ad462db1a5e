.. ============================================================================
   design_review.rst    Design review findings and their cover
   ============================================================================

##########################
urtite-mnt design review
##########################

1 Findings
==========

The block's design was reviewed before any RTL was written, by working
concrete cases through it, and again after the changes that followed. The table below
lists every fault that was shown, with its failing case, its fix and the test or
run that covers it. Rows R1 to R10 come from the first review and rows S1 to S5
from the second. A test name is a testbench run (``+test=NAME``). A placement
run and a signoff run are recorded in ``runs/``, and an RTL assertion is checked
in every testbench run.

+-----+----------+--------------------------------------------+----------------------------------------+------------------+
| Id  | Severity | Failing case                               | Fix                                    | Covered by       |
+=====+==========+============================================+========================================+==================+
| R1  | high     | With ``tap_ready`` registered before it    | The raw ``tap_ready`` drives only the  | stream           |
|     |          | acted, a ready pattern of 1, 1, 0, 1, 1    | output stage's load enable, with a     |                  |
|     |          | delivered D0, D0, D2, D2, losing one word  | two-word skid buffer behind it that is |                  |
|     |          | and repeating another.                     | filled by a credit count.              |                  |
+-----+----------+--------------------------------------------+----------------------------------------+------------------+
| R2  | high     | With the fold given priority on a          | Banks are time-sliced (fold in even    | RTL assertion,   |
|     |          | statistics bank, a field end during a      | cycles, refresh reads in odd cycles,   | fields           |
|     |          | refresh made an engine read the fold's     | register port in free slots), and      |                  |
|     |          | word or slip into the next engine's tap    | engines start two cycles apart.        |                  |
|     |          | write.                                     |                                        |                  |
+-----+----------+--------------------------------------------+----------------------------------------+------------------+
| R3  | high     | A fixed 160-cycle fold window lost the     | Lanes keep accumulating while the      | fields, workload |
|     |          | start of a field that followed 40 to 64    | sweep uses their free cycles, and the  |                  |
|     |          | cycles later (3.94 samples per cycle), and | fold latches its own zone.             |                  |
|     |          | the new zone redirected the unfinished     |                                        |                  |
|     |          | fold.                                      |                                        |                  |
+-----+----------+--------------------------------------------+----------------------------------------+------------------+
| R4  | medium   | Means of squares reach 16,129 but the      | Means saturate at 8,191, and each clip | clip             |
|     |          | variance fields hold 8,191, so a clipping  | counts in SAT_COUNT.                   |                  |
|     |          | context wrapped to a small variance and    |                                        |                  |
|     |          | got the quietest predictor.                |                                        |                  |
+-----+----------+--------------------------------------------+----------------------------------------+------------------+
| R5  | high     | Single-cycle 17-bit products need about    | Two-stage 18 x 18 multipliers, a       | placement run,   |
|     |          | 850 ps at SS in LVT against 740.7 ps, and  | four-cycle reciprocal on narrow        | signoff run,     |
|     |          | the 28% SLVT limit cannot cover 32         | products, and a 29-cycle schedule.     | engine, workload |
|     |          | multipliers.                               |                                        |                  |
+-----+----------+--------------------------------------------+----------------------------------------+------------------+
| R6  | medium   | With the start stagger and an uneven share | Engines start two cycles apart, and a  | workload, RTL    |
|     |          | of contexts, a 32-cycle schedule refreshed | latency ceiling of 30 cycles, derived  | assertion        |
|     |          | a zone in 519 cycles at 8 engines against  | for every engine count, is asserted in |                  |
|     |          | 512, and also missed at 6 and 7 engines.   | the RTL. The schedule takes 29.        |                  |
+-----+----------+--------------------------------------------+----------------------------------------+------------------+
| R7  | high     | Free-running macro clocks at 1.345 pJ per  | Each wrapper gates its macro clocks on | placement run,   |
|     |          | edge, with the 1.5 mW access figure, put   | the access enable (about 130 mW), and  | signoff run      |
|     |          | the block at about 158 mW on a grid sized  | the grid is sized at the first         |                  |
|     |          | for 100 mW.                                | placement.                             |                  |
+-----+----------+--------------------------------------------+----------------------------------------+------------------+
| R8  | high     | The logic band between the macro rows was  | Mirrored macro pairs share channels of | placement run,   |
|     |          | planned about 92% full, and wrappers in 5  | about 12 um, regions stay at 70%       | signoff run      |
|     |          | um channels between macros had no well tap | density or less, and the floorplan     |                  |
|     |          | within reach.                              | taps every short channel row.          |                  |
+-----+----------+--------------------------------------------+----------------------------------------+------------------+
| R9  | high     | A one-sided reset broke a crossing, as     | BIST starts only on a 0 to 1 change of | resets, bist     |
|     |          | when a core reset after a BIST run made a  | the synchronized run level, whose core |                  |
|     |          | start edge, a register reset in mid-access | copy is loaded during reset. Crossing  |                  |
|     |          | let the core write a half-cleared address, | holding registers have no reset, and   |                  |
|     |          | or a core reset after acknowledge let      | the core acknowledges nothing while in |                  |
|     |          | ``reg_ack`` finish a read from logic in    | reset.                                 |                  |
|     |          | reset.                                     |                                        |                  |
+-----+----------+--------------------------------------------+----------------------------------------+------------------+
| R10 | high     | After power-up the accumulators and        | Initial sweeps after every functional  | resets, signoff  |
|     |          | statistics hold random words, so counts    | reset clear the accumulators and write | run              |
|     |          | near 4,095 saturate at once and the ECC    | DEFAULT_VAR with valid check bits, and |                  |
|     |          | flags double errors.                       | nothing streams before the first       |                  |
|     |          |                                            | refresh.                               |                  |
+-----+----------+--------------------------------------------+----------------------------------------+------------------+
| S1  | high     | A sweep read taken at the macro port,      | The sweep operation passes through the | sweep            |
|     |          | beside the lane's pipeline, missed         | accumulate stage, takes the bypassed   |                  |
|     |          | increments still in the add-and-bypass     | sum and writes zero, so no stale bits  |                  |
|     |          | loop or folded them twice once their write | are needed.                            |                  |
|     |          | cleared the stale bit.                     |                                        |                  |
+-----+----------+--------------------------------------------+----------------------------------------+------------------+
| S2  | high     | A forced sweep read after eight cycles     | The sweep never forces a read. It      | sweep, workload  |
|     |          | without a free slot dropped the transition | waits for free cycles, which the gaps  |                  |
|     |          | that needed the port, so busy fields lost  | between fields always give.            |                  |
|     |          | transitions.                               |                                        |                  |
+-----+----------+--------------------------------------------+----------------------------------------+------------------+
| S3  | medium   | The blend v += (m - v) >>> alpha stops up  | The blend adds a dither from an LFSR,  | clip             |
|     |          | to 2^alpha - 1 below a rising mean (7 at   | so its average step is exactly (m -    |                  |
|     |          | alpha = 3), so the variance could not      | v)/2^alpha.                            |                  |
|     |          | follow small rises or reach a saturated    |                                        |                  |
|     |          | mean.                                      |                                        |                  |
+-----+----------+--------------------------------------------+----------------------------------------+------------------+
| S4  | high     | After a BIST run the functional units went | The BIST hold keeps the functional     | bist             |
|     |          | on with macros holding the last March      | units in reset, the initial sweeps     |                  |
|     |          | pattern, so the statistics read zero       | follow it, and the derivative tables   |                  |
|     |          | variances and the refresh built taps from  | are reloaded.                          |                  |
|     |          | them.                                      |                                        |                  |
+-----+----------+--------------------------------------------+----------------------------------------+------------------+
| S5  | medium   | A register write to a statistics word that | Register writes to statistics wait     | fields           |
|     |          | fell between a fold's read and its         | while a fold read-modify-write is      |                  |
|     |          | write-back was overwritten by that         | open.                                  |                  |
|     |          | write-back.                                |                                        |                  |
+-----+----------+--------------------------------------------+----------------------------------------+------------------+
