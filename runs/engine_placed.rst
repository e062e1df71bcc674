.. ======================================================================
.. engine_placed.rst            Engine placed with the bank abstracts
.. ======================================================================

=====================================
Engine placed with the bank abstracts
=====================================

1 Gate failure
==============

The first global placement of the top stopped at its constraint gate.

.. code-block:: text

     Warning: There are 2 input ports missing set_input_delay. mgmt_rst_n
     Warning: There are 7125 unconstrained endpoints. scan_out[0]
     Warning: There are 7125 unconstrained endpoints. u_core_reset_sync/u_sync/first_stage$_DFF_P_/D
   MIB-CHECK FAIL: 20 unconstrained or unclocked items

check_timing lists an asynchronous reset and its first synchronizer stage
even though set_max_delay bounds the path, which report_checks showed in
the group ``path delay`` with +970 ps. ``scan_out[0]`` to ``[15]`` come
from the banks' chain outputs, which are tied low until the chains are
stitched. The gate now accepts a flagged pin or port that has a timed
path through it, and leaves out the scan pins and chain outputs until
stitching, as it already did for SI and SE.

2 Runs
======

The top was placed three times with the same netlist and bank views. The
second run changed only the setup margin of repair_timing from 0 to
50 ps, to hold back slack for the clock gates, whose enable checks lose
margin once the tree makes the gate clocks earlier than the flops. The
third run moved the status pins off the M6 straps of the banks (section
3). The figures are listed below (SS, ideal clocks, placement
parasitics).

===================================  ===========  ===========  ===========
Figure                               Margin 0     Margin 50    Pins moved
===================================  ===========  ===========  ===========
Setup WNS after global placement     -95.8 ps     -95.8 ps     -85.5 ps
Setup WNS after repair               +2.1 ps      +50.5 ps     +50.5 ps
Setup WNS after detailed placement   +0.8 ps      +49.4 ps     +53.3 ps
TNS                                  0            0            0
Hold WNS (ideal clocks)              +9.4 ps      +9.4 ps      +9.5 ps
Cells resized (of them Vt swaps)     23 (17)      59 (41)      137 (123)
SLVT cells                           17           34           118
Cells (taps left out)                -            31,970       31,954
===================================  ===========  ===========  ===========

SLVT stays far below the cap of one cell in four. The top's cells fill
4,918 um2, 42.7% of the area outside the macros, and the placer's
estimate gave them 57% of the free rows of the spine and channels. A
trial global route on M2 to M7 of the second placement left one
overflowed tile on M6 and took 10.5 minutes.

.. image:: images/mib_engine_placed.png
   :width: 420

3 Pins on straps
================

The target check found 8 status pins of the second placement on the M6
straps that the bank grid runs out to the die edge over ``u_bank0`` and
``u_bank2``.

.. code-block:: text

   FAIL  pins clear of straps         8 on a strap {rx_status_data[32]} {rx_status_data[33]} ...
   check_targets: 1 targets missed

The pin placement now drops every slot whose pin would lie within 50 nm
of a supply strap that reaches the edge on the same layer. The third
placement passed every target.

4 Worst paths
=============

Before repair the worst paths all started at a combiner's
``vector_first`` register and ran through the 14-bit octet carry chain
that decides whether the next vector still fits the batch, then through
``accept`` to the enables of the slot accumulator clock gates and to the
intake's ``fill`` and ``read_pointer`` counters.

.. code-block:: text

   Startpoint: u_combiner3/vector_first$_DFFE_PP_
   Endpoint: u_combiner3/u_delta/g_code[5].g_present.u_priority/u_slot_gate/u_icg
     3   39.3  472.2 v u_combiner3/u_delta/_3087_/Y (MAJx2_ASAP7_75t_L)
     1   35.3  616.3 v u_combiner3/u_delta/_3097_/Y (MAJx2_ASAP7_75t_L)
     7   87.4  946.3 ^ u_combiner3/u_delta/place2083/Y (BUFx6f_ASAP7_75t_L)
          0.0 1005.8 ^ u_combiner3/u_delta/g_code[5].g_present.u_priority/u_slot_gate/u_icg/ENA (ICGx1_ASAP7_75t_R)
        -59.9  910.1   library setup time
               -95.7   slack (VIOLATED)

After repair with the 50 ps margin, the worst paths are the same
decision, into the octet accumulators and the slot clock gates of
``u_combiner0`` (+49.4 ps in the second run, +53.3 ps in the third).

.. code-block:: text

   Startpoint: u_combiner0/vector_first$_DFFE_PP_
   Endpoint: u_combiner0/u_delta/g_code[7].g_present.u_queue/octets[13]$_SDFF_PN0_
     2    2.2   23.3   41.5  778.0 v u_combiner0/u_delta/_2082_/Y (MAJx2_ASAP7_75t_L)
                             897.6   data arrival time
                             947.0   data required time
                              49.4   slack (MET)

The paths of the crossbar hop have wide margins in every placement. The
worst of the third run are listed below.

==========  =========================  ===========================
Bank        Into the bank (slack)      Out of the bank (slack)
==========  =========================  ===========================
u_bank0     +600.9 ps                  +497.6 ps
u_bank1     +600.6 ps                  +381.6 ps
u_bank2     +606.9 ps                  +487.1 ps
u_bank3     +606.6 ps                  +372.3 ps
==========  =========================  ===========================

5 Proposed RTL changes
======================

The batch decision feeds about 40 clock gate enables and two intake
counters within one cycle, and the clock gate enables need 60 ps of setup
at SS against 23 ps for a flop. Two changes in ``mib_combiner`` would take
it off the critical path.

- Drive the slot clock gates from a registered batch enable, and apply
  ``accept`` as a hold condition on the accumulator registers inside the
  gated clock. The decision then ends at flop D pins.
- Register ``pop`` towards the intake, so that ``fill`` and
  ``read_pointer`` count one cycle later. The occupancy is then overstated
  by one for one cycle, which is safe for the FIFO, but the workload run
  must show that ready still stays high, since the peak of 13 to 14
  entries lies close to the threshold of 15.
