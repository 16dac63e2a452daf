.. ----------------------------------------------------------------------------
.. spec.rst
.. Davao-SCU specification, floorplan and clocking
.. ----------------------------------------------------------------------------

==========================================
Davao-SCU specification
==========================================

1 Design
========

Davao-SCU is the snoop control unit of a four-core real-time cluster. It keeps
the four L1 data caches coherent under MESI, issues their coherent requests at
most one per cycle from a programmable 16-slot frame, and moves 64-byte lines
between the cores, a 64-entry line buffer and one 256-bit AXI4 manager. Each
core has a snoop slice that holds a copy of its L1 tags and answers every
broadcast in one cycle without stalling the core. The block runs at 800 MHz
(``bclk``, 1.25 ns) in ASAP7 and is hardened as one flat level, top module
``davao_scu``, of about 109,000 placed cells and ten SRAM macros. State
transitions and response priority follow the thesis "Projeto e implementação
de multiprocessador embarcado em dispositivos lógicos programáveis" (section
2.3 for MESI, section 4.2 for the snoop and controller interfaces). Ports,
messages and registers are given in Davao-SCU interface and are not repeated
here.

2 Units
=======

Each unit is one module. The instance counts in the following table are fixed.

==================  ==========  ==============  ==================================================
Unit                Count       Clock region    Function
==================  ==========  ==============  ==================================================
``core_port``       4           datapath        channels of one core, 4-entry request queue with
                                                blocked bits (front registers free-running)
``slot_arbiter``    1           free-running    slot counter, grant, hold order, regional enables
``snoop_slice``     4           slice k         duplicate tags of core k, lookup and next state
``dtag_ram``        8           slice k         wrapper of one ``fakeregfile_128x64``
``snoop_collect``   1           datapath        merge of hits, response priority, result messages
``line_buffer``     1           datapath        64 entries, writeback match, beat scheduling
``lbuf_ram``        2           datapath        wrapper of one ``fakeram7_64x256``
``xbar``            1           datapath        256-bit crossbar of cores, line buffer and AXI4
``axi_manager``     1           datapath        AR, R, AW, W and B channels
``perf_counters``   1           datapath        eight event counters and their snapshot
``ahb_regs``        1           ``hclk``        AHB-Lite subordinate, slot shadow, handshakes
``clock_gate``      5           trunk end       ICG wrapper, four slices and the datapath
``clock_mux``       2           west edge       ``sclk`` onto the ``bclk`` and ``hclk`` trees
``reset_sync``      2           one per domain  reset synchronizer
``sync_cell``       as needed   both domains    two-stage data synchronizer
==================  ==========  ==============  ==================================================

The sizing parameter is ``WB_ENTRIES``, the writeback entries of each core,
from 4 to 8 and planned at 8. The first estimate of the plan was about
49,000 placed cells. The first synthesis at ``WB_ENTRIES`` = 8 came to about
109,000 (108,867 placed cells), and this is the planned size. Every
line-buffer entry, writeback or fill, is compared with each request entering
a queue and with each broadcast, so the compares grow with the 64 entries
and not with ``WB_ENTRIES``, which moves the size by only 3.5% (run record
"Writeback entries per core", section 2). At 8 the fill entries also keep
the throughput margin of section 8.3. The cell ceiling of the limits is
twice the planned size.

3 Coherence protocol
====================

3.1 Broadcasts and responses
----------------------------

The slot of a granted request is its broadcast. Every slice that the request
needs looks up its core's duplicate tags, and the line buffer matches the line
address against its writeback entries. The outcome of each request kind is
listed in Davao-SCU interface, section 2.3. It rests on the following rules.

* A duplicate-tag state of E means Exclusive or Modified, because an L1 stores
  to an Exclusive line without a request. Data taken from an E holder carries
  the holder's own dirty bit (``wdata_dirty``).
* A cache that holds the line supplies it before the line buffer or memory
  does. An E holder supplies first, and otherwise the lowest-numbered S holder.
* A line that no cache holds fills Exclusive. Its data comes from the line's
  writeback entry when one matches, and from memory otherwise.
* An Upgrade whose requester no longer holds the line is handled as a
  ReadUnique with data. For this reason an Upgrade needs a free fill entry to be
  granted.
* An Evict whose line was taken away before its broadcast is dropped, and no
  data moves.
* Dirty data supplied for a ReadShared is also written to memory, because MESI
  has no Owned state and both copies end Shared. It is written from the
  requester's fill entry, which then serves as the line's writeback entry.

3.2 Ordering
------------

The requester's slice writes the new line into the named way at the end of S1.
The L1 keeps the old line in that way, for its own reads and for snoops, until
the result message arrives in S3, and drops it then. A broadcast in a later slot
no longer sees the old line in this core's duplicate tags and sends this core
nothing. Because results reach the cores in slot order, another core can store
to the old line only after this core has dropped it. A clean victim therefore
leaves without a request.

A request whose line has a transaction in flight is held at its port and takes
no slot. Held requests on one line are granted in the order in which they were
held. A held request also holds the requests queued behind it, because a
core's requests are broadcast in the order received.

A line has at most one writeback entry. A later writeback of the line
overwrites that entry's data. If the earlier write has not yet been presented
on AW, the later line replaces it. Otherwise the earlier write reads each beat
from the entry as it sends it, so it can carry one or both beats of the later
line, and the later line is written again with the entry's AXI4 ID after it.
The memory controller keeps the writes of one ID in order, so memory ends with
the later line in every case. The entry stays address-matched until its last
write response returns, and until then it supplies every broadcast of the line
that no cache answers.

3.3 Errors
----------

When memory answers a read with an error on either beat, the requester receives
both beats with ``rdata_err`` set and installs nothing. A memory line starts on
``rdata`` only when both of its beats have arrived, to avoid delivering beat 0
as good before an error on beat 1. The requester's duplicate tags have held the
failed line since S1, and an internal broadcast clears that way after the
requester has taken beat 1 of the failed line. It takes the next slot in which
no request is granted, or the failed requester's next own slot, whichever comes
first, and it sends no message. The clean-up clears the way only if the way
still holds the failed line, because the core may name the same way for a new
miss as soon as the error beats arrive, and that miss can be granted first. The
failed line keeps its fill entry and stays in flight until the clean-up.

A write response with an error sets a sticky write-error flag and keeps the
first failing line address in the ``bclk`` domain. A counter snapshot carries
both to the registers (Davao-SCU interface, section 3). The entry is freed as
for OKAY.

3.4 Model checking
------------------

The protocol is model-checked in Murphi before its RTL is written. ``make
model`` runs both models outside CI. In each of them a message that a state
does not expect is an error. The models are listed in the following table.

=================  ===============================================  ==========================
Model              Contents                                         Checks
=================  ===============================================  ==========================
``scu_messages``   messages of each request kind, silent E to M     ownership, data, order,
                   stores, the victim window, unordered AXI4        deadlock
                   writes, read and write errors, supplied lines
                   landing in fill entries
``scu_pipeline``   S0 to S3 cycle by cycle with the slot table,     ownership, order,
                   blocked bits, hold order, bypass and hit         bounded wait, deadlock
                   exchange
=================  ===============================================  ==========================

Both run at the smallest size at which requests collide, which is three cores
and one set with two ways and two line addresses. The first model runs set what
the models leave out and the choices made in writing them, which are then
recorded in this section. Each counterexample becomes a testbench case.

4 Pipeline
==========

4.1 Cycles
----------

A request passes a front register and its core's queue before its slot. It is
therefore granted no earlier than the second cycle after it is accepted. The
work of each cycle is given in the following table.

======  ======================================================================
Cycle   Work
======  ======================================================================
A       ``req`` handshake. The front register (free-running) takes the request.
Q       The request enters its queue. Its line is compared with the lines in
        flight and with this cycle's grant. The result is registered and
        becomes its blocked bit in the next cycle.
S0      The slot counter selects the owner from the active table. The owner's
        queue head is granted if it can issue, else the first of owner+1,
        owner+2 and owner+3 (modulo 4) whose head can. The granted set index
        goes to the read ports of the eight tag macros, the slice and datapath
        enables are formed, and the grant is compared with every queued
        request. The set and tag of the write that will stand in S1 are
        compared with the granted line here, for the bypass.
S1      Tag read data, compare of four ways in each slice, bypass of the
        previous cycle's write, hit exchange between slices and next-state
        decision. The new state is written through the masked write port at
        the end of S1. The line buffer matches the line address against its
        writeback entries.
S2      ``snoop_collect`` merges the four slice results and the line-buffer
        match, applies the response priority and allocates data movement.
S3      Result messages are registered at the core ports.
======  ======================================================================

Nothing downstream can delay S3, since the result channel is valid-only.

4.2 Blocked bits and hold order
-------------------------------

S0 holds no address comparison. A queue head can issue when its blocked bit is
0 and its core has a free entry of the kind it needs, a fill entry for
ReadShared, ReadUnique and Upgrade and a writeback entry for Evict. Both
conditions are held in registers.

The lines in flight are those of fill entries from grant to the cycle after
delivery (a failed read until its clean-up) and of Evicts between grant and the
landing of their beat 1 in the writeback entry. An Upgrade that is not
converted and an Evict that is dropped leave flight in S2. A blocked bit is set
for the next cycle in two cases. A request that enters a queue is compared with
the lines in flight beside the line-buffer entry addresses, and the registered
result is applied to its queue place in the next cycle, in which the arbiter
does not offer it.
Every grant is compared with every queued request, not only with the heads,
because a request queued behind another head becomes a head without a
comparison of its own. These comparisons run in parallel with the
arbitration, and the grant only selects their result. A blocked bit clears one
cycle after the transaction that set it ends.

Held requests on one line are granted in the order in which they entered
their queues. Each queued request carries one older bit for each other core,
set when it enters while that core already has a request for the line queued,
or enters in the same cycle with a lower core number. The bit clears when
that core's request for the line is granted. A held head can issue only with
all its older bits clear. The order is one total order that agrees with the
order of every queue, so no two queues can wait for each other (Murphi model
``scu_holds``). A line whose transaction ends while requests are held on it
stays reserved for them, so a request that arrives later is held behind them.

4.3 Bypass and hit exchange
---------------------------

A broadcast to the same set one cycle later reads the tag macro at the edge at
which the earlier write lands, and gets the old entry. S1 therefore compares its
set index with the previous cycle's write and, on a match, takes the written way
entries in place of the read data, under the write mask. Broadcasts two or more
cycles apart read the macro after the write and need no bypass.

The requester's fill state (E or S) depends on every other slice's hit. The
slices exchange their hit bits inside S1 and decide the next state from all
four. The exchange runs across the centre band of the floorplan and is part of
the S1 budget of section 8.6.

5 Memories
==========

The block has ten macros from the ASAP7 platform. Their timing views are
typical only. Each figure that rests on them is an estimate and carries the
10% derate. Both kinds read 218 ps after the clock and need 50 ps of setup in
their views, which is 240 ps and 55 ps with the derate.

5.1 Duplicate tags
------------------

Each slice keeps its core's tags in two ``fakeregfile_128x64`` macros with one
read port and one write port with a bit mask. Macro n of slice k holds ways 2n
(bits 31 to 0) and 2n+1 (bits 63 to 32) of every set, addressed by the set
index. Each way has the layout given in the following table.

=======  ==========  ======================================================
Bits     Field       Values
=======  ==========  ======================================================
26:0     tag         line address bits 33 to 7
28:27    state       0 invalid, 1 shared, 2 exclusive (E or M), 3 never written
31:29    reserved    written 0
=======  ==========  ======================================================

A write changes one way under the mask and leaves the other way of the word as
it is.

5.2 Line buffer
---------------

The line buffer has 64 entries held in two ``fakeram7_64x256`` macros, beat 0
of every entry in one and beat 1 in the other, both addressed by the entry
number. The entry number is also the AXI4 ID. Entry 16 x core + k belongs to
that core, as a writeback entry for k < ``WB_ENTRIES`` and as a fill entry
otherwise. Each core owns its entries to keep one core's traffic out of
another's, except that a later writeback of a line reuses the line's existing
entry wherever it is. Every entry is address-matched on each broadcast, since a
fill entry can hold a dirty line for writeback.

Each macro does one read or one write a cycle. A line that passes through the
buffer costs one write and one read on each macro. The buffer thus carries one
line in two cycles, which is one AXI4 beat per cycle. AXI4 R beats are
registered at the east edge. A memory line whose two R beats arrive in
consecutive cycles goes straight to the requester's read-data stage when that
stage has places for both beats and no line there waits for its beat 1. Any
other memory line, such as one whose beats AXI4 interleaves with another ID's,
lands in its fill entry first. Lines supplied by a core always land in the
requester's fill entry, and ``wdata_ready`` does not depend on any
``rdata_ready``.

Each core port holds the beat on ``rdata`` and three beats behind it, and the
AXI4 manager holds the beat on W and two behind it. The buffer reads a beat
for a core, or for W, only while the stage has a place for it, counted from a
registered handshake, so ``rdata_ready`` and ``axi_wready`` never reach a macro
enable. A core with several lines waiting therefore receives them back to back,
and W carries a beat in every cycle while writes are queued and ``axi_wready``
is 1.

6 Clocks
========

6.1 Clocks and modes
--------------------

The block has the three clocks given in the following table, all entering on
the west edge.

=========  =======  ==============================  ================================
Clock      Period   Source                          Drives
=========  =======  ==============================  ================================
``bclk``   1.25 ns  chip PLL                        every unit but ``ahb_regs``
``hclk``   2.5 ns   fabric, asynchronous to bclk    ``ahb_regs`` and its synchronizers
``sclk``   10 ns    test port                       both trees in scan shift
=========  =======  ==============================  ================================

Two modes are signed off, ``func`` and ``shift``. In ``shift`` the two clock
muxes beside the west edge put ``sclk`` on the ``bclk`` trunk and on the
``hclk`` tree, and ``scan_en`` forces every clock gate on through its test
enable. There is no capture mode in the sign-off set. The scan flops form eight
chains.

In ``shift`` both trees carry ``sclk``, but the ``hclk`` tree is far shorter
than the ``bclk`` tree, so the lockup paths from ``hclk`` to ``bclk`` flops
would see a large hold skew. A chain of SLVT ``BUFx2`` stages delays the
``sclk`` branch onto the ``hclk`` tree. Its length is derived in the following
table from the global-route parasitics of run 009, where the ``hclk``
registers saw their clock at 98 to 110 ps at FF and 159 to 170 ps at SS.

================================  =========  =========
Item                              FF         SS
================================  =========  =========
``bclk`` register arrival, mean   315 ps     422 ps
delay of one stage                9.7 ps     17.2 ps
17 stages                         165 ps     292 ps
``hclk`` register arrival         269 ps     456 ps
difference from the bclk mean     -46 ps     +34 ps
================================  =========  =========

No count matches both corners, because the ``bclk`` tree is partly wire.
Seventeen stages leave under 50 ps at either corner, which the shift hold
repair covers.

6.2 Regional clock gates
------------------------

The ``bclk`` trunk leaves its clock mux at mid-height of the west edge and runs
east on M6 to five regional gates beside ``slot_arbiter`` near the die centre.
A sixth, ungated branch from the same trunk end feeds the free-running
registers, which are the synchronizers, the slot counter, the arbiter and the
core ports' front registers. ``hclk`` has its own small ungated tree in the
west region. A gate passes the clock edge that ends a cycle when any of its
enable terms, given in the following table, is true in that cycle.

============  ================================================================
Gate          Enable terms
============  ================================================================
slice k       * a grant that needs slice k (every ReadShared, ReadUnique and
                Upgrade, and an Evict or clean-up of core k)
              * a broadcast in S1 in slice k
              * ``bclk`` reset or initialization sweep

datapath      * a grant
              * a broadcast in S1, S2 or S3
              * a transaction in flight
              * an occupied line-buffer entry
              * an outstanding AXI4 transaction
              * a request in a front register or a queue
              * a pending counter snapshot
              * ``bclk`` reset or initialization sweep
============  ================================================================

The four terms after the transaction in flight keep the datapath clock running
while AXI4 writes drain, while requests wait or arrive, and while a snapshot is
pending. The reset term lets the synchronous resets act. The tag macros hang on
their slice's tree and the line-buffer macros on the datapath tree.

A slice's enable comes from the same cycle's grant and must reach its gate,
which sees the clock about 210 ps before the leaves (section 6.3). The enable
path therefore has 1250 - 210 - 35 = 1005 ps, less the ICG setup time and the
derates. Every regional enable closes in both modes at both corners with no
timing exception.

6.3 Clock tree budget
---------------------

A plain RVT tree misses the 350 ps insertion target. The tree is therefore
budgeted by stage at SS with SLVT clock cells, as the following table shows.

=====================  ==========
Stage                  Delay (ps)
=====================  ==========
clock mux              25
trunk to the gates     65
regional gate          45
regional tree          165
total                  300
target                 350
=====================  ==========

The mux, the trunk buffers, the five gates and the tree buffers are chosen
explicitly in SLVT, which is about 2% of the cells and well inside the 28%
share. Clock wire parasitics are estimated from M5 and M6 during placement and
tree synthesis, because the platform's default clock wire resistance is about
2.7 times that of M5 and would oversize the tree. The slice trees and the free
branch are padded to the datapath tree's latency to keep skew under 80 ps. The
five gates take their clock from one trunk end buffer through matched stubs,
so their arrivals lie within 20 ps of each other. The CTS run sets the
measured insertion, skew and gate arrivals (run records).

The datapath region spans the core, so its tree starts with a four-way
stage that the flow builds itself. The datapath gate drives four SLVT
BUFx16f beside it, one for each quarter of the region's registers, and each
drives a leg of about 105 um under the trunk's rule to an SLVT BUFx12 at the
centre of its quarter. The tree builder builds the rest below the four
quarter buffers. On run 019's placement this took the latest register from
358.5 to 343.5 ps at the tree step and from 403.4 to 387.4 ps on global
routes (run 020). Global-route parasitics ignore the rule's width, so the
legs are counted there as single-width wires.

7 Resets
========

7.1 Structure
-------------

Each domain has its own active-low reset, ``bresetn`` and ``hresetn``. A reset
asserts asynchronously at the two-stage synchronizer of its domain and releases
synchronously. All other registers use the synchronized reset as a synchronous
reset, because no ASAP7 scan flop has an asynchronous reset. The port-level
rules of each reset are given in Davao-SCU interface, section 4.

7.2 Crossings
-------------

Three things cross between the domains: the commit handshake, the snapshot
handshake and the ``bclk`` ready level. Commit and snapshot are 4-phase level
handshakes. The ``hclk`` side raises a request and holds it until the
acknowledge rises, then lowers it, and the ``bclk`` side lowers its acknowledge
when it sees the request fall. A new request waits until the previous
acknowledge has fallen. Each level passes a two-stage ``sync_cell``, and data
crosses only while its handshake holds it still. The slot shadow crosses to
``bclk`` while the commit request is high, and the snapshot (eight counters,
write-error flag and address) crosses to ``hclk`` while the snapshot
acknowledge is high.

The commit acknowledge is a pair of levels, one raised for an accepted commit
and one for a refused commit, so the result crosses as part of the
acknowledge and needs no data of its own. A ``bclk`` reset can only lower the
raised level. It can drop an answer but never turn an accepted commit into a
refused one.

The ``bclk`` side copies the shadow when it sees the commit request, checks the
two commit rules on the copy and applies it at the next frame boundary. The
copy is used only if the request is still seen high for three ``bclk`` cycles
after it. An ``hclk`` reset changes the shadow and lowers the request at the
same ``hclk`` edge, so a copy taken after that edge is always discarded.

The snapshot holding registers in the ``bclk`` domain are cleared by the
``bclk`` reset, at the same edge as the ready level. A snapshot whose copy
into ``hclk`` races that edge can hold a mix of old values and zeros. The
``hclk`` side clears its copies as soon as it sees the ready level low, two
``hclk`` cycles later, and a read inside that window is not defined.

The ready level is a register in ``slot_arbiter`` that clears on the
synchronized ``bclk`` reset and sets when the initialization sweep ends. Synchronized into
``hclk`` it is STATUS.BCLK_READY. While it is low, accesses to ``bclk``
registers get an ERROR response, and pending commit and snapshot requests are
cleared and dropped. The ``bclk`` side ignores both requests until its sweep
ends, by which time the ``hclk`` side has dropped them (128 ``bclk`` cycles
against at most four ``hclk`` cycles).

7.3 Reset of one domain alone
-----------------------------

The following table gives what a reset of one domain alone does to each
handshake that it cuts.

==============  ======================================  ==================================
Handshake       ``bclk`` reset alone                    ``hclk`` reset alone
==============  ======================================  ==================================
core channels   all readies 0, transfers abandoned,     not affected
                cores reset with the block
AXI4            ``rready`` and ``bready`` 0, valids     not affected
                fall at the first ``bclk`` edge,
                outstanding bursts abandoned
commit          dropped, active table returns to the    applied whole or not at all
                reset table
snapshot        dropped, or completed whole if the      dropped, acknowledge falls
                acknowledge was already seen
AHB-Lite        ERROR for ``bclk`` registers until the  ``hreadyout`` 0 until the
                sweep ends                              synchronizer releases
==============  ======================================  ==================================

A write error that was copied into a snapshot which an ``hclk`` reset then drops
is lost, since the ``bclk`` domain clears its flag at the copy.

7.4 Initialization sweep
------------------------

The duplicate-tag macros are not reset by hardware. After ``bresetn`` releases,
a counter in ``slot_arbiter`` walks the 128 sets and writes both ways of all
eight tag macros as invalid (data 0, full mask) in 128 cycles. The slice gates
are open throughout. ``req_ready`` and the ready level stay low until the sweep
ends.

8 Sizes and margins
===================

8.1 Die
-------

The die follows from 53% starting utilization at about 1.6:1, derived in the
following table from the synthesis of run 026 (run 026 record), after the
read-data and W stages of section 5.2 and the per-core clean-up requests
raised the cell area at the floorplan from 14,279 to 16,961 um2. The die is
sized again whenever the RTL changes.

=================================  ===============  ==========================
Item                               Value            Basis
=================================  ===============  ==========================
tag macros                         2,247 um2        8 x 8.36 x 33.6 um
line-buffer macros                 3,112 um2        2 x 33.25 x 46.8 um
standard cells                     16,961 um2       run 026, after scan swap
core area                          42,104 um2       at 53.0%
core outline                       259.47 x         snapped to sites and rows,
                                   162.27 um        1.60:1
die                                263.79 x         2.16 um margin each side
                                   166.59 um
=================================  ===============  ==========================

8.2 Pins
--------

The pins of each edge are counted in the following table. North and south pins
use M5 (and M7 on free tracks), east and west pins M4 (and M6). The slot count
assumes every second track of the lower layer.

=======  ==========================  =====  ===========  =====  ========
Edge     Interfaces                  Pins   Length (um)  Slots  Use
=======  ==========================  =====  ===========  =====  ========
north    core 0, core 1              1,218  190          1,979  62%
south    core 2, core 3              1,218  190          1,979  62%
east     AXI4                        690    119          1,239  56%
west     AHB-Lite, clocks, resets,   103    119          1,239  8%
         scan
=======  ==========================  =====  ===========  =====  ========

At that pitch the core pins of one edge take 117 um, which fits between the
west column and the line-buffer macros.

8.3 Line-buffer entries
-----------------------

A fill entry is held from grant to delivery. The lifetime of a read from memory
in the workload is estimated in the following table. The memory model answers
40 cycles after the AR handshake (Davao-SCU interface, section 5).

===============================================  ======
Step                                             Cycles
===============================================  ======
grant to AR handshake                            4
memory model, AR to first R beat                 40
second R beat and edge register                  2
both beats known, beat 0 and beat 1 on rdata     3
total (estimate)                                 49
===============================================  ======

At one AXI4 beat per cycle a line starts every two cycles, and the block needs
49 / 2 = 25 fill entries in use, about six for each of four streaming cores. It has
4 x (16 - ``WB_ENTRIES``) = 32 at 8, which covers a lifetime of 64 cycles, so
memory may take up to about 55 cycles before throughput falls. Cycles in which a
head waits for a fill entry are counted in COUNTER7, and the workload run
reports ``mem_mbps``.

A writeback entry is held from the arrival of its line to its last write
response. If the memory model answers writes as it answers reads, an entry
lives about 45 cycles. Four cores streaming reads with a dirty victim for every
fill evict one line per core in 8 cycles. Each core then needs about six
writeback entries. Eight leave room for a dirty ReadShared supply, which also
holds a fill entry as a writeback entry for that long. At 4, dirty victims
stall the cores at full rate, while the fill entries rise to 48.

8.4 Latency bounds
------------------

A snoop result reaches its core in S3, three cycles after the slot, against
the bound of six. Every stage is registered and the result channel has no
ready, which leaves traffic no way to use up the margin of three cycles.

A core whose queue head can issue is granted within one frame (16 cycles),
since it owns at least one slot in any accepted table. When the table changes,
a head that can issue just after its last slot L in the active table waits
until its first slot F in the new frame, which is 16 + F - L cycles. A commit is
therefore refused when any core's F is later than its L. A request held on a
line waits, on top of the frame, for the requests held ahead of it.

8.5 Port budgets
----------------

Port budgets count from the mean clock arrival at the port registers, and the
insertion delay does not come out of them. The following table gives what each
budget leaves inside the block for the port buffer, the wire and the edge
register. Every input is registered in its edge region before any logic.

===========  =========  =======  =======  ===========  ======
Interface    Clock      Period   Outside  Uncertainty  Inside
===========  =========  =======  =======  ===========  ======
core ports   ``bclk``   1250     500      35           715
AXI4         ``bclk``   1250     690      35           525
AHB-Lite     ``hclk``   2500     1100     75           1325
===========  =========  =======  =======  ===========  ======

All figures are in ps.

8.6 Tag pipeline
----------------

The S1 loop starts at the tag macro's read and ends at its write port. It has
1250 - 35 - 240 - 55 = 920 ps for the bypass, the compare of four ways, the hit
exchange and the next state. The S0 address path has 1250 - 35 - 55 = 1160 ps
for the grant, the set index select and the wire to eight macros. Both rest on
the typical macro views. The first placement sets these slacks (run records).

8.7 Power and IR drop
---------------------

The macros are counted at 8 x 2 + 2 x 4 = 24 mW. Sign-off computes power and
the static drop at the typical corner (0.70 V, 25 C), so the limit of 2% is
14 mV on ``VDD`` and on ``VSS``. The grid is planned for 12.6 mV, which is 2%
of the SS supply of 0.63 V, to leave margin for the cell power estimate. The
limit is this level's share, measured from the block's own supply pins on M7.
The chip grid above adds its own drop. The first power run sets the cell power
and the drop (run records).

8.8 Repair margins
------------------

Timing, slew and capacitance are repaired before the detailed route on
global-route parasitics, because the route is the design's only one and a
repair after it would take wires up. Global-route parasitics read the design
more kindly than the extraction of its route, so each repair works to a
margin. The margins in the following table come from the differences measured
between the two on the same databases.

==================  ============  ============  ============  ===================================
Figure              Global route  Extracted     Margin        Basis
==================  ============  ============  ============  ===================================
setup, SS, worst    -10.9 ps      -84.4 ps      30 ps         run 012 database, routed in run 013
hold, FF, worst     +1.4 ps       -13.7 ps      16 ps         run 012 database, run 015 session
slew, SS, worst     under 320 ps  436.2 ps      30%           run 014, 87 nets of 95 to 270 um
capacitance, SS     under 90%     10% over      25%           run 024, one AOI21x1 output
wire length         n/a           n/a           80 um         run 014, nets over 95 um missed slew
==================  ============  ============  ============  ===================================

The hold margin is the 15.1 ps by which the extraction read worse at FF,
rounded up. The slew margin follows from the ratio 436.2 / 320 = 1.36, which
needs the repair to stop at 320 / 1.36 = 235 ps or less. Every net longer than
80 um is split, so that no unbuffered net of the length that missed slew
reaches the route. The capacitance margin covers run 024's AOI21x1 output,
which the repair had left under 90% of its limit and the extraction read at
25.37 fF against 23.04 fF, so the extraction read at least 22% more. Setup is repaired to 30 ps only, since a larger margin on
every path costs area and repair time (50 ps took 20 minutes and 1,200
iterations to reach +13 ps in run 012). The rest of the setup gap is taken up
after the route by threshold swaps, which keep every wire, to 25 ps on the
flow's own extraction. In run 014 they took setup from -84.4 to +1.8 ps there,
and the sign-off run read +1.84 ps on the same database.

The electrical repair splits some 3,000 nets over 80 um with about 3,700
buffers, and these lengthen paths that the setup repair had closed. In run
019 setup fell from +3.7 to -79.6 ps across it. Setup is therefore repaired
to its margin once more after the electrical repair and before the last hold
pass. On run 021's database that repair took 103 s from -47.8 to +30.0 ps,
and the hold pass after it left +18.5 ps.

The ECO's buffers are routed globally by incremental routes, which leave
the other nets where they were. On those guides the detailed router's first
pass finds a third more violations than on global routes of every net from
scratch (section 9.5), so the last session routes every net globally again
and then repairs setup and func hold once more to the same margins. On run
023's database the new routes took setup from +7.3 to -151.5 ps, and the
repair after them, with 36 buffers, 117 hold buffers and 174 threshold
swaps in 3.4 minutes, left +21.0 ps of setup and +16.0 ps of hold at FF.

The new routes also detour nets that the electrical repair had already
passed. On run 025's database, 7 pins were over the full slew limit on the
global routes before the last session, 69 pins and one output's capacitance
after its global route of every net, and none after a second electrical
repair to the same margins, which therefore follows that route. In run 024,
which lacked it, the extraction read 114 pins over the slew limit on 24 nets.

After the route, the closure swaps thresholds on the extraction, first for
setup, then one threshold slower for hold at FF, then one threshold faster
for the drivers of nets still over the slew limit at SS, unless that leaves
less than the hold margin through the driver. A swap keeps the cell's
outline and every wire.

9 Floorplan
===========

9.1 Arrangement
---------------

The floorplan follows the data flow, as the sketch shows. Core ports sit at
their edges, the slices between them and the centre band, and the line buffer,
crossbar and AXI4 manager at the east edge next to the memory port. T marks a
tag macro.

.. code-block:: text

                 north edge: core 0 pins          core 1 pins
        +--------+--------------------+--------------------+------------+
        | AHB-   | core0_port         | core1_port         | lbuf_ram   |
   west | Lite   | snoop_slice 0      | snoop_slice 1      | beat 0     |
   pins | regs,  | [T]             [T][T]              [T] |            |
        | CDC,   | trunk M6 =========>[5 gates] arbiter    | xbar,      | east
        | hclk   |           collect  |                    | axi_mgr,   | AXI4
        | tree   | [T]             [T][T]              [T] | R regs     | pins
        |        | snoop_slice 2      | snoop_slice 3      | lbuf_ram   |
        |        | core2_port         | core3_port         | beat 1     |
        +--------+--------------------+--------------------+------------+
                 south edge: core 2 pins          core 3 pins

9.2 Macros
----------

The tag macros of each slice stand upright in its quadrant against the centre
band, one at each end of the slice's channel, with their pin edges facing the
slice logic between them. The inner macros of the west and east slices stand
back to back at x = 90.0 to 106.7 um, and each channel is 63.5 um wide. They are not rotated by 90
degrees, because their pins are on M4 along one long edge and M4 runs
horizontally. The line-buffer macros sit at the east side, one on each side of
the centre line, with their pins facing west to the crossbar and a channel at
the east edge for the AXI4 edge registers. Macro placement, pin placement and
the power grid are scripts that find objects by query.

9.3 Routing and the M7 reservation
----------------------------------

Signals use M1 to M7. M7 runs vertically with a 64 nm pitch. Every third M7
track, counted from the die's west edge, is kept free for the top level's
safety and interrupt routes, for signals, clocks and supply straps alike. The
track at x = 0.016 um is the first, and the kept tracks are the third, the
sixth and every further third (x = 0.144 um, 0.336 um and so on, index 2
modulo 3 when the first track is index 0). The crossbar's north-south wires and the power straps use
the other two tracks of each three.

9.4 Power grid
--------------

The grid uses the cell rails on M1 and M2 and straps on M5, M6 and M7. The
macros' supply pins are on M4 and are joined by M5 straps over the macros. The
block's supply pins are on its M7 straps, which avoid the kept tracks.

9.5 Routability
---------------

The tag macros block M1 to M4, so over them M6 is the only horizontal
layer, and west-east traffic at the die centre (the line-buffer entry
addresses and their compares, and the broadcast wires) must cross each macro
column in its way there. With the inner macros of the west and east slices
18 um apart (runs 018 and 019), the logic between them had a column on both
sides, and the east column at x = 107 to 116 um held 94% of the overflowed
cells of run 018's global route after five extra iterations and 57% of run
019's. Standing back to back, the inner macros form one column, which the
traffic crosses once. The following table compares the two arrangements on
the same synthesis (run 021 record).

==========================================  ==============  ==============
Figure                                      18 um apart     Back to back
==========================================  ==============  ==============
cells over, global route, 5 extra passes    293             137
extra passes to clear the overflow          15              13
global-route wire length                    1,548,760 um    1,498,803 um
setup before the global-route repair        -223.1 ps       -164.9 ps
global-route step                           84.7 min        41.7 min
==========================================  ==============  ==============

The centre band between the north and south tag macros is the only place
where M2 and M4 cross the macro columns, and it is 18 um tall to give that
traffic room.

In the first pass of the detailed route on the same design, 53% of the
59,088 violations were on M2 (end-of-line keep-outs, shorts and end-of-line
spacing where cell pins are reached), 22% on M3 and 14% on M4. They follow the
cell density over the whole core, with their largest counts in the same
column and band and in the core-port logic along the north and south edges.
Macro pins (5%), the kept M7 tracks (40) and the rules of the clock nets
(under 1,000 on M4 and M5 beside the upper tree nets) add little, except for
62 rect-only shapes on M6 and M7, all at the jogs of upper tree nets at twice
the width. Those nets therefore keep twice the spacing on M4 to M7 at single
width, and only the two straight trunk nets are wide. Detailed placement
therefore keeps one free site on each side of every cell, which at 57%
utilization raises the local density of a row to about 70%, so that
neighbouring cells no longer reach their M1 pins over the same M2 tracks.

Run 019's first pass, with that padding, left 134,875 violations. Trials of
the first pass on a window of slice 0 (run 023 record) separate the causes.
The window's own cells and nets, routed alone, leave 2,587 violations after
the first pass and 290 after the second. The nets that cross the window
double the count, and a third more comes from the incremental global routes
of the routed ECO's buffers. Routed globally again from scratch, the same
database left 57,469 violations after the full first pass, in 78.6 minutes
instead of 115.7, with a quarter less wire on M2 and M3 and more on M5 to
M7. A higher global-route adjustment on M2 and M3 (0.45 and 0.35, or 0.6 and
0.45) left overflow that 20 or more extra iterations did not clear, so the
platform's 0.25 stays on every layer.

The padding is a setting of the placer's session and is not stored in the
database, so the routed ECO sets it again before it legalises its buffers
and resized cells. Without it, 1,672 cells stood closer to a neighbour than
one site after the ECO's func session alone (run 024 record). The first
pass of the detailed route did not change with it: 58,128 violations
against 57,469, with the same counts by layer and type.

Violations that are left after the last pass are not moved by further
passes: run 024's route held one M3 spacing from pass 8 to pass 10. Such a
route is written as it stands, and a new session takes up the nets of its
violations and routes them again from scratch with passes 0 to 4, once
(``ECO_ROUTE_RESUMES``), before fill and extraction.

10 Targets
==========

The specification's targets are listed in the following table. Timing targets
hold at SS (0.63 V, 100 C) with 5% OCV, and hold is also met at FF.

======================  =============================================================
Item                    Target
======================  =============================================================
uncertainty             ``bclk`` 35 ps setup and 8 ps hold, ``hclk`` 75 and 8 ps,
                        ``sclk`` 300 and 8 ps
port delays             core 500 ps, AXI4 690 ps, AHB-Lite 1.1 ns
``bclk`` tree           insertion at most 350 ps, skew at most 80 ps, gate arrivals
                        within 20 ps
regional enables        closed in both modes at both corners, no exception
outline                 about 1.6:1 at 53% starting utilization
SLVT                    at most 28% of cells
IR drop                 at most 2% per rail, macros at 2 mW (128x64) and 4 mW (64x256)
snoop result            at most 6 cycles after the slot
grant wait              at most 16 cycles once the queue head can issue
throughput              one AXI4 beat per cycle, 25,600 MB/s (``mem_mbps``)
======================  =============================================================
