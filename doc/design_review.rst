.. ----------------------------------------------------------------------------
.. design_review.rst
.. Faults found in the plan and their fixes
.. ----------------------------------------------------------------------------

==========================================
Davao-SCU design review
==========================================

1 Review
========

The plan was reviewed before any design work, independently of its writing
and with only the requirements and the plan as input. Concrete cases were
worked through it step by step, and only faults that a case could show were
reported.
A first review found DR-1 to DR-15 and a second review of the revised plan
found DR-16 to DR-21. Each fault was fixed in Davao-SCU specification and
Davao-SCU interface before the RTL was written.

2 Faults
========

The following table gives each failing case with its severity, its fix and the
test or run that covers it. Bench runs are named by their plusargs, and the
Murphi models ``scu_messages`` and ``scu_pipeline`` run under ``make model``.
Results are kept in the run records.

.. list-table::
   :header-rows: 1
   :widths: 6 38 7 31 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Core 0 fills line A Exclusive and stores to it without a request. A
       ReadShared from core 1 finds E, both cores end Shared with no
       writeback, and the store is lost when both drop A clean.
     - high
     - Duplicate-tag E means E or M. Supplied data carries a dirty bit, and
       dirty data supplied for a ReadShared is written back.
     - ``+test=share``, ``scu_messages``
   * - DR-2
     - Core 0's ReadShared of A names the way of clean line C, which slice 0
       overwrites in S1 while the L1 keeps C until A's slow fill. Core 2
       upgrades C without invalidating core 0 and stores, and core 0 then
       loads stale C.
     - high
     - The L1 keeps the named way's line until the request's result arrives in
       S3 and drops it then. Results reach every core in slot order.
     - ``+test=share``, ``scu_messages``
   * - DR-3
     - Line X is written back from one entry, fetched again, modified and
       written back from another entry before the first write response. AXI4
       does not order the two IDs, memory keeps the older data and two
       entries match X.
     - high
     - One writeback entry per line. A later writeback overwrites it and is
       written with the same ID after the earlier write.
     - ``+test=axi_order``, ``scu_messages``
   * - DR-4
     - Core 0 has a memory fill and a cache-to-cache fill outstanding. The
       second completes first, or AXI4 interleaves two IDs, and the untagged
       read-data channel gives core 0 one line's data as the other's.
     - high
     - ``rdata`` carries set and way. R beats are registered, a line's beats
       go back to back, and interleaved beats land in their fill entries.
     - ``+test=axi_order``
   * - DR-5
     - Core 0's ReadUnique of X is recorded as E in S1 and memory answers
       SLVERR. Core 0 has no data, a later ReadShared of X waits for it
       forever, and every later request to X is held.
     - high
     - The requester installs nothing, and a clean-up broadcast clears its way
       before X leaves flight. A write error sets a sticky status with the
       line address.
     - ``+test=axi_error``, ``scu_messages``
   * - DR-6
     - With fill entries shared by all cores and all busy, one entry frees
       every second cycle in the cycle that core 1 or core 3 owns. Cores 0
       and 2 never issue.
     - high
     - Fill entries are owned per core, ``16 - WB_ENTRIES`` each.
     - ``+test=saturate``
   * - DR-7
     - Cores 1 and 2 wait on one lock line whose transfer takes a multiple of
       four cycles. Core 1's slot always comes first when the line frees, and
       core 2 waits without bound.
     - medium
     - Requests held on a line are granted in the order in which they were
       held. The wait bound adds the requests held ahead.
     - ``+test=collide``, ``scu_pipeline``
   * - DR-8
     - Software commits a table that gives core 3 no slot, and core 3 waits
       without bound.
     - medium
     - Such a commit is refused with a status bit and the active table is
       kept. The reset table gives slot i to core i mod 4.
     - ``+test=regs``
   * - DR-9
     - An RVT clock path at SS takes about 436 ps against 350, and the slice
       trees are 100 to 145 ps shorter than the datapath tree against 80 ps
       of skew.
     - high
     - SLVT clock cells chosen explicitly, clock wire RC of M5 and M6, a
       budget by stage, and slice and free trees padded to the datapath tree.
     - ``make clock-report`` on the tree, ``make clock-report-final`` on the
       routed design (on the closed design of run 014 the gate arrivals are
       met, and insertion 422.3 ps and skew 109.0 ps are still over 350
       and 80)
   * - DR-10
     - Comparing each queue head with 64 entries in flight in S0 makes the
       slice enables 130 to 300 ps late at their early gate clock and the tag
       read address about 177 ps late.
     - high
     - A registered blocked bit for each queued request. S0 holds no address
       comparison.
     - placement checks of ``make place`` (gate enables and tag macro read
       address at SS)
   * - DR-11
     - AXI4 R steered straight into a core's read-data register needs about
       750 ps, well over what the 690 ps port budget leaves.
     - medium
     - R is registered at the east edge, and every input is registered in its
       edge region.
     - placement checks of ``make place`` (``axi_r*`` inputs at SS)
   * - DR-12
     - The fill entries sustain one beat per cycle only up to a memory round
       trip that the plan did not state. At 80 cycles reads fall to about
       19,000 MB/s.
     - medium
     - The specification states the workload memory's round trip, and
       ``WB_ENTRIES`` keeps the fill lifetime within the fill entries.
     - ``+test=workload``
   * - DR-13
     - A ReadShared's fill state (E or S) depends on the other slices' hits,
       which the plan merged only in S2, after the S1 write.
     - medium
     - The slices exchange hit bits inside S1, within the S1 timing budget.
     - ``+test=collide``, ``+test=share``, ``scu_pipeline``, placement checks
       of ``make place``
   * - DR-14
     - A counter read while ``bclk`` is in reset leaves the AHB-Lite
       subordinate waiting forever, and a shadow write during a pending commit
       leaves a half-copied table.
     - medium
     - ERROR response for ``bclk`` registers while that domain is in reset or
       in its sweep. The shadow takes no write while a commit is pending.
     - ``+test=reset_b``, ``+test=regs``
   * - DR-15
     - An Upgrade moves no data, and a datapath gate enabled only by
       transactions in flight could stop before its S2 and S3.
     - medium
     - The datapath enable includes a broadcast in S1, S2 or S3.
     - ``+test=share``
   * - DR-16
     - Two requests for one line can be in flight together, because a blocked
       bit computed only at the heads misses a request queued behind another
       head and one that enters in the grant cycle.
     - high
     - Each grant is compared with every queued request and with each
       entering request, setting blocked bits for the next cycle.
     - ``+test=collide``, ``scu_pipeline``
   * - DR-17
     - The datapath clock can stop while AXI4 writes, queued requests or a
       counter snapshot still need it, and that work stalls.
     - high
     - The datapath enable adds an occupied line-buffer entry, an outstanding
       AXI4 transaction, a request in a front register or queue, and a
       pending snapshot.
     - ``+test=backpressure``, ``+test=regs``
   * - DR-18
     - After a read error the core reuses the way for a new line that is
       granted before the clean-up, and the clean-up erases the newer line's
       duplicate tag.
     - high
     - The clean-up clears the way only if the way still holds the failed
       line.
     - ``+test=axi_error``, ``scu_messages``
   * - DR-19
     - Two cores that owe each other a line deadlock when each one's
       ``wdata`` waits for its own ``rdata`` to be taken.
     - high
     - Supplied lines land in the requester's fill entry, and ``wdata_ready``
       does not depend on any ``rdata_ready``.
     - ``+test=backpressure``, ``scu_messages``
   * - DR-20
     - After a slot-table change a core whose last old slot is early and whose
       first new slot is late waits almost two frames.
     - medium
     - A commit is refused when any core's first slot in the new table comes
       later than its last slot in the active table.
     - ``+test=regs``
   * - DR-21
     - A read error on the second beat arrives after the first beat was
       delivered as good.
     - high
     - A memory line starts on ``rdata`` only when both of its responses are
       known.
     - ``+test=axi_error``
