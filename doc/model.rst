.. ----------------------------------------------------------------------------
.. model.rst
.. Protocol models, their results and bench scenarios
.. ----------------------------------------------------------------------------

==========================================
Davao-SCU protocol models
==========================================

The coherence protocol of the Davao-SCU interface (sections 2.1 to 2.9) is
checked in two Murphi models before its RTL is trusted, and a Python
reference model carries the same rules at full size for the testbench. The
MESI transitions and the rule that a cache answers before memory follow the
thesis "Projeto e implementação de multiprocessador embarcado em dispositivos
lógicos programáveis", sections 2.3 and 4.2. ``make model`` runs them all
(Debian package ``rumur``, C compiled with ``-O2 -mcx16``, four threads unless
``MODEL_THREADS`` is given, five minutes per model). It is not part of CI.

1 Models
========

1.1 Message model
-----------------

``model/scu_messages.m`` holds the cores' L1 lines with state and data, the
request queues, the duplicate tags, the result messages, the ``wdata``
channels, the line buffer and memory. Every transition is atomic. A grant
computes the outcome of section 2.3 and queues the broadcast's messages, and
the oldest broadcast then delivers its messages to every core at once, which
is S3 in slot order. Each ``wdata`` channel is an ordered queue of owed lines.
A ready fill entry is delivered on ``rdata`` in any order, since fills
complete out of order. Memory answers reads later, with data or an error, and
completes writes of different IDs in any order and writes of one ID in order.
A core may store silently to an E or M line (DR-1), keeps a victim readable
until its result message (DR-2), and stops taking ``rdata`` while it owes
``wdata``, which is the worst case for two cores that owe each other lines.

Data is tracked as freshness. A store marks every other copy of the line
stale, as if it wrote a value never seen before, so a stale copy is never
mistaken for a fresh one.

The model size is given in the following table.

=============================  =====  ==================================================
Parameter                      Value  Reason
=============================  =====  ==================================================
cores                          2      two cores already collide on every message kind
ways per core, sets            2, 1   two ways let one core hold a line and fill another
lines                          2      victims, ping-pong writebacks and crossed supplies
request queue                  1      ordering across queues is the pipeline model's work
broadcasts between S0 and S3   2      each broadcast line is in flight, so 2 lines allow 2
fill, writeback entries        1, 1   per core
writes per entry               2      a third write replaces the second, same ID
=============================  =====  ==================================================

1.2 Pipeline model
------------------

``model/scu_pipeline.m`` steps the duplicate-tag pipeline one ``bclk`` cycle
per rule. In one cycle each core may present a request and each answered
transaction may end. S0 grants the slot owner's queue head, or the next core
in rotation, from the registered blocked bits. The granted set is read from a
tag RAM that returns its contents before the write of the same edge. S1
forwards the previous cycle's write to the same set, computes the next state
and writes it. S2 collects and S3 presents the result, after which the
transaction may end. The tables are the tag RAM with its read register and
last write, the request queues, the lines in flight and the entry order of
each line.

Held requests for one line are granted in the order in which they entered
their queues, lower core first for requests that entered in the same cycle.
The model keeps this order as the RTL does. Every queued request carries a
blocked bit, a held bit and an older bit for each other core. The held bit is
set when a grant names the request's line, or at entry when the line is in
flight or another queue holds a held request for it. An older bit is set at
entry for every other core that already has a request for the line queued, or
that enters one in the same cycle with a lower number, and it is cleared by
that core's grant. A head can issue when it is not blocked and, if held, has
no older bit set. The check compares each grant with a separate list per line
of the queued requests in entry order, in which a request is marked held while
its line is in flight or when it enters behind a held request. A grant ahead
of an earlier held request is an error.

The model has 3 cores, 2 lines in one set with one way per core, queues of 2
and a frame of 3 slots with slot i owned by core i. ReadShared and ReadUnique
are the only ops, since the Upgrade and Evict next states add no case to the
bypass. The op is chosen at the grant because the arbiter never reads it.

The tags multiply the state count by about 25 and never steer a grant, so the
liveness proof runs on a copy of the model with ``WITH_TAGS`` set to false
(``scu_holds``), which ``make model`` writes into the build folder. The copy
keeps every other check of the hold rules.

1.3 Reference model
-------------------

``model/davao_scu_ref.py`` runs the protocol cycle by cycle at full size (4
cores, 4 ways, 128 sets, 16-slot frame, queues of 4, 8 fill and 8 writeback
entries). Its input is a list of accepted requests and silent stores per
core with their cycles, and its output gives each broadcast's slot, the
message kind and way for every core, the data source and the duplicate-tag
state after the broadcast. A core model inside it keeps the request rules of
section 2.1 and checks every message and fill. The hold rules are those of the
pipeline model, with the entry cycle and core number as the entry order. The datapath timing is the
model's own and is set in ``Timing``. A memory read completes 42 cycles after
the slot (AR two cycles after the slot, then the 40-cycle memory of the
Davao-SCU interface, section 5), a supplier's first beat comes one cycle after
its message, and a write
response comes 20 cycles after the write. Slots of requests that waited
on a line depend on these figures, so the bench should compare those slots by
order and the others by cycle. ``--self-test`` runs the directed cases DR-1,
DR-2, DR-5, DR-7, the clean-up case of finding M4 and scenario S11, then 8
random runs of 20,000 cycles with read errors, in about 7 s.

2 Checks
========

Each check below was seen to fail on a scratch copy with one rule broken,
and the last column names that rule. A line is clean and idle when no copy
is Modified, nothing is in flight or owed on ``wdata`` and no writeback entry
holds it.

=========================================  ========  ==============================================
Check                                      Model     Seen to fail when
=========================================  ========  ==============================================
at most one E or M copy, then no S         messages  victim kept until its fill data (DR-2)
a fill and every valid copy are fresh      messages  writeback entry not matched at the grant
memory fresh for a clean idle line         messages  dirty ReadShared data not written (DR-1),
                                                     new entry per writeback (DR-3),
                                                     ReadUnique fill installed E
one writeback entry per line               messages  new entry per writeback (DR-3)
results in request order per core          messages  results delivered newest first
unexpected message or tag is an error      messages  no clean-up broadcast (DR-5), clean-up
                                                     clearing the way unconditionally,
                                                     victim stored to after its miss was sent
every transaction completes (liveness)     messages  supplied ``wdata`` taken only when the
                                                     requester owes no ``wdata``
S1 sees the previous write                 pipeline  bypass removed
no two transactions on one line            pipeline  grant sets only head blocked bits,
                                                     entry ignores the grant of its cycle
held requests granted in entry order       pipeline  older bits ignored, same-cycle tie
                                                     given to the higher core, no
                                                     reservation after the end
slot owner that can issue is granted       pipeline  fixed priority instead of the slot owner
result at S3                               pipeline  S2 skipped
every queued request is granted            pipeline  older bit not cleared by the grant
                                                     (liveness copy)
=========================================  ========  ==============================================

The reference model checks the same properties at full size, and its
self-test failed once each on a scratch copy with the clean-up clearing
unconditionally, dirty ReadShared data not written, held requests released
without regard to entry order, every ReadShared filled E, and no reservation
after the end.

3 Left out
==========

The models leave out the slot table commit, resets and the initialization
sweep, the AHB-Lite registers and counters, write errors (memory is then
wrong by definition and only the status reports it), the beat level of the
data channels, and the line-buffer macro ports. The message model takes the
write response with the write and copies a writeback entry's data at the
grant. The RTL must therefore keep the entry until the fill has read it. The
message model never has two other holders, so the choice of the
lowest-numbered Shared holder as supplier is checked by the reference model
only. The pipeline model has no Upgrade or Evict and no fill entry limit.
Fill entry waits (DR-6) and the 16-slot frame are covered by the reference
model only.

4 Runs
======

The figures below are from ``make model`` on this machine. The pipeline
models were run with ``MODEL_THREADS=2`` while the machine was shared with
other jobs.

=============  ============  ==========  ============  ===========  =======
Model          State (bits)  States      Rules fired   Threads      Time
=============  ============  ==========  ============  ===========  =======
scu_messages   364           3,435,443   15,094,512    4            118 s
scu_pipeline   205           857,589     7,855,706     2            126 s
scu_holds      205           33,614      315,278       2            14 s
reference      n/a           n/a         n/a           1            7 s
=============  ============  ==========  ============  ===========  =======

About three quarters of the message model run is the liveness proof. With
the tags and the liveness proof in one model the pipeline run takes more
than five minutes, because Rumur proves liveness in a single thread.

5 Decisions
===========

The contract left the following points open, and the models take them as
stated here.

* A ReadUnique or converted Upgrade fill is installed Modified, because the
  store that asked for it completes at the fill (finding M2).
* An EVICT_DROP ends its transaction at the result message.
* A core accepts EVICT_ACK for a line that it now holds Shared (finding M3).
* The clean-up broadcast may take its slot before or after the error line is
  delivered. The line leaves flight when both have happened.
* A read error of its own may take the failed requester's slot, so that
  core's head can wait up to two frames once. The reference model allows it.

6 Findings
==========

The models found the following faults in the contract. Each is reported for
a change of the interface. The models already use the proposed rule, and P4
records the rule that the interface adopted.

M1 Writeback entry promised twice
  A writeback entry is taken when the Evict's line arrives, so one free entry
  lets two Evicts of one core be granted, and the second line finds no entry.
  Proposed rule: the grant of an Evict that gets EVICT_ACK reserves the entry,
  and the reservation is dropped when the line lands in the line's existing
  writeback entry.

M2 Dirty ReadUnique data installed Exclusive
  Dirty data supplied for a ReadUnique reaches the requester as FILL_E. A
  core that installs it Exclusive and later drops it as a clean victim loses
  the data. Proposed rule for section 2.1: a core installs the fill of a
  ReadUnique, or of an Upgrade answered with FILL_E, as Modified.

M3 EVICT_ACK for a Shared line
  A ReadShared granted between a core's Evict and its broadcast turns the
  line Shared, and the Evict still finds the tags holding it. The core gets
  EVICT_ACK and sends a clean line with ``wdata_dirty`` 0, which is written
  again. No data is lost, but section 2.3 should state it.

M4 Clean-up of a reused way
  The review case holds. Core 0's ReadShared X fails, core 0 takes the error
  line and its ReadUnique Y on the same way is granted before the clean-up.
  An unconditional clean-up clears Y, core 0 stores to Y, and its Evict of Y
  gets EVICT_DROP, so the store is lost.

M5 Stores to a victim
  A core that stores to a clean victim after sending its miss loses the
  store, because the line leaves without an Evict. Section 2.2 allows the
  victim only for reads and snoops, and should say that it takes no store.

P1 Two requests for one line entering in one cycle
  The rule that a request entering another queue in the same cycle sets the
  blocked bit blocks both requests while no transaction is in flight, so
  nothing ends to clear them. In the model a third core's request for the
  line was then granted ahead of both. Proposed rule: drop that case. The
  grant of the first one sets the blocked bit of the other.

P2 Request entering in the cycle its line's transaction ends
  The entering request compares with the registered lines in flight, is
  blocked by a transaction that ends in the same cycle and is never cleared.
  In the model a later request for the line was granted ahead of it.
  Proposed rule: the entry compare uses the lines in flight after the ends
  and the grant of that cycle.

P3 New request overtaking a held one
  When a transaction ends, its oldest held request is released but not yet
  granted. A request for the line that arrives then is not blocked, is
  granted first, and the released request is blocked again behind later ones.
  Proposed rule: the line stays reserved for its oldest held request until
  that request is granted, and a request entering meanwhile is blocked.

P4 Held order across two queues
  A held order can make two cores wait on each other across two lines. Core 1
  queues A then B, core 2 queues B then A, and core 0 holds A and B in
  flight. An order with core 2 first on A and core 1 first on B leaves each
  released request behind the other core's blocked head. The design grants
  held requests in the order in which they entered their queues, lower core
  first within a cycle (section 2.6). That order is one total order over all
  queued requests and agrees with the order of every queue. A request
  therefore waits only for requests that entered before it, either ahead in
  its own queue or ahead of it on its line, and no cycle of waits can form.
  The liveness copy of the pipeline model reaches this case with queues of 2
  and proves that every request is granted. The earlier proposal, which
  ordered requests by the cycle in which they became blocked heads, was not
  adopted.

7 Testbench scenarios
=====================

Each scenario below comes from a counterexample or a directed case of the
models. Lines with different letters are distinct, and lines in one scenario share a
set unless stated.

=== ======================================================================  ==========================================
ID  Scenario (cores, ops, lines, order)                                     Expected
=== ======================================================================  ==========================================
S1  Core 0 holds X and Y Modified in two ways. Write responses are held so  the second Evict waits for a free entry
    that only one writeback entry of core 0 is free. Core 0 sends Evict X   (M1)
    and Evict Y, and ``wdata`` is held back until both are granted.
S2  Core 0 ReadUnique X, fills and stores. Core 1 ReadUnique X and gets     core 1 sends Evict X before its miss of
    dirty data. Core 1 then needs X's way for a miss of Y.                  Y, and a cold read of X returns the
                                                                            latest store (M2)
S3  Core 1 ReadUnique X and stores. Core 0 ReadShared X is queued, then     core 1 gets SNOOP_SUPPLY_SHARE (dirty,
    core 1 sends Evict X, and the ReadShared is granted first.              written), then EVICT_ACK and sends
                                                                            ``wdata_dirty`` 0, and memory holds the store
S4  Slot table with core 0 in slot 0 only. Cores 1 and 2 stream reads.      Y keeps its tag, core 0's store to Y and
    Core 0 ReadShared X way 2 gets SLVERR returning just after slot 0.      Evict Y get EVICT_ACK, a cold read of Y
    Core 0 then sends ReadUnique Y way 2, granted before the clean-up.      returns the store (M4)
S5  Core 0 holds C clean in way 1 and shares it with core 2. Core 0         core 0 gets SNOOP_INV for C when the
    ReadShared A way 1 and core 2 Upgrade C are accepted in one cycle, and  Upgrade is first, and no message when the
    again four cycles apart.                                                fill is first (DR-2)
S6  Cores 1 and 2 send a request for idle line L in the same cycle.         both are granted, one after the other
                                                                            (P1)
S7  Core 1 holds L in flight. Core 2 sends a request for L accepted in the  core 2 is granted after core 1's
    cycle of core 1's last ``rdata`` beat.                                  transaction ends (P2)
S8  Core 1 holds L in flight and core 2 waits on L. Core 3 sends a request  core 2 is granted before core 3 (P3)
    for L in the cycle after the end.
S9  Core 1 queues A then L. Core 2 is granted L.                            core 1's L is blocked while core 2 holds
                                                                            L, never granted beside it
S10 Core 2's request for L is accepted in the cycle in which core 1's L is  core 2's L waits for core 1's transaction
    granted.
S11 Core 0 holds B and A in flight, and B ends first. Core 1 queues A       A and B are each granted to core 1
    then B, and core 2 then queues B then A.                                before core 2, and every request is
                                                                            granted (P4)
S12 Cores 1 and 2 hammer lock line L with ReadUnique, transfer time a       grants alternate 1, 2, 1, 2 (DR-7)
    multiple of 4 cycles.
S13 Core 0 ReadUnique X gets SLVERR. Core 1 then ReadShared X.              the clean-up comes first, core 1 gets
                                                                            FILL_E from memory (DR-5)
=== ======================================================================  ==========================================
