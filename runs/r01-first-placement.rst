.. ============================================================================
   r01-first-placement.rst    First synthesis and placement at full size
   ============================================================================

########################################
r01: first synthesis and placement
########################################

The whole RTL was synthesized at the slow corner with ``ENGINES`` = 8 and
placed on the planned floorplan (commit 9c216c2, ``make place``).

1 Size and the engine count
===========================

The first synthesis, with clock gates in and every flop of the scan set
present (scan flops replace them one for one after the floorplan), gave the
counts below.

=========================  ===========
Figure                     Value
=========================  ===========
Cells (macros included)    84,056
Macros                     26
Flops and clock gates      11,646
Cell and macro area        19,999 um2
Macro area                 8,748 um2
SLVT share, synthesized    14.6%
SLVT share, placed         19.4%
=========================  ===========

At ``ENGINES`` = 8 the count lies within 0.1% of the 84,000-cell estimate, so
``ENGINES`` stays at 8. One engine is about 6,500 cells, so 7 engines would
give about 77,500 cells, further from the estimate.

2 Floorplan
===========

The core came out at 225.1 x 142.6 um (die 229.4 x 146.9 um), 63.0% at the
floorplan and 64.6% after placement. The floorplan check passed all 23 items.

3 Timing
========

Placed WNS was -244.6 ps and TNS -19,770 ps on 682 endpoints. The worst path
runs inside an engine multiplier's first stage:

.. code-block:: text

   Startpoint: gen_engine[5].u_engine.width_template_q[13]$_DFFE_PP_
   Endpoint: gen_engine[5].u_engine.gen_multiplier[1].u_multiplier.sum_q[14]$_DFF_P_
     _159585_/SN (FAx1_ASAP7_75t_SL)     117.07   722.20 ^
     _159586_/SN (FAx1_ASAP7_75t_L)      206.91   931.17 v
                                        -244.59   slack (VIOLATED)

The carry-save tree was mapped to chains of FAx1 cells, whose sum output
drives weakly and took 117 to 207 ps per level. The engines held 423 of the
failing endpoints, the lanes failed by 48 to 91 ps at the projection
products and the fold by 39 ps in its divider.

The next run keeps synthesis off FAx1 (r02). Routing, scan and IR were not
run here.
