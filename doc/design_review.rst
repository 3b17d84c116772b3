Hebden-DAS design review
========================

The plan of Hebden-DAS was reviewed before any design work by engineers who
had no part in it and were given only the requirements and the plan. They
worked concrete cases through it, recomputed its area, pin, timing, clock and
power budgets, and reported only the faults that they could show with a
failing case. Rows 1 to 11 come from that review and rows 12 to 17 from a
second reading of the plan, and the sections named in the table are those of
the Hebden-DAS specification unless the Hebden-DAS interface is named. A row
is closed when the run that covers it passes: the testbench runs passed on
both levels at commit c9ca453 (sign-off's bench check), and the synthesis
counts are those of runs/synth_first.rst. The top's readout, ranking and
register paths were restructured after the first placement (two energy
records and a command queue in each partition, fewer top buffers, a register
at each end of every long path); that change has not had a review of its
own yet, and the bench runs named here passed on it. Rows 18 to 24 come from
a reading of the restructured specification and interface by a reviewer who
had no part in them. Row 25 comes from the top's placement and routing
trials, which moved the ranking lists into the partitions, and rows 26 to 31
from an independent reading of that change, in which the ranking lists,
merge and store also ran in a unit testbench against a reference model. Row
32 comes from the top's routing trials, and rows 33 to 35 from an
independent reading of the record buffer's change that row 32 made, in which
the store ran in a unit testbench of its own against a reference model.

.. list-table::
   :header-rows: 1
   :widths: 3 34 7 30 20 6

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - A history record carried one lane of a bank, four words a beat, but a
       lane delivers one word a cycle. One record took 257 cycles and the six
       lanes took 1,542 cycles in every 512-cycle bank period, so about two
       banks in three were overwritten with ``rd_ready`` high. Holding the
       difference would have needed about 74 kbit in the top.
     - critical
     - A history record carries all six lanes, and beat j holds four words of
       lane (j-1) mod 6, so each lane supplies two words every three beats
       (section Record types).
     - ``+test=workload`` and ``+test=virus`` check that every history word
       arrives, in order, with ``rd_ready`` high.
     - closed: the run passes
   * - 2
     - The planned readout load of 87% counted payload only. With a header
       beat in every record the stream needed 510 of 512 beats (99.6%), so any
       idle cycle or pause of ``rd_ready`` let the backlog grow without bound.
     - high
     - The header is a 64-bit word in the first beat of its record, which
       brings the load to 57 of 64 beats a snapshot (section Record types).
     - ``+test=workload`` measures the beats per snapshot, and
       ``+test=pauses`` checks that the backlog drains after pauses of
       ``rd_ready``.
     - closed: the run passes
   * - 3
     - The plan held the polarization change d to be never negative, but the
       log tables make it negative for about half of all unchanged matrices
       (with the plan's tables, xx = yy = 300 gave -0.125 in log2; the
       specification's tables give -2 codes). Kept unsigned, d wraps to full
       scale and raises ``pol_flag`` on a still fiber. A zero matrix also gives
       a CORDIC angle of 99.88 degrees in every snapshot, which fills the
       ranking with dead taps.
     - high
     - d is computed signed and clamped at zero, L(0) is the smallest code,
       and a power below PWR_FLOOR forces the phase step and d to zero. The
       error bounds of both tables are stated (sections Log code,
       Polarization change and Phase step).
     - ``+test=quiet`` sends unchanged and zero matrices and expects no event,
       a zero step and results equal to the reference model.
     - closed: the run passes
   * - 4
     - The flag path had no stage for abs(inner)^2 (two 23-bit squarers and an
       adder) and none for the register of the previous matrix. It came to 15
       cycles, the cap at RTL freeze, before any timing fix. Taking the
       magnitude from the CORDIC instead gave 20, above the required 18.
     - medium
     - L2 is formed in the log domain from the codes of abs(Re) and abs(Im),
       control reaches the partition a cycle ahead of the data, and
       ``pol_flag`` sits in the middle of the south edge. The path takes 12
       cycles as built, with at most 15 allowed at RTL freeze (section
       Pipeline).
     - ``+test=flag`` reports the largest flag latency, which must not exceed
       15 cycles.
     - closed: the run passes
   * - 5
     - The band states were read at the partition input, twelve stages before
       the phase step exists. Carrying 640 bits through 12 stages cost 7,680
       flops a partition, about 35% more cell area and a larger outline.
     - medium
     - The band memories are read one cycle before the phase step leaves the
       CORDIC (section Pipeline).
     - Cell and flop counts of the first synthesis (runs/).
     - closed: counts in the run record
   * - 6
     - The read address came from a free-running counter that ``pos_sop``
       could not correct in time. A snapshot of 63 or 65 cycles, or a reset or
       enable that ended in mid-snapshot, compared every position with an
       unrelated tap (d about 2 in log2), raised ``pol_flag`` and could shift
       every index until the next reset.
     - high
     - The local index is cleared by the registered ``pos_sop`` and advanced
       by ``pos_valid``, a cycle ahead of the data. Positions past 63, and all
       positions before the first ``pos_sop`` after a reset or an enable, are
       dropped. A position missing from the previous snapshot only primes
       (section Previous snapshot and priming).
     - ``+test=snaperr`` sends snapshots of 63 and 65 cycles, a missing
       ``snap_sop``, gaps in ``snap_valid`` and a reset and an enable in
       mid-snapshot, and expects no false event and correct indices
       afterwards.
     - closed: the run passes
   * - 7
     - Records were framed in band only. After a core reset in mid-record the
       receiver counted the old record's length into the new one and read
       payload as headers from then on.
     - medium
     - ``rd_sop`` marks the first beat of every record, and a record cut short
       by a reset or a skip ends at the next ``rd_sop`` (Hebden-DAS interface,
       section Readout).
     - ``+test=resets`` asserts ``core_rst_n`` in mid-record, and the
       testbench's receiver must resynchronize on ``rd_sop``.
     - closed: the run passes
   * - 8
     - BIST could start over pending history records, which then went out
       under valid headers with March data, or meet readout reads on a
       single-port bank. An enable written during BIST either lost the priming
       writes or made BIST fail good macros.
     - medium
     - BIST starts only while CTRL.enable is clear and the readout holds no
       pending or unfinished history record. Any other start, and any enable
       written while BIST runs, is refused and reported in STATUS (section
       Memory BIST).
     - ``+test=bist`` checks that refused starts and enables are reported,
       that every macro passes, and that a planted memory fault is reported.
     - closed: the run passes
   * - 9
     - The kit's memory views charge 1.345 pJ on every edge of both clock pins
       (about 7.7 mW a regfile at 1.41 GHz), and the plan added the required
       macro figures on top. That gave about 166 mW of macros a partition and
       twice the planned current per bump.
     - high
     - Each macro is counted once at the required figure, from a build-time
       copy of its view with the power groups removed and the timing
       unchanged (section Power). The estimate is then about 90 mW a partition
       and 20 mA per VDD bump.
     - The partition's sign-off power report, which must show the macros
       at the required figures once each: 36.2 mW at BANDS = 7 (9 x 1.8 mW
       and 8 x 2.5 mW). At 296dc60 sign-off reads the views that
       ``scripts/macro_views.py`` writes, and its report gives the memories
       36.6 mW: 36.2 mW from the figures and 0.4 mW switching on the nets
       they drive, of a partition's 69.6 mW (runs/das_partition_signoff.rst).
     - closed: the power report counts each macro once
   * - 10
     - The clock-cell limit (1.6% at virus power) was not shared between the
       levels. With the top's grid at 1.6%, any drop at a clock buffer inside
       a partition broke the limit while both levels passed their own checks.
     - high
     - The top takes 1.2% at any point, partition pins included. A partition
       takes 1.2% at any cell and 0.4% at its clock cells (section Power).
     - The project's clock-cell drop script, run per level and for both levels
       added at 1.25 times virus power: partition 0.33% VDD and 0.34% VSS, top
       1.02% and 1.06%, combined 1.64% and 1.71% (runs/hebden_das_clock_stacks.rst,
       commit 65cdfbc).
     - closed: the check passes at both levels and combined
   * - 11
     - The south channel is 12 um wide and has horizontal tracks only on M2,
       M4 and M6, about 700 raw and 530 usable. The plan sent about 566 to 670
       wires across its middle (snapshot, readout, configuration, BIST,
       events, ranking and scan).
     - critical
     - A north channel of at most 12 um holds the ranking, readout merge,
       configuration bus and BIST control beside north pins of the partition,
       and the merged readout comes down a vertical channel. The middle of the
       south channel carries about 270 wires, and the die grows to about
       692 x 285 um (sections Floorplan and Sizes and margins).
     - The top's global route record in runs/ (no overflow) and the floorplan
       check of channel widths and pin sides. At 65cdfbc a global route with
       no capacity held back ends with no overflow on any layer, the flow's
       detailed route ends with no violation (runs/hebden_das_clock_stacks.rst),
       and CI's floorplan check passes.
     - closed: the channels route
   * - 12
     - A half-wave polarization change, from xx = yy = 256 to xx = 256 and
       yy = -256, gives Re = Im = 0 while both powers are good. The plan's
       floor on abs(inner)^2 zeroed d in this case and so hid the strongest
       transient.
     - high
     - Only the power floor zeroes d and the phase step. A low L2 with good
       powers zeroes the phase step and sets dc to 65535 (section
       Polarization change).
     - ``+test=quiet``
     - closed: the run passes
   * - 13
     - With blocks ending where S mod 64 = i, position 63 finishes in cycle
       4095 and position 0 in cycle 4096, counted from the first snapshot,
       while the energy unit needs BANDS cycles for each. One energy record in
       every 64 snapshots was lost or mixed with the next.
     - high
     - Position i ends its block where (S + i) mod 64 = 63, so completions in
       back-to-back snapshots are at least 63 cycles apart (section Goertzel
       bank).
     - ``+test=energy``
     - closed: the run passes
   * - 14
     - Energy and ranking records had nowhere to wait while a 385-beat bank
       record was sent. About 36 energy and 6 ranking records arrive in that
       time, about 9,900 bits.
     - high
     - History is sent as one record per snapshot (49 beats). Records are
       chosen at record boundaries, each partition holds two energy records
       and the top one ranking record, and a record that finds its buffer full
       is dropped and counted (section Arbitration and overrun).
     - ``+test=workload`` and ``+test=virus`` expect no drops with
       ``rd_ready`` high.
     - closed: the run passes
   * - 15
     - A flag bit in the statistics word cannot show that a position was
       missing from a snapshot cut short. A snapshot that ends after 40 cycles
       leaves positions 40 to 63 holding older matrices, so the next snapshot
       compares them across two snapshots and can raise a false flag.
     - high
     - Each partition keeps two 64-bit arrival maps in flops. They are
       exchanged at every accepted ``pos_sop`` and cleared by a reset and by
       every enable (section Previous snapshot and priming).
     - ``+test=snaperr``
     - closed: the run passes
   * - 16
     - With ``rd_ready`` held low for 56 snapshots, long enough for a bank to
       be overwritten, each lane decided its own skip. Lanes that judged the
       overrun a snapshot apart resumed on different banks, and one record
       joined words of two snapshots.
     - medium
     - The top alone decides a skip and starts all six lanes on one snapshot
       through the partition ports ``ro_cmd_valid`` and ``ro_cmd_slot``. Words
       of a record cut short are still read from the lanes and dropped, so
       that every lane stays in step (section Arbitration and overrun, and
       the Hebden-DAS interface, section Partition ports).
     - ``+test=pauses``
     - closed: the run passes
   * - 17
     - The ``pol_flag`` output budget leaves 709 - 21 - 390 = 298 ps after the
       edge at the ``core_clk`` pin, clock latency included. With about 450 ps
       of insertion delay to the latest leaf and 120 ps of skew, the flag
       register is clocked at 330 ps or later and fails. The 482 snapshot
       inputs, whose minimum input delay is 0, also need hold delay to match
       the latency.
     - high
     - The premise does not hold at sign-off, which counts port budgets
       from the mean clock arrival at the port registers, not from the pin.
       The trees are held to skew instead: port registers within 30 ps of
       their mean, 60 ps inside a partition and 120 ps across a partition's
       edge (specification, section Timing budget).
     - The top's sign-off run at 65cdfbc (runs/hebden_das_clock_stacks.rst)
       times every port from the mean clock arrival at its port registers:
       setup +14.9 ps (SS) and hold +0.5 ps (FF), the port registers within
       22.5 ps of their mean, and the partitions' edges within 41.2 ps
       (project's clock-skew check).
     - closed: sign-off timing passes
   * - 18
     - A backlog of 8 snapshots or more cannot drain. Snapshots X and X+8
       share bank X mod 8, and while X is read during the writes of X+8 a
       lane gets at most half a word a cycle, against the two words every
       three beats that a record needs. The record stretches to about 57
       to 64 beats, so with energy and ranking beats the stream needs 64
       or more cycles a snapshot, and the lag settles near 8 until a
       skip.
     - medium
     - Each snapshot is spread over all banks (bank (S[2:0] + w[2:0])
       mod 8), so that a read meets the written bank about one time in
       eight (specification, section History).
     - ``+test=pauses`` builds a backlog of 22 snapshots and checks that
       it drains with no idle cycle inside a record.
     - closed: the run passes
   * - 19
     - History still unsent when CTRL.enable is cleared and set again is
       not specified. The partitions restart S at 0, so the newest-minus-
       next count goes negative (65526 in 16 bits) and forces a skip and
       an overrun, or headers step back from 20 to 0 and a new snapshot
       overwrites an unsent slot.
     - medium
     - An enable while history is pending is refused and sets
       STATUS.enable_refused (specification, section Arbitration and
       overrun; interface, Requests that meet).
     - ``+test=bist`` writes the enable while history waits and again in
       mid-record, expects both refused, and the enable taken after the
       drain.
     - closed: the run passes
   * - 20
     - Registered ready inputs can take a beat twice. If ``rd_ready`` is
       registered at the pin, the output register learns of a transfer
       one edge late and shows the same beat again; ``ro_ready`` between
       the lanes and the merge has the same risk, and the five-entry pin
       buffer has no margin over a five-cycle credit loop.
     - medium
     - ``rd_ready`` drives the pin register directly, every link across
       a channel runs on credits with buffer space for its round trip, and
       the pin buffer holds two beats more than its credit loop (twelve
       for a loop of ten cycles since the beat bus; specification, section
       Beat bus).
     - ``+test=pauses`` checks that no cycle inside a record is idle while
       a backlog waits, and drives ``rd_ready`` every other cycle, in pairs
       and in random bursts, checking that no beat is lost or repeated.
     - closed: the run passes
   * - 21
     - ``pos_valid`` and ``pos_sop`` go from one pin register straight to
       all six partitions, whose pins are up to 577 um apart, so one is
       at least 288 um away (about 338 ps with clock-to-output), above
       the 40% budget outside a partition port.
     - medium
     - A control register near each partition beside the data register;
       the flag latency becomes 13 (bound 15; specification, section
       Pipeline).
     - ``+test=flag`` checks every isolated event's latency against 13.
       The position registers' placed paths meet; the top as a whole still
       misses setup elsewhere (runs/README.rst).
     - closed: the run passes
   * - 22
     - The register read path spans the die: RANK, the drop counters and
       the BIST status lie in the north channel, the register file in the
       south, 273 um or more apart with no register listed between.
     - low
     - A register each way in a vertical channel (specification, section
       Timing budget).
     - ``+test=regs``; the register file's placed paths meet on the top's
       placement, which still misses setup elsewhere (runs/README.rst).
     - closed: the run passes
   * - 23
     - RANK0 to RANK15 cannot be read as one set: sixteen handshakes take
       about 450 core cycles, in which about seven rankings are
       published, and nothing shows a torn set.
     - low
     - A read of RANK0 holds RANK1 to RANK15 and the ranking's snapshot
       count (RANK_SNAP) for the reads that follow (interface,
       Registers).
     - ``+test=regs`` reads three RANK sets while rankings are published
       and compares each with the ranking that RANK_SNAP names.
     - closed: the run passes
   * - 24
     - Two statements are ambiguous: a synchronous reset lets
       ``rd_valid`` stay high until the first edge after ``core_rst_n``
       falls, and the history fetch rule (when the current record has 14
       beats left) never fires while the stream is idle or sends short
       records.
     - low
     - The reset takes effect at that first edge, and a fetch starts at
       once while no history record is being sent or fetched
       (interface, Readout; specification, section Arbitration and
       overrun).
     - ``+test=resets`` checks both pins low from the first edge of a reset
       over a held beat and a raised flag; ``+test=quiet`` checks that a
       lone snapshot's history starts within 40 cycles.
     - closed: the runs pass
   * - 25
     - The top does not route. Its north channel holds the readout lanes and
       beat bus together with two three-lane ranking lists and their merge,
       and global routing ends with about 50,000 tracks of overflow. With
       the lists' activity pins moved to the south edge the lists follow
       them, and the south channel overflows instead
       (runs/hebden_das_channel_trials.rst).
     - high
     - One list per lane, as the plan's ranking unit has it, kept inside
       each partition, which sends its sorted list head first over the
       activity port with credits. The top keeps only a merge of six lists.
       The partition's ranking, configuration and BIST ports move to its
       south edge, so that the merge, the configuration bus and BIST
       control stand in the south channel beside the register file and
       only the RANK registers and the ranking record stay in the north
       channel with the readout (specification, sections Ranking and
       Floorplan; interface, Partition ports).
     - The top's route run (runs/hebden_das_first_route.rst) ends with no
       router violation, after the record buffer's change (row 32) and the
       partition's abstract clipped to its outline; ``+test=regs`` and the
       sustained runs compare every RANK set and ranking record with the
       model.
     - closed: the top routes
   * - 26
     - A snapshot of 2 to 20 positions followed by one more snapshot start
       leaves the merge waiting: the previous merge's late credits land
       after the new handover, a list sends eight entries into a window of
       seven, the window count wraps and the round never ends. A RANK0
       read then waits on the round and is never acknowledged, so the
       register port stays busy until a core reset or the next full
       snapshot. The documents promise only undefined rankings there.
     - medium
     - A full window drops an entry beyond its seven places rather than
       wrap its count, so the round ends and a RANK0 read is answered; the
       rankings around such snapshots stay undefined (specification,
       section Ranking). Not yet made: a generation bit on each list,
       carried with each entry and credit, which would also remove the
       22-cycle limit between closes.
     - ``+test=snaperr`` runs 18 snapshots of 1 to 21 positions, back to
       back and with gaps, with RANK0 reads during and after them: every
       register access is answered (longest 13 ``reg_clk`` cycles), the
       readout never waits with history due, and the RANK registers and
       ranking records equal the model from the second complete snapshot
       on.
     - closed: the run passes
   * - 27
     - The interface said that a ranking record arriving while one waits is
       dropped, but the design keeps the newest ranking in the RANK
       registers and drops a waiting one only when the next merge begins:
       with the output held for six rankings, S = 1 to 4 are dropped and
       S = 0 and 5 are sent, not S = 0 and 6.
     - low
     - The interface's row now says what the specification and the design
       do (interface, Requests that meet).
     - ``+test=pauses`` counts RANK_DROPS against the model.
     - closed: the document is corrected
   * - 28
     - A list cut short by clearing CTRL.enable is published after the next
       enable with its old S (S = 3 after S had restarted at 0, 340 cycles
       late), although S restarts at 0 at an enable.
     - low
     - The partition discards a list still open when its enable is set, as
       the input stage clears its own state there (specification, section
       Ranking; interface, Requests that meet).
     - ``+test=snaperr`` clears CTRL.enable at index 44 of a snapshot, sets
       it again and requires the ranking records that follow to be exactly
       those of S = 0 to 3, the first two of one-position snapshots, so the
       merge reads each list past every place of the discarded one. Before
       the fix the run failed with a record of S = 4 first.
     - closed: the run passes
   * - 29
     - The hop from the merge in the south channel to the RANK registers
       and record buffer beside the end register spans 384 to 494 um, past
       the Timing budget's rule of about 250 um for a path between
       registers, and is the top's worst placed path (-231 ps). The RANK0
       read from the register file shares one channel register with the
       BIST control.
     - low
     - Every result now passes a register on the way to the RANK
       registers, and the record buffer is fed one word a cycle through a
       register of its own (row 32), so the ranking is published at 40
       cycles. The RANK0 stream still shares the channel register. The first
       routed top missed setup by 174 ps on that stream's output register,
       which stood beside the shared one; at 65cdfbc placement misses by
       378 ps on the stream's request register, through 11 slew buffers of
       the placement's design repair. A register of its own on the stream
       was made and passed the bench, but the placement it led to put the
       RANK registers in the south channel and detailed routing did not
       close, so it is not in. A setup repair at the end of placement
       rebuffers the path for timing and meets it (placed WNS 0.00), and
       the last routed repair, judged on the parasitics that sign-off
       times, closes the route it leads to (runs/hebden_das_aligned_eco.rst).
     - The top's route run (runs/hebden_das_first_route.rst); the placed
       and signed-off top of runs/hebden_das_aligned_eco.rst.
     - closed: the run passes
   * - 30
     - The specification said that the partitions get the core reset
       through two registers; they get it through three, which the stated
       13 of 16 shared cycles already assumed.
     - low
     - The specification now says three (section Clocks, resets and test).
     - ``+test=resets`` runs every reset at its minimum length.
     - closed: the document is corrected
   * - 31
     - The hops of ``u_part0``'s opening mark were written by an assignment
       and a clocked loop together, two writers of one variable.
     - low
     - A generate loop, one writer a register.
     - The simulator's warning is gone; the bench passes at both levels.
     - closed: the RTL is corrected
   * - 32
     - The record buffer was loaded from all 448 RANK bits in one cycle, so
       448 wires ran along the north channel from the store to the end
       register, where the beat bus and the beats of ``u_part4`` and
       ``u_part5`` also arrive. Global routing after the tree had 682 tracks
       of overflow there.
     - high
     - The buffer is filled one 28-bit word a cycle, from the merge or by a
       copy of a waiting ranking, entry by entry, once the buffer is free,
       and its bits stand beside the end register bits that they feed
       (specification, section Ranking).
     - The top's route run (runs/hebden_das_first_route.rst); the bench's
       ``+test=pauses`` and ``+test=regs`` compare every ranking record with
       the model.
     - closed: the run routes the north channel
   * - 33
     - The specification's section Arbitration and overrun said that a
       ranking record finding its buffer full is dropped, against the
       section Ranking and the interface, where it waits in the RANK
       registers and is copied later.
     - low
     - The sentence now refers to the rule of section Ranking.
     - None needed.
     - closed: the document is corrected
   * - 34
     - No bench run reads RANK0 or resets the core while a waiting ranking
       is copied into the buffer, so faults of that overlap would pass.
     - low
     - Two cases in ``+test=pauses``: a RANK0 read and a core reset within
       the copy's 19 cycles.
     - ``+test=pauses`` passes both; a store altered so that the copy
       shares the RANK0 read's entry select failed the read case in each of
       its three trials.
     - closed: the run passes
   * - 35
     - Around snapshots of fewer than 22 positions the ranking records can
       be mixed, repeated or missing, not only the rankings undefined: two
       lists that close 16 cycles apart make one merge end as the next
       begins, and a copy then overwrites the buffer that the new merge
       writes directly. The effect ends within about 100 cycles and nothing
       stalls; the previous design did the same.
     - low
     - The specification says so (section Ranking). Not made: counting the
       waiting ranking as dropped when its last result meets the next
       merge's start.
     - ``+test=snaperr`` (row 26) checks that the records recover and
       nothing stalls. In its run 8 of the 20 rankings in the undefined
       window came out as records and RANK_DROPS counted 1, so the counter
       does not account for the rankings lost there.
     - open: RANK_DROPS undercounts in the window
