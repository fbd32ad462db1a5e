.. ============================================================================
   runs.rst    Table of the layout runs of urtite_mnt
   ============================================================================

######
Runs
######

Every run that decided something is listed below, with its record. Times are
at the slow corner against the 740.7 ps core clock, before the clock tree
unless the stage says otherwise. Hold is with ideal clocks before the tree.
Area is the synthesized cell and macro area.

====  =======  ===============  ==========  ===========  ========  ========  =====  ===========  ======================================
Run   Commit   Stage reached    WNS (ps)    TNS (ps)     Hold      Overflow  DRC    Area (um2)   Record
====  =======  ===============  ==========  ===========  ========  ========  =====  ===========  ======================================
r01   9c216c2  placement        -244.6      -19,770      -9.1      n/a       n/a    19,999       `r01-first-placement.rst`_
r02   1b20118  placement        -105.2      -15,320      n/a       n/a       n/a    21,563       `r02-full-adder-cells.rst`_
====  =======  ===============  ==========  ===========  ========  ========  =====  ===========  ======================================

.. _r01-first-placement.rst: r01-first-placement.rst
.. _r02-full-adder-cells.rst: r02-full-adder-cells.rst
