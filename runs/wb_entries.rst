.. ----------------------------------------------------------------------------
.. wb_entries.rst
.. Choice of WB_ENTRIES after the first synthesis
.. ----------------------------------------------------------------------------

==========================================
Writeback entries per core
==========================================

``WB_ENTRIES`` sets how the 16 line-buffer entries of each core are split
between writebacks and fills. The plan accepts 4 to 8 and asks for the value
that comes nearest 49,000 placed cells while the fill entries still cover
half the read round trip.

1 Runs
======

The RTL of commit 15830b8 was synthesized flat by Yosys (generic cells, the
kit macros and kit cells as black boxes) at both ends of the range. The
ASAP7 synthesis of the flow gave 100,594 cells at ``WB_ENTRIES`` = 8 on the
RTL of 05:45 (runs record 001).

=============  ==============  =========  ==================  ============
WB_ENTRIES     Fill entries    Cells      Flip-flops          Fill entries
               per core        (generic)  (generic)           in all
=============  ==============  =========  ==================  ============
4              12              109,966    13,115              48
8              8               106,182    12,764              32
=============  ==============  =========  ==================  ============

2 Outcome
=========

``WB_ENTRIES`` stays at 8. Fewer writeback entries give more fill entries,
and every entry, fill or writeback, is compared with each request entering
a queue (the in-flight check) and with each broadcast, so the parameter
moves the size by only 3.5% and in the wrong direction. At 8, the 32 fill
entries cover a read round trip of 64 cycles less the block's own cycles,
against the 40 cycles of the memory model, and the workload run gives
``bench_mem_mbps`` = 26,821.

The size is set by the line buffer, about 50,000 of 85,500 cells in a quick
ASAP7 mapping, of which the 256 in-flight comparators (four queues against
64 entries of 34 bits) take about 12,000. Neither setting comes near the
49,000 placed cells of the specification. The locked planned size of the
sign-off configuration is 98,000 cells, with which the synthesized netlist
(at most 1.5 times that) complies. The difference stands as an open item.

3 Not done
==========

No placement was run at ``WB_ENTRIES`` = 4, and the generic counts were not
mapped to ASAP7 cells.
