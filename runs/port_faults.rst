.. =============================================================================
.. port_faults.rst  Five faults at the ports and their mends
.. =============================================================================

Faults at the block's ports after release 1.0.2
###############################################

Release 1.0.2 (commit f9ec451) was driven at the block's ports with legal
traffic in both revisions, and five faults were found. Each is mended in
the RTL at its cause, and a test of the project's bench or an own check
fails on release 1.0.2 and passes on the mend. This record gives the
faults, the mends, the tests and the layout runs made on the mended RTL so
far.

1 Faults and mends
==================

The faults and their mends are listed below. The rules now in force are
stated in the design specification (sections 3, 4.1 and 10.4) and the
interface document (sections 2.2, 3.1, 3.2, 3.5, 5.1 and 5.2).

===== ======================================== ==========================================================
Fault Seen at the ports on release 1.0.2       Cause and mend
===== ======================================== ==========================================================
1     Hits issued behind a request held for a  The input queue's head left only with room for every
      miss resource returned 151 to 169 cycles outcome. Every request now takes the tag stage in turn. A
      after issue                              request that needs a merge place, MSHR or L2 queue entry
                                               that is not free waits in its queue entry with no effect,
                                               later misses and stores wait behind it in issue order, and
                                               hits go on. Entries are freed in any order, and the oldest
                                               waiting request is tried again in idle cycles
                                               (``l1_input_queue.sv``, ``l1_pipeline.sv``)
2     A quadrant with one eligible operation   ``iss_want`` was one bit, so a want that a slot in flight
      took two slots, and the block lost the   already covered could not be told apart. It is now a count
      line rate (one line per 1.09 to 1.20     of usable operations up to 3, and the top grants a
      cycles)                                  quadrant only while its count exceeds its slots in flight
                                               (``quad_arbiter.sv``, ``top_slots.sv``)
3     A throttled warp alone in its quadrant   The want rose only with the token, two edges late. The
      issued every N+2 cycles (final revision) count now includes a throttled load whose token is due in
                                               time for the slot: at the head from its wait count, after
                                               an issue from the issuing warp's entry (one lookup), and
                                               behind a head with an entry of 2 as one more when a slot
                                               is on its way to the warp that issued last
                                               (``quad_tokens.sv``, ``quad_arbiter.sv`` in the final
                                               patch)
4     An APB write that met overlapping resets The synchronizers' reset values stood in for samples.
      ended with PSLVERR and still took effect ``sync_bit`` has no reset, so the APB side takes the core
                                               as up only once it has sampled it, and the core side arms
                                               only on a sample of the request low
5     ``presetn`` cleared the bridge registers Shown by analysis. The APB registers now take ``presetn``
      asynchronously while their request       through a two-flop synchronizer on ``pclk``, so their
      crossed to a running core                reset asserts at a ``pclk`` edge. Only ``apb_pready`` and
                                               ``apb_pslverr`` still close at once
===== ======================================== ==========================================================

2 Tests
=======

The tests below were added. Each was run on the RTL of release 1.0.2
with the new bench, where it failed, and on the mended RTL, where it
passed.

===== ====================== ================================================== ============================
Fault Run                    Test                                               Release 1.0.2
===== ====================== ================================================== ============================
1     ``l1_hazards``         Hits of warps 8 to 15 of every quadrant past four  fail: hits still owed 200
                             loads joined to a missing line, a fifth such load, cycles after the last
                             nine misses and five stores against a full L2      dispatch
                             queue, while L2 holds the fills: each must return
                             6 cycles after issue, and all must return before
                             the fills are sent
2     ``workload``           Quadrant 2's 16 warps streaming hits beside one    fail: 202 lines in 240
                             load of quadrant 0 every 3, 4, 6, 8 and 12 cycles: cycles (spacing 6)
                             one line in every cycle of the window
3     ``throttle`` (final)   One throttled warp alone, entry 2 set to 3, 10 and fail
                             63: one load every N cycles
4     ``both_resets``        A write right after ``presetn`` rises, with        fail: a write to 0x200 ended
                             ``rst_n`` released 20 to 45 ns later: PSLVERR must with PSLVERR and took effect
                             leave the reset value, and no PSLVERR must take
                             effect
5     ``make check-resets``  Every ``pclk`` register read on the core clock is  fail: 5 of 5 bridge
                             reset only through ``pclk`` registers (own check,  registers
                             with a bad case in ``make test-checks``)
===== ====================== ================================================== ============================

Two more checks in ``l1_hazards`` hold the new input queue to its rules in
every entry. A store to a line is left waiting in each queue entry in turn
behind stores that fill the L2 request queue: a hit to that line must
return after the store, a hit to a line that shares bits 11:0 must wait
too, and a hit to the line one set away must return at the idle latency.
Each miss entry in turn holds four joined loads, and a fifth load must
still return. They catch the queue mutants ``held_store[5]`` and
``tag_index[2]``, which had survived the L1's draw. Each was shown to fail
on a copy of the RTL with that fault put in by hand.

The final revision's existing run ``both_resets`` with ``graded=sustained``
checks a lone warp's bursts of four loads with entry 2 at two cycles
apart. Earlier forms of the mend gave 3, 2, 3 and then 2, 3, 2 cycles,
because a load was not yet in the warp's buffer when its slot had to be
asked for. The pair term of the slot request (interface document, section
3.5) also looks at the dispatch port and gives 2, 2, 2.

The L1 protocol models (``make model``) were changed to the new rule of
fault 1 and find no error (Kalisz-L1 protocol models).

3 Layout runs on the mended RTL
===============================

The runs below were made in the development build on the mended RTL as it
stood at each run. The L1's RTL changed after run l26 in the reset of two
input-queue arrays, now a loop because the four-state simulator cannot
read an assignment pattern; it synthesizes to 24,661 cells against l26's
24,563. The base quadrant's RTL changed after run q24 (section 3.2), and
run q26 was built from this commit's base quadrant RTL. The final
revision's RTL changed after run f24 by one term. The tops have not yet been built on the
mended partitions.

==== ============== ============================================================ ===========================
Run  Level          Outcome                                                      Figures
==== ============== ============================================================ ===========================
l26  l1_cache       ``make views-l1_cache``, then ``signoff run --record``:      section 3.1
                    SIGNOFF PASS
q22  quadrant       SIGNOFF PASS on an earlier form of the slot count, 52.53%    setup +13.3 ps, hold +3.7
                    utilization, 0.03 points above the band                      ps, 19,860 cells
q24  quadrant       ``make views-quadrant`` on the rewritten count, then         section 3.2
                    ``signoff run --record``: SIGNOFF FAIL on ``slack`` alone
q25  quadrant       ECO of q24's routed database with ``iss_grant`` timed 25 ps  -5.4 ps against the later
                    late: stopped                                                budget
q26  quadrant       ``make views-quadrant`` on the count with kept candidate     section 3.2
                    nets, then ``signoff run --record``: SIGNOFF PASS
f18  quadrant_final Per-warp due lookups: 59.5% at global routing, stopped       WNS -14 ps at global route
f19  quadrant_final One due lookup of the issuing warp's entry behind the issue  select slack 106 ps at
                    vector: 58.2% after CTS, and the select budget missed, so    placement, WNS -6 ps at
                    stopped                                                      global route
f20  quadrant_final Issuing warp's entry from a flop a warp, due loads summed    WNS -38 ps at global route
                    in the count: 57.6% after CTS, stopped
f21  quadrant_final Due loads ORed into the count: 57.5%, stopped                WNS -32 ps (``disp_valid``)
f22  quadrant_final Pair term picked by the issue register: 57.6%, stopped       WNS -55 ps (``iss_grant``)
f23  quadrant_final Grant port on the last mux by kept nets: 58.0%, stopped      WNS -51 ps (``disp_warp``)
f24  quadrant_final Pair and added-slot terms kept as nets as well: 57.7%,       WNS -6 ps at global route
                    stopped
l27  l1_cache       ``make views-l1_cache`` on the input queue's reset loop,     section 3.1
                    then ``signoff run --record``: SIGNOFF FAIL on
                    ``electrical`` and ``clocks``
l28  l1_cache       ECO of l27 with far clock sinks moved to a near leaf: the    4 slew misses
                    same four slew misses, stopped
l29  l1_cache       ECO of l27 with slew drivers upsized from the second round,  section 3.1
                    then ``signoff run --record``: SIGNOFF PASS
q27  quadrant       q26's ECO again under the changed ECO script                 database and GDS identical
f25  quadrant_final ``make views-quadrant_final``, then ``signoff run            57.6% utilization
                    --record``: SIGNOFF PASS above the utilization target
k34  kalisz         ``make gds-kalisz`` on l29 and q26: stopped after its ECO    WNS -6 ps, 211 router
                                                                                 violations
==== ============== ============================================================ ===========================

3.1 L1
------

Run l26's first ECO ended in a segmentation fault of OpenROAD in
``estimateSlewsAfterBufferRemoval``, called from ``UnbufferMove`` during
the setup repair. With ``ECO_KEEP_BUFFERS`` set in the L1's ``eco.mk`` the
ECO ran to the end: WNS 0, hold +29 ps at SS and +5 ps at FF, 27,387 cells,
56.3% utilization, no DRC, no slew miss after two rounds. ``signoff run
signoff/l1_cache.toml --record`` gave SIGNOFF PASS (28 checks passed):
setup +12.2 ps at SS, hold +5.6 ps at FF, 76.79 mW, 27,387 placed cells,
56.29% utilization. The scan shift passed on its 6 chains.

Run l27 laid the L1 out on the RTL with the reset loop. Its sign-off failed
two checks: four data pins up to 9.5 ps over the 320 ps slew limit, and
82.1 ps of clock slew at TT on two fill-buffer registers that the tree had
hung 27 to 44 um from their leaf buffer. The ECO script now moves such far
sinks to a near leaf (``ECO_CLOCK_REACH``, run l28, which kept the four
slew misses) and upsizes the drivers of slew misses from its second round
(``ECO_SLEW_UPSIZE``). Run l29, l27's ECO under both, ended with WNS 0,
hold +3 ps, 28,461 cells and no slew miss, and signed off (28 checks).

3.2 Base quadrant
-----------------

Run q24 synthesizes the rewritten count to 21,121 cells (21,435 in release
1.0.2). After CTS it held 19,139 cells at 51.8% utilization, with WNS -15
ps on the path from ``iss_grant`` to ``iss_want``, which synthesis had
built four cells deep. Detailed routing left -8 ps, and the ECO's setup
repair closed it in the flow's timing by a pin swap. ``signoff run
signoff/quadrant.toml --record`` then passed 27 checks and failed one:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 873 s
           fail setup/func/SS: -0.009809 ns (at least 0), iss_grant to
           u_arbiter.iss_want[0]$_SDFF_PN0_/D; 1 of 6066 endpoints miss

Sign-off times the input from the clock tree's mean arrival (175.5 ps),
and the ``iss_want`` register's clock arrives at 146.2 ps, 29 ps earlier.
Run q25 repaired q24's routed database again with ``iss_grant`` timed 25 ps
after its budget (``ECO_INPUT_MARGIN`` in the quadrant's ``eco.mk``), but
the repair found no move beyond a pin swap and stopped at -5.4 ps against
that later budget. The base quadrant now keeps its two candidate counts as
nets, as the final revision already did (run f24), so that ``iss_grant``
only steers the last gate. The scan shift passed on q24's four chains.
Utilization, power and cells of q24 were 51.8%, 12.93 mW and 19,162
placed cells, and its hold +4.2 ps at FF.

Run q26 is ``make views-quadrant`` on that RTL, with the quadrant's
``eco.mk`` of run q25. It synthesizes to 21,181 cells and held 51.8%
utilization after CTS and 51.9% after the ECO, with WNS 0 and no DRC.
``signoff run signoff/quadrant.toml --record`` gave SIGNOFF PASS (28
checks passed), and the scan shift passed on its four chains.

=================== ============== ==============
Figure              Release 1.0.2  q26
=================== ============== ==============
Setup at SS         +18.8 ps       +11.6 ps
Hold at FF          +3.5 ps        +4.0 ps
Power               12.86 mW       12.94 mW
Synthesized cells   21,435         21,181
Placed cells        19,454         19,215
Utilization         51.7%          51.9%
=================== ============== ==============

The utilization is the flow's figure after the ECO. ``make check-targets``
was not run on q26, because it reads the top as well. The picture below is
the one that the flow's ECO stage writes for run q26.

.. image:: img/quadrant_q26_routed.png
   :alt: Routed base quadrant, run q26

3.3 Final quadrant
------------------

The mend of fault 3 adds logic in every warp, and each form tried puts the
final quadrant above its utilization target of 56% plus or minus 0.5 in the
base quadrant's outline. Release 1.0.2's final quadrant signed off at
56.23%. A count of usable operations must tell a load whose token is due
apart from one that is eligible, so the final quadrant's count cannot share
the base's eligibility terms, and the due terms, the pair term and the
second set of count leaves cost about 75 um2 of cells (3,005 to 3,028 um2
at placement, f20 to f23, against about 2,935 um2 for the release).

Synthesis placed the late ports deep in the count: ``iss_grant`` (input
delay 1,000 ps of 1,250) and the dispatch port (750 ps) reached
``iss_want`` through up to 13 cells in runs f21 to f23, because ABC does not
see input arrival times. Run f24 keeps the two candidate counts, the
added-slot term and the pair term as nets, so that the grant port only
steers the last gate and the dispatch port only reaches the pair term.

Run f24 held WNS -6 ps at global routing, against -32 to -55 ps before,
at 57.7% utilization. It was stopped to free its cores. Run f25, the same
form with the due term's entry condition, signed off (29 checks) at 57.6%
utilization, above the target. The later runs that meet it are in the
record of the partitions' utilization (runs/partition_utilization.rst).

4 Not yet done
==============

The later runs, on the RTL that also holds the two later mends, are in
the record of the partitions' utilization (runs/partition_utilization.rst)
and in the record of the mended layout (runs/mended_layout.rst), which
lists what remains.
