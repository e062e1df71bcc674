.. ======================================================================
.. first_synthesis.rst          Cell counts of the first synthesis
.. ======================================================================

==================================
First synthesis: cell counts
==================================

1 Settings
==========

Both levels were synthesized by ORFS at the WC corner with LVT cells, an
empty adder map, hierarchical synthesis with every module kept, and
DFFHQx4 and all RVT cells except the instantiated clock gate barred. The
counts are leaf cells of the Yosys netlist before the scan swap, macros
included.

2 Bank
======

The bank came to 23,657 cells on its first synthesis and to 23,192 after
the slot adder was split into a 14-bit adder and an incrementer. Both runs
had ``SLOTS`` = 16. The counts by unit of the second run are listed below.

=====================  ======  ======  ====================================
Unit                   Copies  Cells   Content
=====================  ======  ======  ====================================
gen_slot               16      18,501  correction, forwarding, add, check
                                       bits and the row registers
mib_bank                1      4,556   queue, request, control, response
u_response_encode       1      119     check bits of the response
clock gates            12      12      ICGx1
row SRAMs               4      4       fakeram7_64x256
Total                          23,192
=====================  ======  ======  ====================================

A slot costs 1,156 cells, so ``SLOTS`` = 15 would give 22,036 cells and 16
gives 23,192. 16 is nearest to 24,000 and stays.

3 Engine
========

The top came to 30,640 cells, 80% over the estimate of 17,000 and within
the limit of 34,000. The counts by unit are listed below.

=====================  ======  ======  ====================================
Unit                   Copies  Cells   Largest part
=====================  ======  ======  ====================================
u_combiner             4       22,584  128 slot accumulators, 13,824 cells
u_crossbar             1       4,515   four output registers and arbiters
u_intake               4       3,036   input registers and pointers
u_regport_core         1       336
u_regport_mgmt         1       161
reset synchronizers    2       8
fakeregfile_64x64      4       4       FIFOs
mib_bank               4       4       black boxes
Total                          30,648
=====================  ======  ======  ====================================

At placement the top's cells fill 57% of the free area of the spine and
the channels, against about 30% planned for 17,000 cells.
