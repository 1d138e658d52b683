.. =============================================================================
.. scan_ties.rst  Scan-in ties by location
.. =============================================================================

Scan-in ties by location
########################

Until the chains are stitched, every SDFHx1 has its SI tied low, sixteen
flops to one TIELOx1. The swap groups the flops in netlist order, before
placement. In the L1 such a group can hold flops from opposite ends of the
block, and the placed L1 (run l5) showed 95 slew violations, every one on
an SI pin:

::

   u_return.ret_data[0]$_SDFFE_PN0P_/SI  320.00  699.97 -379.97 (VIOLATED)
   u_registers.counter[5][9]$_SDFFCE_PN0P_/SI  320.00  681.86 -361.86 (VIOLATED)

The tie nets are constant, so the violations cost no timing, but they would
stand in every electrical report until stitching. After global placement
the ties are now dealt out again in a sweep along 5 um bands, sixteen
neighbouring flops to a tie, and each tie moves to the middle of its flops.
The number of tie cells does not change.

The figures before and after are given below.

================================ ========== ==========
Figure                           l5         l6
================================ ========== ==========
l1_cache SI slew violations      95         0
l1_cache worst slack (ns)        -0.014     -0.014
quadrant SI slew violations      0          0
================================ ========== ==========

Hold on the tie nets was not checked, since they are constant.
