.. ======================================================================
.. targets_power.rst            Idle power and read latency on the netlist
.. ======================================================================

===========================================
Idle power and read latency on the netlist
===========================================

1 Method
========

The routed bank of run 18 (27,276 cells) stands at ``u_bank0`` to
``u_bank3`` under the top's RTL, with kit cells from the Liberty files and
the project's SRAM models. A probe module (``mib_power_tb.sv``) is bound
into the unchanged testbench, so the bench stays the top module as in its
own runs. The probe dumps the pins of ``u_bank0`` in a window that the
plusargs give, and counts the core cycles from each request to its
response at the ports of every bank.

The windows come from an RTL run of the workload test. The workload
window runs from 598 to 9,838 ns (55 frames of 168 cycles at 64-byte line
rate, with the register port polled), and the idle window from 10,597 to
11,197 ns, after 400 quiet cycles. The netlist model then runs three
times in parallel. The whole run gives the bench's verdict, its figures
and the read latency. The other two dump one window each and stop at its
end.

OpenSTA reads the TT libraries, the routed netlist, the parasitics that
the flow extracted from the routed bank (one RC corner), and the
functional constraints with propagated clocks. Each window's VCD is read
in turn. Standard-cell power is the sum of the sequential, combinational
and clock groups, and the SRAMs are reported apart, since their power
views are estimates. The commands are ``make targets-power-bank``
(``power_sim.sh``, ``idle_power.tcl`` and ``read_latency.sh``), and
``MIB_BUILD`` selects the folder of the routed views.

2 Tracing fault
===============

The first netlist build with tracing stopped in Verilator 5.046 (First
run of the project's target checks, section 4) with these lines:

.. code-block:: text

   %Error: Internal Error: tb/mib_engine_tb.sv:1611:7: ../V3Localize.cpp:210: AstVarRef not under function
   %Error: Verilator internal fault, sorry. Suggest trying --debug --gdbbt

The fault does not depend on the trace format, since ``--trace-saif`` and
``--trace-fst`` fault in the same place. It follows the signals that are
traced. The builds that narrowed it down are listed below.

==========  ==========================================  ===========================
Design      Signals traced                              Result
==========  ==========================================  ===========================
RTL         the probe alone (its timed initial block)   V3Localize internal error
RTL         the bank's RTL file alone                   built
netlist     ``u_bank0``, every signal                   V3Localize internal error
netlist     ``u_bank0``, without names holding ``clk``  built
==========  ==========================================  ===========================

The fault appears when the trace holds signals that a timed process
writes, such as the probe's own, or the nets and buffers of the
netlist's clock trees, which the bench's clock task drives. Leaving both
out avoids it. The old rule ``tracing_off -file "*/tb/*"`` never matched,
because the bench is named ``tb/mib_engine_tb.sv`` on the command line.

The fix keeps the bench as the top module, binds the probe into it, and
selects the trace by scope. The rules trace the dumped instance, and leave
out names holding ``clk``, the SRAM arrays and the internal nets of the
cell models. ``--trace-underscore`` is set, because Verilator otherwise
skips the 3,179 cells whose names begin with an underscore. Before it was
set, 78,912 of 90,471 pins carried activity.

3 Results
=========

The figures of the routed bank are listed below. The netlist reproduces
the RTL's figures of the workload test exactly.

=======================  =============================================  ==============  =======
Check                    Figure                                         Target          Verdict
=======================  =============================================  ==============  =======
Idle power               14.9% (idle 0.374 mW, workload 2.513 mW)       at most 15%     PASS
Read latency             6 core cycles from every bank, 336 reads each  at most 7       PASS
Throughput, netlist      2,380 vectors per 1000 cycles, 0 stall cycles  as RTL          PASS
Bench on the netlist     BENCH PASS, 44,089 cycles                      BENCH PASS      PASS
=======================  =============================================  ==============  =======

The power of each window is split below. SRAM figures rest on the
macros' typical-only views and are estimates.

==================  ==============  ===========
Group               Workload (mW)   Idle (mW)
==================  ==============  ===========
sequential          1.166           0.049
combinational       0.490           0.027
clock               0.857           0.298
standard cells      2.513           0.374
SRAM (estimate)     7.124           0.516
==================  ==============  ===========

The checks print these lines:

.. code-block:: text

   NOTE  workload 598-9838 ns activity      89996 of 90471 pins annotated from the simulation (99.5%), 475 left to the clock trees
   NOTE  idle 10597-11197 ns power          0.374 mW standard cells (sequential 0.049, combinational 0.027, clock 0.298), SRAM 0.516 mW (estimate)
   PASS  idle_power mib_bank                14.9% (idle 0.374 mW, workload 2.513 mW, TT, routed parasitics), target at most 15%
   PASS  read_latency                       6 core cycles at most on the netlist, from the request register, target at most 7

Idle power is mostly clock power. The clock group, which holds the
free-running trunk of the tree, the clock gates and the buffers below
them, takes 0.298 mW of the 0.374 mW. The ratio is 0.1 point under the
limit.

The state before and after the fix is listed below.

=====================  ==============================  ================================
Item                   Before                          After
=====================  ==============================  ================================
Netlist build          internal error                  built in 300 s
Pins with activity     none                            89,996 of 90,471 (99.5%)
Idle power             not measured                    14.9%
Read latency           6 cycles, RTL only              6 cycles on the netlist
=====================  ==============================  ================================

4 Activity and parasitics
=========================

Of the 475 pins without simulated activity, 470 belong to the 235 clock
buffers, 4 are the SRAM clock pins and one is the ``clk`` port. STA gives
the free-running tree the clock's activity and carries the traced output
of each clock gate through the buffers below it. A gated buffer thus
draws nothing while idle (``clkbuf_0_sum_clk`` 0 against 4.9 uW under the
workload), while an ungated one draws the same in both windows
(``clkbuf_0_clk`` 10.3 uW). The check fails when any other pin is left
without activity.

The parasitics cover every driver except the 36 CTS load cells
(``clkload0`` to ``clkload35``), whose outputs drive no net.

5 Run times
===========

The times of one run of ``make targets-power-bank`` are listed below. It
ran with at most four jobs at a time, beside other work on the machine.

===================================  ===========
Step                                 Time
===================================  ===========
RTL build and workload run           182 s
netlist build                        300 s
three netlist runs, in parallel      30 s
STA, both windows                    22 s
whole target                         8 min 55 s
===================================  ===========

Icarus Verilog 13 was timed as an alternative. It compiles the bench with
the RTL in 7 min 54 s and runs the workload test in 45 s. It was not run
on the netlist.

6 Checks seen to fail
=====================

Each check was run once on a bad input. The inputs and results are
listed below.

================  ===============================================  ==================================
Check             Bad input                                        Result
================  ===============================================  ==================================
power_sim.sh      folder of views without the bank's netlist       FAIL, missing final.v
power_sim.sh      bank netlist with the ``delta_credit`` buffer    FAIL, the netlist run did not pass
                  replaced by an inverter
idle_power.tcl    workload and idle dumps swapped                  FAIL, 672.6%
idle_power.tcl    dumps traced without ``--trace-underscore``      FAIL, 11,084 pins off the clock
                                                                   trees without activity
idle_power.tcl    folder of views without the parasitics           FAIL, missing final.spef
read_latency.sh   the netlist figures held to a limit of 5 cycles  FAIL, 6 cycles
================  ===============================================  ==================================

With the inverted credit the banks return credits during their sweep, so
ready rises inside the core reset and the bench ends with 1,014 errors.
The throughput figures of that run still equal the RTL's, so the bench's
verdict is what catches it:

.. code-block:: text

   BENCH FAIL at 21.000 ns: ready high after edge 21, inside the core reset (A 1, R 17)
   FAIL  power_sim mib_bank: the netlist run did not pass, see build/power_dev/bad/fault/power/gate.log

7 Bank of the second floorplan
==============================

The same run on the routed bank of run 25 (145.8 x 129.6 um, 27,749
cells) is listed below against run 18.

==========================  ==============  ==============
Figure                      Run 18          Run 25
==========================  ==============  ==============
Workload, standard cells    2.513 mW        2.543 mW
Idle, standard cells        0.374 mW        0.384 mW
Idle, clock group           0.298 mW        0.307 mW
Idle over workload          14.9%           15.1%
Read latency, every bank    6 cycles        6 cycles
Pins annotated              99.5%           99.4%
==========================  ==============  ==============

.. code-block:: text

   FAIL  idle_power mib_bank                15.1% (idle 0.384 mW, workload 2.543 mW, TT, routed parasitics), target at most 15%
   PASS  read_latency                       6 core cycles at most on the netlist, from the request register, target at most 7

The bank now misses the idle target by 0.1 point. Four fifths of its
idle power is the clock tree above the clock gates and the flops on the
free branch, which run whether or not a bank has work.

8 Not checked
=============

``targets-power-engine`` has not run. The first routed top (run 29)
came late in the pass, and its netlist path, which reads the top's
netlist with the bank's netlist and parasitics at each of the four
instances and dumps the whole engine, is still untried. The status ports of the top are driven
by timed processes of the bench, so their nets may need to be left out
of the trace as the clock trees are.

Only ``u_bank0`` is measured. Every vector updates one row in each bank,
so the four banks carry the same load. The simulation has no delays, so
glitches are not counted, which understates the workload power more than
the idle power. The libraries are TT only and the extraction has one RC
corner.
