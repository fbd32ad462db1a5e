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
(r05) is the flow's own report at the slow corner after routing; sign-off's
figures for that layout are in its record.

====  =======  ===============  ==========  ===========  ========  ========  =====  ===========  ======================================
Run   Commit   Stage reached    WNS (ps)    TNS (ps)     Hold      Overflow  DRC    Area (um2)   Record
====  =======  ===============  ==========  ===========  ========  ========  =====  ===========  ======================================
r01   9c216c2  placement        -244.6      -19,770      -9.1      n/a       n/a    19,999       `r01-first-placement.rst`_
r02   1b20118  placement        -105.2      -15,320      n/a       n/a       n/a    21,563       `r02-full-adder-cells.rst`_
r03   7335deb  placement        -95.1       -2,010       n/a       n/a       n/a    about 21,900 `r03-engine-pipeline.rst`_
r04   5974b64  placement        -33.9       -204         n/a       n/a       n/a    22,231       `r04-datapath-pipeline.rst`_
r05   5974b64  GDS (with scan)  +10.8       0            +9.6      2 tracks  0      22,231       `r05-first-route.rst`_
====  =======  ===============  ==========  ===========  ========  ========  =====  ===========  ======================================

.. _r01-first-placement.rst: r01-first-placement.rst
.. _r02-full-adder-cells.rst: r02-full-adder-cells.rst
.. _r03-engine-pipeline.rst: r03-engine-pipeline.rst
.. _r04-datapath-pipeline.rst: r04-datapath-pipeline.rst
.. _r05-first-route.rst: r05-first-route.rst
