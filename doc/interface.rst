======================================================
Kalisz-L1 interface: ports, registers and ordering
======================================================

1 Overview
==========

Kalisz-L1 takes decoded memory operations from the front end of one GPU
compute unit, issues them from four scheduler quadrants of 16 warps, and
serves loads from a 32 KB, 4-way L1 data cache that returns one 1024-bit
line per cycle. Misses and write-through stores go to L2 over a request
channel, and lines come back over a 256-bit fill channel. A throttle keeps
warps with low locality scores from issuing loads. Configuration is APB on
its own clock.

Every signal is active high unless its name ends in ``_n``. Every transfer
on the core clock happens at a rising edge of ``clk``. A warp is named
block-wide by a 6-bit number, quadrant in bits 5:4 and the quadrant's own
warp in bits 3:0.

2 Top-level ports
=================

2.1 Clocks and resets
---------------------

The block has two clocks, asynchronous to each other, as listed below.

========== ====== ========================================================
Port       Dir    Function
========== ====== ========================================================
clk        in     Core clock, 1.25 ns (800 MHz) in function mode
rst_n      in     Core reset, active low, asynchronous assertion
pclk       in     APB clock, 10 ns
presetn    in     APB reset, active low, asynchronous assertion
========== ====== ========================================================

2.2 Dispatch
------------

There is one dispatch port for each quadrant N (0 to 3). An operation
transfers to warp ``dispN_warp`` of quadrant N at a rising edge where
``dispN_valid`` and ``dispN_ready[dispN_warp]`` are both high. Each
ready bit comes from a register and tells whether that warp's buffer has a
free place at the next edge, and it is high whenever fewer than two of the
warp's operations wait to issue. A warp number at or above WARPS never
transfers. A quadrant takes one issue slot for each operation that can use
one, and none while it has no eligible operation, so the other quadrants
keep the line rate between them.

=================== ====== ====================================================
Port                Dir    Function
=================== ====== ====================================================
dispN_valid         in     An operation is offered
dispN_warp[3:0]     in     Warp within the quadrant
dispN_op[55:0]      in     Decoded operation (Table 1)
dispN_ready[15:0]   out    One ready bit for each warp of the quadrant
=================== ====== ====================================================

The decoded operation has the fields below. Bits 6:0 (the byte offset in
the line) and bits 55:51 are carried for the front end's own use and are
ignored, since the whole line returns.

=========== ===============================================================
Bits        Field
=========== ===============================================================
43:0        Byte address; the line address is bits 43:7
49:44       Register: destination of a load, source of a store
50          1 for a store, 0 for a load
55:51       Ignored
=========== ===============================================================

2.3 Line return
---------------

A load's line leaves on the return port with the warp and register that
the load named. There is no ready signal, because the load writeback always
accepts. Bank b of the line (bytes 32b to 32b+31) is
``ret_data[256b+255:256b]``.

=================== ====== ====================================================
Port                Dir    Function
=================== ====== ====================================================
ret_valid           out    A line is returned in this cycle
ret_warp[5:0]       out    Block-wide warp of the load
ret_reg[5:0]        out    Destination register of the load
ret_data[1023:0]    out    The 128-byte line
=================== ====== ====================================================

2.4 L2 request and fill
-----------------------

Requests transfer when ``l2req_valid`` and ``l2req_ready`` are both high.
A read (``l2req_kind`` 0) names its miss entry in ``l2req_id`` bits 2:0,
with bits 11:3 zero. A store (``l2req_kind`` 1) names its warp in bits 11:6
and its source register in bits 5:0. A store carries no data here. The
compute unit reads the store's source register at the store's handshake
and sends the data to L2 on its own store data path, matched by
``l2req_id``. The source register stays reserved in the quadrant's
scoreboard until that handshake.

A fill is four beats of 256 bits, beat 0 (bytes 0 to 31) first, each
transferred when ``l2fill_valid`` and ``l2fill_ready`` are both high, all
with the read's ``l2fill_id``. The four beats of one fill are not
interleaved with another fill's beats, but may have gaps between them.
Fills of different reads may return in any order. A beat whose id names no
live miss entry is accepted and dropped.

=================== ====== ====================================================
Port                Dir    Function
=================== ====== ====================================================
l2req_valid         out    A request is offered
l2req_ready         in     L2 accepts the request
l2req_kind          out    0 read, 1 write-through store
l2req_id[11:0]      out    Miss entry of a read; warp and register of a store
l2req_line[36:0]    out    Line address
l2fill_valid        in     A fill beat is offered
l2fill_ready        out    The L1 accepts the beat
l2fill_id[11:0]     in     Miss entry that the fill answers
l2fill_data[255:0]  in     One beat of the line
=================== ====== ====================================================

L2 must obey these rules:

- A read returns the line as it stands when L2 accepts the read. It
  includes every store to that line accepted before it and no store accepted
  after it.
- The request and fill channels share the core reset. No fill for a read
  accepted before a core reset is offered after it.

2.5 APB
-------

The APB port follows AMBA APB (version 2.0 with ``PREADY`` and ``PSLVERR``)
on ``pclk``. Byte address bits 11:8 select a 64-word window and bits 7:2 the
word. Bits 1:0 are ignored, and every access is 32 bits wide.

=================== ====== ====================================================
Port                Dir    Function
=================== ====== ====================================================
apb_psel            in     Select
apb_penable         in     Access phase
apb_pwrite          in     1 for a write
apb_paddr[11:0]     in     Byte address
apb_pwdata[31:0]    in     Write data
apb_prdata[31:0]    out    Read data, valid while apb_pready is high
apb_pready          out    Transfer ends
apb_pslverr         out    Transfer failed with no effect
=================== ====== ====================================================

The windows are as follows. An access above 0x5FF ends with PSLVERR and no
effect.

=============== =================================
Byte address    Window
=============== =================================
0x000 - 0x0FF   Top (throttle and decay)
0x100 - 0x1FF   Quadrant 0
0x200 - 0x2FF   Quadrant 1
0x300 - 0x3FF   Quadrant 2
0x400 - 0x4FF   Quadrant 3
0x500 - 0x5FF   L1 partition
=============== =================================

2.6 Scan
--------

The scan ports below are used in scan shift mode only. In function mode
``scan_en`` and ``scan_mode`` are held at 0.

=================== ====== ====================================================
Port                Dir    Function
=================== ====== ====================================================
scan_en             in     Shift enable
scan_mode           in     Test mode: bypasses the reset synchronizers
scan_in[24:0]       in     Chain inputs
scan_out[24:0]      out    Chain outputs
=================== ====== ====================================================

Chains 0 to 15 are quadrant n's chains 4n to 4n+3, chains 16 to 21 the L1's,
chains 22 and 23 the top's core-clock registers, and chain 24 the APB-side
registers on ``pclk``.

3 Operation
===========

3.1 Issue
---------

Each warp holds at most two operations and issues them in order. In a cycle
in which the top has granted the quadrant an issue slot, the quadrant
issues the operation at the head of the oldest eligible warp. Age is the
order in which operations reached the head of their warp's buffer. When two
operations reach their heads at one edge, the one moved up behind an issued
operation is the older. A head operation is eligible when all of these hold:

- the warp's scoreboard has a free entry (four per warp);
- its register is not reserved in the warp's scoreboard, by a load's
  destination or a store's source;
- for a load, the warp is not throttled (Section 3.4), or in the final
  revision holds a token (Section 3.5).

An issued load reserves its destination register until its line returns.
An issued store reserves its source register until its L2 request is
accepted. A register reserved in one cycle is seen by the select in the
next.

The top grants at most one issue slot per cycle, round robin among the
quadrants that want one, and only while it holds a credit for the L1's
input queue. Two quadrants therefore never issue in the same cycle. A slot
that its quadrant leaves unused returns its credit.

After each edge the quadrant counts, up to 3, the operations that can use a
slot. A warp adds its head operation when it is eligible, and the operation
behind it when the warp keeps its head and that operation would be eligible
at the head. The operation issued at the edge is not counted. A slot
decided in the cycle after edge k serves issue edge k+3, and the quadrant
wants it only when its count after edge k is greater than the number of its
slots that serve edges k+1 and k+2. A slot that serves edge k+1 while no
operation of the quadrant is eligible after edge k is lost, and is left out
of that number. An operation that becomes eligible with no slot on its way
therefore issues three edges later at the earliest.

Each grant goes to the first quadrant that wants a slot, counting up from
the quadrant after the one granted last and wrapping from 3 to 0. A core
reset leaves quadrant 0 as the one granted last. When every quadrant wants
a slot after a core reset, the first four grants therefore go to quadrants
1, 2, 3 and 0 in that order.

3.2 Loads and stores in the L1
------------------------------

A load that hits returns its line five edges after its issue edge, whatever
the other quadrants do, and leaves the block in the following cycle, unless
a fill's internal operations hold the L1's tag stage. A load that misses
allocates a miss entry, or joins the live entry of its line, and queues an L2
read. Every load miss probes its warp's victim tags once, when it is served.
When the
four fill beats have arrived, the line is installed in the lowest invalid
way of its set, or where every way is valid in the way that the set's
replacement pointer names, every load waiting on it returns in the
order in which it joined, and the evicted line's tag is sent to the victim
tags of its owner warp.

Each set has a 2-bit replacement pointer, which a core reset sets to
way 0. Every install in the set, into an invalid way or a valid one, sets
the pointer to the way after the one just filled, and way 3 is followed by
way 0. Hits, stores, stale fills and installs in other sets leave it
unchanged. For example, after a core reset four lines installed in one set
take ways 0 to 3 and leave the pointer at way 0, so a fifth line evicts the
first and a sixth evicts the second.

A store writes through to L2 and invalidates the line if it is present. A
store to a line with a live miss entry marks that entry stale. The stale
fill returns its data to the loads that joined before the store and is not
installed. A load after the store allocates a new entry.

Requests are served in the order in which they were issued, except that a
hit does not wait for a request that waits for a miss resource. A load
miss whose line's entry already holds four loads, or that finds all eight
miss entries live or the L2 request queue full, and a store that finds the
L2 request queue full, wait in the L1 with no effect. While one waits,
every later miss and store waits behind it in issue order, and so does a
load of the line of a waiting store.
The waiting requests are served in issue order as entries, merge places and
queue entries come free, and each probes and counts only then. The L2
request queue holds four requests.

Where two requests meet on one line or resource, the outcome is as below.

=============================================== ==========================================================
Case                                            Outcome
=============================================== ==========================================================
Store then load, one line, one warp             The load returns data that includes the store
Load then store, one line, one warp             The load returns data from before the store
Load and store to one line from two warps       Served in issue order, as above
Fill install and a request to the same set      The request sees the installed line (or its absence)
                                                exactly as if it came after the install
Two quadrants in one cycle                      Cannot occur; the slot grant serializes them
Loads to one line while it misses               Join one entry, up to four loads; a fifth waits, and
                                                hits on other lines go on
Probe and insert on one victim-tag macro        The probe goes first; the insert waits, or is dropped
                                                and counted when two already wait
Hit and decay of one warp in one cycle          One hit message carries the combined score
=============================================== ==========================================================

In the block, every victim-tag insert follows an install read and an
install write of the L1, which leave that quadrant's probe input idle for
two cycles. The insert queue therefore drains before the next insert, no
insert is dropped, and ``VTA_DROPS`` stays 0. The drop path serves a
quadrant driven on its own ports.

3.3 Locality scores
-------------------

Each warp has a 10-bit score, which starts at 0. Every load miss probes the
warp's victim tags. A probe hit adds the quadrant's score increment,
saturating at 1023. When decay is enabled, the top visits one warp of the
block per decay tick, quadrants in turn, and subtracts the quadrant's decay
amount, floored at 0. After a core reset the first tick goes to quadrant 0,
and each quadrant decays its warps in order from warp 0. When a hit and a
decay meet on one warp in one cycle, the decay is applied first.

Each warp's victim tags hold two partial tags (line bits 28:2) for each
value of line bits 1:0, with one replacement bit for each such value. An
insert writes the way that its replacement bit names and then points the
bit at the other way, so the two ways hold the two latest inserts. A probe
leaves the bit unchanged, and a core reset points every bit at way 0.

3.4 Throttle
------------

The bucket of a warp is bits 9:6 of its score. The top keeps a copy of all
scores and the sum of the scores in each bucket. The cutoff is the lowest
bucket b for which the sum over buckets b to 15 is at most the programmed
capacity, but never above the highest bucket with a nonzero sum. The cutoff
is therefore 0 while every score is below 64. A warp
whose bucket is below the cutoff is throttled and may not issue loads. The
warp's stores are not throttled. In the final revision a throttled warp
still issues loads at the rate of Section 3.5.

A probe hit changes the throttle mask that the select uses exactly six
cycles after the hit is registered, which is eight edges after the probe's
input register in the quadrant captures it, so the comparison of a
warp's bucket with the cutoff always uses both from the same scores.

3.5 Graded throttle (final revision)
------------------------------------

This section applies to the final revision only. In the base revision a
throttled warp issues no loads.

In the final revision a throttled warp issues a load only while it holds a
token. Each throttled load loads a wait count from the entry N that the
quadrant's ``SLOT_PERIOD`` table holds for the warp's distance (Section
4.2), and the count then runs down to 0, at which the warp holds a token
again. Each quadrant has its own table.

The distance of a warp is the cutoff minus its bucket when the bucket is
below the cutoff, and 0 otherwise. It is formed from the same delayed bucket
and cutoff as the throttle mask (Section 3.4). The cutoff, like the bucket,
is a bucket number from 0 to 15 (``CUTOFF`` bits 3:0, and the quadrant's
``cutoff[3:0]`` input), so the distance runs from 0 to 15 and never wraps. A
warp at distance 0 is not throttled, and a throttled warp is at a distance
from 1 to 15. Distance 15 occurs only with cutoff 15 and bucket 0, and uses
entry 15 like any other. The table is indexed by distance, and entry 0 has
no register because the only warps that it would serve are never throttled.

Each warp has a 6-bit wait count W. The rules below hold for every warp
and every rising edge k of ``clk``.

- d(k) is the distance that sets the throttle mask at edge k, and the mask
  M(k) is 1 when d(k) is not 0. M(k) is the warp's ``THROTTLED`` bit after
  edge k.
- N(k) is entry d(k) of the table, as held in the cycle before edge k, and
  0 when d(k) is 0.
- A throttled load is a load that the warp issues at edge k while M(k) is 1.
- W(k) is N(k) - 2, floored at 0, when the warp issued a throttled load at
  edge k-1. Otherwise W(k) is W(k-1) - 1, floored at 0.
- At an edge k at which the warp issues a throttled load, it holds a token
  after the edge, T(k) = 1, only when N(k) is 1. At every other edge T(k)
  is 1 when N(k) is not 0 and W(k) is 0.
- A load at the head of the warp is eligible in the cycle after edge k when
  M(k) is 0 or T(k) is 1, and the other terms of Section 3.1 hold.
- In the slot request after edge k (Section 3.1), a throttled load at the
  head that is not yet eligible counts when N(k) is not 0, the other terms
  of Section 3.1 hold and its token is due by edge k+2. This is when W(k)
  is at most 2, except for a load that moved up behind a throttled load
  issued at edge k, which counts when the warp's count was last loaded
  before edge k from an entry of 1 to 3, and not when no count was loaded
  since the core reset. At most one such load is counted in a quadrant. An
  operation behind a head counts only when it would be eligible at the
  head, as in Section 3.1. When a slot serves edge k+1 and none serves edge
  k, the count is one more, up to 3, if the quadrant's last operation
  issued before edge k came from a warp (warp 0 if none since the core
  reset) that has an eligible load head and N(k) of 2 after edge k, and
  that warp holds a throttled load behind the head that is not counted and
  meets the scoreboard terms of Section 3.1. That slot serves the load
  behind when the head issues at edge k+1. A load still at the dispatch
  port is not counted, since it may find no free scoreboard entry.

A warp issues at edge k when its quadrant's ``iss_valid`` is high with its
``iss_warp`` in the cycle after edge k. Stores are never throttled. Neither
a store nor a load issued while M(k) is 0 loads the count, which runs down
as usual.

The count is loaded one edge after the load, from the quadrant's issue
register, and the load value N - 2 makes up for that edge. A warp that
issues a throttled load at edge e can therefore issue its next load at edge
e+N at the earliest, while M stays 1 and N is unchanged, because W reaches
0 at edge e+N-1. An entry of 2 gives the token back one edge after the
load, and an entry of 1 gives it back at the edge of the load itself, so
the warp's loads issue as if it were not throttled. A warp holds at most
one token, because the count holds at 0 and every throttled load spends
the token, so a warp never bursts after an idle time. An entry of 0 blocks,
as the base does. The slowest rate is one load in 63 cycles.

The slot request counts a load two edges before its token is due, so
waiting for a slot adds nothing to the period, even when no other warp of
the quadrant has work, as long as the next load has reached the warp's
buffer in time. Three cases are slower by one edge. With an entry of 2,
the load behind the head is counted only once it is in the warp's buffer.
A lone warp that takes a burst of four loads at its dispatch port
therefore issues them 2, 3 and 2 cycles apart, because the third waits at
the port while the first two fill the buffer. The issue vector comes too
late in the cycle to look up the entry of the warp that it selects, so a
load that moves up behind a throttled load counts by
the entry that loaded the count before. After a change from an entry of 0
or above 3 to one of 1 to 3, the first load after the change can therefore
issue one edge late. When loads of two warps of a quadrant wait for tokens
that are due at the same edge, only one is counted, and the other can
issue one edge late.

The example below follows one warp at distance 2, with entry 2 (word 34)
set to 3. A load reaches the head of the warp at edge 0 and another waits
behind each, every other term of Section 3.1 holds, and the quadrant has a
granted slot in every cycle. The warp's last throttled load is long past, so
its count is 0 at edge 0.

===== ===== ===== ===== ===== =====================================
Edge  M     N     W     T     Load issued at this edge
===== ===== ===== ===== ===== =====================================
0     1     3     0     1     no, the load has just reached the head
1     1     3     0     0     yes
2     1     3     1     0     no
3     1     3     0     1     no
4     1     3     0     0     yes
5     1     3     1     0     no
6     1     3     0     1     no
7     1     3     0     0     yes
===== ===== ===== ===== ===== =====================================

Loads issue at edges 1, 4 and 7, one every three cycles.

A change of cutoff, bucket or table takes effect at the warp's next
throttled load, which reads the entry then in force, and does not shorten
or lengthen a count that is already running. The exception is an entry of
0, which blocks at once, because T(k) needs N(k) not to be 0 at every edge.
A warp whose entry is written from 0 back to another value holds a token as
soon as its count is 0. A warp at distance 0 keeps counting down, and when
it is throttled again it holds a token once its count is 0. A load issued at
the edge at which the mask rises counts as throttled, although it was
selected while M was 0, so it loads the count.

A table write whose ``cfg_valid`` the quadrant captures at edge c changes the
entry at edge c+1, with ``cfg_rvalid``. T and a count loaded at edge c+2 or
later use the new entry, so the first issue that it governs is at edge c+3,
and every issue after the APB write transfer ends is governed by it. A
write changes nothing for loads already issued, whose scoreboard
reservations, L1 requests and returns go on as before. A table write, a change of distance and a throttled load that
meet at one edge all take effect as the rules above give, because each value
after edge k is computed from values held before it.

A core reset sets every entry to 0 and every count to 0, and empties the
warp buffers (Section 5.1), so a load that waited at a head is gone and must
be dispatched again. The reset takes priority over every rule above. The
quadrant's ``rst_n`` port lands on a register, so its registers are in reset
at edge j+1 when ``rst_n`` is low at edge j. At such an edge every entry
becomes 0 and every count 0, whatever table write or load meets it, and
``cfg_rvalid`` stays low. A write captured at edge c is therefore lost when
edge c+1 is in reset, and a write applied at edge c+1 is cleared at the
first edge in reset after it.

At the top ports every entry reads 0 after a core reset, whatever the
response of a table write that met the reset, until a write that starts
after the reset changes it. A transfer that the reset leaves without a
``cfg_rvalid`` ends with PSLVERR, because the bridge ends every transfer
that is waiting when it sees the core reset. A table write whose transfer
starts while ``rst_n`` is low ends with PSLVERR and no effect, whatever the
APB reset does, and it is not held for after the reset. One that starts
within three ``pclk`` periods after ``rst_n`` rises either ends with PSLVERR
and no effect, or ends without it and takes effect by the rules above.

After a core reset the quadrant behaves as the base until the table is
written again, so software writes it after every core reset, as it does
``SCORE_INC`` and ``DECAY_AMOUNT``. In the first cycle in which the ports
are open after the reset, every count is 0, so a throttled warp holds a
token as soon as its entry is not 0.

An APB reset alone changes no entry and no count, and the throttle goes on.
A table write abandoned by an APB reset takes effect whole or not at all,
and which of the two is settled before the APB reset's minimum length of
30 ns ends (Section 5.2). If it takes effect, its entry changes at a ``clk``
edge less than 30 ns after ``presetn`` falls. The first transfer after the
reset waits until the core side has dropped the write's acknowledge, so it
takes its own response, never that of the abandoned write.
A read of the entry in that transfer returns the settled value, 0 or the
written data, and every later read returns the same value until the entry
is written again. Every issue at a ``clk`` edge more than 30 ns after
``presetn`` falls is governed by the settled entry. The minimum lengths of
both resets are unchanged.

In function mode, with every entry at its reset value of 0, T is 0 at every
edge, so a load is eligible exactly when the base makes it eligible. Every
port except ``scan_out``, and every register word, words 32 to 63 included,
then behaves exactly as in the base revision, cycle for cycle. In function
mode ``scan_out`` shows the last flop of each chain, which need not be the
same flop in the two revisions, and has no function. Software written for
the base, provided it writes no word from 33 to 47, therefore runs
unchanged. Writing 0 to every entry returns the quadrant to the base's rule
for every issue from edge c+3 of the last write.

In scan shift mode the final revision differs from the base, because the
table and the counters are scan flops on the quadrant's four chains. The
chains of each quadrant are given below, with the block's chain indices.

============= ============ ============ ======================
Quadrant      Block        Flops        Data at ``scan_out``
chain         chain        (base 749)
============= ============ ============ ======================
0, 1          4n, 4n+1     796          as shifted in
2, 3          4n+2, 4n+3   795          inverted
============= ============ ============ ======================

The polarity is that of a chain with no inverter in its links. A bit
reaches ``scan_out`` 47 shift cycles later than in the base on chains 0 and
1, and 46 later on chains 2 and 3. The longest chain of the
block holds 796 flops, so a flush takes 796 shift cycles instead of 749.

4 Registers
===========

Registers are 32 bits wide. Unused bits and words read 0, and writes to them
are ignored. The access codes are RW (read and write), RO (read-only, writes
ignored) and WC (read-only, cleared by a write of any value, unchanged by a
read). Counters saturate at all ones, which is 0xFFFF in ``VTA_DROPS`` and
0xFFFFFFFF in the L1 counters. An event at the edge at which a write clears
its counter is counted in ``VTA_DROPS``, which then reads 1, and is lost in
the L1 counters.

4.1 Top (0x000)
---------------

=========== ============ ======== ======= ==========================================
Word        Name         Access   Reset   Function
=========== ============ ======== ======= ==========================================
0           CAPACITY     RW       0xFFFF  Bits 15:0: score capacity of the throttle
1           DECAY_PERIOD RW       0       Bits 15:0: cycles between decay ticks;
                                          0 disables decay
2           CUTOFF       RO       0       Bits 3:0: current cutoff bucket
16 - 31     BUCKET_SUM   RO       0       Bits 15:0: sum of scores in bucket (word-16)
=========== ============ ======== ======= ==========================================

A ``DECAY_PERIOD`` write applies to the interval in progress, so the next
tick comes one new period after the last tick, or at the next edge if that
time has passed. After a write from 0 the first tick comes one period after
the write.

4.2 Quadrant (0x100 times n+1)
------------------------------

=========== ============ ======== ======= ==========================================
Word        Name         Access   Reset   Function
=========== ============ ======== ======= ==========================================
0           SCORE_INC    RW       16      Bits 9:0: added to a score on a probe hit
1           DECAY_AMOUNT RW       1       Bits 9:0: taken from a score on a decay
2           VTA_DROPS    WC       0       Bits 15:0: victim-tag inserts dropped
3           THROTTLED    RO       0       Bit w: warp w is throttled
16 - 31     SCORE        RO       0       Bits 9:0: score of warp (word-16)
32 - 63     (final)      -        -       Read 0 in the base revision, and are
                                          used by the final revision as below
=========== ============ ======== ======= ==========================================

In the final revision only, words 32 to 63 are as below. Entry d of
quadrant n is at byte address 0x100 x (n+1) + 0x80 + 4d.

=========== ============ ======== ======= ==========================================
Word        Name         Access   Reset   Function
=========== ============ ======== ======= ==========================================
32          (none)       -        0       Reads 0, and writes are ignored, as
                                          distance 0 is never throttled
33 - 47     SLOT_PERIOD  RW       0       Bits 5:0: cycles N from a throttled
                                          load of a warp at distance (word-32)
                                          to its next, where 0 blocks
48 - 63     (none)       -        0       Read 0, and writes are ignored
=========== ============ ======== ======= ==========================================

A ``SLOT_PERIOD`` write takes bits 5:0 of the data and ignores bits 31:6,
and bits 31:6 read 0. A write of 0x3FF therefore reads back as 0x03F, and a
write of 64 (0x40) sets the entry to 0, which blocks. Every access to words
32 to 63 ends without PSLVERR.

4.3 L1 partition (0x500)
------------------------

=========== ============ ======== ======= ==========================================
Word        Name         Access   Reset   Function
=========== ============ ======== ======= ==========================================
0           LOAD_HITS    WC       0       Bits 31:0: loads that hit
1           LOAD_MISSES  WC       0       Bits 31:0: loads that missed, merged
                                          ones included
2           STORES       WC       0       Bits 31:0: stores sent to L2, counted
                                          as they enter the L2 request queue,
                                          before L2 accepts them
3           FILLS        WC       0       Bits 31:0: lines installed
4           EVICTIONS    WC       0       Bits 31:0: valid lines evicted and
                                          sent to victim tags
5           FILL_DROPS   WC       0       Bits 31:0: fill beats dropped for want
                                          of a live entry
=========== ============ ======== ======= ==========================================

5 Resets
========

5.1 Core reset
--------------

``rst_n`` asserts asynchronously and is released on ``clk`` through a
synchronizer. It must stay low for at least 30 ns, with both clocks
running. That covers three ``pclk`` periods, so that the APB side sees it,
and the deepest core pipeline, so that every core register is cleared.

From the instant ``rst_n`` falls, no port accepts or offers a transfer:
every ``dispN_ready`` bit, ``l2fill_ready``, ``ret_valid`` and
``l2req_valid`` are low. ``l2req_valid`` may fall without ``l2req_ready``.
After release, the partitions write every victim-tag, tag and owner word
invalid, which takes 64 cycles. The ports open together once every
partition has finished, within 80 ``clk`` cycles of the release. All
scores, registers, miss entries and queues start empty, and any line
cached before the reset is gone.

An APB transfer that starts while ``rst_n`` is low ends with PSLVERR and no
effect. A transfer that starts within three ``pclk`` periods before
``rst_n`` falls or after it rises may end either way, but never with a
partial effect. Both rules hold whatever the order in which the two resets
are released.

5.2 APB reset
-------------

``presetn`` may fall at any time. The APB side samples it on ``pclk``
through a two-flop synchronizer, so its registers are cleared at the third
``pclk`` edge after ``presetn`` falls and act again from the third edge
after it rises (one edge later when ``presetn`` changes at an edge).
``apb_pready`` and ``apb_pslverr`` are low from the instant ``presetn``
falls. ``presetn`` must stay low for at least 30 ns, which is three ``pclk``
periods, with both clocks running.

Once its registers are cleared, the bridge starts no core-side access until
the reset ends, and a transfer in progress is abandoned. The core-side
access of an abandoned transfer takes effect whole or not at all. After the
reset, the first transfer waits until the core side has dropped its
acknowledge. An APB reset alone changes no register and no core-side state.

6 Partition ports
=================

The tables below give the ports of the hardened partitions, for
integration. Every partition port is driven by a register or lands on a
register, and ``rst_n`` of a partition is a registered copy of the core
reset, timed as data.

6.1 Quadrant
------------

=========================== ====== =============================================
Port                        Dir    Function
=========================== ====== =============================================
disp_valid, disp_warp,      in     Dispatch, as at the top
disp_op
disp_ready[15:0]            out    Ready bit for each warp
iss_want[1:0]               out    Slots that the quadrant can use, up to 3
iss_grant                   in     An issue slot, granted two edges before the
                                   issue edge
iss_valid                   out    An operation issued, only in a granted slot
iss_store, iss_warp[3:0],   out    The issued operation
iss_reg[5:0],
iss_line[36:0]
cpl_load_valid,             in     A load's line returned; releases the
cpl_load_warp[3:0],                destination register
cpl_load_reg[5:0]
cpl_store_valid,            in     A store's L2 request was accepted; releases
cpl_store_warp[3:0],               the source register
cpl_store_reg[5:0]
vta_probe_valid,            in     Victim-tag probe of line bits 28:0
vta_probe_warp[3:0],
vta_probe_line[28:0]
vta_ins_valid,              in     Victim-tag insert of an evicted line
vta_ins_warp[3:0],
vta_ins_line[28:0]
score_hit_valid,            out    New score of a warp after a probe hit
score_hit_warp[3:0],
score_hit_value[9:0]
score_decay_valid,          out    New score of a warp after a decay
score_decay_warp[3:0],
score_decay_value[9:0]
decay_tick                  in     Decay the next warp in turn
cutoff[3:0]                 in     Cutoff bucket from the throttle
cfg_valid, cfg_write,       in     Register access, one cycle
cfg_addr[5:0],
cfg_wdata[31:0]
cfg_rvalid, cfg_rdata[31:0] out    Access done, one edge after cfg_valid is
                                   captured; read data
cfg_ready                   out    Post-reset sweep finished
scan_en, scan_in[3:0]       in     Scan
scan_out[3:0]               out    Scan
=========================== ====== =============================================

6.2 L1 partition
----------------

============================= ====== =============================================
Port                          Dir    Function
============================= ====== =============================================
req_valid, req_store,         in     A request from the top's request register
req_warp[5:0], req_reg[5:0],
req_line[36:0]
req_credit                    out    One input-queue entry freed (8 credits)
ret_*                         out    Line return, as at the top
cpl_load_*, cpl_store_*       out    Completions with block-wide warps
vta_probe_*, vta_ins_*        out    Probes and inserts with block-wide warps
l2req_*, l2fill_*             both   As at the top
cfg_*                         both   As for the quadrant
scan_en, scan_in[5:0]         in     Scan
scan_out[5:0]                 out    Scan
============================= ====== =============================================
