Hebden-DAS interface
====================

This document specifies what is seen at the ports and registers of
``hebden_das`` and of its partition ``das_partition``, fully enough to verify
the block from. The function behind them is in the document "Hebden-DAS
specification".

Top-level ports
---------------

All functional ports sit on the south edge. Every port is registered at the
pin, except the clocks, the resets and the scan ports.

==================  =====  =====  ========  ==================================
port                dir    width  clock     function
==================  =====  =====  ========  ==================================
core_clk            in     1      -         core clock, 0.709 ns
core_rst_n          in     1      async     core reset, active low
snap_valid          in     1      core_clk  a snapshot cycle (six positions)
snap_sop            in     1      core_clk  first cycle of a snapshot
snap_data           in     480    core_clk  lane p in [80p+79:80p]
rd_valid            out    1      core_clk  readout beat valid
rd_sop              out    1      core_clk  first beat of a record
rd_data             out    256    core_clk  readout beat
rd_ready            in     1      core_clk  receiver takes the beat
pol_flag            out    1      core_clk  polarization transient
reg_clk             in     1      -         register clock, 5 ns
reg_rst_n           in     1      async     register reset, active low
reg_req             in     1      reg_clk   request level
reg_we              in     1      reg_clk   write (1) or read (0)
reg_addr            in     16     reg_clk   byte address, [1:0] ignored
reg_wdata           in     32     reg_clk   write data
reg_ack             out    1      reg_clk   acknowledge level
reg_rdata           out    32     reg_clk   read data, valid with reg_ack
scan_en             in     1      -         scan shift enable
test_mode           in     1      -         test mode (reset bypass, ICGs)
scan_in             in     57     -         scan chain inputs
scan_out            out    57     -         scan chain outputs
==================  =====  =====  ========  ==================================

Scan chains 8p to 8p+7 are partition p's; chains 48 to 55 are the top's
``core_clk`` chains and chain 56 its ``reg_clk`` chain.

Snapshot
~~~~~~~~

A cycle with ``snap_valid`` high carries six positions. ``snap_sop`` is read
only with ``snap_valid`` and starts a snapshot. There is no backpressure.
Snapshots during a core reset, while CTRL.enable is clear, or before the first
``snap_sop`` after either are dropped. The 64th position of a lane ends its
snapshot for that lane; further positions before the next ``snap_sop`` are
dropped.

Readout
~~~~~~~

A beat transfers on a rising edge with ``rd_valid`` and ``rd_ready`` high.
While ``rd_valid`` is high and ``rd_ready`` low, ``rd_valid``, ``rd_sop`` and
``rd_data`` hold. ``rd_valid`` is low from the first ``core_clk`` edge after
``core_rst_n`` falls until at least one cycle after the reset ends.
``rd_ready`` may change in any cycle. A record cut short by a reset or a skip
ends at the next ``rd_sop``.

Register port
~~~~~~~~~~~~~

The port is a four-phase handshake in the ``reg_clk`` domain:

1. The master drives ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. They hold until ``reg_ack`` is high.
2. The block performs the access and raises ``reg_ack``. On a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The master lowers ``reg_req``; the block then lowers ``reg_ack``.

Every address is acknowledged. Unmapped addresses read 0 and ignore writes.
``reg_ack`` is low from the first ``reg_clk`` edge after ``reg_rst_n`` falls
until the reset ends.

From the first ``reg_clk`` edge after ``core_rst_n`` falls until the core is
out of reset, ``reg_ack`` is not raised. The request stays up, and the core
performs the outstanding access after its reset and acknowledges it then (a
read answers with the value after the reset). An acknowledge raised before
``core_rst_n`` falls completes the access normally.

Polarization flag
~~~~~~~~~~~~~~~~~

``pol_flag`` rises 13 cycles (at most 15) after the input register samples a
position that raises an event. One event holds it high for max(FLAG_WIDTH, 1)
cycles from its first high cycle, and a later event extends that to
max(FLAG_WIDTH, 1) cycles from its own first high cycle. ``pol_flag`` is low
from the first ``core_clk`` edge after ``core_rst_n`` falls until the reset
ends.

Registers
---------

The registers are 32 bits wide at byte addresses. Fields not listed read 0.
Writes to read-only registers are ignored. W1C bits clear when written with 1.

=======  ==============  ======  ==========  ===================================
address  name            access  reset       fields
=======  ==============  ======  ==========  ===================================
0x0000   ID              RO      0x484401xx  [31:16] 0x4844, [15:8] version 1,
                                             [7:0] BANDS
0x0004   CTRL            RW      0           [0] enable, [1] hist_en,
                                             [2] rank_en, [3] energy_en.
                                             While energy_en is clear no
                                             energy record is made, and
                                             records made before wait in
                                             their partition until it is
                                             set again.
0x0008   STATUS          mixed   0           [0] flag_sticky (W1C),
                                             [1] bist_busy (RO),
                                             [2] bist_done (RO),
                                             [3] bist_fail_any (RO),
                                             [4] bist_refused (W1C),
                                             [5] enable_refused (W1C)
0x000C   FLAG_WIDTH      RW      16          [7:0] stretch in cycles
0x0010   FLAG_POS        RO      0           [31] valid, [8:0] global position
                                             of the first event since the
                                             sticky bit was cleared, 0 while
                                             flag_sticky is clear
0x0014   BIST_CMD        WO      -           [0] start, reads 0
0x0018   BIST_FAIL0      RO      0           fail bits 31:0
0x001C   BIST_FAIL1      RO      0           fail bits 63:32
0x0020   BIST_FAIL2      RO      0           fail bits 95:64
0x0024   BIST_FAIL3      RO      0           fail bits 127:96
0x0028   HIST_OVERRUNS   RC      0           [15:0] saturating count
0x002C   ENERGY_DROPS    RC      0           [15:0] saturating count
0x0030   RANK_DROPS      RC      0           [15:0] saturating count
0x0034   SNAP_COUNT      RO      0           [15:0] snapshot starts
                                             (``snap_sop`` with
                                             ``snap_valid``) taken in while
                                             CTRL.enable is set, since the
                                             core reset, modulo 2^16. An
                                             enable does not clear it.
0x0038   RANK_SNAP       RO      0           [15:0] snapshot count S of the
                                             ranking held for RANK1-RANK15
0x0040   RANK0-RANK15    RO      0           [27:0] ranking entry i at
                                             0x0040 + 4i
0x0100   PCFG            RW      per table   partition configuration at
                                             0x0100 + 4a, broadcast to all
                                             partitions
=======  ==============  ======  ==========  ===================================

RC counters clear when written (any data). A read of RANK0 returns the
newest ranking's first entry and copies its other 15 entries and its snapshot
count into a held set, which reads of RANK1 to RANK15 and RANK_SNAP return
until the next read of RANK0. Reading RANK0 first therefore gives one whole
ranking, however many rankings are published during the reads. Fail bit NF p + m is macro m of
partition p (numbering in the specification's Memories section), with
NF = BANDS + 10 macros a partition: 102 fail bits at BANDS = 7, the rest 0.
The four registers hold 128 fail bits, enough for BANDS up to 11.

Partition configuration (PCFG, index a):

====  ==============  ===========================================  ============
a     name            fields                                       reset
====  ==============  ===========================================  ============
0x00  PWR_FLOOR       [15:0] log code Q8.8                         0x0400
0x01  INNER_FLOOR     [15:0] log code Q8.8                         0x0400
0x02  POL_THRESHOLD   [15:0] log code Q8.8                         0x0100
0x03  SHIFTS          [3:0] ACT_SHIFT, [7:4] BASE_SHIFT            0x43
0x04  BAND_EN         [BANDS-1:0] band enables                     all ones
0x05  CTRL mirror     [3:0] as CTRL (RO, follows CTRL)             0
0x10  COEF0-COEF11    [15:0] two's complement Q2.14 at 0x10 + k,   see below
                      k < BANDS
====  ==============  ===========================================  ============

COEF[k] resets to ``round(32768 cos(2 pi (k+1) / 64))``: 32610, 32138, 31357,
30274, 28899, 27246, 25330, 23170, 20788, 18205, 15447, 12540.

Requests that meet
~~~~~~~~~~~~~~~~~~

==========================================  ====================================
case                                        outcome
==========================================  ====================================
register write during traffic               Takes effect within 8 cycles of
                                            the acknowledge, in the same cycle
                                            in every partition, so an enable
                                            starts all six on one snapshot.
                                            Positions in flight may see either
                                            value (order free).
FLAG_WIDTH written while the flag is high   Events collected after the
                                            acknowledge use the new width. An
                                            event in flight may use either.
CTRL.enable set while BIST runs             Refused: enable stays clear and
                                            STATUS.enable_refused is set. The
                                            other CTRL bits are written.
CTRL.enable set while the readout holds     Refused: enable stays clear and
a pending or unfinished history record      STATUS.enable_refused is set. The
                                            other CTRL bits are written.
                                            Clearing CTRL.enable lets the
                                            stream drain.
CTRL.enable cleared in a snapshot and set   The snapshot is cut short and
again                                       never ranked: setting the enable
                                            discards every partition's open
                                            ranking list. Rankings of the
                                            snapshots completed before the
                                            clear are published as usual.
BIST start while enabled, or with a         Refused: STATUS.bist_refused is
pending or unfinished history record        set, BIST does not run.
BIST start while BIST runs                  Ignored; the running test goes on.
STATUS.flag_sticky cleared in the cycle     The event wins: the bit stays set
of a new event                              and FLAG_POS holds the new event.
RC counter cleared in the cycle it counts   The clear wins; the count is lost.
``rd_ready`` low long enough for the        The stream skips to the newest
oldest unsent snapshot to fall 56 behind    complete snapshot and counts an
                                            overrun; a record in progress that
                                            falls 60 behind is cut short.
a third energy record while two wait in     The new record is dropped and
its partition                               counted in ENERGY_DROPS.
a ranking record while one waits            The new ranking waits in the RANK
                                            registers until the buffer is free,
                                            and its record follows about 19
                                            cycles later. A ranking still
                                            waiting there when the next merge
                                            begins is dropped and counted in
                                            RANK_DROPS, so the rankings
                                            already in the stream or the
                                            record buffer and the newest are
                                            sent.
snapshot of 63 cycles, missing              Missing positions prime in the
``snap_sop``, gaps in ``snap_valid``        next snapshot, and local indices
                                            restart at every ``snap_sop``. A
                                            snapshot without ``snap_sop`` is
                                            dropped whole, and the next one
                                            compares with the last accepted
                                            snapshot. No false event is
                                            raised, with one exception. After
                                            a snapshot of 63 positions, which
                                            the pins cannot tell from one
                                            whose last position comes late,
                                            the first position without
                                            ``snap_sop`` is taken as its
                                            position 63 and may raise a false
                                            event.
snapshot of 65 cycles                       The extra position is dropped.
==========================================  ====================================

Resets
------

======================  ======================================================
reset                   effect
======================  ======================================================
``core_rst_n`` alone    Every core register returns to its reset value,
                        CTRL.enable included, so snapshots are dropped until
                        software enables again. Partition arrival maps and
                        counts clear, a running BIST stops with
                        undefined memories, a readout record in progress ends
                        and ``rd_valid`` is low. A register request that is
                        outstanding waits and is performed after the reset.
``reg_rst_n`` alone     The register port returns to idle and ``reg_ack``
                        falls. An access in flight may or may not have been
                        performed (order free). The next request is performed
                        once that access is finished and gets its own answer.
                        Core state is untouched.
both                    As both of the above.
======================  ======================================================

No port accepts a transfer while the logic behind it is in reset: snapshots
are dropped, ``rd_valid`` is low, and ``reg_ack`` is not raised. The first
cycle after a reset ends may carry a transfer. ``core_rst_n`` must be held low
for at least 16 ``core_clk`` cycles and ``reg_rst_n`` for at least 4
``reg_clk`` cycles, with both clocks running; this clears every pipeline,
synchronizer and handshake that each reset owns.

Partition ports
---------------

All partition ports are registered inside the partition. South-edge ports
carry the latency-critical snapshot and event paths, the ranking,
configuration and BIST ports, which face the top's merge, configuration bus
and BIST control in the south channel, and the scan ports, which face the
top's scan pins. North-edge ports carry the readout. ``NF = BANDS + 10``.

==============  =====  =====  =====  ============================================
port            edge   dir    width  function
==============  =====  =====  =====  ============================================
core_clk        S      in     1      core clock
core_rst_n      S      in     1      core reset, synchronized at the top
pos_valid       S      in     1      a position in this cycle
pos_sop         S      in     1      that position starts a snapshot
pos_data        S      in     80     position word, with pos_valid
evt_valid       S      out    1      a transient event
evt_index       S      out    6      its local index
act_valid       S      out    1      a ranking entry is sent
act_ranked      S      out    1      the entry holds a position (0: empty)
act_index       S      out    6      its local index
act_value       S      out    16     its activity
act_open        S      out    1      a ranking list opened (pulse)
act_close       S      out    1      a list closed, this entry is its head
act_credit      S      in     1      the top took an entry (pulse)
ro_cmd_valid    N      in     1      queue a readout command
ro_cmd_energy   N      in     1      1: send the oldest held energy record;
                                     0: send the history of ro_cmd_slot
ro_cmd_slot     N      in     6      snapshot slot (S mod 64)
ro_valid        N      out    1      readout word valid
ro_ready        N      in     1      top takes the word
ro_data         N      out    64     readout word
ro_last         N      out    1      last word of the command
en_pending      N      out    1      a held energy record has no command yet
en_drop         N      out    1      an energy record was dropped (pulse)
hist_done       N      out    1      a snapshot's history is complete (pulse)
hist_snap       N      out    16     its count S
cfg_valid       S      in     1      configuration write
cfg_addr        S      in     8      PCFG index
cfg_wdata       S      in     32     data
bist_start      S      in     1      start memory BIST (pulse)
bist_done       S      out    1      BIST finished (level until next start)
bist_fail       S      out    NF     fail bit per macro
scan_en         S      in     1      scan shift enable
test_mode       S      in     1      test mode
scan_in         S      in     8      scan chain inputs
scan_out        S      out    8      scan chain outputs
==============  =====  =====  =====  ============================================

A ranking list opens with the first accepted position of a snapshot, and
``act_open`` is high 16 cycles after the port register samples that
position. The list closes 16 cycles after it samples the position of index
63, or the next ``pos_sop`` of an open list. A list still open in the cycle
in which the partition's CTRL mirror sets its enable is discarded, so it
never closes and sends nothing. The partition then sends the list's
positions (at most 16), highest activity first and equal ones in
order of index, followed by empty entries (``act_ranked``, ``act_index`` and
``act_value`` zero) while credits last. ``act_close`` is high with the first
entry. Every close gives the partition 7 credits. Each entry sent spends
one, and each cycle with ``act_credit`` high returns one, so that with none
left the next entry is sent two cycles after the pulse. The top therefore
holds at least 7 entries a list, returns a credit for each entry that it
takes, and drops the entries that it has not taken when the next head
arrives.

A partition holds two energy records and queues up to four commands, which
it serves in order. The top never has more than four commands outstanding in
a partition. A history command returns the 32 words of slot's snapshot in
order of w. An energy command returns four words: word 0 is ``{S[15:0],
27'b0, e[4:0], 10'b0, index[5:0]}`` and words 1 to 3 hold the energies of
bands 0 to 11, four 16-bit energies a word from bit 0 up. ``ro_last`` marks
the final word of each command. A word moves on a rising edge with
``ro_valid`` and ``ro_ready`` high, and ``ro_valid`` and ``ro_data`` hold
while ``ro_ready`` is low. An energy record that finds both places full is
dropped and reported on ``en_drop``.
