.. ============================================================================
   runs.rst    Table of the layout runs of urtite_mnt
   ============================================================================

######
Runs
######

Every run that decided something is listed below, with its record. Times are
at the slow corner against the 740.7 ps core clock, before the clock tree
unless the stage says otherwise. Hold is with ideal clocks before the tree.
Area is the synthesized cell and macro area. Slack after the clock tree
(r05 on) is the flow's own report after routing, setup at the slow corner
and hold at the fast one; sign-off's figures for each layout are in its
record. For the release 1.1 ECO (r16, r17) it is the ECO stage's own report,
its area is release 1.0's plus the 132 cells that the ECO adds, and its
overflow is not given, since the ECO reroutes only the touched nets; r17
rebuilds release 1.0 as well, whose global route gives the 10 tracks.

====  =======  ===============  ==========  ===========  ========  ========  =====  =============  ======================================
Run   Commit   Stage reached    WNS (ps)    TNS (ps)     Hold      Overflow  DRC    Area (um2)     Record
====  =======  ===============  ==========  ===========  ========  ========  =====  =============  ======================================
r01   9c216c2  placement        -244.6      -19,770      -9.1      n/a       n/a    19,999         `r01-first-placement.rst`_
r02   1b20118  placement        -105.2      -15,320      n/a       n/a       n/a    21,563         `r02-full-adder-cells.rst`_
r03   7335deb  placement        -95.1       -2,010       n/a       n/a       n/a    about 21,900   `r03-engine-pipeline.rst`_
r04   5974b64  placement        -33.9       -204         n/a       n/a       n/a    22,231         `r04-datapath-pipeline.rst`_
r05   5974b64  GDS (with scan)  +10.8       0            +9.6      2 tracks  0      22,231         `r05-first-route.rst`_
r06   3f63345  sign-off         +10.8       0            +9.6      2 tracks  0      22,231         `r06-first-full-signoff.rst`_
r07   0ea2374  sign-off         +8.2        0            +4.6      1 track   0      22,231         `r07-rtl-proved.rst`_
r08   2c3b08e  sign-off (PASS)  +18.1       0            +6.8      1 track   0      22,231         `r08-signoff-pass.rst`_
r09   c5ccc2c  make signoff     +18.1       0            +6.8      1 track   0      22,231         `r09-clean-signoff.rst`_
r10   cc6b9b7  make signoff     +18.2       0            +12.4     1 track   0      22,231         `r10-port-hold-power-window.rst`_
r11a  a123b60  stopped          n/a         n/a          n/a       n/a       n/a    22,520         `r11-final-layout.rst`_ (section 1)
r11   e2d4721  make signoff     +7.5        0            +12.5     10        0      22,520         `r11-final-layout.rst`_
r12   376dd43  release run      +7.5        0            +12.5     10        0      22,520         `r12-release-candidate.rst`_
r13   45718e1  release 1.0      +7.5        0            +12.5     10        0      22,520         `r13-release.rst`_
r14   456d191  capture sim      n/a         n/a          n/a       n/a       n/a    22,520         `r14-capture.rst`_
r15   998068e  make signoff     +7.5        0            +12.5     10        0      22,520         `r15-head-signoff.rst`_
r16   7c52bd4  ECO sign-off     +7.5        0            +12.5     n/a       0      22,520 + ECO   `r16-eco.rst`_
r17   65c5c60  release 1.1      +7.5        0            +12.5     10        0      22,520 + ECO   `r17-release-1.1.rst`_
r18   65c5c60  hand-off views   n/a         n/a          n/a       n/a       n/a    22,520 + ECO   `r18-views-1.1.rst`_
r19   65c5c60  power baseline   n/a         n/a          n/a       n/a       n/a    22,520 + ECO   `r19-baseline-power.rst`_
r20   5490704  GDS (1.1 RTL)    +14.0       0            +12.1     0         0      22,483         `r20-flow-hold-channels.rst`_
r21   1c32743  GDS (gated RTL)  +7.1        0            +9.6      13        0      24,642 routed  `r21-gated-layouts.rst`_
r22   90514d5  sign-off (FAIL)  +32.4       0            +7.3      3         0      24,717 routed  `r22-candidate-signoff.rst`_
r23   47103d9  flow settings    +31.9       0            +4.9      3         0      24,752 routed  `r23-flow-recovery.rst`_
r24   41eb913  stopped          +31.9       0            +4.9      3         0      24,752 routed  `r24-stopped-record.rst`_
r25   be87a1d  sign-off (FAIL)  +26.0       0            n/a       14        0      24,670 routed  `r25-candidate-signoff.rst`_
r26   f5f0883  sign-off (OPEN)  +18.9       0            +12.8     8         0      24,700 routed  `r26-status-hold-signoff.rst`_
====  =======  ===============  ==========  ===========  ========  ========  =====  =============  ======================================

.. _r01-first-placement.rst: r01-first-placement.rst
.. _r02-full-adder-cells.rst: r02-full-adder-cells.rst
.. _r03-engine-pipeline.rst: r03-engine-pipeline.rst
.. _r04-datapath-pipeline.rst: r04-datapath-pipeline.rst
.. _r05-first-route.rst: r05-first-route.rst
.. _r06-first-full-signoff.rst: r06-first-full-signoff.rst
.. _r07-rtl-proved.rst: r07-rtl-proved.rst
.. _r08-signoff-pass.rst: r08-signoff-pass.rst
.. _r09-clean-signoff.rst: r09-clean-signoff.rst
.. _r10-port-hold-power-window.rst: r10-port-hold-power-window.rst
.. _r11-final-layout.rst: r11-final-layout.rst
.. _r12-release-candidate.rst: r12-release-candidate.rst
.. _r13-release.rst: r13-release.rst
.. _r14-capture.rst: r14-capture.rst
.. _r15-head-signoff.rst: r15-head-signoff.rst
.. _r16-eco.rst: r16-eco.rst
.. _r17-release-1.1.rst: r17-release-1.1.rst
.. _r18-views-1.1.rst: r18-views-1.1.rst
.. _r19-baseline-power.rst: r19-baseline-power.rst
.. _r20-flow-hold-channels.rst: r20-flow-hold-channels.rst
.. _r21-gated-layouts.rst: r21-gated-layouts.rst
.. _r22-candidate-signoff.rst: r22-candidate-signoff.rst
.. _r23-flow-recovery.rst: r23-flow-recovery.rst
.. _r24-stopped-record.rst: r24-stopped-record.rst
.. _r25-candidate-signoff.rst: r25-candidate-signoff.rst
.. _r26-status-hold-signoff.rst: r26-status-hold-signoff.rst
