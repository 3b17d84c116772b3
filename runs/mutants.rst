Mutants after the better tests
==============================

The mutant check ran again at both levels on commit c55a495 (the ranking
lists in the partitions, the merge split between the channels, and the
bench's newest tests), with sign-off's default draw and four cores. Every
bench run passed with no mutant on, and both levels passed both bars:

=========  ================  ==============  ===========
level      all modules       control logic   run time
=========  ================  ==============  ===========
partition  29 of 30          17 of 20        4 min 52 s
top        29 of 30          19 of 20        10 min 30 s
=========  ================  ==============  ===========

The twelve runs took 8.7 s of Verilator time together at the partition and
8.6 s at the top.

Before those tests, at commit b3d45dd, the partition's survivors were 28,
95, 97, 100, 102 and 108 (15 of 20 in control logic):

* 100, a reset that leaves entry 10 of ``u_part0``'s list valid, survived
  because every position of the first list after a reset primes, so all
  activities are 0 and the merge took only three entries of that list. The
  snapshot-error run now ends a reset in mid-snapshot, 40 cycles in, with a
  snapshot of one position in each lane, whose ranking holds six positions
  and ten empty entries. Equal entries rank the lower lane first, so the
  merge reads ``u_part0``'s list down to its eleventh entry and a stale one
  ranks. The same case follows the 40-position cut snapshot.
* 95, the command queue's shift that loses entry 1's slot, shows only when a
  partition has three commands waiting behind one whose reads are
  unfinished. Since the pin buffer grew to twelve beats, the pause from a
  history header let every partition finish its reads. The pauses run now
  also pauses eight beats before the end of a history record, with the next
  record fetched, until the overrun cut, and fails if that case never
  arises.

Survivors
---------

No survivor below can be caught at the pins by a test that the documents
support, so none is a listed miss. The design was not changed for any of
them. The numbers are those of the run on c55a495.

Partition:

======  =========================  =============================================================
number  place and change           why no test catches it
======  =========================  =============================================================
28      das_goertzel_lane.sv:101,  The inverted bit adds 8 to a sum whose low 14 bits are at most
        bit 3 of a constant in     7 x 2048 + 8, below 2^14, so nothing carries into the bits
        the band product sum       that are kept (update[45:14]). The mutant is equivalent.
97      das_bist.sv:38, the        The last March element (down r0) of the banks takes two
        last-element compare       cycles a word instead of one. The fail bits are the same,
        stuck at 1                 and the documents fix no BIST run length.
102     das_bist.sv:198, the bank  The banks' elements 1 to 4 write without reading, and the
        phase held while busy      last element still finds a stuck bit in one of the two
        stuck at 1                 backgrounds. Only the run length and the time a fault is
                                   found change, and the fail bits are shown only when the run
                                   ends.
108     das_rank_lane.sv:164, the  A reset clears the list's credits, and the merge returns a
        send queue's valid bit     credit only for an entry sent after the reset, so the queue
        kept by a reset            first moves at the list's first handover, which loads every
                                   place. The stale bit is never read, and the mutant is
                                   equivalent at the pins.
======  =========================  =============================================================

Top:

======  =========================  =============================================================
number  place and change           why no test catches it
======  =========================  =============================================================
5       das_goertzel_lane.sv:43,   One band word is written with stale states as the reset
        a band lane's product      ends. Every position primes after a reset and starts its
        valid set by reset         block from zero states before any energy record, so the word
                                   never reaches an output.
97      das_bist.sv:213, the bank  The banks run the background-0 pass only. A stuck bit is
        background inverted in     found in that pass, so only the run length changes.
        the busy term
======  =========================  =============================================================

CI's run on commit e189652, whose merge drops an entry beyond a full
window, drew the top again with survivors 5, 8 and 97 (28 of 30, 19 of 20)
and the partition with the same four. Number 8 there,
``das_rank_merge.sv:120`` with the credits to the lists set rather than
cleared by a reset, is equivalent at the pins: the spurious credits let each
list send empty entries after the reset, which its window keeps until the head
of the first list empties it, and no take happens before the first merge
begins.

The top's survivors 28 (``das_reg_port.sv:60``, the acknowledge one register
cycle late) and 29 (``das_bist_control.sv:145``, bit 4 of a remote read
address) of the run on 43d0875 do not survive in this run, whose draw
differs.

Survivor of the ranking list's discard
--------------------------------------

The partition's whole sign-off on commit 3b76292, whose ranking list drops
an open list at the enable (design review row 28), passed both bars (29 of
30, 16 of 20 in control logic). Its survivors were 28, 98, 102 and 108 of
the table above (98 there as 97, 108 now at line 168) and a new one:

======  =========================  =============================================================
number  place and change           why the bench missed it, and the test now
======  =========================  =============================================================
96      das_rank_lane.sv:112, the  The draw sticks the clear of one entry only (entry 9 of
        clear of a list entry at   ``u_part0``'s list), which then stays valid over a reset or
        a reset or discard stuck   a discard until the list's next handover. The next list
        at 0                       primes with activity 0, so the stale entry keeps its place,
                                   but the first ranking after the enable came from a full
                                   snapshot and the merge took only three entries a list; after
                                   the reset the stale entry was shifted out by chance. The
                                   snapshot-error run now follows the enable with two snapshots
                                   of one position a lane, whose rankings read each list down to
                                   its eleventh entry, and cuts a snapshot after position 11
                                   before the reset, so the positions in flight there only
                                   prime. On the mutated RTL the run fails in both cases
                                   (``ranking of snapshot 0 entry 14: 95003b6, expected
                                   0000000``).
======  =========================  =============================================================

The partition's whole sign-off on commit de5ee56, with that bench, caught
number 96 (29 of 30, 17 of 20); its survivors were 28, 98, 102 and 108 as
above.

The top's whole sign-off on commit b174fbe (its mutant runs built before
that case was added) passed both bars with survivors 6, 10 and 97, which
are the top's 5, 8 and 97 above, and a new one:

======  =========================  =============================================================
number  place and change           why no test catches it
======  =========================  =============================================================
0       das_rank_lane.sv:116, the  The draw keeps entry 15 of ``u_part0``'s list valid over a
        write of a list entry's    reset or a discard, as number 96 does for entry 9; the new
        valid bit forced on        snapshot-error cases do not catch it either (run of the
                                   sign-off's mutated RTL with the bench of eb15dea). The entry
                                   lasts only until the first handover, and in that first list
                                   every position primes with activity 0. Every snapshot has at
                                   least one position in each lane, and an empty entry ranks
                                   below every position, so the merge takes at most 11 entries
                                   of any list there (one position and ten empty entries of
                                   ``u_part0`` when each lane has one position). Entries 11 to
                                   15 of that list are never read, and the mutant is equivalent
                                   at the pins.
======  =========================  =============================================================

The whole sign-offs of the RTL of e43eee1 (the partition's at 1a1e296, the
top's at 14aed28), with the bench of cbd7d67, drew the same survivors:
partition 28, 98, 102 and 108 (29 of 30, 17 of 20), top 0, 6, 10 and 97
(27 of 30, 19 of 20). The top's draw took two mutants of the changed
register file (numbers 18 and 96), and the bench caught both.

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
