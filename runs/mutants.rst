.. =============================================================================
.. mutants.rst  Surviving mutants of the function check
.. =============================================================================

Surviving mutants
#################

The mutants check was run at each level on the frozen RTL, with the default
draw. Every level meets its bars. With the replacement and slot grant
checks of section 3, the l1_cache meets the bar over all modules by three
mutants, where it met it by one before. The catch rates are given below.

========= ======= ========= ===== ======================
Level     Draw    Caught    Bar   Survivors
========= ======= ========= ===== ======================
kalisz    all     28 of 30  85%   21, 22
kalisz    control 20 of 20  70%   none
quadrant  all     30 of 30  85%   none
quadrant  control 16 of 20  70%   92, 102, 105, 107
l1_cache  all     28 of 30  85%   9, 16
l1_cache  control 20 of 20  70%   none
========= ======= ========= ===== ======================

The first run left thirteen survivors. Three are equivalent and five act
only on partition ports that the top never passes on, and no test catches
them. The other five changed behaviour that the specification left free.
The interface document now specifies it, and the l1_hazards and core_reset
runs catch all five. The outcome of each is given below, and the reasons
follow in sections 1 to 3.

======= ======== ============================================ ============= ==========
Mutant  Level    Change                                       Outcome       Test
======= ======== ============================================ ============= ==========
22      kalisz   ``l1_tag_array.sv:56``, bit 5 of the next    equivalent    none
                 ``sweep_set`` inverted
21      kalisz   ``sync_bit.sv:16``, ``u_ack_sync.first`` of  equivalent    none
                 ``u_apb`` not reset
16      l1_cache ``l1_input_queue.sv:50``, ``entry_reg``      equivalent    none
                 not reset
92      quadrant ``quad_regs.sv:86``, ``VTA_DROPS`` never     not at the    none
                 counts                                       block's ports
102     quadrant ``quad_regs.sv:87``, bit 11 of the           not at the    none
                 ``VTA_DROPS`` increment stuck at 1           block's ports
105     quadrant ``quad_regs.sv:86``, ``VTA_DROPS`` does      not at the    none
                 not saturate                                 block's ports
107     quadrant ``quad_scores.sv:160``, ``score_decay_warp`` not at the    none
                 loads only without a tick                    block's ports
9       l1_cache ``l1_return.sv:48``, ``cpl_load_reg``        not at the    none
                 resets to 1                                  block's ports
15      kalisz   ``l1_replace.sv:29``, set 34's pointer       caught        l1_hazards
                 never moves
101     kalisz   ``l1_replace.sv:29``, set 23's pointer       caught        l1_hazards
                 moves on every other set's install, not
                 its own
5       l1_cache ``l1_replace.sv:29``, set 11's pointer       caught        l1_hazards
                 moves on set 15's installs
25      l1_cache ``l1_replace.sv:29``, set 60's pointer       caught        l1_hazards
                 moves on set 44's installs
98      kalisz   ``top_slots.sv:66``, ``last_grant`` resets   caught        core_reset
                 to 1
======= ======== ============================================ ============= ==========

1 Equivalent mutants
====================

Mutant 22 inverts bit 5 of every value loaded into ``sweep_set``, not only
of its reset value, because it sits on the output of the reset multiplexer.
The sweep then visits the sets in the order 32, 1, 34, 3 and so on to 30
and 63. That order holds each of the 64 sets once and ends on set 63 at the
same edge, so every tag and owner word is written invalid in the same 64
cycles and ``cfg_ready`` rises at the same edge. ``sweep_set`` is read only
while the sweep runs, and the sweep's writes made during the reset itself
are written again after it.

Mutant 21 leaves the first stage of the acknowledge synchronizer sampling
``bridge_ack`` through an APB reset, so at release it holds the
acknowledge of the last reset edge instead of 0. The request register
clears at the first ``pclk`` edge of the reset, and the core side then
finishes any access that it has launched and drops the acknowledge within a
few core cycles. With ``presetn`` held for the minimum of 30 ns (Kalisz-L1
interface: ports, registers and ordering, section 5.2), the acknowledge is
therefore low at the last reset edge and the stage holds 0, as the reset
would leave it. A bench build with a monitor on the bridge, not kept in
the repository, measured this on the apb_reset, both_resets, random and
registers runs:

=============================================== =========
Figure                                          Value
=============================================== =========
APB reset releases                              37
Releases with a request high when presetn fell  15
Latest reset edge with bridge_ack high          9.81 ns
Releases with bridge_ack high at the last edge  0
=============================================== =========

The mutant is equivalent only for resets of the specified length.

Mutant 16 removes the reset of the register field of the eight input queue
entries. The entry at the write pointer is written in every cycle in which
the queue is not full, and the pointer leaves it only with a push, so an
entry that reaches the head holds the request that was pushed into it. The
head's register field is loaded into the tag stage only when the head is
popped. No value leaves the queue differently, even at the L1's own ports.

2 Mutants not visible at the block's ports
==========================================

Mutants 92, 102 and 105 change ``VTA_DROPS`` only when a victim-tag insert
is dropped. In the block every insert arrives with two idle probe cycles
(Kalisz-L1 interface: ports, registers and ordering, section 3.2), so
nothing is dropped. The coverage runs confirm that the insert queue never
holds a second insert (``quad_vta.sv:190`` is never reached at either
level). A quadrant driven on its own ports can drop inserts, so these
mutants are not equivalent there.

Mutant 107 loads ``score_decay_warp`` in cycles without a decay tick and
holds it in tick cycles. The decay pointer moves only on a tick, so the
held warp equals the pointer unless the quadrant also ticked in the cycle
before. The top sends one tick a cycle to the quadrants in turn, so the
ticks of one quadrant are at least four cycles apart, and the field is read
only with ``score_decay_valid``.

Mutant 9 makes the L1's ``cpl_load_reg`` port read 1 instead of 0 from a
reset to the first load return, while ``cpl_load_valid`` is low. The top's
fan-out passes the field on, and the quadrant's scoreboard uses it only
with its valid. The specification gives no value for the field while its
valid is low.

The bench reaches the partitions only through the top, so it cannot catch
these five. Catching them needs a bench on the quadrant's and the L1's own
ports, as an extra bench in each level's sign-off configuration.

3 Replacement and slot grant order
==================================

Mutants 15, 101, 5 and 25 change the way that an install takes when all
four ways of its set are valid, each in one set. The mutant netlist shows
the comparator of set 34 stuck at 0 for mutant 15 and that of set 23
inverted for mutant 101. Set 34 therefore always evicts way 0, and set 23's
pointer follows the installs of the other sets. Mutant 98 resets
``last_grant`` to quadrant 1, so the first grant after a core reset goes to
the first requesting quadrant from quadrant 2 on. The interface document
required only "the way that the set's replacement state names" and a
round robin with no starting quadrant, and rule 6 of the Kalisz-L1
protocol models allows any way, so all five were left open.

Sections 3.1 and 3.2 of the interface document now give both orders as the
frozen RTL implements them. Each set has a 2-bit replacement pointer, reset
to way 0, that every install in the set moves to the way after the one
filled. Each slot grant searches up from the quadrant after the one granted
last, and a core reset leaves quadrant 0 as the last. The bench model holds
a tag model and a slot grant model written from these two rules.

The l1_hazards run now starts on the clean cache with four lines in every
set. Then one warp loads two more lines in every set, set by set, and L2
returns them in order, so no other set installs between a set's fifth and
sixth line. Lines 3 to 6 of every set must then hit and lines 1 and 2 must
miss. A load that the tag model predicts to hit must return with no L2 read
of its line, and any other with exactly one. A pointer that stays still or
follows another set leaves a different line evicted in its set. The
core_reset run ends with a further core reset, during which a store waits
in every quadrant. The four stores must reach L2 in the model's grant
order, quadrants 1, 2, 3 and 0. The first failures of the five mutant runs
were as follows::

   15   line 063f2a60e2 of set 34: 1 L2 reads, where the replacement order gives a hit
   101  line 095e6da1d7 of set 23: 1 L2 reads, where the replacement order gives a hit
   5    line 063f2a60cb of set 11: 1 L2 reads, where the replacement order gives a hit
   25   line 095e6da1fc of set 60: 1 L2 reads, where the replacement order gives a hit
   98   store of quadrant 2 reached L2 at edge 4384, not after quadrant 1's at edge 4387

The runs before and after the change are compared below.

==================== ============ ============
Figure               Before       After
==================== ============ ============
kalisz, all          27 of 30     28 of 30
kalisz, control      18 of 20     20 of 20
l1_cache, all        26 of 30     28 of 30
l1_hazards cycles    2910         7318
core_reset cycles    4620         4725
==================== ============ ============

Every run passes at all three levels. The twelve runs of the final kalisz
bench took 5.4 s of wall time together, against 40 s, of which l1_hazards
took 0.26 s. The quadrant level was run again with the same bench and kept
its catches (table above). The coverage check was not run again, so the
figures of section 5 are from before the change.

4 Bench change
==============

After vta_storm's traffic in quadrant 2, the run now requires
``VTA_DROPS`` to read 0 in every quadrant, as section 3.2 of the interface
document states for the block. The change catches no survivor, but the
bench now checks the fact that section 2 relies on. The checks before and
after are given below.

============= ============================= ==============
Quadrant      Before                        After
============= ============================= ==============
0, 1 and 3    0                             0
2             0, or at most EVICTIONS - 2   0
============= ============================= ==============

The run passes with ``FIGURE vta_drops 0``. The twelve runs take
6.7 s of wall time together, against 40 s.

5 Coverage
==========

The coverage check passed at every level. Its figures are given below.

========= ===================== =====================
Level     Lines                 Branches
========= ===================== =====================
kalisz    1124 of 1129, 99.56%  445 of 451, 98.67%
quadrant  346 of 351, 98.58%    152 of 156, 97.44%
l1_cache  435 of 435, 100%      185 of 185, 100%
========= ===================== =====================

In the quadrant the report names the drop path of section 2 as uncovered
(``quad_regs.sv`` lines 86 and 87, ``quad_vta.sv`` lines 183 to 191), and
one further line that it does not name. The top adds the scan-mode arm of
``sync_reset.sv:21`` and the else arm of ``top_apb.sv:95``.

6 Final revision
================

The sign-off runs of release 1.0 (runs f4 and f5) drew the mutants of the
final sources. Their results are given below.

=============== ======= ========== ======================================
Level           Draw    Caught     Survivors
=============== ======= ========== ======================================
quadrant_final  all     30 of 30   none
quadrant_final  control 16 of 20   91, 95, 106, 109
kalisz_final    all     28 of 30   22, 23 (18 set aside)
kalisz_final    control 19 of 20   94 (102 and 104 caught since)
=============== ======= ========== ======================================

Mutants 95, 106 and 109 of ``quadrant_final`` change ``VTA_DROPS`` when an
insert is dropped, as 92, 102 and 105 of the base quadrant do (section 2).
Mutants 22 and 23 of ``kalisz_final`` are the base top's survivors 21 and
22, on the same lines.

Mutant 91 leaves warp 14's wait counter uncleared by the core reset, so it
counts down from its old value. The counter holds at most 61 (entry 63
less 2). A bench with a probe of the counters measured the block's ports
opening 65 edges after the quadrant's reset landing register released,
and 93 to 109 edges after ``rst_n`` fell, over 62 core resets of the
``core_reset`` run. Every counter is therefore 0 before any dispatch, APB
access or issue can reach it, and no test at the block's ports can show
the mutant. It was run on a copy of the final RTL with the same fault on
the run's throttled warp, whose counter went from 37 to 0 within the reset,
and the run passed.

Mutant 102 inverts bit 5 of warp 12's count register in ``u_quad1`` at its
output. Mutant 104 holds ``reload`` at 1 in the load condition of warp 12's
count in ``u_quad3``, so the count is loaded whenever the quadrant's issue
register names warp 12, after a store as after a throttled load. The graded
runs throttled warps of quadrant 3 and single warps of quadrant 0, so no
run used warp 12 of quadrant 1. In the entries run warp 12 of quadrant 3
streamed beside fourteen other warps, whose issues moved the issue register
on, and its gaps were checked only for their shortest.

The entries run now ends with a pass over every warp of the block, each
throttled alone. After a core reset, warp 5 scores 64 and warp 39 scores 32,
and cutoff 1 throttles every other warp at distance 1. Each warp in turn
issues hot loads as a lone warp, with entry 1 of its quadrant set to
40 + w for local warp w, so no two warps of a quadrant share a value. A
turn is two loads, a store, a third load and, once the next warp's value
has been written, a fourth load, which loads that value into the count.
The next warp starts as soon as the fourth load returns, and the bench
requires its first load to issue less than 42 edges after the fourth, so
that a count loaded into it by the fourth load would hold it back. The
first warp of each quadrant takes a second turn after the last. Warp 57
then scores 128, and cutoff 2 throttles warp 5 at distance 1, behind a
turn of warp 6 at distance 2. There are 69 turns. Every turn is checked by
the token model as a lone warp, and the checks below are made as well.

=============================== =================================================
Check                           Required
=============================== =================================================
First load                      3 edges after it is first eligible as a fresh
                                head, so a count loaded by another warp's load
                                shows as a late issue
Second and third loads          N + 2 edges apart from the load before, so the
                                store ahead of the third spends no token and
                                loads no count
Fourth load                     3 edges after its token or after it is first
                                eligible, whichever is later
=============================== =================================================

The base revision has no table and no counters, and its throttled warps
issue no loads at all (Kalisz-L1 interface: ports, registers and ordering,
section 3.5), so the pass is in the final bench only. Both mutants are
now caught by the run ``+test=loads +seed=1 +graded=entries``. Their first
failures were as follows::

   102  lone warp 28 did not issue at edge 16374, eligible after edges 16371 and 16373 (distance 1, count 0, entry 52)
   104  warp 60 alone, entry 1 at 52: loads at edges 22387 and 22442, 55 apart, 54 expected

Mutant 94 holds the L1 pipeline's install-read condition at 1, so
``fill_way``, ``fill_evict``, ``fill_evict_tag`` and ``fill_owner_word``
are loaded at every edge instead of only at an install read. They are read
only while the tag stage holds an install write, by the data address, the
owner word write, the victim-tag insert and the eviction count. An install
write always enters the tag stage at the edge after its install read,
because ``fill_draining`` stays low after an install read, and
``line_ready`` and ``line_id`` hold from the last fill beat until the
release that follows the line's last return. The value loaded at the
install read's edge is therefore the one read, in both designs, and no
port changes. ``scripts/install_monitor.sh`` builds the base bench with the
monitor ``tb/monitors/install_monitor.sv`` bound into ``l1_pipeline`` and
counts the tag stage's install writes over the twelve base runs. Its figures
at commit 9754553 are given below. The script is a measurement and judges
nothing.

=============================================== =========
Figure                                          Value
=============================================== =========
Install writes                                  4380
Install writes without the install read before  0
=============================================== =========

The mutant also passes the new pass of the entries run. No test at the
block's ports can show it, and no test was added for it. The sign-off
still reports it as a survivor.

The results of the final top's control draw before and after the change
are given below.

=============== ========== ========== ==================
Draw            Before     After      Survivors after
=============== ========== ========== ==================
control         17 of 20   19 of 20   94
all             28 of 30   28 of 30   22, 23 (18 set aside)
=============== ========== ========== ==================

The sign-off runs of release 1.0.1 gave the same draws: 17 of 20 in the
run of ``make signoff`` at commit 8cc486a, before the change, and 19 of 20
in the function checks at commit 12646b3 (runs/release_1_0_1.rst,
section 4).

An earlier form of the pass, without the store, let mutant 104 pass on a
bench build, because the slot grant that follows a lone warp's issue
captures the issue register again and moves it off warp 12 at the next
edge. The store was added for that reason. A copy of the final RTL in
which warp 12's count of every quadrant is also loaded by every throttled
load of its quadrant, which is the fault that this section first
described, failed the new pass at warp 12's first load after warp 11's
turn. That copy was not kept.

The bench times below are the sums of the Verilator wall times of the
twelve runs of each level, against 40 s. The machine carried other flow
jobs throughout, and some of the runs below ran two at a time, so the
figures vary by several seconds from run to run. The entries run of the
final top took 3.46 s, against 2.00 s before the pass was added.

============== ============== ============== ===================
Level          Runs           Bench time     Verdict
============== ============== ============== ===================
kalisz_final   12, before     28.98 s        PASS
kalisz_final   12, after      26.22 s        PASS
quadrant_final 12, after      25.63 s        PASS
kalisz         12             6.97 s         PASS
l1_cache       12             5.98 s         PASS
quadrant       12             7.90 s         PASS
============== ============== ============== ===================

The base bench is unchanged, so the mutants of the kalisz and l1_cache
levels were not run again.

7 Commands
==========

The commands below were run from the project's root, one at a time, on two
threads. The first three give the survivors of the first run. The next
three repeat the mutants with the bench change of section 4 and gave the
same survivors at every level. The rest are the bench and coverage runs
of that change.

::

   signoff run signoff/kalisz.toml --only bench,mutants -j 2 --out build/h_mut/kalisz
   signoff run signoff/quadrant.toml --only bench,mutants -j 2 --out build/h_mut/quadrant
   signoff run signoff/l1_cache.toml --only bench,mutants -j 2 --out build/h_mut/l1_cache
   signoff run signoff/quadrant.toml --only bench,mutants -j 2 --out build/h_mut/quadrant_after
   signoff run signoff/l1_cache.toml --only bench,mutants -j 2 --out build/h_mut/l1_cache_after
   signoff run signoff/kalisz.toml --only bench,mutants -j 2 --out build/h_mut/kalisz_after
   signoff run signoff/kalisz.toml --only bench -j 2 --out build/h_mut/bench_kalisz
   signoff run signoff/l1_cache.toml --only bench -j 2 --out build/h_mut/bench_l1_cache
   signoff run signoff/kalisz.toml --only coverage -j 2 --out build/h_mut/cov_kalisz
   signoff run signoff/quadrant.toml --only coverage -j 2 --out build/h_mut/cov_quadrant
   signoff run signoff/l1_cache.toml --only coverage -j 2 --out build/h_mut/cov_l1_cache

The replacement and slot grant checks of section 3 were run with the
commands below.

::

   signoff run signoff/kalisz.toml --only bench,mutants -j 2 --out build/h_mut2/kalisz
   signoff run signoff/l1_cache.toml --only bench,mutants -j 2 --out build/h_mut2/l1_cache
   signoff run signoff/quadrant.toml --only bench,mutants -j 2 --out build/h_mut2/quadrant

The record of section 6 on the final top's mutants was run with the
commands below, some of them two at a time. The first gives the draw
before the change, the second rebuilds the final sources from the patches,
and the third repeats the draw with the new pass. The bench runs of the
four other levels follow.

::

   signoff run signoff/kalisz_final.toml --only bench,mutants -j 2 --out build/h_mut3/kalisz_final_before
   make final-src
   signoff run signoff/kalisz_final.toml --only bench,mutants -j 2 --out build/h_mut3/kalisz_final
   signoff run signoff/kalisz.toml --only bench -j 2 --out build/h_mut3/bench_kalisz
   signoff run signoff/l1_cache.toml --only bench -j 2 --out build/h_mut3/bench_l1_cache
   signoff run signoff/quadrant.toml --only bench -j 2 --out build/h_mut3/bench_quadrant
   signoff run signoff/quadrant_final.toml --only bench -j 2 --out build/h_mut3/bench_quadrant_final
   bash scripts/install_monitor.sh build/install_monitor
