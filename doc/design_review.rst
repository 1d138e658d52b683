.. =============================================================================
.. design_review.rst  Faults found in the plan and their fixes
.. =============================================================================

Kalisz-L1 design review
#######################

1 Review
========

The plan of Kalisz-L1, now the Kalisz-L1 design specification, was reviewed
against the Kalisz-L1 block implementation specification before any design
work. The review worked concrete cases through the plan step by step: area
and pin counts against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. Only faults
that could be shown with a failing case were kept. The plan was then fixed,
and every fix below is part of the specification.

Severity is serious where the case loses or corrupts data, hangs a warp or
misses a target, and minor otherwise. Section numbers in the tables refer to
the Kalisz-L1 design specification. Tests and runs are named as the testbench
runs them (``+test=NAME``) and are planned coverage, not results.

2 Findings of the plan review
=============================

The findings of the plan review are listed below.

==== ======================================== ======== ====================================== ====================
ID   Failing case                             Severity Fix, or reason for none                Planned test or run
==== ======================================== ======== ====================================== ====================
R1   rst_n falls just after an edge. The      serious  The top gates the port handshakes with core_reset
     partitions' reset copies act one and two          core-active, which falls with rst_n
     edges later, so a dispatch and a fill             and rises after the last partition has
     beat are accepted and then lost, and              left reset (2.3).
     ret_valid and l2req_valid still send.

R2   MSHR 0 holds a read of line A when the   serious  The fabric's request and fill channels core_reset
     core is reset. MSHR 0 is then allocated           share the core reset, and beats whose
     to line B, and the late beats of A are            id has no live entry are dropped (2.4,
     installed as B.                                   3.3 rule 6).

R3   One install cycle cannot write eight     serious  An install is two internal operations, l1_hazards and the
     data macros, return the line and rewrite          each further merged load gets one      pipeline model
     the owner word, because these                     return operation from staging, and
     single-port macros are read and written           l2fill_ready stays low while staged
     one and two edges apart. Merged loads             data are owed (3.3).
     had no return slot, and the next fill
     overwrote staging.

R4   l2req_ready falls after stores S2 and S3 serious  An L2 request queue of at least four   l2_backpressure
     have left the input register, and they            entries, and the input queue head
     have nowhere to wait.                             waits until free entries cover the
                                                       requests in flight (3.3 rule 5).

R5   With one input register as the credit    serious  An input queue as deep as the credit   workload
     pool, grant, arrival and credit return            loop, with eight entries and eight     (return_gbps)
     take three edges, so requests arrive              credits (4.1).
     once in three cycles (34 GB/s).

R6   The hardened quadrant has no index pin,  serious  The top raises decay_tick of one       throttle
     so all four decay their warp 0 in the             quadrant at a time (3.1, 3.2).
     same cycle and the throttle takes one
     message of the four.

R7   A bank's 256 return pins need 12.3 um of serious  Each bank's return pins spread on M5   floorplan check and
     M5 at one pin a track and 24.6 um at              over the bank's whole width of 43.4 um placed route of
     two, but the bank channel is 10 um wide.          (6.3).                                 l1_cache

R8   With two-entry issue queues and a        serious  The top grants issue slots, and a      workload
     round-robin port, an issued load waits            quadrant issues only in a granted      (issue-to-data
     up to four grants, and issue to line              slot, so the load path of 4.1 holds    latency)
     data takes 12 cycles in a four-quadrant           under contention (3.1, 4.1).
     stream.

R9   A decay that lowers the highest warp's   minor    The mask compares the cutoff with each throttle
     bucket bars every warp for about five             bucket delayed to match it (3.1, 4.3).
     cycles, because the mask uses the
     current bucket while the cutoff lags.

R10  The outcome of an APB transfer next to a minor    A transfer that starts within three    both_resets
     core-reset edge is undefined, because             pclk periods of either edge may end
     the bridge sees the reset 20 to 30 ns             either way, but never with a partial
     late.                                             effect (2.4).

R11  Cells locked at twice the estimate give  minor    Not changed. Synthesis settings alone  none (the run
     the size check a ceiling of three times           move the count by half, so the locked  records compare
     the estimate.                                     figure is loose on purpose (11).       counts with the
                                                                                              estimate)

R12  A mid cut of the spine carries about 340 minor    Confirmed at the top's global route:   global route of the
     long nets against about 410 horizontal            131,916 overflow with every partition  top, runs k6 to k8
     tracks.                                           layer blocked. Quadrant signals stop
                                                       at M5 and the top routes over the
                                                       quadrants on M6, which leaves 60
                                                       overflow at the west end of the spine.
==== ======================================== ======== ====================================== ====================

3 Findings of the second review
===============================

A second review of the revised plan found the five cases below. R13 to R17
are its cases 1 to 5.

==== ======================================== ======== ====================================== ====================
ID   Failing case                             Severity Fix, or reason for none                Planned test or run
==== ======================================== ======== ====================================== ====================
R13  An MSHR for line A is live and its L2    serious  The MSHR search and the decision to    l1_hazards and the
     read has been sent. A store to A and a            install a fill also see a stale mark   pipeline model
     load from A of one warp leave the input           made by the request one stage ahead
     queue in consecutive cycles. The store's          (3.3 rules 2 and 4).
     stale mark is written at edge 5, when
     the load's search is captured and still
     sees a normal entry, so the load merges
     and returns data from before the store.

R14  Warp 5 stores r7 to line A and then      serious  The scoreboard keeps a store's source  l2_backpressure
     loads r7 from line B, which hits. The             register reserved until its L2 request
     store waits 20 cycles for l2req_ready             is accepted, and the compute unit
     while the load returns and overwrites             reads the store data at that handshake
     r7, so the compute unit reads B's data            (3.1, 4.2).
     for the store to A.

R15  One MSHR is free and two loads that miss serious  The head leaves only when the free     l1_hazards,
     leave the queue back to back. The second          MSHRs, free merge places and free L2   l2_backpressure and
     reaches the tag stage before the first's          queue entries all exceed the requests  the pipeline model
     allocation shows, finds no free entry             already past the queue (3.3 rule 5).
     and never returns. Two merges into a
     list with one free place, and three L2
     requests against two free queue entries,
     fail the same way.

R16  The tag and victim-tag valid bits are    serious  After release every partition writes   core_reset
     held in macros, which a reset does not            all of its tag, owner and victim-tag
     clear. A line cached before a core reset          words invalid, and the ports open only
     still hits after it, although L2 has              when all have finished (2.6).
     changed the line meanwhile. At power-up
     random valid bits give false hits and
     duplicate tags.

R17  The front end holds disp0_valid high     serious  The top gates dispN_valid into the     core_reset
     through the reset release. The quadrant           quadrants, and l2fill_valid into the
     leaves reset before core-active rises             L1, with the same core-active signal
     and captures the operation while the              that gates the matching ready (2.3).
     gated ready is still low, so the front
     end offers it again and it issues twice.
==== ======================================== ======== ====================================== ====================

4 Suspected, not shown
======================

The plan review also raised four doubts that it could not show with a
failing case. They are kept here with what answers each of them.

- Store data had no path through the block. The specification now states
  that it reaches L2 on the compute unit's store data path, matched by
  ``l2req_id``, and R14 fixed when that data is read.
- Victim-tag inserts could starve under a probe every cycle. MSHR
  back-pressure bounds the probe rate, dropped inserts are counted in
  ``VTA_DROPS``, and the vta_storm run reads the counter after a
  one-quadrant miss storm.
- The final revision's added flops could overflow frozen scan chains. The
  base quadrant's chains leave room for them (specification section 9).
- A store one edge before an install might let a stale line be installed.
  This was left to the pipeline model, which showed it, and R13 makes the
  install decision see a stale mark made at the same edge (rule 4).
