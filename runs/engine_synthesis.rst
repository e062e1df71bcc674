.. ======================================================================
.. engine_synthesis.rst         Engine synthesis with the bank as a block
.. ======================================================================

=========================================
Engine synthesis with the bank as a block
=========================================

1 Failures
==========

The first three runs of the engine synthesis stopped, each at a different
step. The tool lines are listed below in order.

.. code-block:: text

   rtl/mib_row_ram.sv:25:3: error: unknown module 'fakeram7_64x256'
   [ERROR STA-0171] .../1_2_yosys.v line 192836, syntax error
   [ERROR ORD-2013] instance u_bank0 LEF master mib_bank not found.

The engine reads the whole RTL, and the bank's own SRAM wrapper names the
row SRAM, which the engine's views did not contain. With that fixed, the
black-boxed ``mib_bank`` instances kept the parameter values of their
elaboration (``mib_bank #(.ENTRIES(...), .OFFSET(...))``), which the
netlist reader of OpenROAD rejects. Once that parsed, the last step of the
ORFS synth target loaded the netlist into a database, which needs the
bank's LEF before the bank is placed.

2 Fixes
=======

The fixes are listed below.

=================================  ===========================================
Failure                            Fix
=================================  ===========================================
unknown module                     The engine's ORFS settings read the row SRAM
                                   Liberty too, so that the bank RTL elaborates
                                   and is then black-boxed.
parameters on the black box        A canonicalize hook (flow/synth_blackbox.tcl)
                                   unsets every parameter on ``mib_bank``
                                   cells.
database step needs the bank LEF   The ORFS run stops at its netlist,
                                   1_2_yosys.v, for both levels.
=================================  ===========================================

The fourth run wrote a netlist of 30,965 instances that OpenROAD linked
against the bank's abstract.
