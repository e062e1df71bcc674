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

3 Survivors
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
                                                                      cannot do. Reasoned, not proved.
engine     96      intake 2, reset value of its write pointer         Only the order of the first FIFO writes
                                                                      after reset changes, which the interface
                                                                      leaves free.
bank       1       slot 11, raw check bit 4 of the sum register       Only a poisoned slot 11 written back by
                   inverted                                           an update shows it. The poison runs use
                                                                      slot 0 only.
bank       21      slot 5, a bit of the syndrome's half weight        Only double errors with some syndromes
                   stuck at 0                                         show it. The poison runs use slot 0 only.
bank       93      frame phase inverted at the read select            Reads move to the other phase of the
                                                                      frame. The response latency is padded,
                                                                      so no port shows it.
bank       95      ``stage4_valid`` reset value inverted              Writes a zero row during reset, which
                                                                      the sweep overwrites.
bank       96      ``head_pointer[0]`` inverted                       Not yet explained.
bank       105     sweep write enabled during reset                   Writes zeros to row 0 during reset,
                                                                      which the sweep overwrites.
bank       110     startup credits decrement stuck, two credits       The bank then takes 0.4 updates a cycle,
                   instead of three                                   above every load of the bench. No run
                                                                      measures a bank at saturation.
=========  ======  =================================================  ==========================================

Bank survivors 1 and 21 call for a poison run over every slot of a row,
and 110 for a run that drives one bank at saturation and bounds the time
to drain it. Both are listed as open weaknesses of the bench.
