.. ----------------------------------------------------------------------------
.. rtl_netlist_cosim.rst
.. RTL against synthesized netlist under random inputs
.. ----------------------------------------------------------------------------

==========================================
RTL against netlist co-simulation
==========================================

The RTL and the Yosys netlist of the same RTL (run 026's synthesis, ``1_2_yosys.v``) run
side by side in one Verilator model, driven by the same random inputs. Every
output is compared on every tick, and every netlist flip-flop that carries
the name of an RTL register or wire is compared with that bit on every
rising clock edge after the first reset. ``make cosim`` builds the model and runs the standard set.

1 Set-up
========

1.1 Models
----------

The standard cells are two-state models made from the TT Liberty functions
of the RVT and SLVT libraries (59 cell types). The flip-flop models hold the
true value of D, so a register without reset starts at 0 in both designs.
Both designs use the macro models of the kit and the same clock-gate model.
Apart from the random start (section 1.3), every variable of the Verilator
model starts at zero, so the two designs start from the same state.

Registers are paired by name, which leaves out the two FSM state registers
that synthesis recodes one-hot, ``u_slot_arbiter.commit_state`` (5 flops)
and ``s1_core`` of the four snoop slices (4 flops each). A netlist flop named
after an RTL wire is compared with that wire, with the polarity that the pair
has at the end of the first reset. The pairs are counted in the table below.

==========================================  =======  ========
Compared                                    Names    Bits
==========================================  =======  ========
outputs                                     70       all
netlist flops named after an RTL register   401      15,550
netlist flops named after an RTL wire       35       366
==========================================  =======  ========

1.2 Stimulus
------------

``scan_mode``, ``scan_en`` and ``scan_in`` are held at 0. Both resets are low
for 8 cycles of their clocks and rise on a random tick. The inputs of each
domain change just after its rising edge. Five modes are run.

====================  =======================================================
Mode                  Inputs
====================  =======================================================
random                every input bit random in every cycle
random_resets         as random, with reset pulses of 1 tick to 6 cycles that
                      start on a random tick, at a rate of 0.002 per cycle in
                      each domain
biased                valid held until taken, lines from a pool of 64 and not
                      asked for again while possibly outstanding, one
                      ``wdata`` line for each EVICT_ACK and SNOOP_SUPPLY
                      message, R and B answered in random order for the
                      issued IDs, 10% error responses, AHB transfers mostly
                      of words at listed offsets
biased_resets         as biased, with the reset pulses of random_resets
biased_random_start   as biased, from a random state (section 1.3)
====================  =======================================================

The biased mode still breaks some core rules of the Davao-SCU interface,
section 2.1, because ops and ways are random (an Upgrade or Evict of a line
that the core does not hold, a miss to a way that is still outstanding). A
bclk reset drops its outstanding transactions, since the cores and the
memory are reset with the block. The random mode never issues an AXI4 write.

The clock setups are given in ticks, and every mode runs in each of them.

=======  =======  ======  ======================================
bclk     hclk     Phase   Relation
=======  =======  ======  ======================================
2        2        0       one clock for all three inputs
4        10       1       hclk at 2.5 bclk periods
6        14       5       hclk at about 2.33 bclk periods
6        4        3       hclk faster than bclk
=======  =======  ======  ======================================

``sclk`` runs at the bclk period.

1.3 Random start
----------------

In biased_random_start every register, macro word and input of the Verilator
model starts at a random value, different in the two designs, and the
stimulus sets every input before the first edge. Only outputs are compared,
from the 16th bclk cycle on. A payload output (``rdata``, ``snp``, AR, AW and
W fields) counts only while its valid is 1. A difference there means that an
output depends on a register without reset.

2 Results
=========

``make cosim COSIM_CYCLES=200000 COSIM_SEEDS=4`` ran every mode in every
clock setup with seeds 1 to 4, 80 runs of 200,000 bclk cycles each, in 19
minutes on 4 threads with the build. No output and no paired register differed in any run.
The table gives the totals of each mode, counted as handshakes at the ports.

===================  ====  =========  =========  =========  =======  =======  ===========
Mode                 Runs  bclk       hclk       Requests   AR       AW       Differences
                           cycles     cycles
===================  ====  =========  =========  =========  =======  =======  ===========
random               16    3,200,000  2,662,856  338,390    253,485  0        0
random_resets        16    3,200,000  2,662,856  490,906    301,424  0        0
biased               16    3,200,000  2,662,856  1,815,702  360,381  218,344  0
biased_resets        16    3,200,000  2,662,856  1,403,881  433,023  110,169  0
biased_random_start  16    3,200,000  2,662,856  1,815,702  360,381  218,344  0
===================  ====  =========  =========  =========  =======  =======  ===========

The two reset modes gave 23,214 reset pulses between them. The biased runs
took 2.6 million beats on ``rdata`` and sent 2.9 million result messages.

3 Check of the comparison
=========================

A copy of the netlist with the D pin of ``u_axi_manager.edge_id[0]``
connected to the D net of ``edge_id[1]`` was built and run with seed 1 for
20,000 cycles. ``make cosim-case`` makes the same copy and runs the whole set on it,
and all 20 runs failed. The table gives the first differences that two of
the modes reported.

======  ===================================  ======================================
Mode    First register (bclk cycle)          First outputs (bclk cycle)
======  ===================================  ======================================
random  ``u_axi_manager.edge_id[0]`` (13)    ``core2_rdata_set``, ``rdata_way`` (216)
biased  ``u_axi_manager.edge_id[0]`` (158)   ``core1_rdata_set``, ``rdata_way`` (167)
======  ===================================  ======================================

4 Register names in the netlist
===============================

Every netlist flop with a source attribute (15,915 of 15,942) points at an
``always_ff`` line of the present RTL. Synthesis names a register after one
of the wires that carry it, so 24 RTL registers have no flop of their own
name. The table lists them by group.

===========================  =========================================================  ==================================================
Instance                     RTL registers                                              Name in the netlist
===========================  =========================================================  ==================================================
``u_axi_manager``            ``axi_rready``, ``axi_bready``                             merged with ``u_line_buffer.candidate_entry[22]``,
                                                                                        whose D is ``bresetn_sync`` on ``datapath_clk``
``u_line_buffer``            ``landed1_valid``, ``landed1_txn``, ``landed1_target``     ``land_done``, ``land_txn``, ``land_target``, and
                                                                                        ``land_writeback`` holding the inverse of
                                                                                        ``landed1_txn[3]``
``u_snoop_collect``          ``s2_valid``, ``s2_entry``, ``s2_requester``, ``s2_addr``  ``decision_valid``, ``decision_entry``,
                                                                                        ``requester``, ``msg_addr``
``u_core_port0`` to ``3``    ``front_valid``, ``front_addr``                            ``enter_valid``, ``enter_addr``
``u_snoop_slice0`` to ``3``  ``s1_active``                                              ``active``
``u_slot_arbiter``           ``sweep_active``                                           ``sweep_valid``
``u_line_buffer``            ``candidate_valid``                                        no flop of that name
``u_axi_manager``            ``write_burst_event``                                      no flop of that name
===========================  =========================================================  ==================================================

Bits that are constant or equal to another register are removed as well,
for example most of the core field of the entry numbers in
``candidate_entry`` and ``cleanup_entry``, and 8 flops on the slice clocks
have no name at all.

5 Not checked
=============

The comparison is two-state, so it says nothing about unknowns. The random
start tests the dependence on registers without reset only at the outputs
and only under the biased inputs. Scan shift and ``scan_mode`` = 1 were not
run, and timing is not modelled. Registers that synthesis merged or renamed
are compared only through the flop that carries them.

Under random stimulus that sends a line's second write-data beat before its
first, which the Davao-SCU interface does not allow, the block can deliver
a line-buffer word that was never written. The biased modes keep the beat
order, and the comparison found no difference in either case.
