.. =============================================================================
.. l1_cache_port_buffers.rst  L1 port paths and outline
.. =============================================================================

L1 partition: port paths and outline
####################################

The first complete placement of the L1, in a provisional outline of
290.088 x 91.8 um, missed the goal of -0.06 ns. An earlier attempt in the
same outline was stopped after eight minutes in setup repair, with 912
endpoints failing after global placement. Every failing path ran between a
port and a register, within the 250 ps that a partition keeps for it. The
worst two were these:

::

   1   18.0  145.7   80.9 1080.9 ^ req_valid (in)
   2    6.2   19.7   28.1 1109.0 ^ input329/Y (BUFx12f_ASAP7_75t_SL)
   ...
                             -105.8   slack (VIOLATED)   u_input_queue.full

   1   23.7   25.9   44.9  141.3 v rebuffer6584/Y (BUFx6f_ASAP7_75t_SL)
   1    5.5   18.1   77.4  218.8 v output385/Y (BUFx12f_ASAP7_75t_SL)
                               -4.4   slack (VIOLATED)   cpl_store_reg[0]

The placer had pulled the input buffer of ``req_valid`` 50 um away towards
the input queue, so the outside driver drove 18 fF of wire. The store
completions came from the L2 request queue in the east column and ran
180 um to pins over the centre column. The run also reached 57.9%, over the
56% target.

Three changes followed. Port buffers now move back to their pins after
global placement and are legalized in the edge rows. The store completion
pins moved over the east column. The outline was sized from the placed cell
area to 296.136 x 96.12 um, which leaves a 12.1 um band of rows under the
data macros.

The runs compare as below.

============================ ================ ================
Figure                       290.088 x 91.8   296.136 x 96.12
============================ ================ ================
Utilization after placement  57.9%            54.1%
Worst slack (ns)             -0.106           -0.011
Total negative slack (ns)    -0.448           -0.011
Failing endpoints            9                1
Cells                        24,053           24,017
Run time, 6 and 3 threads    5 min 33 s       4 min 45 s
============================ ================ ================

The last failing path is RTL. ``req_valid`` reaches ``u_input_queue.full``
through six levels (OR5, INV, AO21, XNOR2, AND2, OA211) after the input
buffer. The next state of ``full``, ``count`` and ``write_ptr`` can be
formed from registered state for both values of ``req_valid``, so that the
port only selects between them at the last level.

Neither run measured routing overflow, for the reason given in the quadrant
outline record.
