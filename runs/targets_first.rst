.. ======================================================================
.. targets_first.rst            First run of the project's target checks
.. ======================================================================

========================================
First run of the project's target checks
========================================

1 Checks
========

The project's own checks cover the targets that the sign-off command does
not measure. Each prints one PASS or FAIL line with its figure and target,
and exits non-zero on a miss or when it cannot run. They are listed below
with their make targets.

=====================  ===========================  ====================================
Target                 Make target                  Script
=====================  ===========================  ====================================
SLVT share             targets-slvt-bank, -engine   scripts/targets/slvt_share.tcl
Partition utilization  targets-utilization          scripts/targets/utilization.tcl
Plain channels         targets-channels             scripts/targets/channels.tcl
Idle power             targets-power-bank, -engine  power_sim.sh, idle_power.tcl
Read latency           targets-power-bank           read_latency.sh
Flat timing            targets-flat                 scripts/targets/flat_timing.tcl
Scan shift             targets-scan-bank, -engine   scan_shift.sh, tb/scan/mib_scan_tb.sv
=====================  ===========================  ====================================

The SLVT share counts every kit cell of the final netlist by its flavor
suffix. The netlist is written without taps, fill and decap, and macros
and the banks at the top are left out. The utilization counts standard
cells, taps and macros of the routed database over the partition outline.
A plain channel is a gap between two bank outlines that holds no FIFO
macro, so the 32 um spine is not held to the limit.

2 Results
=========

The first run was made on the routed bank and on the placed top
(4_place.odb), since the top is still being routed. The results are
listed below.

==========================  ==========  =====================================  ==============  =======
Check                       Level       Figure                                 Target          Verdict
==========================  ==========  =====================================  ==============  =======
SLVT share                  mib_bank    0.05% (13 of 27,276 cells)             at most 25%     PASS
SLVT share                  mib_engine  no final netlist                       at most 25%     FAIL
Partition utilization       mib_bank    55.04% of 18,200 um2                   53% +- 1 point  FAIL
Plain channels              mib_engine  11.96 um, placed database              at most 12 um   PASS
Idle power                  mib_bank    no activity, simulator fault           at most 15%     FAIL
Idle power                  mib_engine  no final netlist                       at most 15%     FAIL
Read latency                mib_bank    6 core cycles, every bank, RTL only    at most 7       FAIL
Flat timing                 both        no final netlist of the top            no negative     FAIL
Scan shift                  mib_bank    4 chains of 782 flops, upright         reported        PASS
Scan shift                  mib_engine  no final netlist                       reported        FAIL
==========================  ==========  =====================================  ==============  =======

Every check of the top fails on the missing file and says so, for
example:

.. code-block:: text

   FAIL  flat_timing func ss                missing build/mib_engine/final.v, the top is not routed yet
   FAIL  scan_shift mib_engine: missing build/mib_engine/final.v, the top is not routed yet

3 Utilization of the bank
=========================

The routed bank holds 3,745.0 um2 of standard cells, 47.6 um2 of taps
and 6,224.4 um2 of SRAM in its 140 x 130 um outline, which is 55.04%,
two points above the design value of 53%. Against the core alone it is
55.22%. The placed bank was at 48 to 54% before the clock tree, hold
buffers and timing repair were added.

.. code-block:: text

   NOTE  areas mib_bank                     cells 3745.0, taps 47.6, macros 6224.4 um2 (49170 fill and decap left out)
   NOTE  outline for 53%                    142.667 x 132.476 um would give 53% at this cell area (now 140.000 x 130.000 um)
   FAIL  utilization mib_bank               55.04% of 18200.0 um2, target 53% within 1 point

An outline of about 142.7 x 132.5 um gives 53% at the routed cell area.
It would widen the top by 5.3 um and raise it by 5 um, since the top's
outline is built from the bank's. Recovering about 370 um2 of cells in
the bank meets the target in the present outline instead.

4 Idle power and read latency
=============================

The bank's final netlist stands at u_bank0 to u_bank3 under the top's
RTL, with kit cells from the Liberty files (clock gates modelled
separately, since the Liberty reader leaves them out) and the project's
SRAM models. A wrapper module instantiates the testbench unchanged and
dumps u_bank0 in a window that the plusargs give. The windows come from
an RTL run of the workload test (workload 598 to 9,838 ns, idle 10,597 to
11,197 ns). Two netlist runs then dump one window each and stop at its
end, so the read-back of the counters after the idle window is not
simulated. The netlist must reproduce the RTL's windows, throughput and
stall count. OpenSTA has no time window on read_vcd, which is why each
window gets its own dump.

The netlist build did not complete. Verilator 5.046 stops on the bench
with tracing on, first in the RTL build and then, with localization
turned off, on the netlist build, where it faults without a location:

.. code-block:: text

   %Error: Internal Error: tb/mib_engine_tb.sv:1611:7: ../V3Localize.cpp:210: AstVarRef not under function
   %Error: Verilator internal fault, sorry. Suggest trying --debug --gdbbt

The same netlist build without tracing passes Verilator's front end, so
the fault lies in its trace code. The bench also compiles to one C++
function of 118 MB, which took over ten minutes at -Os and two minutes
at -O0. The idle power target is therefore unmeasured, and
targets-power-bank fails on the build. SAIF output from Verilator, or a
toggle count kept by the wrapper itself, are the next steps.

The wrapper also counts, at the bank ports, the core cycles from each
request to its response. One cycle is added for the top's request
register, which loads one cycle before the bank samples req_valid. On
the RTL every bank returned every read in exactly 6 core cycles (336
reads each). The netlist figure waits on the same build.

5 Checks seen to fail
=====================

Each check was run once on a bad input. The inputs and results are listed
below.

=====================  =====================================================  ========================================
Check                  Bad input                                              Result
=====================  =====================================================  ========================================
SLVT share             bank netlist with every LVT cell renamed to SLVT       FAIL, 99.97%
Partition utilization  the routed bank itself                                 FAIL, 55.04%
Plain channels         placed top with u_bank1 moved 10 um east               FAIL, 21.96 um
Flat timing            top's synthesized netlist without parasitics           FAIL on every hop (see below)
Scan shift             bank netlist with the SI of one chain 0 flop moved     FAIL, 781 flops, inverted
Read latency           the RTL figures held to a limit of 5 cycles            FAIL, 6 cycles
=====================  =====================================================  ========================================

The scan shift bench flushes a random stream through every chain at a
10 ns shift clock and finds the delay and polarity at which each chain
returns it. The planted fault moved the SI pin of the 101st flop of
chain 0 onto the net ahead of the 100th, which the bench found:

.. code-block:: text

   FAIL  chain 0: 781 flops, inverted, 782 reported (1 matching delays)
   PASS  chain 1: 782 flops, upright, as reported

The flat timing script was run once on the top's synthesized netlist,
with the bank's netlist and parasitics, to prove the script before the
top is routed. Its clocks are ideal at the top and propagated in the
banks, so the figures mean nothing for sign-off, but every hop path was
found from a crossbar output register into a bank's input queue and back
into the return register.

.. code-block:: text

   FAIL  flat_timing func ss u_bank0 in setup -551.8 ps, u_crossbar/g_output[0].u_output/delta_data[77]$_DFF_P_/QN to u_bank0/gen_entry[0].stored_data[77]$_DFF_P_/D, target at least 0
   FAIL  flat_timing func ss u_bank0 out hold -428.9 ps, u_bank0/rsp_data[39]$_DFF_P_/QN to u_regport_core/response[39]$_DFF_P_/D, target at least 0

6 Not checked
=============

The top has no routed database, netlist or parasitics yet, so its SLVT
share, idle power, scan shift and the flat timing across both levels
were not measured. The bank's idle power and the netlist's read latency
were not measured either (section 4), and the idle power check has not
yet been seen to fail on a bad input. The kit's extraction rules hold one RC corner, so the
flat timing reads the same parasitics at SS, TT and FF. The SRAM views
are typical only, so power and timing figures that include SRAMs are
estimates.
