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
the Kalisz-L1 design specification.

Each row names the test, model or run that covers its case, what it checks
there and the result. Bench tests are named as the testbench runs them
(``+test=NAME``). Their results are those of the twelve bench runs on the
frozen RTL (commit fa1a60a) with the bench of commit e1bee71, each of which
ended in BENCH PASS. The RTL assertions are compiled into the bench, so a run
that trips one fails. The model results are those of ``make model``
(Kalisz-L1 protocol models, section 3), and the four-state simulation is the
RTL run of ``make fourstate``. Runs are named as in the table of runs and
their records. Where no test reaches a case, the row says so.

2 Findings of the plan review
=============================

The findings of the plan review are listed below.

==== ======================================== ======== ====================================== ==============================================
ID   Failing case                             Severity Fix, or reason for none                Test or run, and result
==== ======================================== ======== ====================================== ==============================================
R1   rst_n falls just after an edge. The      serious  The top gates the port handshakes with Bench test core_reset. Resets fall at every
     partitions' reset copies act one and two          core-active, which falls with rst_n    phase of a dispatch, a fill and a return, and
     edges later, so a dispatch and a fill             and rises after the last partition has in three bursts of traffic. While rst_n is low
     beat are accepted and then lost, and              left reset (2.3).                      the monitor fails any high ready,
     ret_valid and l2req_valid still send.                                                    l2fill_ready, ret_valid or l2req_valid, and
                                                                                              after the release the ports must open
                                                                                              together. Passed.

R2   MSHR 0 holds a read of line A when the   serious  The fabric's request and fill channels Bench test core_reset, in part. A reset at
     core is reset. MSHR 0 is then allocated           share the core reset, and beats whose  nine points across a fill must leave the line
     to line B, and the late beats of A are            id has no live entry are dropped (2.4, missing, with the version that L2 holds after
     installed as B.                                   3.3 rule 7).                           the reset, and a stray fill of four beats for
                                                                                              an id with no live entry must be dropped
                                                                                              (FILL_DROPS reads 4). Passed. Late beats of a
                                                                                              read from before the reset, arriving when
                                                                                              their id is live again, are not covered,
                                                                                              because the bench's L2 forgets its reads at
                                                                                              the reset as the fix requires of the fabric.

R3   One install cycle cannot write eight     serious  An install is two internal operations, Bench test l1_hazards and the pipeline model.
     data macros, return the line and rewrite          each further merged load gets one      Four merged loads of one line are followed at
     the owner word, because these                     return operation from staging, and     once by a second fill, and every load must
     single-port macros are read and written           l2fill_ready stays low while staged    return its own line after a single L2 read.
     one and two edges apart. Merged loads             data are owed (3.3).                   The assertions owner_port_free, no_beat_lost
     had no return slot, and the next fill                                                    and no_interleave hold throughout. Passed. The
     overwrote staging.                                                                       pipeline model finds no error at either size
                                                                                              (209,525 and 155,569 states).

R4   l2req_ready falls after stores S2 and S3 serious  An L2 request queue of at least four   Bench test l2_backpressure. Store and miss
     have left the input register, and they            entries. A request that finds it full  streams run under bursts of l2req_ready low
     have nowhere to wait.                             waits in its input queue entry, and    for 10 to 30 cycles, and six stores from
                                                       later misses and stores wait behind it quadrant 0 and four requests from the other
                                                       (3.3 rule 5).                          quadrants wait while l2req_ready is held low
                                                                                              for 70 cycles. A waiting request must not
                                                                                              change or drop, every store must reach L2 once
                                                                                              and in order, and the L2 queue's no_overflow
                                                                                              assertion holds. Passed.

R5   With one input register as the credit    serious  An input queue as deep as the credit   Bench test workload. The line rate over 1,000
     pool, grant, arrival and credit return            loop, with eight entries and eight     cycles of a four-quadrant hit stream must be
     take three edges, so requests arrive              credits (4.1).                         at least 102.0 GB/s. Passed at 102.4 GB/s.
     once in three cycles (34 GB/s).

R6   The hardened quadrant has no index pin,  serious  The top raises decay_tick of one       Bench test throttle. Decay runs every three
     so all four decay their warp 0 in the             quadrant at a time (3.1, 3.2).         cycles for 404 cycles, and the scores read
     same cycle and the throttle takes one                                                    back must match one count of ticks given to
     message of the four.                                                                     one quadrant at a time, with a bucket edge
                                                                                              crossed in every quadrant. The assertion
                                                                                              a_one_decay allows at most one decay message a
                                                                                              cycle. Passed.

R7   A bank's 256 return pins need 12.3 um of serious  Each bank's return pins spread on M5   Run l19, routed with no router violation after
     M5 at one pin a track and 24.6 um at              over the bank's whole width of 43.4 um the clean stage, and routing and DRC clean at
     two, but the bank channel is 10 um wide.          (6.3).                                 sign-off (SIGNOFF PASS). The floorplan check
                                                                                              passes on its database with ret_* on the south
                                                                                              edge on M5. That check does not measure the
                                                                                              spread. On the same database each bank's 256
                                                                                              return pins span 43.25 um of M5, one pin every
                                                                                              three tracks.

R8   With two-entry issue queues and a        serious  The top grants issue slots, and a      Bench test workload. Issue to line data must
     round-robin port, an issued load waits            quadrant issues only in a granted      take at most 8 cycles in the four-quadrant
     up to four grants, and issue to line              slot, so the load path of 4.1 holds    stream, and a quadrant's lone hits at most
     data takes 12 cycles in a four-quadrant           under contention (3.1, 4.1).           three cycles more than with the block idle
     stream.                                                                                  while the other three stream. Passed, with 6
                                                                                              cycles over 1,000 loads, and 12 cycles against
                                                                                              10 for the lone hits.

R9   A decay that lowers the highest warp's   minor    The mask compares the cutoff with each Bench test throttle. With a capacity of 1, the
     bucket bars every warp for about five             bucket delayed to match it (3.1, 4.3). highest warp streams hits while nine decay
     cycles, because the mask uses the                                                        rounds of 120 take its score to 0. Its largest
     current bucket while the cutoff lags.                                                    gap between returns must not grow over the gap
                                                                                              before the decay, and it must return more than
                                                                                              64 lines meanwhile. Passed.

R10  The outcome of an APB transfer next to a minor    A transfer that starts within three    Bench test both_resets. Writes and reads of
     core-reset edge is undefined, because             pclk periods of either edge may end    CAPACITY start in each pclk period from four
     the bridge sees the reset 20 to 30 ns             either way, but never with a partial   before to four after the fall and the rise of
     late.                                             effect (2.4).                          a core reset. Within three pclk periods of an
                                                                                              edge either outcome is allowed, but a read
                                                                                              must return a value that the register held or
                                                                                              was written, and outside that window PSLVERR
                                                                                              must follow the reset. Passed.

R11  Cells locked at twice the estimate give  minor    Not changed. Synthesis settings alone  Not covered. No test checks the ceiling, since
     the size check a ceiling of three times           move the count by half, so the locked  nothing was changed. The size check passed in
     the estimate.                                     figure is loose on purpose (11).       runs q16, l19 and k21 at 17,803, 20,009 and
                                                                                              13,766 cells (buffers and ties aside) against
                                                                                              ceilings of 60,000, 57,000 and 36,000. The
                                                                                              routed counts are 19,454, 26,708 and 17,753
                                                                                              against estimates of 20,000, 19,000 and
                                                                                              12,000.

R12  A mid cut of the spine carries about 340 minor    Confirmed at the top's global route:   Run k21. Global route ended without overflow,
     long nets against about 410 horizontal            131,916 overflow with every partition  and detailed route with the clean stage left
     tracks.                                           layer blocked. Quadrant signals stop   no router violation. Routing and DRC pass at
                                                       at M5 and the top routes over the      sign-off, and make check-targets measures the
                                                       quadrants on M6, which left 60         spine at 11.976 um and the channels between
                                                       overflow at the west end of the spine  quadrants at 11.994 um. Passed.
                                                       in run k8.
==== ======================================== ======== ====================================== ==============================================

3 Findings of the second review
===============================

A second review of the revised plan found the five cases below. R13 to R17
are its cases 1 to 5.

==== ======================================== ======== ====================================== ==============================================
ID   Failing case                             Severity Fix, or reason for none                Test or run, and result
==== ======================================== ======== ====================================== ==============================================
R13  An MSHR for line A is live and its L2    serious  The MSHR search and the decision to    Bench test l1_hazards and the pipeline model.
     read has been sent. A store to A and a            install a fill also see a stale mark   A store and a load of one warp are swept one
     load from A of one warp leave the input           made by the request one stage ahead    cycle at a time against the release of a live
     queue in consecutive cycles. The store's          (3.3 rules 2 and 4).                   MSHR's fill, from six cycles before it to nine
     stale mark is written at edge 5, when                                                    after. The model fails any load that returns
     the load's search is captured and still                                                  data from before its own warp's store. Passed.
     sees a normal entry, so the load merges                                                  The pipeline model finds no error with the
     and returns data from before the store.                                                  search bypass of rule 2.

R14  Warp 5 stores r7 to line A and then      serious  The scoreboard keeps a store's source  Bench test l2_backpressure. Warp 5 stores r7
     loads r7 from line B, which hits. The             register reserved until its L2 request to line A with l2req_ready low for 30 cycles
     store waits 20 cycles for l2req_ready             is accepted, and the compute unit      and then loads r7 from line B, which hits. The
     while the load returns and overwrites             reads the store data at that handshake load must return after the store's handshake,
     r7, so the compute unit reads B's data            (3.1, 4.2).                            and the store must read r7 as written by the
     for the store to A.                                                                      load before it. The same order is then checked
                                                                                              for every warp in four rounds. Passed.

R15  One MSHR is free and two loads that miss serious  Each request is checked in the tag     Bench test l1_hazards and the pipeline model.
     leave the queue back to back. The second          stage against the MSHRs, merge places  Seven MSHRs wait on L2 while one warp sends
     reaches the tag stage before the first's          and L2 queue entries then free, and a  two misses back to back, three to five loads
     allocation shows, finds no free entry             request that finds none waits in its   of one line enter a merge list back to back,
     and never returns. Two merges into a              input queue entry with no effect (3.3  two merges meet a list with one free place,
     list with one free place, and three L2            rule 5).                               and three misses follow up to five stores held
     requests against two free queue entries,                                                 by l2req_ready. Every load must return, with
     fail the same way.                                                                       exactly eight reads live in the first case.
                                                                                              The assertions no_miss_without_entry,
                                                                                              no_list_overflow and the L2 queue's
                                                                                              no_overflow hold. Passed. The pipeline model
                                                                                              finds no error at either size.

R16  The tag and victim-tag valid bits are    serious  After release every partition writes   Bench tests core_reset and throttle, and the
     held in macros, which a reset does not            all of its tag, owner and victim-tag   four-state RTL simulation. Lines cached before
     clear. A line cached before a core reset          words invalid, and the ports open only each core reset and written in L2 during it
     still hits after it, although L2 has              when all have finished (2.6).          must miss after it. The eleven resets of the
     changed the line meanwhile. At power-up                                                  throttle's score-loop sweep reuse the same
     random valid bits give false hits and                                                    lines, and the last trial reads back exact
     duplicate tags.                                                                          victim-tag scores. Passed. In the four-state
                                                                                              RTL simulation the macros start unknown, and
                                                                                              the ports and partition boundaries must stay
                                                                                              known after the release through misses, a
                                                                                              merge, a store and hits. Passed from both
                                                                                              starts. The bench's macros start at zero, so
                                                                                              random valid bits at power-up are checked only
                                                                                              in the four-state simulation, as unknown
                                                                                              values.

R17  The front end holds disp0_valid high     serious  The top gates dispN_valid into the     Bench test core_reset. disp1_valid is held
     through the reset release. The quadrant           quadrants, and l2fill_valid into the   high through the reset and the release at four
     leaves reset before core-active rises             L1, with the same core-active signal   phases of a dispatch, and every quadrant's
     and captures the operation while the              that gates the matching ready (2.3).   offer is held through three resets during
     gated ready is still low, so the front                                                   traffic. Each held load must return exactly
     end offers it again and it issues twice.                                                 once. Passed. An l2fill_valid held high
                                                                                              through the release is not covered, because
                                                                                              the bench's L2 offers no beat at the release.
==== ======================================== ======== ====================================== ==============================================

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
  one-quadrant miss storm. It reads 0 after 324 evictions.
- The final revision's added flops could overflow frozen scan chains. The
  base quadrant's chains leave room for them (specification section 9).
- A store one edge before an install might let a stale line be installed.
  This was left to the pipeline model, which showed it, and R13 makes the
  install decision see a stale mark made at the same edge (rule 4).
- A core request that is already high when the core leaves reset should
  not be served (the comment on the launch condition of ``top_cfg``). The
  bridge's synchronizers have no reset, so each output is a sample of its
  input, taken while the clocks run through the reset. The core side leaves
  reset unarmed and arms only on a sample of the request low, so it never
  serves a request that is already high. The APB side takes the core as up
  only from a sample, so it raises a request during a core reset only in the
  reset's first two pclk periods, and it ends that request with PSLVERR. A
  transfer that ends with PSLVERR therefore has no effect, for either order
  of release of the two resets (interface 5.1). The APB reset itself is
  sampled on pclk, so it cannot clear some bridge registers at an edge that
  loads the others (2.3).

5 Findings of the final revision review
=======================================

A review of the final revision's graded throttle (section 10, and sections
3.5 and 4.2 of the interface document) found the ten cases below. R18 to R27
are its cases 1 to 10. The tests are cases of the final revision's testbench
and of its scan shift simulation. The final bench (the patch in ``eco/``)
passes every run on the final RTL, and the scan shift simulation flushes the
final quadrant's chains. Rows R18, R19 and R22 to R26, and the bench part of
R20, have been checked one by one against what the final bench runs
exercise, and each names the runs that cover its case and the result seen.
R20's scan part, R21 and R27 name the scan shift simulations and the select
check of the rebuilt final revision (runs f4 and f5). The rules of R18 to
R27 were written for a count that ran up; the final RTL counts down (section
10), and the fixes stand as rewritten there.

==== ======================================== ======== ====================================== ==============================================
ID   Failing case                             Severity Fix, or reason for none                Test or run, and result
==== ======================================== ======== ====================================== ==============================================
R18  Entry 2 is 0 and a warp at distance 2    serious  The reset takes priority at every edge Final bench: table write in the cycle before
     waits with a load and count 63. A write           at which the quadrant is in reset      the quadrant's reset edge, and a table write
     of 3 to word 34 is captured at edge c             (entry 0, count 63, no cfg_rvalid).    started in each pclk period of a
     and the quadrant's registers take the             The top's core side takes the reset    minimum-length core reset. The entry must read
     core reset at edge c+1, or the write              first and waits for no answer, and the 0 in the first transfer after the reset, every
     starts during a core reset of minimum             APB side ends the transfer with        write started while rst_n is low must end with
     length. Neither the entry, the APB                PSLVERR. A write that starts while     PSLVERR, and a warp throttled again after the
     response nor the issue edge follows from          rst_n is low ends with PSLVERR, has no reset must issue no load until the table is
     the rules.                                        effect and is not held. Every entry is written again. Final bench run
                                                       0 after the reset (10.4, interface     +test=core_reset +graded=resets. The core
                                                       3.5).                                  reset falls one clk cycle later in each of 41
                                                                                              trials, from the setup phase of a write of 3
                                                                                              to word 34 until after PREADY, and a write
                                                                                              starts in each of the three pclk periods of a
                                                                                              30 ns core reset. Entry 2 read 0 in the first
                                                                                              transfer after every reset, every write
                                                                                              started while rst_n was low ended with
                                                                                              PSLVERR, and a warp throttled again at
                                                                                              distance 2 issued no load in 150 cycles until
                                                                                              entry 2 was written. Passes. The reset's
                                                                                              priority over a write at the same edge cannot
                                                                                              be seen at the ports, because the top's
                                                                                              registers take the reset two edges before the
                                                                                              quadrant's (10.4).

R19  Entry 2 is 0 and the warp's load is      serious  The outcome is settled within the      Final bench: APB reset in each pclk period
     blocked. An APB reset of minimum length           reset's 30 ns. An applied write        between the setup phase and PREADY of a table
     abandons a write of 3 to word 34 between          reaches its entry by 26.25 ns after    write, with a read in the first transfer after
     its setup phase and PREADY, and the               presetn falls. The first transfer      the reset. The read must return 0 or 3, later
     first transfer after the release reads            after the reset waits until the core   reads the same value, and the load must issue
     word 34. The read value, a later read,            side has dropped the acknowledge, so   within 30 ns of presetn falling exactly when
     the issue edge and the owner of a late            it takes its own answer and reads the  the read returns 3. Final bench run
     cfg_rvalid are all open.                          settled value. Every issue more than   +test=apb_reset +graded=inflight. An APB reset
                                                       30 ns after presetn falls follows it   falls in each of the eight pclk periods from
                                                       (10.4, interface 3.5).                 the setup phase of the write to PREADY, with a
                                                                                              lone warp at distance 2 waiting on entry 2 at
                                                                                              0. The entry settled at 0 for the reset in the
                                                                                              setup phase and at 3 for the other seven, a
                                                                                              second read gave the same value each time, and
                                                                                              the load issued within 30 ns of the fall of
                                                                                              presetn exactly when the entry read 3. Passes.

R20  Every entry is 0 and a base pattern is   minor    The claim is limited to function mode, Final bench: an all-zero table against the
     shifted through chain 0 in shift mode.            with scan_out excepted, because it     base model in function mode, every port but
     Each bit leaves scan_out 47 shift cycles          shows the last flop of a chain. The    scan_out compared at every edge. Every final
     late, against the claim that every port           chain lengths, polarities and the      bench run drives a copy of the base RTL in
     matches the base cycle for cycle.                 796-cycle flush of shift mode are      lockstep with the final block, from the third
                                                       given (10.4, interface 3.5).           pclk edge after presetn first falls, when the
                                                                                              APB registers have taken their reset
                                                                                              (interface, 5.2), to the first table write with
                                                                                              a nonzero entry (5,945 to 34,265 edges a run
                                                                                              on the bench of the head), and no port
                                                                                              differed. Passes. Scan shift
                                                                                              simulation of the final quadrant and top (make
                                                                                              scan-shift-quadrant_final and
                                                                                              scan-shift-kalisz_final, runs f4 and f5):
                                                                                              chains 0 and 1 of 796 flops as shifted in, 2
                                                                                              and 3 of 795 inverted, and the top's chains 22
                                                                                              to 24 of 740, 740 and 82 as in the base.
                                                                                              Passes.

R21  Four chains of (2,996 + 186) / 4 = 796   minor    Chains 0 and 1 hold 796 flops and      Scan shift simulation of the final quadrant,
     flops hold 3,184 flops, two more than             chains 2 and 3 hold 795, because the   which must find 796, 796, 795 and 795 flops on
     the final quadrant has.                           stitching gives the two remaining      chains 0 to 3 (make scan-shift-quadrant_final,
                                                       flops to the first chains in pin order run f4). It found exactly those, and every
                                                       (10.2).                                chain flushed. Passes.

R22  Entry 2 is 3. A throttled load issues at minor    Neither a store nor a load issued      Final bench: a store between two throttled
     edge e and a store at e+1, with a load            while M(k-1) is 0 resets the count,    loads with entry 2 at 3. The second load must
     behind it. The count rule issues that             which advances as usual (interface     issue at e+3. Final bench run
     load at e+3, but reading "leave the               3.5).                                  +test=l2_backpressure +graded=changes. A lone
     count alone" as holding the count issues                                                 warp at distance 2 with entry 2 at 3 issues a
     it at e+4.                                                                               load, a store and a load, and the loads issued
                                                                                              at edges e and e+3. The store's own edge is
                                                                                              not seen at the ports, only that it issued
                                                                                              between them. Passes.

R23  Entry 2 is 3 and the count is 63. The    minor    A throttled load is defined as one     Final bench: a load issued at the edge at
     cutoff rises so that M(e-1) is 0 and              issued at edge k while M(k-1) is 1.    which the mask rises, whose follower must
     M(e) is 1, and a load issues at e with            After one at edge e the next load can  issue at e+1, and entry 1 with loads that must
     another behind it. The rules issue the            issue at e+N at the earliest, while M  issue at every granted edge. Final bench runs
     second at e+1, the summary sentence at            stays 1 and N is unchanged. The        +test=l1_hazards +graded=saturation and
     e+3. With N = 1 the token is back at              sentence on regaining the token N      +test=both_resets +graded=sustained. A probe
     edge e, not N cycles after the load.              cycles later is removed (interface     hit lifts the cutoff from 0 to 2 at the edge
                                                       3.5).                                  of a lone warp's load, with entry 2 at 3. That
                                                                                              load counts as throttled, as interface 3.5 now
                                                                                              gives, so the next one issued five edges later
                                                                                              (N, and two edges for a lone warp's slot) and
                                                                                              not at e+1, which the withdrawn rule gave.
                                                                                              With entry 1, bursts of loads issued at the
                                                                                              same edges as unthrottled. Passes.

R24  C(7) is 10, entry 2 is 3 and M(7) is 0.  minor    The count is set to 1 by the mask      Final bench: a probe hit that throttles a warp
     A probe hit sets M(8) to 1 and a load             register's output, M(k-1). The edge    at the edge of one of its loads. The next load
     issues at edge 8 with another behind it.          table shows the counters answering the must issue at edge 9. Final bench run
     The edge table puts the counters at edge          new mask at edge 9 (10.3).             +test=l1_hazards +graded=saturation. With
     8 with the mask, which reads as C(8) = 1                                                 entry 2 at 0, a sweep of hits finds the one
     and a next issue at edge 11. The rule                                                    issued at the mask's rising edge, 14 cycles
     gives C(8) = 11 and edge 9.                                                              after the probing load. With entry 2 at 3 that
                                                                                              load counts as throttled, as 10.3 now gives,
                                                                                              and the next one issued five edges later, at
                                                                                              edge 13 for a lone warp whose slot comes two
                                                                                              edges after its token, and not at edge 9,
                                                                                              which the withdrawn rule gave. Passes.

R25  With cutoff 15 and warps in buckets 0 to minor    Indexing not changed: entry 0 would    Final bench: cutoff 15 with warps in buckets 0
     14, the distances are 15 to 1 and no              serve only distance 0, which is never  to 14 and a different period in each entry.
     warp uses entry 0, so the 16-entry table          throttled, so it has no register. The  Each warp must issue at the rate of its own
     has 15 programmable entries. The                  cutoff is a bucket number from 0 to    entry. Final bench run +test=loads +seed=1
     cutoff's range is not stated, and a               15, so the distance runs from 0 to 15  +graded=entries. At cutoff 15, warps 0 to 14
     cutoff of 16 would have no entry.                 (10.2, interface 3.5).                 of quadrant 3 in buckets 0 to 14 stream hits,
                                                                                              with entries 1 to 15 set three apart from 20
                                                                                              to 62. No warp's loads came closer than its
                                                                                              own entry, each warp's shortest gap equalled
                                                                                              it, and every load held a token. Passes.

R26  A write of 0x3FF to word 34 reads back   minor    Bits 31:6 read 0 and written bits 31:6 Final bench: table words written with 0x3FF
     an unstated value, a write of 64 to word          are ignored, so 0x3FF reads back as    and 0x40, and writes and reads of words 32 and
     40 blocks the warp without saying so,             0x03F and 64 writes 0, which blocks.   48 to 63. The reads must return 0x03F, 0 and
     and writes to words 32 and 48 to 63 have          Writes to words 32 and 48 to 63 are    0, with no PSLVERR. Final bench run
     no stated effect.                                 ignored, and every access to words 32  +test=registers +graded=registers. Words 34
                                                       to 63 ends without PSLVERR (interface  and 40 of every quadrant take 0x3FF and 0x40,
                                                       4.2).                                  and words 32 and 48 to 63 of quadrant 1 take
                                                                                              all ones, each followed by a read. The reads
                                                                                              returned 0x03F, 0 and 0, no access ended with
                                                                                              PSLVERR, and the other entries stayed 0.
                                                                                              Passes.

R27  A final select slack of 0.10 ns at SS    minor    The final select is held to at least   Sign-off timing of the final quadrant, select
     closes in one cycle, but its pass or              125 ps of setup slack at SS, the       path at SS against 125 ps (make check-select
     fail rests on a budget outside section            budget of section 11 for both          on run f4): 241.6 ps, against 347.4 ps in the
     10, and the edge table has no edge 0              revisions, so 0.10 ns fails. Edge 0 is base. Passes. Final bench: probe hit to the
     against which to check the 8-cycle                the capture of a probe by the          first throttled issue, with the mask and token
     hit-to-mask limit.                                quadrant's probe input register, and   changed at edge 8: the final bench measures 6
                                                       the mask and token change at edge 8    cycles from the hit to the mask (figure
                                                       (10.3).                                bench_score_loop_cycles). Passes.
==== ======================================== ======== ====================================== ==============================================
