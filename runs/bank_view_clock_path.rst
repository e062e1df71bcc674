.. ======================================================================
.. bank_view_clock_path.rst     Bank timing view before the clock tree
.. ======================================================================

======================================
Bank timing view before the clock tree
======================================

1 Failure
=========

The first top placement with the bank's view showed every bank output
arriving about 2.9 ns before the clock edge. The response path into the
top's return register read as follows.

.. code-block:: text

     0.0    0.0 ^ u_bank1/clk (mib_bank)
   -2902.2 -2902.2 ^ u_bank1/rsp_data[23] (mib_bank)
     40.0 -2604.1 ^ u_regport_core/response[23]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                  3526.4   slack (MET)

write_timing_model had written a ``max_clock_tree_path`` of 3,122 ps on
the ``clk`` pin. Before the tree is built, each clock net of the bank is
one unbuffered net (the ``current_clk`` gate alone drives 1,040 flops),
and the model took its wire delay for a clock tree. The arcs themselves
were computed with ideal clocks (``clk`` to ``rsp_data[23]`` is 199 ps),
so the top subtracted a latency that no arc contained.

2 Fix
=====

flow/abstract.tcl sets the clock tree path of the view to zero after
writing it, in each corner, so that the view carries ideal clocks like the
rest of the placement stage. set_ideal_network on ``clk`` had left the
value unchanged. Once the bank has its tree, the view is to be written
with the real insertion delay.

The bank paths at the top after the fix are listed below (SS, ideal
clocks, placement parasitics).

=====================================  ============  ============
Path                                   Before        After
=====================================  ============  ============
``u_bank1/rsp_data[23]`` arrival       -2,902 ps     +220 ps
worst slack into a bank pin            +600 ps       +600 ps
worst slack out of a bank pin          +3,495 ps     +373 ps
=====================================  ============  ============
