.. =============================================================================
.. protocol_model.rst  Murphi models of the L1 miss and fill rules
.. =============================================================================

Kalisz-L1 protocol models
=========================

1 Design
========

The miss, fill, store and eviction rules of the L1 partition are checked
with two Murphi models, run by rumur before the L1 RTL is written. The
message model (``model/l1_messages.m``) handles each request, L2 request
and fill as one atomic step. The pipeline model (``model/l1_pipeline.m``)
steps the L1 request pipeline of the Kalisz-L1 implementation plan
(sections 3.3 and 4) one clock edge at a time, with the input queue,
the tag stage (edge 4), the data stage (edge 5) and the return registers
(edge 6). Its tables are read at one edge and written at a later one, and
it contains only the stalls and bypasses that the plan states, as
changed in section 5. In both models a request that must wait keeps its
input queue entry until it is served, as rule 5 of section 5 states, and
the entries of other requests are freed around it.

Both models run at the smallest size at which requests collide. The
sizes are given below against the design.

=========================== ========= ============= ==================
Quantity                    Design    Message model Pipeline model
=========================== ========= ============= ==================
Warps                       64        2             2
Lines, all in one set       any       3             3
Ways                        4         2             2
MSHRs                       8         2             2, or 3
Merge list places           4         2             3
Input queue entries         8         3             2
L2 request queue entries    4 or more 2             1, or 2
Beats in a fill             4         1             2
Requests in one run         no limit  6             4
=========================== ========= ============= ==================

Each request is issued by a nondeterministic choice of warp, line and
kind while the run still has requests. In the pipeline model the L2
accepts the head request in any cycle (``l2req_ready`` is free), sends
the fill of any accepted read, and may leave gaps between the beats of a
fill. The pipeline model is run at three sizes. With two MSHRs and one
L2 queue entry, four requests reach every case of the wait rule. A
request in the tag stage then always leaves too little L2 queue room for
the next one to pass, so no request is held only because the tag stage
holds an undecided one. With two L2 queue entries, and then also three
MSHRs, four requests reach more overlap of requests and fills, but no hit
on a line that a waiting store names, and with three MSHRs neither an
MSHR wait nor a hit that passes a waiting request. The copies for these
sizes drop the covers that they cannot reach.

Data are tracked as version numbers. A store takes the next version of
its line when it is issued, L2 holds one version for each line, and a read
returns the version that L2 holds when it accepts the read. A load
records, when it is issued, the number of stores to its line issued
before it and the version of its own warp's last store to that line.

2 Properties
============

Both models check the properties below. A message or table state that the
design does not expect (a fill or read for a free MSHR, a second read for
one MSHR, a push into a full queue, a miss with no free MSHR, a merge into
a full list, staging that holds beats of two fills) fails an assertion.

=============================== ===============================================
Property                        Check
=============================== ===============================================
A set never holds one tag twice Invariant over the valid ways of the set
A load sees the last store of   At return, the version is at least that of the
its own warp                    warp's last store to the line before the load
Requests are served in issue    At return, the version equals the number of
order                           stores to the line issued before the load
Every load returns exactly once A return to a load that is not pending fails,
                                and the liveness property below covers loss
A hit waits only behind a store A load that hits and waits must have an older
to its line                     store to its line not yet served
Misses and stores keep issue    A miss or store served while an older request
order (pipeline model)          waits fails
A request sent with room is     A request that returned its credit when it was
served (pipeline model)         sent and then waits fails
A request passes only as the    A request that frees its entry as it is sent
oldest (pipeline model)         while an older request holds an entry fails
Every request is served and     Liveness: from every reachable state, a state
nothing deadlocks               with no pending load, empty queues and every
                                store in L2 can be reached
=============================== ===============================================

The issue-order check is stronger than the own-warp check. It covers the
outcomes in the Kalisz-L1 interface (section 3.2) for a store then a load,
a load then a store, and a load and a store from two warps. The message
model also reports a state with no enabled rule as a deadlock. In the
pipeline model the clock rule is always enabled, so the liveness property
alone detects a hang.

Cover statements confirm that the interesting cases are reached. A cover
that is never hit fails the run. Both models cover a hit, a merge, a stale
mark, an eviction, a stale fill, and a request that waits for each of its
reasons: a full merge list, no free MSHR, a full L2 queue, an older
waiting request, and for a hit a waiting store to its line. They also
cover a hit that passes a waiting request. The message model also covers
a request that is issued into an entry that an in-order queue would still
hold, because a request behind the oldest waiting one has been served.
The pipeline model adds a store invalidate, a retry that is served and
one that waits again, a request that passes as it is sent, a request held
for lack of room, a request held only because the tag stage holds an
undecided one, a served request that frees its entry ahead of a waiting
one, and each bypass added in section 5 acting in the same cycle as the
write that it forwards.

3 Results
=========

Both models pass with the rule changes of section 5. The figures below
were printed by ``model/run_models.sh``, the script that ``make model``
runs (rumur 2025.02.02, two threads, ``cc -O2 -mcx16``), with the
command ``sh model/run_models.sh build/h_models2``. The run took 11 min
27 s on a shared machine, and most of the time of each pipeline run goes
to the liveness proof.

=================================== ========= ============ ======= ==============
Run                                 States    Rules fired  Time    Result
=================================== ========= ============ ======= ==============
l1_messages                         4,679,491 13,395,376   114 s   No error found
l1_pipeline, 2 MSHRs, 1 L2Q entry   312,900   8,745,768    155 s   No error found
l1_pipeline, 2 MSHRs, 2 L2Q entries 301,766   8,946,348    163 s   No error found
l1_pipeline, 3 MSHRs, 2 L2Q entries 334,690   10,086,972   221 s   No error found
=================================== ========= ============ ======= ==============

Each model also fails when the wait rule is broken. These copies were
run on one thread. A copy of the pipeline model in which a load miss does
not wait behind an older waiting request fails after 2,519 states with
"miss or store served ahead of an older waiting request". With that
check removed, the same copy fails the issue-order check, because a load
joins an MSHR while an older store to the line waits for the L2 queue. A
copy in which a hit never waits for a store fails the issue-order check
as well, and so does a message model in which a load joins a live entry
ahead of a waiting request. A copy of the pipeline model in which a
request passes while an older one waits fails after 2,507 states with
"request passes with an older one held".

``make model`` runs the script, outside CI. It exits with a non-zero
status if a model fails to build, or if rumur reports an error, a
deadlock, a failed liveness property or a cover that was never hit.

4 Counterexamples on the plan as written
=========================================

The plan's rules 1 to 6 were first modelled as written. Each trace below
was printed by rumur and is condensed to one row per clock edge. A row
shows the state after that edge. LD and ST name a request by its line and
warp (w0, w1), loads are numbered in issue order, and E0 A(2) is an MSHR
for line A holding two loads, marked ``*`` when stale. Ready is
``l2req_ready`` in the cycle before the edge, and L2Q is the number of
requests in the L2 request queue. Each trace can be replayed as a
directed test.

4.1 L2 request queue overflow (rule 5)
--------------------------------------

This is the first failure of the pipeline model with every rule as
written. Three loads to different lines leave the input queue in
consecutive cycles while ``l2req_ready`` is low. When the third leaves,
one L2 queue entry is free and one request is in the tag stage, and one
is not fewer than one.

::

  edge  arrives   ready  tag stage   data stage   MSHRs                  L2Q
   1    LD w0 B   0      -           -            -                      0
   2    LD w0 A   0      LD B        -            -                      0
   3    LD w0 C   0      LD A        LD B miss    E0 B(1)                1
   4    -         0      LD C        LD A miss    E0 B(1) E1 A(1)        2
   5    LD C misses, allocates E2 and pushes its read into a full queue
        Assertion failed: L2 request queue overflow

The message model fails the same way. A load to A allocates E0 and
queues its read, a store to A marks E0 stale and queues, and a second
load to A allocates E1 while L2 has accepted nothing. In that model no
request is ever past the queue, so the check "fewer free entries than
requests in flight" never stops the head.

4.2 Merge list overflow (rule 5)
--------------------------------

This trace was found with the margin of section 5 applied to the MSHR and
L2 queue checks only. Four loads to line B leave the queue back to back.
When the last one leaves, E0 holds two of its three loads and the third
is in the tag stage.

::

  edge  arrives   ready  beat  tag stage        data stage       MSHRs
   1    LD w1 B   0      -     -                -                -
   2    -         0      -     LD B (load 0)    -                -
   3    LD w0 B   0      -     -                LD B miss        E0 B(1)
   4    LD w0 B   1      -     LD B joins E0    -                E0 B(1)
   5    LD w0 B   0      E0    LD B joins E0    LD B joins E0    E0 B(2)
   6    -         0      E0    LD B joins E0    LD B joins E0    E0 B(3)
   7    load 3 joins E0, whose list is full
        Assertion failed: merge list overflow

4.3 Load miss with no free MSHR (rule 5)
----------------------------------------

This trace was found with the other two checks changed, on the two-MSHR
size. One MSHR is free when loads to A and B leave the queue in
consecutive cycles. The table still shows a free entry when B leaves,
because A allocates at the same edge.

::

  edge  arrives   ready  beat  tag stage   data stage   MSHRs
   1    LD w1 C   0      -     -           -            -
   2    -         0      -     LD C        -            -
   3    LD w0 A   0      -     -           LD C miss    E0 C(1)
   4    LD w0 B   1      -     LD A        -            E0 C(1)
   5    -         0      E0    LD B        LD A miss    E0 C(1) E1 A(1)
   6    LD B misses with both MSHRs live
        Assertion failed: load miss with no free miss entry

4.4 Load merges into the entry that a store is making stale (rule 2)
--------------------------------------------------------------------

This trace was found with rule 5 changed and the fill bypass of section 5
in place, on one warp. E0 is live for line A and its read has been
accepted. A store to A and a load from A leave the queue in consecutive
cycles. The store marks E0 stale at edge 7, the load's search is captured
at the same edge and sees a normal entry, and the load joins E0 and
returns the data from before its own store.

::

  edge  arrives   ready  beat  tag stage           data stage           MSHRs
   1    ST w0 B   0      -     -                   -                    -
   2    LD w0 A   0      -     ST B                -                    -
   3    -         0      -     LD A (load 0)       ST B                 -
   4    -         1      -     -                   LD A miss            E0 A(1)
   5    ST w0 A   1      -     -                   -                    E0 A(1)
   6    LD w0 A   0      E0    ST A finds E0       -                    E0 A(1)
   7    -         0      E0    LD A finds E0       ST A marks E0        E0 A*(1)
   8    -         0      -     return load 0       LD A joins E0        E0 A*(2)
   9    -         0      -     return load 1       return load 0        -
  10    -         0      -     -                   return load 1        -
  11    load 1 returns version 0, and its own store is version 1
        Assertion failed: load misses a store of its own warp

4.5 Fill installs a line that a store has just made stale (rule 4)
------------------------------------------------------------------

This trace was found with rule 5 changed and the search bypass of section
5 in place, on one warp. The store to A marks E0 stale at the edge at
which the fill's install read takes the tag stage. The install read sees
E0 as not stale, so the fill installs version 0 after the store, and a
later load from A hits the old line. This is the case of a store one edge
before an install that the plan review left open.

::

  edge  arrives   ready  beat  tag stage           data stage           MSHRs    cache
   1    ST w0 B   0      -     -                   -                    -        -
   2    LD w0 A   0      -     ST B                -                    -        -
   3    -         0      -     LD A (load 0)       ST B                 -        -
   4    -         1      -     -                   LD A miss            E0 A(1)  -
   5    -         1      -     -                   -                    E0 A(1)  -
   6    ST w0 A   0      E0    -                   -                    E0 A(1)  -
   7    -         0      E0    ST A finds E0       -                    E0 A(1)  -
   8    -         0      -     install read        ST A marks E0        E0 A*(1) -
   9    LD w0 A   0      -     install write       install read         -        -
  10    -         0      -     LD A hits           install write        -        A v0
  11    -         0      -     -                   LD A reads v0        -        A v0
  12    load 1 returns version 0, and its own store is version 1
        Assertion failed: load misses a store of its own warp

4.6 Load joins an entry as its fill frees it (rules 2 and 4)
-------------------------------------------------------------

With rule 5 changed and neither bypass in place, the model also loses a
load. This trace is the shortest of its kind among the first 400 errors
that rumur reported for that copy (``--max-errors``). The search misses the stale mark made at edge 6, so the load joins
E0 at edge 7. At that edge the fill's first operation reads E0 as stale
with one load, returns it and frees E0, and the joining load is never
returned.

::

  edge  arrives   ready  beat  tag stage           data stage           MSHRs
   1    LD w0 A   0      -     -                   -                    -
   2    LD w1 B   0      -     LD A (load 0)       -                    -
   3    -         0      -     LD B (load 1)       LD A miss            E0 A(1)
   4    ST w0 A   1      -     -                   LD B miss            E0 A(1) E1 B(1)
   5    LD w0 A   1      E0    ST A finds E0       -                    E0 A(1) E1 B(1)
   6    -         0      E0    LD A finds E0       ST A marks E0        E0 A*(1) E1 B(1)
   7    return of load 0 frees E0 while LD A joins it
        Assertion failed: load joined an entry as it was freed

5 Rule changes
==============

The changes below remove every counterexample of section 4. The bypasses
of rules 2 and 4 are constants at the top of the pipeline model
(``SEARCH_BYPASS`` and ``FILL_BYPASS``). Setting one to false runs that
rule as first planned, and the model then fails the issue-order check
again. Rule 5 no longer stops the head, because a request that finds no
miss resource waits instead, so the overflows of sections 4.1 to 4.3
cannot occur. The room check that rule 5 first used now decides only
whether a request passes, returning its credit as it is sent. With
``HEAD_MARGIN`` set to false that check is made as first planned, and the
pipeline model fails because a request that has returned its credit
waits. The traces of sections 4.2 and 4.3 come from copies in which only
one of the three checks of rule 5 was left as planned, and those of
sections 4.4 and 4.5 from a copy with one warp, so that the failing load
and its store share a warp. With two warps the same cases fail the
issue-order check first. Every trace was printed with symmetry reduction
off.

The changed rules are as follows.

====== ======================================================================
Rule   Changed text
====== ======================================================================
2      The MSHR search of a request sees every write that the request one
       stage ahead makes at the same edge: an allocation, a merge or a
       stale mark.
4      A fill decides whether to install, and reads its merge list, when
       its first internal operation takes the tag stage. That read sees
       the stale mark or merge that the request entering the data stage
       makes at the same edge.
5      Every request is sent to the tag stage. A load that hits is
       served. A load miss that finds its merge list full, no free MSHR or
       no free L2 request queue entry waits, and so does a store that
       finds no free L2 request queue entry. A waiting request keeps its
       input queue entry and its credit until it is served, and the
       entries of other requests are freed in any order. While any
       request waits, every later request that is not a hit waits too,
       and so does a hit on a line that a waiting store names. The oldest
       waiting request is tried again in a cycle with no new request,
       and not while its previous try is in the tag stage. A waiting
       request has no effect until it is served.
====== ======================================================================

A request passes, freeing its entry and returning its credit at the edge
at which it is sent, when no request waits, the tag stage holds no
request that is still to be decided, and there is room for every outcome.
There is room when the free MSHRs outnumber the loads in the tag stage,
every live entry has more free merge places than there are loads in the
tag stage, and the free L2 request queue entries outnumber the requests
in the tag stage. A store in the tag stage is not counted against the
MSHRs and merge lists, because it never allocates or joins. Every other
request keeps its entry until the tag stage decides it. A request that is
served there frees its entry and returns its credit at that edge, one
edge after it was sent, even when an older request still waits. The
effect of waiting requests on the line rate has not been measured.

The condition on the tag stage is implied by the room check. The room
check counts the request in the tag stage, so that request cannot wait
for a miss resource, and nothing waits ahead of it. It cannot wait for a
store either. A store that was held when that request was sent still
waits, which stops the pass, or has been served and has invalidated the
line before that request's tag compare. A copy of the pipeline model
without the condition, at two L2 queue entries, passes every check with
301,910 states. The condition only keeps the entry and credit of such a
request one edge longer.

A hit is held back by a store in the tag stage as well as by a waiting
store, since the store's outcome is not known when the hit is sent. The
models found no case in which this holds back a load whose older stores
to its line have all been served, because such a load no longer hits.

6 Rules that the plan leaves open
=================================

The models needed the rules below, which the plan does not state. They are
part of the specification of the L1 partition.

1.  A request's table writes (allocation, merge, stale mark, tag
    invalidate, L2 request push) are made at the edge at which it enters
    the data stage.
2.  A tag write is made at the data-stage edge, and through rule 1 a tag
    read at that same edge sees it.
3.  A load that hits in the tags returns from the cache, whatever the MSHR
    search finds.
4.  A store invalidates the line on a hit and marks stale the live entry
    that its search finds. A stale entry takes no further loads.
5.  An MSHR's owner warp is the warp of the load that allocated it, and
    the install writes that warp into the owner field.
6.  An install takes the lowest-numbered invalid way. When every way is
    valid it takes the way that the replacement state names. The models
    allow any way there, and the design's own order is given in the
    interface document, section 3.2.
7.  A fill's internal operations begin at the edge after its last beat
    and follow each other without a gap, so no request enters the tag
    stage between them. A fill that installs takes an install read, then
    an install write that returns the first load, then one return for
    each further load. A stale fill takes one return for each load, in
    the order in which they joined, and writes no tag, owner or data.
8.  The MSHR is freed at the edge at which the operation for its last
    load takes the tag stage.
9.  The install write writes the data macros from staging at its
    data-stage edge. Every return from staging reads it at the return
    edge.
10. ``l2fill_ready`` is high between the beats of a fill. It falls after
    the fill's last beat and rises only in the cycle after the last
    return from staging has been captured by the return registers.
11. The room check of rule 5 is made for every request sent, store or
    load, because a hit or miss is not known before the tag stage.
12. A push into the L2 request queue needs a free entry before the edge.
    A head request that L2 accepts at the same edge does not make room.
13. L2 returns a line as it stands when L2 accepts the read, with every
    store accepted before the read and none accepted after it. The
    Kalisz-L1 interface (section 2.4) gives only the first half of this.

7 What the models leave out
===========================

The models leave out the following.

- Resets. The drop of a fill beat whose id names no live MSHR cannot be
  reached without a reset, so the models treat such a beat as an error.
- Victim-tag probes, and the content of victim-tag inserts. The pipeline
  model checks only that the install write evicts the line that the
  install read saw.
- The port timing of the single-port owner macro. The owner field is
  written with the tag at the install write's data-stage edge, where the
  design must avoid a collision with the owner read of the request in the
  tag stage.
- The quadrant, the slot arbiter and the credit loop. A request enters the
  input queue whenever it has room. The issue path (edges 1 to 3) is
  reduced to that arrival.
- The timing of credit returns in the message model. It frees the entry
  of a served request in the step that serves it, where the design frees
  it at the edge at which the request is sent or one edge later.
- Reuse of a freed entry in the pipeline model. Its four requests are
  used up by the time a hit has passed a waiting request, so no request
  arrives in the entry that the hit frees. The message model reaches this
  case.
- Fairness between new requests and retries. A waiting request is tried
  again only in a cycle with no new request, and the runs are too short
  to show that it is tried while new requests arrive in every cycle.
- Store completions and the store data path. Keeping a store's source
  register reserved until its L2 request is accepted is a scoreboard rule
  in the quadrant (Kalisz-L1 interface, section 3.1), outside these models.
- More than one set, the register counters and the APB side.
- Runs longer than 4 requests (pipeline) or 6 requests (messages), and the
  design's sizes of table 1. A collision that needs more requests, for
  example eight MSHRs in use with a merge list filling behind them, is not
  reached.
