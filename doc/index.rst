.. ----------------------------------------------------------------------------
.. index.rst
.. Contents of the Davao-SCU documents
.. ----------------------------------------------------------------------------

==========================================
Davao-SCU documents
==========================================

Davao-SCU is the snoop control unit of a four-core real-time cluster, built in
ASAP7 at 800 MHz. Its documents are listed in the following table.

=======================  =====================================================
Document                 Contents
=======================  =====================================================
Davao-SCU specification  design, protocol, pipeline, clocks, resets, sizes and
                         floorplan
Davao-SCU interface      ports, messages and registers, for the testbench
Davao-SCU design review  faults found in the plan, their fixes and tests
Davao-SCU protocol       the Murphi models and the reference model, what they
models                   check and leave out, and what they found
Davao-SCU bclk trunk     the trunk's route and cells, and the arrival at each
plan                     regional gate
Davao-SCU integration    datasheet for chip integration: views, pins, kept M7
                         tracks, supply, clock latency, budgets, resets, scan
=======================  =====================================================
