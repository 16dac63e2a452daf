.. ----------------------------------------------------------------------------
.. interface.rst
.. Davao-SCU ports, channels and registers
.. ----------------------------------------------------------------------------

==========================================
Davao-SCU interface
==========================================

Davao-SCU joins four L1 data caches to one AXI4 memory port and keeps them
coherent under MESI. This document gives every port, message and register
that is seen outside the block, with the outcome wherever two requests can
meet on one address or resource. It is the reference for the testbench.

A line address is 34 bits and names a 64-byte line (physical address bits
39 to 6). The L1 set index is line address bits 6 to 0 and the tag is line
address bits 33 to 7. A line moves as two 256-bit beats, beat 0 holding
bytes 0 to 31.

1 Ports
=======

1.1 Clocks, resets and test
---------------------------

The block has three clock inputs, two reset inputs and the scan port, all on
the west edge.

========================  =====  =====  ==============================================
Port                      Dir    Width  Function
========================  =====  =====  ==============================================
``bclk``                  in     1      bus clock, 1.25 ns
``hclk``                  in     1      AHB-Lite clock, 2.5 ns, asynchronous to bclk
``sclk``                  in     1      scan shift clock, 10 ns
``bresetn``               in     1      bclk domain reset, active low, asynchronous assert
``hresetn``               in     1      hclk domain reset, active low, asynchronous assert
``scan_mode``             in     1      1 in scan shift, selects sclk onto both trees
``scan_en``               in     1      1 in scan shift, forces every clock gate on
``scan_in[7:0]``          in     8      chain inputs
``scan_out[7:0]``         out    8      chain outputs, 0 in the RTL
========================  =====  =====  ==============================================

``scan_mode`` and ``scan_en`` must be 0 in functional operation.

1.2 Core ports
--------------

Each core N (0 to 3) has four channels. Cores 0 and 1 enter on the north
edge and cores 2 and 3 on the south edge. The table names the ports of core 0.

==============================  =====  =====  ========================================
Port                            Dir    Width  Function
==============================  =====  =====  ========================================
``core0_req_valid``             in     1      request valid
``core0_req_ready``             out    1      request accepted when both are 1
``core0_req_op``                in     2      0 ReadShared, 1 ReadUnique, 2 Upgrade, 3 Evict
``core0_req_addr``              in     34     line address
``core0_req_way``               in     2      L1 way that the request fills or empties
``core0_wdata_valid``           in     1      write-data beat valid
``core0_wdata_ready``           out    1      beat accepted when both are 1
``core0_wdata_data``            in     256    beat data
``core0_wdata_last``            in     1      1 on beat 1
``core0_wdata_dirty``           in     1      line was Modified in the L1
``core0_rdata_valid``           out    1      read-data beat valid
``core0_rdata_ready``           in     1      beat accepted when both are 1
``core0_rdata_data``            out    256    beat data
``core0_rdata_last``            out    1      1 on beat 1
``core0_rdata_err``             out    1      memory returned an error for this line
``core0_rdata_set``             out    7      L1 set that the line fills
``core0_rdata_way``             out    2      L1 way that the line fills
``core0_snp_valid``             out    1      result message valid, for one cycle
``core0_snp_kind``              out    3      message kind (table 2)
``core0_snp_addr``              out    34     line address
``core0_snp_way``               out    2      L1 way concerned
==============================  =====  =====  ========================================

As on AXI4, a valid output stays 1, with its payload unchanged, until the
beat is taken.

1.3 Memory port
---------------

The memory port is an AXI4 manager with 256-bit data on the east edge. Every
burst is two beats of 32 bytes (INCR, length 1, size 5). The ID is the
line-buffer entry number.

================================  ======  =====  ========================================
Port                              Dir     Width  Value or function
================================  ======  =====  ========================================
``axi_arvalid``, ``axi_arready``  out/in  1      read address handshake
``axi_arid``                      out     6      fill entry number
``axi_araddr``                    out     40     line address followed by six zeros
``axi_arlen``                     out     8      1
``axi_arsize``                    out     3      5
``axi_arburst``                   out     2      1 (INCR)
``axi_rvalid``, ``axi_rready``    in/out  1      read data handshake
``axi_rid``                       in      6      fill entry number
``axi_rdata``                     in      256    beat data
``axi_rresp``                     in      2      OKAY 0, errors SLVERR 2 and DECERR 3
``axi_rlast``                     in      1      1 on beat 1
``axi_awvalid``, ``axi_awready``  out/in  1      write address handshake
``axi_awid``                      out     6      writeback entry number
``axi_awaddr``                    out     40     line address followed by six zeros
``axi_awlen``                     out     8      1
``axi_awsize``                    out     3      5
``axi_awburst``                   out     2      1 (INCR)
``axi_wvalid``, ``axi_wready``    out/in  1      write data handshake
``axi_wdata``                     out     256    beat data
``axi_wstrb``                     out     32     all ones
``axi_wlast``                     out     1      1 on beat 1
``axi_bvalid``, ``axi_bready``    in/out  1      write response handshake
``axi_bid``                       in      6      writeback entry number
``axi_bresp``                     in      2      OKAY 0, errors SLVERR and DECERR
================================  ======  =====  ========================================

The W beats of writes follow the order of their AW addresses. The block
accepts R beats of different IDs interleaved and B responses in any order.

1.4 Register port
-----------------

The register port is an AHB-Lite subordinate on ``hclk``. Only the address
bits that the block decodes enter it. It has no wait states except while it
is in reset and on an ERROR response.

===================  =====  =====  =============================================
Port                 Dir    Width  Function
===================  =====  =====  =============================================
``ahb_hsel``         in     1      subordinate selected
``ahb_haddr``        in     6      byte address within the block
``ahb_htrans``       in     2      IDLE 0, BUSY 1, NONSEQ 2, SEQ 3
``ahb_hwrite``       in     1      write
``ahb_hsize``        in     3      must be 2 (word)
``ahb_hwdata``       in     32     write data
``ahb_hready``       in     1      previous transfer complete on the bus
``ahb_hreadyout``    out    1      this subordinate's transfer complete
``ahb_hresp``        out    1      ERROR when 1
``ahb_hrdata``       out    32     read data
===================  =====  =====  =============================================

2 Coherent requests
===================

2.1 Request channel
-------------------

A core sends four requests. Each names the L1 way that it fills or empties.

=====  ============  ===================================================
Op     Name          Use
=====  ============  ===================================================
0      ReadShared    load miss, the fill takes ``way``
1      ReadUnique    store miss, the fill takes ``way``
2      Upgrade       store to the Shared line in ``way``
3      Evict         dirty victim in ``way``
=====  ============  ===================================================

A core must keep these rules, which the testbench core model follows.

* A clean victim leaves without a request. Its way is named by the miss that
  replaces it.
* A dirty victim's Evict is sent before the miss that names the same way.
* A core has at most one request outstanding for one line address. A
  request is outstanding until its result message arrives and, for a fill,
  until both beats of its line have arrived.
* A core sends a miss that names a way only after every earlier request
  that named that set and way is no longer outstanding, except that a miss
  may follow the Evict of the same way at once.

The block accepts at most one request per core per cycle. Requests from one
core are broadcast in the order in which they were accepted. ``req_ready`` is
0 while the core's request queue (4 entries) is full, and while the bclk
domain is in reset or in its initialization sweep.

2.2 Result messages
-------------------

Each broadcast sends a result message, in the third cycle after its slot, to
the requester and to every other core whose L1 is concerned. A core receives
at most one message per cycle, and messages reach every core in slot order.
The result channel has no ready, so a core must take a message in the cycle
in which ``snp_valid`` is 1. The kinds are listed in the following table.

=====  ==================  =========  ==================================================
Kind   Name                Sent to    Meaning
=====  ==================  =========  ==================================================
0      FILL_S              requester  install the line Shared from ``rdata``
1      FILL_E              requester  install the line Exclusive from ``rdata``
2      UPGRADE_DONE        requester  the Shared line is now Exclusive, no data
3      EVICT_ACK           requester  send the line on ``wdata``, then drop it
4      EVICT_DROP          requester  the line was already taken, send nothing
5      SNOOP_INV           other      invalidate the line and send nothing
6      SNOOP_SUPPLY_INV    other      send the line on ``wdata``, then invalidate it
7      SNOOP_SUPPLY_SHARE  other      send the line on ``wdata`` and keep it Shared
=====  ==================  =========  ==================================================

``snp_addr`` is the line address and ``snp_way`` the way of the receiving
core's L1. For the requester it is the request's own way, and for another
core it is the way in which the duplicate tags hit.

A core that has sent a ReadShared, ReadUnique or Upgrade keeps the line in
the named way, for its own reads and for snoops but not for stores, until the
request's result message arrives. It drops that line then, and the way stays invalid until the
fill arrives. A core that receives SNOOP_SUPPLY_INV or SNOOP_SUPPLY_SHARE
takes the line's data as it is in that cycle, even if it drops the line
later.

2.3 Outcome of a broadcast
--------------------------

The duplicate tags record E for a line that the L1 holds Exclusive or
Modified, since a core stores to an Exclusive line without a request. The
outcome of each request depends on which other cores hold the line.

ReadShared
  If another core holds the line E, that core gets SNOOP_SUPPLY_SHARE and
  both hold it S. Otherwise, if other cores hold it S, the lowest-numbered
  of them gets SNOOP_SUPPLY_SHARE. The requester gets FILL_S in both cases.
  If no other core holds the line, the requester gets FILL_E, and the data
  comes from the line buffer where a writeback entry holds the line, and
  from memory otherwise.

ReadUnique
  If another core holds the line E, that core gets SNOOP_SUPPLY_INV.
  Otherwise the lowest-numbered S holder gets SNOOP_SUPPLY_INV and every
  other S holder gets SNOOP_INV. With no other holder, the data comes from
  the line buffer or memory as for ReadShared. The requester gets FILL_E.

Upgrade
  If the requester's duplicate tags still hold the line, every other holder
  gets SNOOP_INV and the requester gets UPGRADE_DONE. If the line was taken
  away before the broadcast, the Upgrade is handled as a ReadUnique, and the
  requester gets FILL_E followed by the data.

Evict
  If the requester's duplicate tags still hold the line, it gets EVICT_ACK
  and sends the line on ``wdata``, which is written to memory. Otherwise it
  gets EVICT_DROP and sends nothing.

A supplier sets ``wdata_dirty`` when its copy was Modified. Dirty data
supplied for a ReadShared is also written to memory, because MESI has no
Owned state. Dirty data supplied for a ReadUnique passes ownership to the
requester, so a core installs the fill of a ReadUnique, or of an Upgrade
handled as one, as Modified.

An Evict overtaken by another core's ReadShared finds its line Shared and
still gets EVICT_ACK. The core then sends the line with ``wdata_dirty`` 0,
and the block writes it to memory as usual.

2.4 Write-data channel
----------------------

A core sends one line on ``wdata`` for each EVICT_ACK, SNOOP_SUPPLY_INV and
SNOOP_SUPPLY_SHARE, in the order of those messages, beat 0 first. It may
start a line in the cycle after the message. The block never makes
``wdata_ready`` depend on ``rdata_ready`` of any core. Supplied lines land in
the requester's fill entry in the line buffer, so that two cores that owe
each other lines cannot block each other.

2.5 Read-data channel
---------------------

Each FILL_S and FILL_E is followed by exactly one line on ``rdata``, tagged
with the set and way that it fills. Beat 0 never comes before the result
message, and may come in the same cycle. Lines may arrive in any order relative
to each other and to later result messages, because fills complete out of
order. The two beats of a line are never separated by a beat of another
line, and beat 1 follows beat 0 at once when ``rdata_ready`` stays 1. A line
from memory starts on ``rdata`` only when both of its AXI4 beats have
arrived, so ``rdata_err`` is the same on both beats. A memory line whose two
R beats arrive in consecutive cycles, while its requester has no other line
under way or waiting and holds ``rdata_ready`` at 1, starts on ``rdata`` at
most 3 cycles after its last R beat. Any other memory line starts after a
delay that is not specified.

When memory answers a read with an error on either beat, both beats carry
``rdata_err`` = 1 and the core installs nothing. After the requester has taken
beat 1 of the failed line, the block clears the requester's duplicate-tag way
by an internal broadcast, which sends no message. The internal broadcast clears
the way only if it still holds the failed line. The line stays in flight until
that broadcast.

2.6 Lines in flight and held requests
-------------------------------------

A transaction is in flight from its grant until its data is delivered. A
fill is in flight until the cycle after the requester has taken beat 1 on
``rdata``. An Evict is in flight until its beat 1 has been written into the
line buffer, which follows beat 1 on ``wdata`` by a delay that depends on the
buffer's traffic and is not specified. An Upgrade that is not converted and
an Evict that is dropped are in flight until S2, the cycle before their
result message. The delay from the end of a transaction to the first cycle in
which a request held on its line can issue is a few cycles and is not
specified further. A request whose line has a transaction in flight is held
at its port and takes no slot. Held requests for one line are granted in the
order in which they were held. A request at the head of a
queue behind a held request waits with it, because each core's requests are
broadcast in order.

The hold is decided without a comparison in the slot cycle. Each queued
request carries a registered blocked bit. A request entering a queue is
compared with the lines still in flight after that cycle (transactions
ending in the cycle no longer count) and with the grant of the same cycle, and
each grant is compared with every queued request of the other cores, so the
bit is set in the cycle after the conflict arises. The bit is cleared when
the transaction that blocked it ends. A line whose transaction ends while
requests are held on it stays reserved for them, so a request that arrives
later for that line is held behind them. Held requests for one line are
granted in the order in which they entered their queues, lower core number
first for requests that entered in the same cycle. Because every queue is
served in order, this order cannot make two queues wait for each other.

2.7 Line buffer and memory
--------------------------

The line buffer has 64 entries. Core N owns entries 16N to 16N+15, of which
the first ``WB_ENTRIES`` are writeback entries and the rest fill entries.
``WB_ENTRIES`` is 8. A request can be granted only if its core has a free
fill entry (ReadShared, ReadUnique, Upgrade) or a free writeback entry
(Evict).

A fill entry is taken at the grant and freed when the line is delivered. A
writeback entry is reserved at the Evict's grant, so two Evicts never count
on one free entry. The reservation is dropped when the Evict gets
EVICT_DROP or when its line lands in the line's existing writeback entry.
That entry is the one that the Evict's broadcast matches, and it is kept
until the line has landed and its write has been answered. An entry whose
reservation is kept is freed when the last write response for it has
returned.

A line has at most one writeback entry. Until that entry is freed, every
broadcast of the line that no cache answers takes its data from the entry,
and a later writeback of the same line overwrites the entry. The later line
may replace an earlier write that has not yet been presented on AW.
Otherwise the earlier write carries, beat by beat, what the entry holds when
the beat is read, and the later line is written again with the same AXI4 ID
after it. Dirty data supplied for a ReadShared is written from the
requester's fill entry, which then stays in use as a writeback entry until
its write response.

When dirty data supplied for a ReadShared lands in the requester's fill entry
while the line's existing writeback entry still waits for a write response,
the existing entry retires. It no longer supplies the line, it is freed after
its last write response, and the fill entry's write is issued only then, so
that two IDs never write one line at once. A write of the retiring entry
that has not yet been presented on AW may be dropped, since the fill entry's
write carries newer data, and the entry is then freed without it.

A freed entry can be granted again from the slot given in the following
table, where cycle T is the cycle of the event at the ports that frees it.
The table holds when that event is the last one that the entry waits for. An
entry that still supplies its line also waits for a broadcast of the line
whose slot is cycle T-1 or T. A broadcast of the line whose slot is T+1 or
later takes its data from memory. A request that waits only for the entry and
can otherwise issue is granted in that slot unless a core ahead of it in the
slot's order can issue or an internal broadcast takes the slot (section 2.8).

===============  ==========================================================  ==========
Entry            Freed by                                                    First slot
===============  ==========================================================  ==========
fill entry       beat 1 of its fill's line taken on ``rdata`` in cycle T,    T+2
                 with ``rdata_err`` 0
fill entry       UPGRADE_DONE in cycle T for its Upgrade                     T
writeback entry  the B handshake of its last write in cycle T, also for a    T+2
                 fill entry in use as a writeback entry
retiring entry   the B handshake of its last write in cycle T, with no       T+4
                 older retiring entry of its line
===============  ==========================================================  ==========

The slot in which other releases take effect is not specified: the entry of a
failed fill after its internal broadcast, a writeback entry reserved by an
Evict that gets EVICT_DROP or whose line lands in the line's existing
writeback entry, a retiring entry whose write is dropped, and an entry whose
last wait is a fill that reads its line from it.

A write response with an error sets the sticky write-error status and keeps
the first failing line address (section 3). The entry is freed as for OKAY.

2.8 Slot arbiter
----------------

The arbiter grants at most one request per cycle. A free-running slot
counter steps through a 16-slot frame. The owner of the current slot, from
the active slot table, is granted if its queue head can issue. Otherwise the
next core in the order owner+1, owner+2, owner+3 (modulo 4) whose head can
issue is granted. A core whose queue head can issue is granted within 16
cycles. A request held on a line waits, on top of that, for the requests
held ahead of it on that line.

An internal broadcast after a read error takes the next slot in which no
request is granted, or the next slot owned by the failed requester,
whichever comes first. Each core's clean-ups are broadcast one at a time in
the order of their deliveries, and other cores' clean-ups do not delay them.
A clean-up is offered to the arbiter 3 cycles after the requester has taken
beat 1 of the failed line, or 2 cycles after the slot of that core's
previous clean-up, whichever is later, and is broadcast within one frame of
being offered. It is therefore broadcast at most 18 cycles after the
delivery or 17 cycles after the slot of the core's previous clean-up,
whichever is later. Taking
the requester's own slot can delay that core's queue head by one more frame
for each such broadcast.

The active table changes only at the start of a frame, after a commit. A
commit is refused, and the active table kept, when the new table leaves a
core without a slot, or when any core's first slot in the new table comes
later than its last slot in the active table. The second rule keeps the
wait across the change within one frame. The reset table gives slot i to
core i mod 4.

2.9 Timing at the ports
-----------------------

All outputs come from registers. The slot of a granted request is cycle S0.
Its result message is at the core ports in cycle S3, three cycles after the
slot. The request is granted no earlier than the second cycle after it is
accepted.

3 Registers
===========

Registers are 32 bits at word addresses. A transfer gets an ERROR response
when ``ahb_hsize`` is not 2, when the address is not listed, when a write
targets a read-only register, when it names a register that depends on the
bclk domain (marked B) while that domain is in reset or in its
initialization sweep, and in the cases given for each register.

======  ============  =====  ===  ===================================================
Offset  Name          Acc.   B    Function
======  ============  =====  ===  ===================================================
0x00    CTRL          W      yes  bit 0 COMMIT and bit 1 SNAPSHOT, started by a 1
0x04    STATUS        R/W1C  no   see below
0x08    SLOT_SHADOW   R/W    no   slot i's core in bits 2i+1 to 2i
0x0C    SLOT_ACTIVE   R      yes  active table, same layout
0x10    WERR_ADDR_LO  R      yes  line address bits 31 to 0 of the first write error
0x14    WERR_ADDR_HI  R      yes  line address bits 33 to 32 in bits 1 to 0
0x20    COUNTER0      R      yes  snapshot of requests granted to core 0
0x24    COUNTER1      R      yes  snapshot of requests granted to core 1
0x28    COUNTER2      R      yes  snapshot of requests granted to core 2
0x2C    COUNTER3      R      yes  snapshot of requests granted to core 3
0x30    COUNTER4      R      yes  snapshot of lines supplied cache to cache
0x34    COUNTER5      R      yes  snapshot of AXI4 read bursts
0x38    COUNTER6      R      yes  snapshot of AXI4 write bursts
0x3C    COUNTER7      R      yes  snapshot of cycles in which a head waits only for a fill entry
======  ============  =====  ===  ===================================================

The STATUS bits are listed in the following table.

===  ================  ===================================================
Bit  Name              Function
===  ================  ===================================================
0    COMMIT_PENDING    a commit has been requested and not yet answered
1    SNAPSHOT_PENDING  a snapshot has been requested and not yet taken
2    COMMIT_REFUSED    set when a commit is refused, and kept through later
                       commits until a 1 is written to it
3    WRITE_ERROR       write error seen in the latest snapshot
4    BCLK_READY        the bclk domain is out of reset and its sweep has ended
===  ================  ===================================================

A write to STATUS changes only COMMIT_REFUSED. Bits that the tables do not
list read as 0, and a read of CTRL returns 0.

SLOT_SHADOW resets to 0xE4E4E4E4. A write to it while COMMIT_PENDING is 1
gets an ERROR response and changes nothing. A write of 1 to CTRL.COMMIT while
COMMIT_PENDING is 1, or to CTRL.SNAPSHOT while SNAPSHOT_PENDING is 1, is
ignored. SLOT_ACTIVE shows the active table after the last commit was
answered. COUNTER0 to COUNTER3 count core requests only, not the internal
broadcasts after read errors. Counters are 32 bits and wrap. An event is
counted within three bclk cycles of its slot or handshake, and a snapshot
copies all eight counters, the write-error flag and its address in the same
cycle. The snapshot then clears the write-error flag and address in the bclk
domain. A read of a counter or a WERR register while SNAPSHOT_PENDING is 1
gets an ERROR response.

4 Resets
========

Each domain has its own reset. A reset asserts asynchronously and is
released in step with its clock through a two-stage synchronizer, so the
domain leaves reset on the second or third rising clock edge after the
reset input rises.

bclk reset
  Clears all coherence state, the line buffer, the counters and the active
  table (to the reset table), and abandons every AXI4 transaction. The
  memory controller and the cores must be reset with it. After release the
  block writes every duplicate-tag set invalid in 128 cycles, and only then
  sets ``req_ready``. ``req_ready`` rises 130 bclk cycles after the domain
  leaves reset. No core or AXI4 channel accepts a transfer while the
  domain is in reset (``req_ready``, ``wdata_ready``, ``axi_rready`` and
  ``axi_bready`` are 0), and every valid output of the core and AXI4 ports
  is 0 from the first bclk edge in reset. In the hclk domain, BCLK_READY
  reads 0 in every STATUS read whose data phase starts four or more hclk
  cycles after ``bresetn`` falls, and any pending commit or snapshot is
  dropped (COMMIT_PENDING and SNAPSHOT_PENDING clear, SLOT_ACTIVE shows the
  reset table). COMMIT_REFUSED keeps its value, and a commit that the reset
  drops is not refused. The snapshot copies, WERR_ADDR and
  STATUS.WRITE_ERROR clear too. SLOT_SHADOW keeps its value.

hclk reset
  Clears SLOT_SHADOW, STATUS and the snapshot registers. ``ahb_hreadyout`` is
  0 while the subordinate is in reset, including the cycles after
  ``hresetn`` rises until the synchronizer releases, so a transfer started in
  the first cycle after the reset ends waits and then completes normally. The
  bclk domain goes on unchanged. A commit whose handshake is cut by the reset
  is either applied or not, and the table then in use always keeps the two
  commit rules. SLOT_ACTIVE keeps its value through the reset, so after a
  cut commit it can differ from the table in use until the next commit is
  answered. A pending snapshot is dropped.

5 Performance
=============

One AXI4 data beat moves per cycle when four cores stream reads, which is
25,600 MB/s at 1.25 ns. A fill entry is held from grant to delivery, so the
read round trip that this rate allows is twice the fill entries per core
times four, 64 cycles at ``WB_ENTRIES`` = 8, less the cycles spent inside the
block. The testbench's memory model gives the first R beat of a read 40
cycles after the AR handshake, and the B response of a write 40 cycles after
its last W beat.
