.. =============================================================================
.. scan.rst  Scan chains, their order and the shift simulation
.. =============================================================================

Kalisz-L1 scan chains
#####################

1 Chains
========

Every register of Kalisz-L1 is a scan flop except the two reset
synchronizers at the top, whose asynchronous reset has no scan twin in
ASAP7. The floorplan stage replaces each ``DFFHQN`` flop by an ``SDFHx1`` of
the same threshold voltage and connects its SE pin to ``scan_en``. The SI
pins stay open until the chains are stitched, right after global placement,
in the order of the placed flops. A chain stays inside its level and holds
the flops of one clock, so no lockup latch is needed.

The chains measured on the globally placed databases are given below. The
index is that of the level's own ``scan_in`` and ``scan_out`` bits.

========== ======== ======= ======================= ========= ==========
Level      Chains   Index   Flops                   Clock     Pin edge
========== ======== ======= ======================= ========= ==========
quadrant   4        0 to 3  749 each, 2,996 in all  core_clk  south
l1_cache   6        0 to 5  724 (5), 723 (1), 4,343 core_clk  north
kalisz     2        22, 23  740 each, 1,480 in all  core_clk  west
kalisz     1        24      82                      apb_clk   west
========== ======== ======= ======================= ========= ==========

At the top, bits 0 to 15 of ``scan_in`` and ``scan_out`` pass to the chains
of ``u_quad0`` to ``u_quad3`` (four each, in instance order) and bits 16 to
21 to those of ``u_l1``, so the block has 25 chains. The longest chain of
the block holds 749 flops, which sets a flush of 749 shift cycles.

A chain holds at most 1,000 flops. The quadrant's limit is 950, because the
final revision adds about 200 flops to the same four chains. This gives
(2,996 + 200) / 4 = 799 flops a chain in the final quadrant.

2 Stitching
===========

2.1 Order
---------

The flops of one clock are divided into wedges that open from the middle of
the clock's scan pins, with equal flop counts, one wedge a chain. The chain
whose ``scan_in`` pin lies furthest along the pin edge takes the wedge on
that side. Each wedge is ordered along a generalized Hilbert curve over a
grid in angle and radius, with about two flops a grid cell. The curve
starts and ends at the pin edge, so a chain leaves its ``scan_in`` pin and
returns to its ``scan_out`` pin, on the side of each pin. It finishes one
region before it moves to the next, so a chain crosses a macro only a few
times.

The clock of a flop is found by walking back from its CLK pin through
buffers and inverters to the ``clk`` or ``pclk`` port. The chains of a level
go to its clocks by flop count, with each clock given the chains it needs
under the limit and the rest given to the clock with the longest chains.
The clocks take ascending indices by falling flop count, which places the
APB flops on chain 24 at the top.

No chain ends on the first stage of a two-flop synchronizer (``sync_bit``,
found by the instance name ``*_sync.first*``). If the order would end on
one, the last other flop of the chain moves to the end. The top has four
such stages, in ``u_cfg.u_req_sync``, ``u_apb.u_ack_sync``,
``u_apb.u_core_sync`` and ``u_reset.u_apb_sync``.

2.2 Link lengths
----------------

The link lengths are measured as the Manhattan distance between pin
centres, on the globally placed databases, including the links from
``scan_in`` and to ``scan_out``. They are given below.

========== ============ ========== ============ ============ ==============
Level      Total (um)   Mean (um)  Median (um)  Longest (um) First, last
                                                             (um)
========== ============ ========== ============ ============ ==============
quadrant   1,456-1,679  1.94-2.24  1.83-1.93    10.6-47.2    2.6-25.9
l1_cache   1,587-1,927  2.19-2.66  1.60-1.96    40.8-69.0    8.9-69.0
kalisz     276-2,391    3.16-3.32  1.80-1.87    39.1-347.3   20.4-215.2
========== ============ ========== ============ ============ ==============

Note that the L1's scan pins lie over data macro 3, which fills the core
from 13.2 um to the north edge, so the first and last links of its chains
reach past that macro to the nearest flops. The longer links inside the L1
chains cross the macro columns between bank channels.

The top's flops lie in the 12 um spine, which spans the die, and in the
region east of the L1, while its scan pins are at the west end. A wedge
that holds the far end of the spine or that region has no flops near the
pins, so chains 22 and 23 have five links of 58 to 347 um between them. The
top figures were measured on a top placed from the partitions' placed views.

2.3 Ports
---------

The RTL drives the ``scan_out`` bits of a level's own chains low. Synthesis
leaves a ``BUFx2`` on each of them, driven by a tie cell. The floorplan
stage removes the tie, and the stitching connects the chain's last QN to
the buffer input, so the buffer stays as the port driver. The first flop's
SI is on the ``scan_in`` port net. No tie cell is deleted after timing has
run, because the resizer keeps the drivers it has seen and crashes on a
deleted one.

2.4 Read-back and record
------------------------

After the links are made, every chain is walked again from ``scan_out`` to
``scan_in`` through buffers and inverters. The stitching fails if a chain
does not reach its ``scan_in`` pin, meets a flop twice, holds more flops
than the limit, mixes clocks or ends on a synchronizer's first stage, or if
any scan flop is on no chain. One line a chain gives its index, clock, flop
count and first and last flops.

The chains are recorded in ``scan_chains.txt`` beside the placed database.
Each chain has a line ``chain INDEX CLOCK FLOPS INVERSIONS``, followed by its
flops one a line from ``scan_in`` to ``scan_out``, named as in the Verilog
netlist. With ``SCAN_CHECK_ONLY=1`` the same script only reads a stitched
block back and writes the record, for example after the clock tree or
routing.

3 Inversion
===========

``SDFHx1`` has only a QN output, so each flop inverts the shifted data. A
chain of n flops with no inverter in its links delivers each bit inverted
when n is odd. The polarity of every chain is given below.

========== ============ ============== =============================
Level      Chains       Flops          Data at scan_out
========== ============ ============== =============================
quadrant   0 to 3       749            inverted
l1_cache   0 to 4       724            as shifted in
l1_cache   5            723            inverted
kalisz     22, 23       740            as shifted in
kalisz     24           82             as shifted in
========== ============ ============== =============================

A later buffer or inverter pair in a link leaves the polarity unchanged. A
single inverter added by repair changes it, and the shift simulation then
reports the chain against its record.

4 Shift simulation
==================

4.1 Running
-----------

The shift simulation flushes every chain of one level on a netlist written
after stitching, in Icarus Verilog. It is run as below.

.. code-block:: sh

   bash scripts/scan_shift.sh LEVEL NETLIST CHAINS OUTDIR
   bash scripts/scan_shift.sh --expect-fail LEVEL NETLIST CHAINS OUTDIR

The cells are the kit's Verilog models. The kit has RVT models only, so the
LVT and SLVT cells are simulated as RVT copies under their own names. The
SRAM macros use the testbench models, and a partition at the top is an
empty box, so only the top's own chains are shifted there.

4.2 Shift mode
--------------

The testbench holds ``scan_en`` and ``scan_mode`` high and every other input
low, and runs ``clk`` and ``pclk`` at 10 ns, with ``pclk`` 3 ns behind.
``scan_in`` starts unknown, as does every flop. On each falling edge of its
clock, a chain's ``scan_in`` takes the next bit of a 32-bit LFSR stream of
n + 64 bits. A chain of n flops passes when all of the following hold:

- ``scan_out`` turns known after exactly n cycles.
- The 65 bits after the flush come out in order, with the chain's polarity.
- No bit after the flush is unknown.
- The chain traced in the netlist, from ``scan_out`` back through flops,
  buffers and inverters, matches the record flop for flop, with the same
  inversion count.

The script prints one line a chain and a final ``SCAN PASS`` or ``SCAN
FAIL``. It exits 1 on a failed chain and 2 on a missing file, a cell without
a model, a compile error or a simulation that did not finish.

4.3 Results
-----------

The results on the stitched netlists of the globally placed databases are
given below. The placed and repaired netlists of the quadrant and the L1,
with the records written by their placement, pass in the same way.

========== ======== =========================== =========== ============
Level      Chains   Result                      Compile (s) Run (s)
========== ======== =========================== =========== ============
quadrant   4        pass, 65 of 65 bits each    2           25
l1_cache   6        pass, 65 of 65 bits each    3           27
kalisz     3        pass, 65 of 65 bits each    2           7
========== ======== =========================== =========== ============

4.4 Bad cases
-------------

``--expect-fail`` breaks the first chain at its flop 100, in three copies
of the netlist. It passes only when the simulation fails that chain and no
other. The cases and what they gave on the quadrant are listed below.

======== ========================== ==========================================
Case     Change                     Quadrant result
======== ========================== ==========================================
skip     flop bypassed              known after 748 cycles, 29 of 65 bits
                                    wrong
enable   SE tied low                known after 649 cycles, 31 of 65 bits
                                    wrong
open     SI left unconnected        never known, 65 of 65 bits unknown
======== ========================== ==========================================

The read-back of section 2.4 is checked by
``tests/cases/scan_shift_bad/stitch_faults.tcl``, which damages a stitched
database and must see each copy rejected. The cases are a limit one below
the longest chain, an open SI, a link shared by two chains, a core chain
continued from an APB flop, and a chain that ends on ``u_cfg.u_req_sync``.
The last two need the top's two clocks and synchronizers.

5 Limits
========

The simulation has zero delay, so it checks connection, order and polarity
but no timing. Hold on the short links is left to the timing sign-off in
shift mode. Once a clock tree is in the netlist, leaves of different depth
take the clock edge in different delta cycles. A race there would shift a
bit through two flops in one cycle, which shows as a short chain and a
failure, not as a pass. Capture with ``scan_en`` low is not simulated. The partitions'
chains are not shifted through the top netlist, since the partitions are
empty boxes there. The netlists simulated so far are those of global
placement, and the routed netlists with their clock trees are still to be
run, with records written by ``SCAN_CHECK_ONLY``.
