.. ============================================================================
   r02-full-adder-cells.rst    Placement without the FAx1 full adder
   ============================================================================

########################################
r02: synthesis without FAx1
########################################

FAx1_ASAP7_75t_* was added to the flow's list of cells that synthesis must
not use (commit 1b20118). Everything else was as in r01.

The results before and after are compared in the following table.

=====================  ===========  ===========
Figure                 r01          r02
=====================  ===========  ===========
Cells                  84,056       97,265
Cell and macro area    19,999 um2   21,563 um2
Placed WNS             -244.6 ps    -105.2 ps
Placed TNS             -19,770 ps   -15,320 ps
Fastest core period    (not run)    845.9 ps
=====================  ===========  ===========

The worst path now ends in an engine: the final add of a multiplier feeds
the reciprocal's normalize in the same cycle.

.. code-block:: text

   Startpoint: gen_engine[0].u_engine.gen_multiplier[1].u_multiplier.carry_q[0]$_DFF_P_
   Endpoint: gen_engine[0].u_engine.u_reciprocal.mantissa[14]$_DFF_P_
   core_clk period_min = 845.90 fmax = 1182.18

The engine's schedule has four spare cycles (its work ends at cycle 25 and the
tap write is at cycle 29), so the next step registers the product before the
normalize and duplicates the operand selects, whose nets reach a fanout of 30.
The lanes' projection products and the fold's divider are pipelined further at
the same time. The cell count grew by 13,200 without FAx1; it still lies well
inside the 168,000-cell ceiling of the limits.
