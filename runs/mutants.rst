.. ======================================================================
.. mutants.rst                  Mutant runs of both levels
.. ======================================================================

==========================
Mutant runs of both levels
==========================

1 First runs
============

The sign-off's mutant check was first run on both levels with the eleven
bench runs of the time (``signoff run --only mutants``, 4 cores). Both
levels missed the bar of 26 caught out of the 30 mutants drawn over all
modules, and both passed the bar of the control-logic draw.

=============  ==========  ===========  ==========================
Level          All         Control      Run time
=============  ==========  ===========  ==========================
mib_engine     24 of 30    passed       582 s
mib_bank       24 of 30    passed       272 s
=============  ==========  ===========  ==========================

Every survivor of the "all" draw sat in one instance of a slot datapath
(an encoder bit, a decoder weight or column, a carry term of the upper
42 bits) or in the combiner's reader and the crossbar's round-robin
pointer. The ECC runs touched a few slots only, and no run brought a
counter near a carry out of its low 14 bits, so a fault in one slot of
one bank went unseen.

2 The wide run
==============

The run ``+test=wide`` preloads every counter of rows 0 to 15 of every
bank with a codeword through the SRAM models, with values that exercise
the whole add, the carry into the upper bits and the wrap, and puts one
single-bit flip into each slot in each of eight rounds, so that every
slot instance sees each of the 64 bit positions twice. Traffic on every
stream then hits every slot, and all 1024 counters are read back. It
takes 0.55 s of the 8.4 s that all twelve runs take on RTL.

=============  ==========  ===========  ==========================
Level          All         Control      Run
=============  ==========  ===========  ==========================
mib_engine     29 of 30    18 of 20     bench and mutants, 577 s
mib_bank       28 of 30    15 of 20     bench and mutants, 420 s
=============  ==========  ===========  ==========================

3 Poison sweep and bank saturation
==================================

Two runs were extended for the survivors of section 2.

The run ``+test=ecc_double`` ends with a poison sweep. Its first 7 rounds
put a double flip into half the slots of two rows in every bank, so that
every slot number meets each of the 28 syndromes of weight 2. A batch of
wide vectors updates the rows, and each poisoned slot is then read, read
again with clear, and must return its data as read with ``reg_error``
high both times. The next 11 rounds poison every slot of four rows in
the same way with the 163 syndromes of weight 4 to 8, and read each slot
once with clear. Even syndromes up to weight 6 come from a pair of flipped
bits, the others from a data bit and the check bits that complete the
syndrome. With the single flips of the wide run, every slot number now
meets all 255 nonzero syndromes. The sweep reads about 3,500 counters and
takes the run from 37,433 to 160,589 cycles (2.5 s on RTL).

The run ``+test=lengths`` ends with four saturation windows. A vector of
8192 bytes or more closes its batch alone, so every accepted vector is
one update in each bank. The streams of a window offer such vectors back
to back, and once their FIFOs are full the vectors taken in 1000 cycles
give the rate of the banks. The windows are listed below with the bounds
that the run applies.

================================  ========  =======  ========  ==========
Window                            Requests  Vectors  Bound     Mutant 110
================================  ========  =======  ========  ==========
streams 0 to 15                   0         500      498-502   500
streams 0 to 15, bank 0 polled    31        471      466-502   468
streams 0 to 3 (one intake)       0         200      none      200
streams 0 to 11 (three intakes)   0         500      498-502   450
================================  ========  =======  ========  ==========

A bank completes one update every 2 cycles, and a register request takes
one of its read cycles. The bounds allow two vectors for the edges of a
window and one for a request that straddles it. The specification gives
no rate for a combiner, so the three-intake window is held to three
times the rate of one intake, up to the rate of the banks. The windows
take the run from 43,925 to 65,873 cycles (1.3 s on RTL). All twelve runs
now take 10.7 s on RTL.

The sign-off's mutant check was run again on both levels (``signoff run
--only lock,design,bench,mutants -j 3``). The results are listed below.

=============  ==========  ===========  ==================================
Level          All         Control      Run time
=============  ==========  ===========  ==================================
mib_engine     29 of 30    18 of 20     bench 186 s, mutants 625 s
mib_bank       30 of 30    16 of 20     bench 281 s, mutants 394 s
=============  ==========  ===========  ==================================

Bank mutant 1 inverts check bit 4 of slot 11 in the sum register, which
is only written back for a poisoned slot. The next read then finds the
syndrome with bit 4 flipped, which is correctable for many double
errors, and the sweep sees a corrected or a clean word where a poisoned
one must stay.

Bank mutant 21 sticks the carry of the first two syndrome bits in one of
the weight terms of the decoder of slot 5. It changes the class of
syndromes of weight 5 whose low four bits are 0x7 or 0xB (0x37, for
example), which no double flip gives, and the heavy rounds of the sweep
now reach them.

Bank mutant 110 leaves the crossbar two credits for each bank. Two
credits still carry a bank's full rate while every combiner has a delta
vector waiting (500 vectors in the first window), but with three intakes
the requests at a crossbar output have gaps, and the rate falls to 450.

4 Survivors
===========

The survivors of these runs are listed below with what each changes.
None was removed by a change of the design or the draw.

=========  ======  =================================================  ==========================================
Level      Number  Mutant                                             Why no run catches it
=========  ======  =================================================  ==========================================
engine     25      crossbar output 2, round-robin pointer bit 0       Grants stay correct. Only which waiting
                   inverted on a non-granting step                    combiner is served next changes, an order
                                                                      that the interface leaves free.
engine     95      crossbar output 1, ``credits != 0`` stuck at 1     A grant without a credit needs the same
                   in the step that looks at the last grant           combiner back at the same bank within
                                                                      5 cycles, which a batch of four sends
                                                                      cannot do. Reasoned, not proved. None of
                                                                      the saturation windows shows it either.
engine     96      intake 2, reset value of its write pointer         Only the order of the first FIFO writes
                                                                      after reset changes, which the interface
                                                                      leaves free.
bank       93      frame phase inverted at the read select            Reads move to the other phase of the
                                                                      frame. The response latency is padded,
                                                                      so no port shows it.
bank       95      ``stage4_valid`` reset value inverted              Writes a zero row during reset, which
                                                                      the sweep overwrites.
bank       96      ``head_pointer[0]`` inverted at the register       The inverted bit is fed back, so it
                   output                                             toggles in every cycle without an update
                                                                      read, in step with the frame phase, and
                                                                      both are reset together. The pointer is
                                                                      right in every read cycle and wrong only
                                                                      in the cycle between, where it reaches
                                                                      nothing but the row address of an SRAM
                                                                      that is not enabled. No port shows it.
bank       105     sweep write enabled during reset                   Writes zeros to row 0 during reset,
                                                                      which the sweep overwrites.
=========  ======  =================================================  ==========================================

Bank mutant 96 changes only the pins of an idle SRAM, which the
sign-off's rule for such pins would set aside, but its analysis of the
bank did not finish within its limit.

5 Coverage
==========

The sign-off's coverage check was run on both levels with all twelve
runs (``signoff run --only coverage``), before and after the additions of
section 3. Both levels reach every line and branch that the check
counts, so no item is uncovered and no exclusion is needed. The figures,
which are the same before and after, are listed below.

=============  ==================  ==================  ==========
Level          Lines               Branches            Uncovered
=============  ==================  ==================  ==========
mib_engine     342 of 342 (100%)   119 of 119 (100%)   none
mib_bank       125 of 125 (100%)   42 of 42 (100%)     none
=============  ==================  ==================  ==========

The check counts the instances of a module as one, so a line of the slot
datapath is reached when any of its 64 instances reaches it. Single
slots are covered by the mutant draws and the sweeps of section 3, not
by this figure.

The gate-level runs were not repeated with the longer runs of section 3.

6 Unit clock gates
==================

After the unit clock gates and status data masks (specification,
section 8), the sign-off's function checks were run again on the top
(``make function-engine``, 4 cores, 816 s): bench and coverage passed
(345 of 345 lines, 121 of 121 branches), and the mutant draw caught 29
of 30 and 17 of 20 control mutants. The new design draws a different
set, and its survivors are listed below.

======  =================================================  ==========================================
Number  Mutant                                             Why no run catches it
======  =================================================  ==========================================
26      crossbar output 2, round-robin pointer bit 0       As engine mutant 25 above: only the order
        inverted on a non-granting step                    of waiting combiners changes.
98      crossbar output 1, ``credits != 0`` stuck at 1     As engine mutant 95 above. Reasoned, not
                                                           proved.
99      intake 2, reset value of bit 1 of its last write   Only the order of the first FIFO writes
        grant inverted                                     after reset changes, which the interface
                                                           leaves free.
104     intake 2, bit 1 of its last write grant stuck at   When streams 2 and 3 of intake 2 hold a
        0                                                  vector at once, stream 2 is always written
                                                           first, so stream 3's ready stays low one
                                                           cycle longer. Each held vector is still
                                                           written within four cycles, and the
                                                           interface leaves the order of streams
                                                           free. The bench does not check the
                                                           fairness of the write arbiter.
======  =================================================  ==========================================

The enable mutants of the new gates that the bench missed at first
(runs/engine_idle_power.rst, section 12) are caught by the stricter
reset_both, idle and reset_mgmt runs. Mutants that drop only the reset
term or only the engine-not-up term of a unit gate survive, since each
term covers the other during every reset of the specified length
(design review R25).
