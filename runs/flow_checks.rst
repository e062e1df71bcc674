.. ======================================================================
.. flow_checks.rst              Stage gates and target check on bad input
.. ======================================================================

==========================================
Stage gates and target check on bad input
==========================================

1 Stage gates
=============

The stages of flow/flow.mk stop with status 1 on a constraint that
matches nothing, an unconstrained endpoint or input, an illegal macro or
an unconnected supply pin (flow/checks.tcl). Each gate was run once on the
placed bank with one fault put in by hand, from copies kept outside the
repository. The results are listed below.

================================  ==============================  ======
Fault put in                      Gate that stopped the stage     Status
================================  ==============================  ======
``set_load`` on a misspelled      constraint that matches         1
port in a copy of the SDC         nothing
``rsp_*`` left out of the output  unconstrained outputs and       1
delays in a copy of the SDC       endpoints
SRAM ``u_ram0/u_macro`` moved     macro outside the die           1
5 um past the west edge
VDD pin of one cell disconnected  unconnected supply pin          1
================================  ==============================  ======

The gates printed the lines below, in the order of the table.

.. code-block:: text

   [WARNING STA-0366] port 'delta_credti' not found.
   MIB-CHECK FAIL: .../typo.func.sdc: constraint that matches nothing or does not parse

     Warning: There are 65 output ports missing set_output_delay. rsp_data[0]
   MIB-CHECK FAIL: 130 unconstrained or unclocked items

   MIB-CHECK FAIL: macro u_ram0/u_macro lies outside the die

     _4031_/VDD
   MIB-CHECK FAIL: 1 supply pins unconnected

Two gates had already stopped real runs, the supply check after timing
driven placement and the grid connectivity check, as the records "Bank
placement: buffers off the supplies" and "Bank grid: rail on the die
edge" show.

2 Target check
==============

flow/check_targets.tcl holds a placed database and a level's settings to
the floorplan and scan targets. It was run on the placed bank with a copy
of flow/settings_mib_bank.tcl whose signal layers were changed from M2-M5
to M2-M6.

.. code-block:: text

   FAIL  signal layers                M2-M6, limit M5
   check_targets: 1 targets missed

It exited with status 1. Its strap check also failed once on a real
placement of the top, with 8 pins on supply straps, as the record
"Engine placed with the bank abstracts" shows. With the committed
settings every target passed on both levels.
