Mutants after the better tests
==============================

The mutant check ran again at both levels on commit 43d0875, with
sign-off's default draw and four cores, after the bench gained the tests
named below. Every bench run passed with no mutant on, and both levels
passed both bars:

=========  ================  ==============  ===========
level      all modules       control logic   run time
=========  ================  ==============  ===========
partition  29 of 30          18 of 20        4 min 28 s
top        27 of 30          19 of 20        11 min 8 s
=========  ================  ==============  ===========

The twelve runs took 9.9 s of Verilator time together, of which the pauses
run took 2.5 s and the regs run 1.4 s.

Survivors
---------

No survivor below can be caught at the pins by a test that the documents
support, so none is a listed miss. The design was not changed for any of
them.

Partition:

======  =========================  =============================================================
number  place and change           why no test catches it
======  =========================  =============================================================
27      das_goertzel_lane.sv:101,  The inverted bit adds 8 to a sum whose low 14 bits are at most
        bit 3 of a constant in     7 x 2048 + 8, below 2^14, so nothing carries into the bits
        the band product sum       that are kept (update[45:14]). The mutant is equivalent.
97      das_bist.sv:38, the        The last March element (down r0) of the banks takes two
        last-element compare       cycles a word instead of one. The fail bits are the same,
        stuck at 1                 and the documents fix no BIST run length.
101     das_bist.sv:198, the bank  The banks' elements 1 to 4 write without reading, and the
        phase held while busy      last element still finds a stuck bit in one of the two
        stuck at 1                 backgrounds. Only the run length and the time a fault is
                                   found change, and the fail bits are shown only when the run
                                   ends.
======  =========================  =============================================================

Top:

======  =========================  =============================================================
number  place and change           why no test catches it
======  =========================  =============================================================
6       das_goertzel_lane.sv:43,   One band word is written with stale states as the reset
        a band lane's product      ends. Every position primes after a reset and starts its
        valid set by reset         block from zero states before any energy record, so the word
                                   never reaches an output.
28      das_reg_port.sv:60,        ``reg_ack`` rises one register cycle later in every access,
        ``request`` inverted in    which the handshake allows. It could also acknowledge a
        the acknowledge            request already withdrawn by a register reset, but only if
                                   the core answered after a reset shorter than the documented
                                   four cycles had ended.
29      das_bist_control.sv:145,   Remote register reads go only to BIST_FAIL0 to BIST_FAIL3
        bit 4 of the read address  (word addresses 6 to 9) and RANK0 (16). Without bit 4 a
        stuck at 0                 RANK0 read looks like word 0, which the BIST control does
                                   not answer either.
97      das_bist.sv:213, the bank  The banks run the background-0 pass only. A stuck bit is
        background inverted in     found in that pass, so only the run length changes.
        the busy term
======  =========================  =============================================================

Survivors of the first run
--------------------------

Each survivor of the first CI run (numbers as drawn there) and what
answers it now:

==========  ======  ==========================================================================
level       number  answer
==========  ======  ==========================================================================
partition   13, 94  The pauses run ends with a pause from a history header until the overrun
                    cut, so that the history record fetched after the skip queues behind two
                    energy records in every partition. The queue shift that loses a slot is
                    caught there (now number 95).
partition   26      Equivalent, as number 27 above.
partition   29      Not drawn again. With the test enable held high the band lane's gates are
                    open, and each of its registers is read only in the cycle after it loads,
                    so an open gate changes nothing. The bench cannot run traffic in test mode,
                    where gating is functional elsewhere.
partition   95      The resets run writes PWR_FLOOR last, above every tap's power, before a
                    reset in mid-record, and compares the history after the reset against the
                    reset floor. Caught there (now number 96).
partition   96, 99  Still survivors (now 97 and 101), as above.
top         6       Still a survivor, as above.
top         8       Not drawn again. The merge never has more than four commands outstanding in
                    a lane: the record being sent, one history record fetched ahead and two
                    energy records, since energy is fetched only while no history waits
                    fetched. The limit is never reached.
top         24      Not drawn again. The write of an entry that a leaving beat empties is
                    overwritten before that entry is read.
top         28      Still a survivor, as above.
top         95      Still a survivor (now 97), as above.
==========  ======  ==========================================================================
