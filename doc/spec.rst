.. =============================================================================
.. spec.rst  Design specification with floorplan and clocking
.. =============================================================================

Kalisz-L1 design specification
##############################

1 Design
========

Kalisz-L1 is the load scheduler and L1 data cache of one GPU compute unit,
built in the ASAP7 PDK for an 800 MHz core clock. Four scheduler quadrants of
16 warps each issue memory operations into one L1 partition. The L1 takes one
128-byte line request per cycle and returns one 1024-bit line per cycle at the
south edge, which is 102.4 GB/s. A throttle at the top turns per-warp locality
scores into a cutoff that keeps low-scoring warps from issuing loads.
Configuration is APB on its own clock.

The targets are those of the Kalisz-L1 block implementation specification
(section Targets). Ports, registers and the outcome of requests that meet on
one line or resource are specified in the interface document (Kalisz-L1
interface: ports, registers and ordering), and are not repeated here.

The block is built as three levels, listed below. The level name is also the
module name and the name of the sign-off configuration and of its locked
limits.

========== ==================== ================ ==============================
Level      Instances            Planned cells    Macros
========== ==================== ================ ==============================
kalisz     top                  18,000 own       the partitions below
quadrant   u_quad0 to u_quad3   20,000 each      2 fakeram7_64x28
l1_cache   u_l1                 27,000           8 fakeram_256x128,
                                                 2 fakeregfile_64x64,
                                                 1 fakeram7_64x28
========== ==================== ================ ==============================

The first plan gave 19,000 cells for the L1 and 12,000 for the top, and the
whole block about 111,000 cells. Routed and repaired, the levels hold
19,454 (run q16), 26,708 (run l19) and 17,753 cells (run k21), so the block
holds about 122,000 cells and 19 macros, and the planned sizes above are
those figures rounded. Section 1.1 gives where the cells go. The quadrant is
hardened once and placed four times in orientation R0, so its pins sit at the
same offsets in every copy. The number of warps per quadrant (``WARPS`` in
``kalisz_pkg``) moves the size most. It is 16, may lie between 12 and 16
without losing the line rate, and is fixed after the first synthesis, after
which it moves no pin.

1.1 Cells by unit
-----------------

The flow synthesizes each level flat. The split by unit below comes from a
hierarchical synthesis of the same RTL with the flow's options, mapped unit
by unit, which gives 25% more cells than the flat run in the L1 (29,367
against 23,421) and 1.3% more at the top, so the shares are approximate.
The flop counts agree with the flat netlists to within six.

====================== ======== ====== ====== ========================================
Unit                   Cells    Share  Flops  Function
====================== ======== ====== ====== ========================================
L1 ``u_return``        7,829    26.7%  1,037  1,024-bit bank return registers
L1 ``u_fill_buffer``   7,221    24.6%  1,301  four 256-bit staging beats
L1 ``u_mshr``          4,544    15.5%  728    miss entries and merge lists
L1 ``u_pipeline``      3,495    11.9%  257    tag compare, internal operations
L1 ``u_input_queue``   2,449    8.3%   416    six request entries
L1, the rest           3,829    13.0%  598    registers, L2 queue, replacement, tags
top ``u_throttle``     12,942   83.1%  1,124  shadow scores, bucket and suffix sums
top, the rest          2,629    16.9%  442    configuration, slots, APB, fan-out
====================== ======== ====== ====== ========================================

The L1's two 1,024-bit paths, the return registers and the staging beats,
take about half of its synthesized cells, which the first plan did not
count. The flow then adds 6,693 cells to reach 26,708 (run l19): 2,303 hold
buffers, mostly at the SRAM inputs, 2,372 cells of placement repair, 1,545
port buffers and 417 clock buffers. At the top the throttle's adder network
alone exceeds the first plan's 12,000 cells for the whole top, and the flow
adds 3,978 cells to reach 17,753 (run k21), mainly 1,794 port buffers, 1,213
repair cells and 553 wire repeaters.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The two clocks below are asynchronous to each other.

========== ====== ============ ============= ===================================
SDC clock  Port   func period  shift period  Registers
========== ====== ============ ============= ===================================
core_clk   clk    1.25 ns      10 ns         every register but the APB side
apb_clk    pclk   10 ns        10 ns         APB side of the register bridge
========== ====== ============ ============= ===================================

The register bridge is the only crossing between them. It uses a four-phase
request and acknowledge handshake through two-flop synchronizers, and holds
address, data and direction stable while the request is high.

2.2 Modes and corners
---------------------

Each level has two modes, func and shift, with an SDC for each. Case
analysis holds ``scan_en`` and ``scan_mode`` at 0 in func and at 1 in shift
(the partitions have ``scan_en`` only). Uncertainty is 35 ps for setup and
10 ps for hold in both modes. A 5% OCV derate applies to cells and nets at
all corners. The SRAM macros have a single typical Liberty view, so their
cell delays are derated 10% instead.

The corners are used as follows.

======= ================ ===================================================
Corner  Supply           Use
======= ================ ===================================================
SS      0.63 V, 100 C    setup and hold
TT      0.70 V           power and static IR drop
FF      0.77 V           hold
======= ================ ===================================================

2.3 Reset distribution
----------------------

Each domain has one active-low reset, ``rst_n`` for the core and ``presetn``
for APB. The core reset has a synchronizer at the top that asserts
asynchronously and releases on ``clk``. The APB registers take ``presetn``
through a plain two-flop synchronizer on ``pclk``, so their reset asserts on
a ``pclk`` edge as well and cannot clear some of the bridge registers, whose
values the core side reads, at an edge that loads the others. A second APB
synchronizer asserts asynchronously and only holds ``apb_pready`` and
``apb_pslverr`` low from the instant ``presetn`` falls. The two synchronizers
that assert asynchronously are the only registers with an asynchronous reset,
because ASAP7 scan flops have none. In shift mode ``scan_mode`` bypasses all
three.

The top sends each partition a registered copy of the core reset on the
partition's ``rst_n`` port, timed as data. Inside the partition that copy
lands on a register, which drives the synchronous resets of the partition.

The partitions therefore leave reset some edges after the synchronizer. To
keep the ports closed while any part of the block is in reset, the top
derives a core-active signal. It is the AND of the synchronizer's output,
which falls asynchronously with ``rst_n``, and a register that rises only when
all five partitions show ``cfg_ready`` (section 2.6). The top ANDs core-active
into the handshake signals listed below.

====================== ========= =========================================
Signal                 Direction Gated
====================== ========= =========================================
dispN_ready            out       at the top port
dispN_valid            in        into quadrant N
ret_valid              out       at the top port
l2req_valid            out       at the top port
l2req_ready            in        into the L1
l2fill_ready           out       at the top port
l2fill_valid           in        into the L1
====================== ========= =========================================

Both halves of each handshake are gated. Gating only the ready would let a
partition that has already left reset capture an operation that the sender
saw refused, and that the sender then offers again.

2.4 Core reset alone
--------------------

From the instant ``rst_n`` falls, no port accepts or offers a transfer.
``l2req_valid`` may fall without ``l2req_ready``. The fabric's request and
fill channels share the core reset, so no fill for a read accepted before
the reset arrives after it. The L1 also drops any fill beat whose id names no
live miss entry.

The bridge sees the core reset through a synchronizer on ``pclk``. An APB
transfer during a core reset ends with ``PSLVERR`` and no effect. A transfer
that starts within three ``pclk`` periods of either core-reset edge may end
either way, but never with a partial effect.

After release the scores, registers, miss entries and queues start empty. The
valid bits of the tag, owner and victim-tag words are held in macros, which a
reset cannot clear, so a sweep writes them invalid before the ports open
(section 2.6). A line cached before the reset is therefore gone after it.

2.5 APB reset alone
-------------------

During an APB reset the bridge starts no new core-side access and abandons a
transfer in progress. The core side completes an access whose request it has
already captured, so an abandoned write takes effect whole or not at all.
After the reset the first transfer waits until the core side has dropped its
acknowledge. An APB reset by itself changes no register and no core-side
state, and core traffic continues.

2.6 Reset length and release
----------------------------

The minimum length of each reset is set by the deepest pipeline that it
clears and by three periods of the other domain's clock. Both clocks must run
throughout each reset. The derivation is given below.

========= ================================== ====================== =========
Reset     Deepest pipeline it clears         Three periods of the   Minimum
                                             other clock
========= ================================== ====================== =========
rst_n     3 edges for the reset to reach the 30 ns (pclk), so that   30 ns
          partition registers, plus the      the bridge sees the
          8 stages of the load path from     reset
          grant to return, 11 x 1.25 ns =
          13.75 ns
presetn   APB side of the bridge, two-flop   3.75 ns (clk)          30 ns
          reset synchronizer and request
          register, 3 x 10 ns = 30 ns
========= ================================== ====================== =========

Holding the core reset for the reset path and the whole load path puts all
stages of that path in reset at the same time, so that no request or credit
from before the reset survives between stages.

After the core reset is released, each partition writes all 64 words of its
victim-tag (quadrant), tag and owner (L1) macros invalid, one word a cycle,
and then raises its ``cfg_ready`` register. The ports open together when all
five partitions have finished. The planned sequence is given below, counted
from the edge at which the synchronizer releases.

=========== ===============================================================
Edge        Event
=========== ===============================================================
0           Core reset synchronizer releases
1           Top's reset copy registers release
2           Partition landing registers release
3 to 66     Sweep writes words 0 to 63 invalid
67          ``cfg_ready`` rises in all partitions
68          Core-active register rises and the ports open
=========== ===============================================================

The interface document allows 80 cycles, which leaves room for extra reset
distribution registers if the top's layout needs them. At power-up the valid
bits in the macros are random, and the sweep removes false hits and duplicate
tags, which random tests would rarely find.

3 Units
=======

3.1 Quadrant
------------

The quadrant contains the units below.

Warp buffers
   Two 56-bit decoded operations per warp, issued in order and written from
   the dispatch port at one operation per cycle. ``disp_ready`` holds one
   registered ready bit per warp, which already counts an operation in
   flight.

Scoreboard
   Four entries per warp, each a reserved register. An issued load reserves
   its destination until ``cpl_load`` releases it. An issued store reserves
   its source register until its L2 request is accepted and ``cpl_store``
   releases it, because the compute unit reads the store data at that
   handshake. A register reserved at an issue edge is seen by the select in
   the next cycle.

Issue arbiter
   An age matrix over the warps selects the oldest eligible head operation
   in one cycle, by the age that the interface document defines (section
   3.1). Every eligibility term comes straight from a
   register: head valid, a free scoreboard entry, the register not reserved,
   the granted slot, and for a load the throttle mask. The select keeps at
   least 10% of the period as slack for the final revision's extra term.

Issue slots
   ``iss_want`` is a 2-bit register that counts, up to 3, the eligible heads
   after the edge and the operations behind heads that stay, where those
   would be eligible at the head. Each warp's stay and move terms are
   prepared like its eligibility and the issue vector chooses between them.
   A four-level tree of saturating thermometer adders counts the heads up
   to 3, and an operation behind a head, which counts only with its head,
   adds one to a count of 1 or 2. The issue register keeps its payload when
   nothing issues, so it holds the last issued operation. When
   the grant input register takes a slot at an edge after which nothing is
   eligible, that slot is lost, and one is added to the count because the
   top still holds the slot as on its way. Only this last adder reads the
   ``iss_grant`` port. The quadrant issues only in the cycle after a granted
   slot reaches its grant input register, and at most once per grant. An
   issued operation therefore goes straight into the L1 without queueing
   behind other quadrants.

Victim tag array
   Two ``sram_64x28``, one per way, indexed by {warp, line[1:0]}. An entry is
   a valid bit and the partial tag line[28:2]. A probe reads both ways. An
   insert writes one way, chosen by a replacement bit per index that is held
   in flops and moves as the interface document gives (section 3.3). Probes
   win the macro port. Inserts wait in a two-entry queue, and a
   full queue drops the new insert and counts it in ``VTA_DROPS``.

Locality scores
   One 10-bit saturating score per warp. A probe hit adds ``SCORE_INC``. On
   each ``decay_tick`` the quadrant's next warp in turn loses
   ``DECAY_AMOUNT``, floored at zero. A hit and a decay of one warp in one
   cycle apply the decay first and travel as one hit message.

Throttle mask
   A warp may not issue loads while its bucket (score[9:6]) is below the
   cutoff input register. The bucket is taken from a copy delayed by five
   registers after the score register, so that bucket and cutoff come from
   the same scores. Stores are never throttled.
   In the final revision the mask bars a load only while the warp holds no
   token (section 10).

Register window
   The 64-word window on the ``cfg`` port. The base revision uses words 0 to
   31, and words 32 to 63 read 0 and are kept for the final revision. The
   final revision places its period table in words 33 to 47 (section 10.2).

The four copies are identical and know no index. The top therefore raises
``decay_tick`` of one quadrant at a time, and decay visits one warp of the
whole block per tick.

3.2 Top
-------

The top contains the units below.

Slot arbiter
   A round-robin grant of one issue slot per cycle among the quadrants whose
   ``iss_want`` is greater than the number of their slots still to be used,
   those in the grant register and the one a cycle behind it, and only while
   the top holds a credit for the L1's input queue. It starts with eight
   credits after reset, and a grant takes one. The arbiter tracks for three
   edges which quadrant owns each slot. The top request register captures
   that quadrant's issued operation and adds the quadrant number to the
   warp. If the quadrant did not issue, the credit returns at the same edge.

Decay tick
   Every ``DECAY_PERIOD`` cycles a tick goes to the next quadrant in turn. A
   period of 0 turns decay off, and a period of 1 gives one tick per cycle.

Throttle
   A shadow copy of the 64 scores, updated by at most one hit and one decay
   message per cycle over the whole block, because the L1 sends at most one
   probe per cycle and decay visits one warp per cycle. The sixteen suffix
   sums (the sum of the scores in bucket b and above) are kept up to date
   from the messages, each by one adder, and a bucket sum is the difference
   of two neighbouring suffix sums. A 64-way score read and a 16-bit bucket
   update in one cycle missed the period, so each message is first turned
   into a registered record of the score change at edge 4. The cutoff is the lowest bucket whose suffix sum is at most
   ``CAPACITY``, but never above the highest occupied bucket, so the
   highest-scoring warps always keep issuing loads.

Fan-out
   Probes, inserts and completions from the L1 are registered once at the
   top, decoded by warp[5:4] into a valid for each quadrant, and sent with
   warp[3:0]. The latency is the same to every quadrant.

Register bridge
   The APB side on ``pclk``, the top's registers, the window decode and the
   ``cfg`` fan-out to the partitions.

Resets and clock
   The three reset synchronizers, the partitions' reset copies, core-active,
   the clock root and the scan stitching.

3.3 L1 partition
----------------

Addresses are 44-bit byte addresses, so a line address is 37 bits. The set is
line[5:0] and the tag is line[36:6]. The memories are listed below.

============ ================== ====== =======================================
Use          Macro              Count  Organisation
============ ================== ====== =======================================
Tags         fakeregfile_64x64  2      ways 0 and 1, and ways 2 and 3, 32
                                       bits a way (valid and 31-bit tag)
Owners       fakeram7_64x28     1      7 bits a way (warp in bits 5:0,
                                       owner-valid in bit 6)
Data         fakeram_256x128    8      bank b is macros 2b and 2b+1, bytes
                                       32b to 32b+31
============ ================== ====== =======================================

Data macros are addressed by {set, way}, and every read uses all eight. The
data and owner macros are single-port and have no write mask. Replacement
state is held in flops.

Requests enter an eight-entry input queue, and the top holds as many credits
(section 4.1). A load that hits returns its line. A load that misses joins
the live miss entry (MSHR) of its line or allocates one of the eight, queues
an L2 read, and probes its warp's victim tags. Every load miss probes, merged
ones included. An entry holds up to four merged loads. A store writes through
to L2 and invalidates the line on a hit. A store carries no data through the
block, because the compute unit sends it to L2 on its own store data path,
matched by ``l2req_id``. Write-through stores and L2 reads wait in an L2
request queue of at least four entries.

Fill beats arrive in order, 256 bits per cycle, and beat b is held in bank
b's staging register. A fill ends in internal operations that take the tag
stage ahead of the input queue:

1. Install read. Reads the owner word and the victim's tag.
2. Install write. Writes the tag and the owner word with the new way's field,
   writes all eight data macros from staging at the data stage, returns the
   line to the first merged load at the return stage, and sends the victim's
   partial tag to its owner warp's victim tags. The victim is sent only when
   its tag is valid and its owner-valid bit is set.
3. Return. One for each further merged load, from staging.

``l2fill_ready`` stays low while staging holds data still owed to a load. A
fill whose entry was made stale is not installed and returns from staging
only.

The pipeline reads its tables and writes them later. It has exactly the
stalls and bypasses below, which include the corrections R13 and R15 of the
Kalisz-L1 design review.

1. A tag write (invalidate or install) is seen by a tag read of the same set
   in the same or the next cycle, through a bypass from the write register.
2. The MSHR search of a request sees every write that the request one
   stage ahead makes at the same edge, whether an allocation, a merge or a
   stale mark.
3. An internal operation takes the tag stage, and the input queue waits that
   cycle.
4. A store to a line with a live entry marks the entry stale. The stale fill
   returns data from staging to the loads merged before the store and is not
   installed. A later load to that line allocates a new entry. A fill
   decides whether to install, and reads its merge list, when its first
   internal operation takes the tag stage, and that read sees the stale mark
   or merge made at the same edge by the request entering the data stage.
5. Every request takes the tag stage in turn. A load miss that finds its
   line's merge list full, or no free MSHR or L2 request queue entry, and a
   store that finds the L2 request queue full, wait in their input queue
   entries with no effect. While a request waits, every later request that
   is not a hit waits behind it in issue order, and so does a hit on the
   line of a waiting store, found by comparing the whole line address.
   Other hits are served. The oldest waiting
   request takes the tag stage again in a cycle with no new request and no
   internal operation, and is served once its resource is free.
6. A waiting request keeps its queue entry and its credit until it is
   served. Every other request frees its entry and returns its credit when
   the tag stage serves it, or as it leaves the queue when it cannot wait:
   when the free MSHRs outnumber the loads already past the queue, every
   live entry has more free merge places than those loads, the free L2
   request queue entries outnumber the requests past the queue, and nothing
   waits or is still to be decided.
7. Fill beats wait (``l2fill_ready`` low) while staging holds data still
   owed to a load. Beats whose id has no live entry are accepted, dropped and
   counted in ``FILL_DROPS``.

The miss, fill, store and eviction rules are checked by the two Murphi
models of the Kalisz-L1 protocol models document (``make model``). The rules
that it adds where the plan left them open, such as the edge at which table
writes are made and the choice of way for an install, are part of this
specification.

4 Pipelines
===========

4.1 Load path
-------------

The load path is given below by clock edge. Issue is edge 1, and the slot
grant precedes it by two edges.

===== ============================================== ==========================
Edge  Captured by                                    Place
===== ============================================== ==========================
-2    quadrant ``iss_want`` register                 quadrant south
-1    top grant register, one credit taken           spine centre
0     quadrant grant input register                  quadrant south
1     quadrant issue register, scoreboard, buffer    quadrant south
      pop
2     top request register, quadrant number added    spine centre
3     L1 input queue                                 l1_cache centre column
4     tag and owner macros, MSHR search              l1_cache centre column
5     data macros, after the tag compare             bank channels
6     bank return registers, ``ret_*`` and           bank channels, south
      ``cpl_load_*``
===== ============================================== ==========================

A load that hits leaves the block in the cycle after edge 6, six cycles after
issue, whatever the other quadrants do, because no issued operation queues
behind another. Internal operations for fills take the tag stage and are the
bank contention that the 8-cycle target leaves out.

A credit taken at edge -1 comes back when its entry leaves the queue at
edge 4 at the earliest, through the registered ``req_credit`` pulse and the
top's credit counter, and serves a grant seven to eight edges after it was
taken. Eight entries and eight credits therefore sustain one grant per
cycle. While a request waits for a miss resource (section 3, rule 5) it
keeps its credit, and every later request returns its credit one edge
later, when the tag stage has served it. Grants then fall below one per
cycle, and the idle cycles of the tag stage let the oldest waiting request
be tried again.

4.2 Completions
---------------

The load's completion leaves the L1 with its line at edge 6, is registered
once at the top and once at the quadrant's input, and then releases the
destination register. A store's completion is a registered pulse in the cycle
after its L2 request handshake, and takes the same path to release the source
register. Until then the register stays reserved, so a younger load cannot
overwrite the data that the compute unit reads at the handshake.

4.3 Score loop
--------------

The score loop is given below. The hit is registered at edge 2 and the mask
that the arbiter reads is updated at edge 8, so a probe hit changes the mask
exactly six cycles after the probe reaches the quadrant.

===== ============================================== ==================
Edge  Captured by                                    Place
===== ============================================== ==================
0     probe input register                           quadrant
1     victim-tag macros                              quadrant
2     hit, new score and message register            quadrant
3     message register                               top throttle
4     shadow scores and score-change records         top throttle
5     suffix sums                                    top throttle
6     cutoff register                                top throttle
7     cutoff input register                          quadrant
8     throttle mask register                         quadrant
===== ============================================== ==================

The quadrant delays each bucket by five registers so that it meets the cutoff
computed from the same scores. Comparing the current bucket instead would bar
every warp for about five cycles whenever a decay lowered the highest warp's
bucket.

4.4 Register access
-------------------

The bridge's core side sends ``cfg_valid`` as a one-cycle pulse from a top
register to the one partition whose window is addressed, with ``cfg_write``,
``cfg_addr`` and ``cfg_wdata``. The partition captures them in input
registers and answers with ``cfg_rvalid`` and ``cfg_rdata`` from registers one
edge after the capture.

4.5 Partition boundaries
------------------------

Every partition port is driven by a register or lands on a register. A path
inside a partition from a register to its port, or from a port to its
register, uses at most 20% of the period (250 ps). Top wiring and the top's
own logic get the rest. The partition SDCs therefore set 1000 ps of input and
output delay.

5 Interfaces
============

5.1 Top ports
-------------

The top's interfaces, their edges and their budgets are given below. Budgets
count from the mean clock arrival at the registers. Every port has a
``BUFx2_ASAP7_75t_R`` driver and a 5 fF load.

============== ====== ====== ======= =========================================
Interface      Edge   Pins   Layer   Budget
============== ====== ====== ======= =========================================
Dispatch x4    north  308    M5      500 ps in and out
Line return    south  1037   M5      560 ps out
L2 request     east   52     M4, M6  680 ps in and out
L2 fill        east   270    M4, M6  680 ps in and out
APB            west   83     M4, M6  4 ns in and out, on apb_clk
Scan           west   52     M4, M6  shift mode only
clk, rst_n     north  2      M5      ``rst_n`` asynchronous
============== ====== ====== ======= =========================================

``clk`` and ``rst_n`` sit at the centre of the north edge, in the channel
between ``u_quad1`` and ``u_quad2``. The dispatch pins of quadrant N lie over
``u_quadN``, and the return pins over the L1 bank that drives them.

5.2 Partition pins
------------------

Partition pins keep these prefixes: ``disp_``, ``iss_``, ``cpl_``,
``score_hit_``, ``score_decay_``, ``decay_tick``, ``cutoff``, ``vta_probe_``,
``vta_ins_``, ``req_``, ``ret_``, ``l2req_``, ``l2fill_``, ``cfg_`` and
``scan_``. Their sides are given below.

========== ====== ====== ==================================================
Level      Edge   Pins   Groups
========== ====== ====== ==================================================
quadrant   north  77     dispatch
quadrant   south  261    issue, completions, victim tags, scores, decay,
                         cutoff, register window, scan, clock, reset
l1_cache   north  239    requests and credit, completions, victim tags,
                         register window, scan, clock, reset
l1_cache   south  1037   line return
l1_cache   east   322    L2 request and fill
========== ====== ====== ==================================================

Signal pins on north and south edges are on M5, and those on east and west
edges on M4 or M6. The clock pin of each partition is at the middle of its
spine edge.

6 Floorplan
===========

The sizes in this section are the first estimate, made from the cell counts
of section 1 at about 0.12 um\ :sup:`2` a cell. They are replaced by the
measured areas after the first synthesis, with scan flops in and 15% growth
allowed for repair.

6.1 Outlines
------------

The die is a rectangle near 2:1. The quadrants stand along the north edge
under their dispatch pins, and the L1 lies along the south edge over the line
return pins. A 12 um spine between them holds the slot arbiter, the request
register, the fan-out and the bridge. The L1 is narrower than the quadrant
row, and the space beside it in the south-east corner holds the throttle. The
outlines are given below.

================= ============= =============================================
Item              Size (um)     Lower-left corner (um)
================= ============= =============================================
Die               328 x 172     0, 0
Edge band         3             on all four edges
l1_cache          282 x 88      3, 3
Top region        40 x 88       285, 3
Spine             322 x 12      3, 91
u_quad0           76 x 66       3, 103
u_quad1           76 x 66       85, 103
u_quad2           76 x 66       167, 103
u_quad3           76 x 66       249, 103
================= ============= =============================================

The estimate counts macros and cells over the whole outline as the core. The
derivation is given below.

=============== ========================================================
Item            Derivation
=============== ========================================================
l1_cache        Macros 8 x 1404.5 + 2 x 234.1 + 87.8 = 11,792 um\ :sup:`2`,
                cells 19,000 x 0.12 = 2,280 um\ :sup:`2`. At 56% this needs
                25,130 um\ :sup:`2`. The data macros set the height at
                84 um plus 2 um at each end, 88 um, so the width is 285.5 um.
quadrant        Macros 2 x 87.8 = 175.6 um\ :sup:`2`, cells 2,400 um\ :sup:`2`.
                At 52% this needs 4,953 um\ :sup:`2`, which at a width of
                76 um is 65.2 um, rounded to 66 um.
Die width       4 quadrants of 76 um, 3 channels of 6 um and 2 edge bands of
                3 um give 328 um.
Die height      3 + 88 + 12 + 66 + 3 = 172 um, a ratio of 1.91.
=============== ========================================================

The L1 is held at 282 um so that it and the throttle region fill the spine's
length. The estimate then gives 56.7%, slightly above the target. If the
measured area confirms it, the throttle region gives up to 4 um of width to
the L1, which moves no quadrant. The quadrant outline gives 51.3% on the
estimate, and 55.2% with the final revision's 8% more cells.

The channels between partitions are 6 um between quadrants and 12 um for
the spine in this estimate, within the 12 um limit. The 3 um edge band
holds port buffers and taps. The measured outlines in the floorplan
description replace these figures: the throttle came out at about 12,800
cells, and the channels between quadrants are 12 um, so that the die and
the throttle region are 18 um wider.

6.2 Quadrant
------------

The warp buffers lie under the north edge, close to the dispatch pins. The
arbiter and scoreboard lie in the middle. The issue register, the score logic
and the two victim-tag macros lie along the south edge, which faces the spine
and carries every pin but dispatch.

6.3 L1 partition
----------------

From west to east the L1 holds banks 0 and 1, a centre column with the tag
and owner macros and the request pipeline under the request pins, banks 2 and
3, and an east column with the MSHRs, the fill path, the L2 request queue and
the L2 pins. The four banks take 173.8 um, which leaves about 108 um for the
two columns.

Each bank is a facing pair of data macros, FN on the west and R0 on the east.
Every pin of the macro lies on one edge, so both pin edges open onto one
10 um channel, which holds the bank's staging and return registers and its
hold buffers. The read data pins occupy the lower 37 um of that edge, the
write data pins the middle and the address and control pins the top 6 um.
The return registers therefore sit in the lower half of the channel and the
staging registers in the upper half.

The 256 return pins of a bank cannot fit under its channel. The channel has
208 M5 tracks, and 256 pins need 12.3 um at one pin a track and 24.6 um at
two. The pins therefore spread on M5 along the bank's whole width of
43.4 um, which has 905 tracks. One pin every third track takes 36.9 um and
leaves 3.3 um at each side. The return registers reach them over the lower
ends of the macros on M5 and M6, which the macros leave free, or from a band
of rows under macros raised a few um off the south edge. ``ret_valid``,
``ret_warp`` and ``ret_reg`` sit under the centre column.

The fill bus and the data address run over the data macros on M5 and M6.

6.4 Spine
---------

The spine is the top's busiest area. A cut through its middle crosses about
340 long nets. Its 12 um hold 250 horizontal tracks on M4 and 187 on M6, 437
in all. Pin access at the spine's edges and its supply straps take about 6%,
which leaves about 410 tracks, so the nets use about 83%. Note that the
global router's stock layer adjustment of 0.25 would leave 328 tracks, fewer
than the nets, so the spine needs a smaller adjustment on M4 and M6. The
top's global route is judged on its congestion map before any detailed
routing.

7 Power grid
============

The partitions have M1 and M2 rails and M5 and M6 straps, with their supply
pins on M6. The top has the same rails and straps in its area and adds
M7 straps, which run north to south over the partitions and join their M6
pins. The top's supply pins are its M7 straps.

The static IR limit of 2% per rail is shared between the levels, because
their drops add. Each partition's grid may drop 1% from its M6 pins to
its cells, and the top's grid 1% from its M7 pins to the partitions' pins and
the top's cells. At the typical 0.70 V supply each share is 7 mV.

The SRAMs draw 4 mW for each fakeram_256x128 and 1 mW for each smaller macro.
The L1's macros alone therefore draw 35 mW, or 50 mA at 0.70 V, concentrated
in the bank columns. A quadrant's macros draw 2 mW.

8 Clock tree
============

The ``clk`` pin sits on the north edge at x = 164 um, in the channel between
``u_quad1`` and ``u_quad2``. The top's trunk runs down that channel to the
middle of the spine and out along it to each partition's clock pin at the
middle of its spine edge. The trunk lengths are given below.

========== ================== ============
Partition  Clock pin (x, um)  Trunk (um)
========== ================== ============
u_quad0    41                 204
u_quad1    123                122
u_quad2    205                122
u_quad3    287                204
u_l1       144                101
========== ================== ============

The SRAM clock pins join the register tree of their level, not a separate
macro tree. The top's registers are balanced to the partitions' insertion
delay, and flat timing over the hierarchy checks the result. ``pclk`` enters
on the west edge with the APB pins and clocks only the APB side of the
bridge.

9 Scan
======

Scan flops are ``SDFHx1``. Their single QN output makes a chain invert the
data at each flop. A chain holds at most 1,000 flops and stays inside one
level. No chain ends on a synchronizer's first stage. Each partition's chains
end on its spine-edge pins, and the top joins them to ``scan_in`` and
``scan_out`` on the west edge. The chains are given below.

========== ======== ============ ===================================
Level      Chains   Top index    Clock
========== ======== ============ ===================================
quadrant   4 each   4n to 4n+3   core_clk
l1_cache   6        16 to 21     core_clk
kalisz     2        22, 23       core_clk
kalisz     1        24           apb_clk
========== ======== ============ ===================================

The quadrant's chain count and scan pins cannot change in the final
revision, which adds about 200 flops. The base quadrant's chains therefore
hold at most 950 flops each.

10 Final revision
=================

The final revision grades the throttle. A throttled warp earns one load slot,
a token, every N cycles. N is read from a 16-entry table by the distance of
the warp's bucket below the cutoff, and each warp has a 6-bit wait counter
and one more term in its issue eligibility. The drop is planned at about 8%
more cells in each quadrant (section 10.2 gives the synthesized figure) and
is programmed through words 32 to 63 of the quadrant's register window. The
rules seen at the ports, with an example, and the table's registers are
given in Kalisz-L1 interface: ports, registers and ordering (sections 3.5
and 4.2).

This section applies to the final revision only. Sections 1 to 9 and the
budgets of section 11 hold for both revisions, except that in the final
revision the throttle mask bars a load only while the warp holds no token,
and words 33 to 47 of the register window are in use.

10.1 Provision in the base
--------------------------

The base revision is built to take the drop without moving a pin, in these
ways:

- The quadrant outline is sized at 52%, so 8% more cells land at about 56%.
- The cutoff and the local scores already give the distance.
- Words 32 to 63 of the register window are free for the table.
- The select keeps at least 10% of the period as slack, a budget that the
  final revision must also meet (section 10.3).
- The scan chains leave room for the added flops.

10.2 Units
----------

The final quadrant adds the units below to those of section 3.1.

Distance
   For each warp, the cutoff input register minus the delayed bucket when
   the bucket is below the cutoff, and 0 otherwise. Both are 4-bit bucket
   numbers from 0 to 15, so the distance runs from 0 to 15. It comes from
   the same two registers as the throttle mask, so a warp is throttled
   exactly when its distance is not 0. Only the count lookup forms a
   distance, for the warp in the issue register. The other units work by
   bucket.

Period table
   Fifteen 6-bit registers, ``SLOT_PERIOD`` entries 1 to 15, one a word in
   words 33 to 47. Entry 0 has no register, because it would serve only
   distance 0, and a warp at distance 0 is never throttled. Word 32 reads 0
   and ignores writes. An entry of 0 blocks.

Entry classes
   Two bits for each entry, not 0 and equal to 1, shifted by the cutoff into
   bucket order, so that bucket b holds the classes of entry cutoff - b and
   the buckets at and above the cutoff hold 0. Each warp selects its two
   bits by its delayed bucket, a 16-to-1 selection of 2 bits.

Count lookup
   One for the quadrant. In the cycle after an issue edge the issue register
   names the warp. When it issued a load and its throttle mask register
   holds 1, which makes it a throttled load, the lookup selects the warp's
   delayed bucket, forms its distance and selects entry N. It offers N - 2,
   floored at 0, to that warp's counter. The lookup starts from registers
   and stays off the issue vector.

Wait counters
   One 6-bit counter a warp. It loads the lookup's value at the edge after a
   throttled load, and otherwise counts down to 0 and holds there. The reset
   loads 0 through the same path, which saves a reset gate on every bit.

Token term
   If the head stays, the warp holds a token when its entry is not 0 and
   its count after the edge is 0. If the head issues as a load, the token
   is kept only when the entry is 1, and an issued store leaves the token of
   the head staying. The term is prepared with the rest of the warp's
   eligibility and registered with it (section 10.3).

Due terms
   ``iss_want`` also counts one load head whose token is due within two
   edges but not yet held, so that its slot arrives with the token. A head
   that stays counts when its entry is not 0 and its count after the edge is
   at most 2. A head that moves up behind an issued load counts by a flop a
   warp that records whether the count was last loaded from an entry of 1
   to 3, because a lookup behind the issue vector would cost the select
   budget. Behind an issued store the head keeps its count's term. The
   heads are not summed but ORed, so at most one is counted. For an entry
   of 2, the warp in the issue register adds one when a slot reaches the
   grant input register and none is in it, its head is eligible, and a load
   behind it is clear of the scoreboard. A load at the dispatch port is left
   out, because the head's issue can take the warp's last scoreboard entry.
   That entry comes from the counters' own lookup, and the warp's terms are
   picked by the issue register, so that the select does not reach far into
   the term.

Each entry takes a word of its own, rather than five entries packed in one
word, so that the window stays within write-data bits 9:0 and read-data bits
15:0. Those are the only ``cfg`` data bits that the base quadrant connects.
The quadrant's sign-off lists of unread and constant register pins, and the
top's static crossings on read-data bits 16 to 31, therefore still hold, and
the top is unchanged.

The added registers are given below.

================ ============ ======
Registers        Size         Flops
================ ============ ======
Period table     15 x 6 bits  90
Wait counters    16 x 6 bits  96
Total                         186
================ ============ ======

With the flow's synthesis settings the final quadrant has 23,464 cells and
3,043.0 um\ :sup:`2` of cell area, against 21,437 cells and
2,803.7 um\ :sup:`2` for the base. The drop therefore adds 2,027 cells
(9.5%) and 239 um\ :sup:`2` (8.5%) of cell area, 1.5 points above the
planned 8% in cells. Added to the routed base's 51.7% of its
5,757 um\ :sup:`2` core, that area gives an estimated 55.9% in the base
outline, within half a point of the 56% target. The split below was
measured by removing each part in turn from the flat synthesis, so it is
approximate.

================================== ======= ======
Part                               Cells   Flops
================================== ======= ======
Period table, writes and read port 474     90
Wait counters and count lookup     1,162   96
Entry classes and token terms      391     0
Total                              2,027   186
================================== ======= ======

Equivalent codings of the same logic synthesized to up to 310 cells more
in the same flow, which is the noise on these figures.

The final quadrant has 2,996 + 186 = 3,182 scan flops on the same four
chains. The stitching cuts the flops of a clock into wedges of equal count
and gives the remainder to the first chains in pin order, which are chains 0
to 3 from west to east (Kalisz-L1 scan chains, section 2.1). Chains 0 and 1
therefore hold 796 flops and chains 2 and 3 hold 795, within the quadrant's
950 (section 9).

10.3 Select timing
------------------

The base prepares each warp's next eligibility for both outcomes of the
select, the head staying or the head issued, and registers the one that the
select picks (section 3.1). The final revision adds the token term of
section 10.2 to both prepared values, and a load head is eligible when the
new mask is 0 or the warp holds the token.

The select therefore still starts from one register a warp. Its path from
the eligibility register through the age matrix and back to the eligibility
register gains no gate. The new logic runs from the cutoff input register,
the delayed buckets, the table, the counters and the issue register to the
two prepared values, beside the select, and only the final choice between
them waits for the issue vector, as in the base. The counters are loaded
from the issue register one edge after the issue, and the due terms of
``iss_want`` are prepared in the same way. The issue vector gains only a
choice between the stay and move due terms of each warp (section 10.2), on
the way to ``iss_want``.

The final quadrant is held to the select budget of section 11, at least
125 ps of setup slack at SS, like the base. The base has 0.347 ns (sign-off
run q16). A final select slack of 0 to 125 ps still closes in one cycle but
fails the budget.

Edges in the throttle path are counted as in section 4.3, from the edge at
which the quadrant's probe input register captures a probe. The token sits
in that path as below.

===== ============================================== ==================
Edge  Captured by                                    Place
===== ============================================== ==================
0     probe input register                           quadrant
2     hit, new score and message register            quadrant
7     cutoff input register, delayed bucket          quadrant
8     throttle mask register, eligibility register   quadrant
      with the token term of the new distance
9     wait counters, first loaded for a load issued  quadrant
      at edge 8 under the new mask
===== ============================================== ==================

A probe hit therefore changes the mask and the token term together at edge
8, six cycles after the hit is registered and within the 8-cycle limit, and
the score loop keeps its six cycles. A load issued at edge 8 is a throttled
load under the new mask, although it was selected under the mask of edge 7,
and its count is loaded at edge 9 from the issue register.

10.4 Reset values and resets
----------------------------

Every table entry resets to 0, and 0 blocks. In function mode, with every
entry at 0, the token term is 0 at every edge, so a load head is eligible
only when its warp is not throttled, which is the base's term. Each
eligibility register then takes the base's value at every edge. The select,
the issue register, ``iss_want``, the scoreboard and everything downstream
follow from those registers, so they match the base cycle for cycle. The
counters still count, but they drive nothing else and cannot be read. Words
32 to 63 read 0, as in the base. Software written for the base, provided it
writes no word from 33 to 47, therefore sees the base revision exactly.

The scan ports are the exception, because the chains are longer (section
10.2) and need not end on the same flops as in the base. The interface
document gives what is seen there in each mode.

The table and the counters take the partition's synchronous reset from its
landing register, like every other register, so the reset lengths of
section 2.6 still hold. The reset takes priority over a table write, a
throttled load and a ``cfg`` answer at every edge at which the landing
register holds 0. Every entry is 0, every count 0 and ``cfg_rvalid`` 0
after such an edge, so a write captured at edge c is lost when edge c+1 is a
reset edge.

In the block that case does not arise, because the top's registers take the
core reset two edges before the partitions' registers (section 2.3). The
last write that the top can send before a core reset is captured at edge c,
where edge c+2 is the quadrant's first reset edge. It is applied at edge c+1
and cleared at edge c+2, and its ``cfg_rvalid`` reaches a top register that
is already in reset, so the APB side ends the transfer with ``PSLVERR``
(section 2.4). Every entry is therefore 0 after a core reset, whatever the
response of a write that met it. A write whose transfer starts while
``rst_n`` is low ends with ``PSLVERR`` and no effect, and it is not held for
after the reset. The APB side takes the core as up only from a sample of the
core reset, so it raises a request for such a write only in the first two
``pclk`` periods of the reset, and ends it with ``PSLVERR`` when the sample
shows the reset. The core side leaves reset unarmed and arms only on a
sample of the request low, so it never serves a request that is already
high at that point. A write that starts within three ``pclk`` periods after
``rst_n`` rises may end either way, but never with a partial effect.

An APB reset alone leaves the table and the counters unchanged. The core
side completes a write whose request it has captured (section 2.5), and the
latest edge at which that write can reach its entry is derived below from
the fall of ``presetn``. The APB side takes ``presetn`` through a two-flop
synchronizer on ``pclk``, so the second edge after the fall is the last at
which it can raise a request, and the third clears its request register. A
first stage that resolves late moves both by one edge only when ``presetn``
falls at an edge, which leaves the times below unchanged. The core side is
idle when a request rises, and it launches the access within three ``clk``
cycles, one of them for a metastable first stage.

=============================================== ===========
Step                                            Latest (ns)
=============================================== ===========
Last request raised by the APB side             20.00
Last launch on the core side, through the       23.75
two-flop request synchronizer
Partition input register captures ``cfg_valid`` 25.00
Entry written, ``cfg_rvalid`` returned          26.25
Core-side acknowledge raised                    27.50
APB-side request register cleared               30.00
Core-side acknowledge dropped, request low      35.00
=============================================== ===========

The entry is settled within the APB reset's minimum length of 30 ns. The
acknowledge synchronizer has no reset, and the first transfer after the
reset starts on a sample taken after ``presetn`` rises, more than 30 ns
after the fall. By then an abandoned access has raised its acknowledge, so
the transfer either waits for it to drop or finds the core side idle. It
launches an access of its own and takes its own answer.

10.5 Delivery
-------------

The RTL and testbench changes are a patch in ``eco/``, which ``make`` applies
to a copy. The final quadrant starts from the base quadrant's floorplan
database (outline, pins, macros and grid) and is placed and routed again,
with a ``[frozen]`` table that holds the pins, the pin order and the outline.
The final top is the base top with the final quadrant's views. Both revisions
are delivered and signed off, as ``quadrant_final`` and ``kalisz_final``
beside the base configurations.

11 Budgets
==========

The budgets below are those that the implementation is held to.

==================== ======================================================
Budget               Value
==================== ======================================================
Utilization          quadrant 52% (base) and 56% (final) in one outline,
                     l1_cache 56%, on the partition core
Channels             at most 12 um between partitions
SLVT                 at most 32% of cells at each level
Static IR drop       1% in each partition and 1% at the top
Select slack         at least 10% of the period (125 ps)
Issue to line data   6 cycles, limit 8, without bank contention
Score loop           6 cycles, fixed, limit 8
Line rate            102.4 GB/s (one line per cycle), reported as
                     ``FIGURE return_gbps``
Cells                locked at twice the first plan's estimates
==================== ======================================================

The cell limits are locked at twice the first plan's estimates (20,000,
19,000 and 12,000) because synthesis settings alone move the count by half.
The size check allows 1.5 times the locked figure, so the run records
compare each count with the planned cells of section 1 instead.

12 RTL freeze
=============

The RTL is frozen at commit fa1a60a. Its last change held the assertion
checks off until ``rst_n`` has been low at two edges in a row, after gate
simulation from random starts showed that the registered reset copy can
present one random low edge before the reset. From the freeze on, an RTL
change needs a reason from a report, a review or a failing test, named in
its commit, and CI runs the coverage check with the other function checks.
