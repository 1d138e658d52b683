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
(sections 3.3 and 4) one clock edge at a time, with the input queue head,
the tag stage (edge 4), the data stage (edge 5) and the return registers
(edge 6). Its tables are read at one edge and written at a later one, and
it contains only the stalls and bypasses that the plan states, as
changed in section 5.

Both models run at the smallest size at which requests collide. The
sizes are given below against the design.

=========================== ========= ============= ==================
Quantity                    Design    Message model Pipeline model
=========================== ========= ============= ==================
Warps                       64        2             2
Lines, all in one set       any       3             3
Ways                        4         2             2
MSHRs                       8         2             3, and 2
Merge list places           4         2             3
Input queue entries         8         none          2
L2 request queue entries    4 or more 2             2
Beats in a fill             4         1             2
Requests in one run         no limit  7             4
=========================== ========= ============= ==================

Each request is issued by a nondeterministic choice of warp, line and
kind while the run still has requests. In the pipeline model the L2
accepts the head request in any cycle (``l2req_ready`` is free), sends
the fill of any accepted read, and may leave gaps between the beats of a
fill. The pipeline model is run twice. With three MSHRs four requests
cannot use up the entries, and with two the MSHR check of rule 5 always
stops the head before a merge list can overflow, so each size reaches a
check that the other cannot.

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
Nothing deadlocks               Liveness: from every reachable state, a state
                                with no pending load and empty queues can be
                                reached
=============================== ===============================================

The issue-order check is stronger than the own-warp check. It covers the
outcomes in the Kalisz-L1 interface (section 3.2) for a store then a load,
a load then a store, and a load and a store from two warps. The message
model also reports a state with no enabled rule as a deadlock. In the
pipeline model the clock rule is always enabled, so the liveness property
alone detects a hang.

Cover statements confirm that the interesting cases are reached. A cover
that is never hit fails the run. The pipeline model covers a hit, a merge,
a store invalidate, a stale mark, an eviction, a stale fill, a head that
waits under rule 5, and each bypass added in section 5 acting in the same
cycle as the write that it forwards.

3 Results
=========

Both models pass with the rule changes of section 5. The figures below
were printed by the final run of ``model/run_models.sh`` (rumur
2025.02.02, two threads, ``cc -O2 -mcx16``), which took 2 min 1 s.

=========================== ========= ============= ========= ==============
Run                         States    Rules fired   Time      Result
=========================== ========= ============= ========= ==============
l1_messages                 332,480   974,141       4 s       No error found
l1_pipeline, 3 MSHRs        209,525   5,777,880     67 s      No error found
l1_pipeline, 2 MSHRs        155,569   4,168,248     40 s      No error found
=========================== ========= ============= ========= ==============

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

The three changes below remove every counterexample of section 4. Each is
a constant at the top of the pipeline model (``SEARCH_BYPASS``,
``FILL_BYPASS`` and ``HEAD_MARGIN``), and the message model has the L2
queue part of the third (``L2Q_MARGIN``). Setting a constant to false
runs that rule as first planned, and the model then fails again. The
traces of sections 4.2 and 4.3 come from copies in which only one of the
three checks of rule 5 was left as planned, and those of sections 4.4 and
4.5 from a copy with one warp, so that the failing load and its store
share a warp. With two warps the same cases fail the issue-order check
first. Every trace was printed with symmetry reduction off.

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
5      The head of the input queue leaves only when the free MSHRs
       outnumber the loads in the tag stage, every live entry has more
       free merge places than there are loads in the tag stage, and the
       free L2 request queue entries outnumber the requests in the tag
       stage. Otherwise it waits and the credits to the top stop.
====== ======================================================================

The tag stage holds at most one request. With a load there, the head
waits while fewer than two MSHRs are free or any live entry holds three
or more loads. With a load or a store there, it waits while fewer than two
L2 queue entries are free. A store in the tag stage is not counted against
the MSHRs and merge lists, because it never allocates or joins. The effect
of these waits on the line rate has not been measured.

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
11. The MSHR and merge-list checks of rule 5 apply to every head, store or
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
- Store completions and the store data path. Keeping a store's source
  register reserved until its L2 request is accepted is a scoreboard rule
  in the quadrant (Kalisz-L1 interface, section 3.1), outside these models.
- More than one set, the register counters and the APB side.
- Runs longer than 4 requests (pipeline) or 7 requests (messages), and the
  design's sizes of table 1. A collision that needs more requests, for
  example eight MSHRs in use with a merge list filling behind them, is not
  reached.
