Hebden-DAS specification
========================

Hebden-DAS extracts fiber-sensing data from the tap snapshots of one line
port's adaptive equalizer. Every snapshot holds 384 tap positions, and each
position is a 2x2 Jones matrix of 10-bit complex coefficients. For every
position the block measures the phase step and the polarization change since
the previous snapshot, filters the phase steps into vibration-band energies,
keeps the steps of the last 64 snapshots, ranks the 16 most active positions
and raises a polarization-transient flag for line protection.

The block is built in ASAP7 as six copies of one hardened partition
(``das_partition``, instances ``u_part0`` to ``u_part5`` from west to east)
under the top level ``hebden_das``. The core clock runs at 1.41 GHz
(0.709 ns). Ports and registers are specified in the document "Hebden-DAS
interface". This document fixes the function, the number formats, the
pipeline, the memories, the clocking and the floorplan.

Data flow
---------

A snapshot takes 64 cycles of ``snap_valid`` with six positions a cycle.
Cycle c of a snapshot carries positions 6c to 6c+5, and lane p
(``snap_data[80p+79:80p]``) carries position 6c+p. Lane p goes to
``u_part<p>``, so each partition receives exactly one position a cycle and
owns positions p, p+6, ..., p+378. The local index c (0 to 63) is the
partition's memory address. The global position of local index c in lane p
is 6c+p.

The top registers all 482 snapshot bits at the pins, adds one register stage
near each partition and delivers the lane as ``pos_valid``, ``pos_sop`` and
``pos_data``. Control arrives one cycle ahead of the data, so that the
partition can read the previous matrix from its memory in time to meet the
current one.

For every position the partition

1. reads the previous matrix and the running statistics,
2. forms the complex inner product of the previous and current matrices and
   both powers,
3. takes the phase step by CORDIC and the polarization change in the log
   domain,
4. compares the polarization change against the running baseline and raises
   an event,
5. updates the activity and the baseline and writes them back with the
   current matrix,
6. updates one Goertzel filter per band and, once per snapshot, computes the
   energies of the one position whose block ends,
7. writes the position's step into the history banks.

The top ranks the 16 most active positions, stretches the events into
``pol_flag`` and merges history, energy and ranking records into the 256-bit
readout stream.

Number formats
--------------

Position word
~~~~~~~~~~~~~

============  ==============  ================================================
bits          field           format
============  ==============  ================================================
[19:0]        xx              [9:0] real, [19:10] imaginary, two's complement
[39:20]       xy              as xx
[59:40]       yx              as xx
[79:60]       yy              as xx
============  ==============  ================================================

Inner product and powers
~~~~~~~~~~~~~~~~~~~~~~~~

With p the previous and q the current coefficient of each of the four entries
e, and r and i their real and imaginary parts:

* ``Re = sum_e (p.r * q.r + p.i * q.i)``
* ``Im = sum_e (p.r * q.i - p.i * q.r)``
* ``Pc = sum_e (q.r^2 + q.i^2)`` and ``Pp = sum_e (p.r^2 + p.i^2)``

Every product is at most 2^18 in magnitude, so Re and Im fit 23-bit two's
complement and both powers fit 22 bits unsigned. All sums are exact.

Log code
~~~~~~~~

Every logarithm is an unsigned log code L(x) with 8 fraction bits (Q8.8) of a
non-negative integer x:

* L(0) = 0.
* Otherwise, with n the position of the leading one of x and f the six bits
  that follow it (bits n-1 to n-6, with zeros below bit 0),
  ``L(x) = 256 n + T[f]``.

T holds ``round(256 log2(1 + f/64))`` for f = 0 to 63:

.. code-block:: text

   0, 6, 11, 17, 22, 28, 33, 38
   44, 49, 54, 59, 63, 68, 73, 78
   82, 87, 92, 96, 100, 105, 109, 113
   118, 122, 126, 130, 134, 138, 142, 146
   150, 154, 157, 161, 165, 169, 172, 176
   179, 183, 186, 190, 193, 197, 200, 203
   207, 210, 213, 216, 220, 223, 226, 229
   232, 235, 238, 241, 244, 247, 250, 253

L(x) never exceeds 256 log2(x) by more than 0.5 and lies at most
256 log2(1 + 1/64) + 0.5 = 6.2 codes (0.024 in log2) below it. Because
L(0) = L(1) = 0, a zero power reads as the smallest code.

Magnitude of the inner product
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

L2, the log code of ``Re^2 + Im^2``, is formed from the codes of the two
magnitudes, so that no squarer of the 23-bit sums sits on the flag path. With
``a = L(|Re|)``, ``b = L(|Im|)``, ``m = max(a, b)`` and ``k = min((m - min(a,
b)) >> 4, 63)``, ``L2 = 2 m + C[k]``. C holds
``round(256 log2(1 + 2^(-k/8)))``:

.. code-block:: text

   256, 240, 225, 211, 198, 185, 172, 161
   150, 139, 130, 120, 112, 104, 96, 89
   82, 76, 70, 65, 60, 55, 51, 47
   44, 40, 37, 34, 31, 29, 26, 24
   22, 21, 19, 17, 16, 15, 13, 12
   11, 10, 10, 9, 8, 7, 7, 6
   6, 5, 5, 4, 4, 4, 3, 3
   3, 3, 2, 2, 2, 2, 2, 2

The index step adds up to 256 (1 - 2^(-1/8)) / 2 = 11 codes of error to the
two of the magnitude codes, so L2 lies within about 26 codes (0.1 in log2) of
``256 log2(Re^2 + Im^2)``. Note that ``Re = Im = 0`` gives L2 = 256.

Polarization change
~~~~~~~~~~~~~~~~~~~

``d = L(Pc) + L(Pp) - L2`` is computed signed (15 bits and sign). The exact
value is never negative, but the table approximation is, by up to the error
bounds above (an unchanged matrix with xx = yy = 300 and the other entries
zero gives d = -2).
The clamped change ``dc`` (16 bits unsigned) is

* 0 when ``L(Pc) < PWR_FLOOR`` or ``L(Pp) < PWR_FLOOR``;
* otherwise 65535 when ``L2 < INNER_FLOOR``: the powers are good but the
  matrices are nearly orthogonal, which is the strongest transient (a half-wave
  change between 45-degree states gives Re = Im = 0);
* otherwise ``max(d, 0)``.

The floors are registers of the partition configuration.

Phase step
~~~~~~~~~~

The phase step is the angle of (Re, Im) in 16-bit two's complement, where
65536 is one turn. It is 0 whenever either floor condition above holds,
because CORDIC of a zero vector returns about 100 degrees. Otherwise it is
computed exactly as follows, on 26-bit two's complement x, y and 16-bit z
(all arithmetic shifts round toward minus infinity, z wraps modulo 2^16):

1. If Re < 0: x = -Re, y = -Im, z = 32768. Otherwise x = Re, y = Im, z = 0.
2. For i = 0 to 15: if y >= 0 then x, y, z = x + (y >>> i), y - (x >>> i),
   z + A[i]; otherwise x, y, z = x - (y >>> i), y + (x >>> i), z - A[i].
3. The phase step is z.

A holds ``round(65536 atan(2^-i) / (2 pi))``: 8192, 4836, 2555, 1297, 651,
326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0. The hardware performs two
iterations a pipeline stage.

The step word of a position is ``{phase[15:0], dc[15:0]}`` (32 bits).

Running statistics
~~~~~~~~~~~~~~~~~~

Each position keeps a 16-bit activity a, a 16-bit polarization baseline b and
a block flag (see Goertzel bank), written back with the current matrix. With
``|ph|`` the magnitude of the phase step (32768 for -32768):

* ``a' = a + ((|ph| - a) >>> ACT_SHIFT)``
* ``b' = b + ((dc - b) >>> BASE_SHIFT)``

Both are computed in 17-bit two's complement. A position raises an event when
``dc > b + POL_THRESHOLD`` (17-bit unsigned compare against the old b).

Previous snapshot and priming
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each partition keeps two 64-bit arrival maps in flip-flops, one for the
current and one for the previous snapshot. At each accepted ``pos_sop`` the
current map moves to the previous map and the current map is cleared. Every
accepted position sets its bit in the current map. A reset, and CTRL.enable
going from 0 to 1, clear both maps.

A position whose bit in the previous map is clear only primes. It writes the
current matrix with a = 0, b = 0 and the block flag clear, gives a phase
step of 0 and dc = 0, raises no event and updates no filter. It sends
activity 0 and writes its step word to history. A position whose bit is set
is compare-valid and runs all of the steps above.

Positions are accepted only while CTRL.enable is set and only from the first
``pos_sop`` after the enable or a reset. ``pos_sop`` restarts the local
index at 0 and each further ``pos_valid`` advances it; positions past 63 are
dropped. A snapshot cut short leaves the later positions' map bits clear, so
they prime in the next snapshot. A snapshot that is too long loses its extra
positions only.

Goertzel bank
~~~~~~~~~~~~~

The sizing parameter ``BANDS`` (package ``das_pkg``, range 2 to 12, planned
10) sets the number of bands. It is 7, the value whose first synthesis came
nearest the planned 51,000 cells a partition (see Sizes and margins). Band k has a 16-bit coefficient ``COEF[k] = 2 cos(w_k)``
in Q2.14 (two's complement) shared by all positions, and each position keeps
two 32-bit two's complement states s1 and s2 in the band's memory.

Blocks are 64 snapshots long and staggered. Each partition counts accepted
snapshots in a 16-bit count S, which is 0 for the first snapshot after an
enable or a reset. Position i (local index) ends its block in the snapshot
whose ``(S + i) mod 64 = 63``, and starts one in the snapshot whose
``(S + i) mod 64 = 0``. Each snapshot therefore completes exactly one position
of each partition, and in back-to-back snapshots consecutive completions are
63 cycles apart (127 where S mod 64 wraps).

For a compare-valid position with phase step x, in every band whose
``BAND_EN`` bit is set:

* the old states are (0, 0) at the start of a block, else as read;
* ``s = x + ((COEF[k] * s1) >>> 14) - s2``, modulo 2^32;
* the new states are (s, s1).

The block flag is set at the start of a block by a compare-valid position,
kept by each further compare-valid position, and cleared by priming. A
position that ends its block with the flag set (including the ending
snapshot's own update) emits one energy record, from the new states (s, s1)
of every band. A disabled band keeps its states and reports energy 0.

Energy
~~~~~~

The shared energy unit takes the states of the completing position and works
band by band in BANDS cycles, so that one unit serves the partition:

1. The shared exponent e is the smallest value from 0 to 16 at which every
   enabled band's ``s >>> e`` and ``s1 >>> e`` lie in -32768 to 32767.
2. For each band, ``u = s >>> e``, ``v = s1 >>> e`` and
   ``E = u*u + v*v - ((COEF[k] * u) >>> 14) * v`` (35-bit two's complement).
3. E is clamped to 0 to 2^32 - 1 and the band's 16-bit energy is ``E[31:16]``.

The band energy in units of the input squared is about
``energy * 2^(16 + 2e)``.

History
~~~~~~~

When CTRL.hist_en is set, the step words of local positions 2w and 2w+1 form
the 64-bit word ``{step(2w+1), step(2w)}``, written when position 2w+1 is
written to history bank ``(S[2:0] + w[2:0]) mod 8`` at address
``{S[5:3], w}``. Eight banks of 256 words therefore hold the last 64
snapshots, and snapshot S is overwritten by snapshot S+64. Each snapshot is
spread over all eight banks, four words in each. A write has priority, and a
readout read that finds its word's bank being written takes the next word,
which always lies in another bank, in that cycle and the denied word in the
next free cycle; the readout restores the order in its buffer. Without that
step an in-order read that meets the write meets it again at every later
write, and reads only every second cycle. With it, a readout keeps nearly
every cycle against the two words every three beats that a record needs, and
a backlog drains at any lag. A pair that misses a position
writes the word with the missing half as zero.

A snapshot completes with the write of its pair 31, which pulses ``hist_done``
with ``hist_snap = S``, if every pair of it was written. A snapshot cut short
before pair 31 therefore never completes, and neither does one of which a pair
went unwritten because CTRL.hist_en was clear. A snapshot of 63 positions
completes at the next accepted ``snap_sop``, with the step word of index 63
zero, and never completes if no ``snap_sop`` is accepted after it, unless a
position without ``snap_sop`` follows it and is taken as its position 63
(Hebden-DAS interface, section Requests that meet). Complete
snapshots are sent as history records whatever CTRL.hist_en, which governs
only the writing of step words.

Pipeline
--------

Cycle 0 is the cycle in which the top's input register samples a position.
The top sends ``pos_valid``, ``pos_sop`` and ``pos_data`` through one
register near each partition, because the partitions' pins lie up to 577 um
apart. The partitions register all three at edge 2 (t below) and the
position word once more at t+1, so that control leads the data by a cycle
inside the partition.

=====  ======================================================================
edge   step in the partition
=====  ======================================================================
t      ``pos_valid``, ``pos_sop`` and ``pos_data`` port registers
t+1    position word registered; accept, index, prime, arrival maps;
       statistics read address sampled
t+2    statistics read data registered; statistics word 0 written
t+3    16 products and 16 squares
t+4    sums over entry pairs
t+5    Re, Im, Pc, Pp, abs(Re), abs(Im); CORDIC start vector
t+6    leading one and fraction; CORDIC iterations 0-1
t+7    log codes, max and difference, L(Pc) + L(Pp), power floor;
       CORDIC 2-3
t+8    L2, b + POL_THRESHOLD; CORDIC 4-5
t+9    d, dc, inner floor, ``evt_valid`` and ``evt_index``; CORDIC 6-7
t+10   CORDIC 8-9
t+11   CORDIC 10-11; band read address
t+12   CORDIC 12-13; band regfiles sample the address
t+13   phase step (zeroed by floors or priming); band states registered
t+14   history write data, ``hist_done``; Goertzel partial products;
       activity and baseline differences
t+15   statistics word 1 and new activity; new band states
t+16   memories written; energy capture and exponent; activity in the
       ranking list
t+27   energy record complete (BANDS = 7)
=====  ======================================================================

The top adds collection registers (edge 12), one between each three
partitions' event pins and the flag, and the ``pol_flag`` register (edge 13),
so the flag latency, from the sampling edge of the position to the
first edge at which ``pol_flag`` is high, is 13 cycles. It may not exceed 15
at RTL freeze, so that timing fixes can add stages, and the requirements bound
it at 18. The band memories are read one cycle before the phase step leaves
the CORDIC, so their states are not carried down the pipeline. Read to
write-back takes at most 15 cycles for every memory, far below the 64 cycles
after which the same position returns, so no bypass is needed.

A position that returns within 16 cycles, which only a snapshot of fewer than
16 positions can cause, may read a statistics or band word before its
write-back. Such snapshots lie outside the equalizer's specification, and the
results of their positions and of the positions that follow are undefined,
flag events included: the previous matrix may be read with its two memories
from different snapshots. A complete snapshot primes the matrices again, but
an activity or baseline that took a wrong value keeps part of the error until
its running average decays, over about 2^ACT_SHIFT and 2^BASE_SHIFT
snapshots.

Memories
--------

Each partition has BANDS + 10 macros (17 at BANDS = 7), all behind wrappers
with a test multiplexer for memory BIST.

==============  ===================  =========================================
macro           kit cell             contents
==============  ===================  =========================================
stats 0         fakeregfile_64x64    [63:0] of the statistics word
stats 1         fakeregfile_64x64    [127:64] of the statistics word
band k          fakeregfile_64x64    {s1[31:0], s2[31:0]} of band k
history 0-7     fakeram_256x64       packed step words, four of each
                                     snapshot a bank (bank (S + w) mod 8)
==============  ===================  =========================================

The statistics word is ``{flags[15:0], b[15:0], a[15:0], matrix[79:0]}``,
with the block flag in flags[0] and the other flag bits zero.

Every valid cycle reads and writes 12 x 64 = 768 bits of regfile. The history
banks are single port: a write has priority, and readout reads use the free
cycles. Memory BIST numbers the macros m = 0 (stats 0), 1 (stats 1), 2 to
BANDS+1 (bands 0 to BANDS-1) and BANDS+2 to BANDS+9 (history 0 to 7).

Readout records
---------------

The readout stream carries 256-bit beats on ``rd_valid`` and ``rd_ready``.
Every record starts with a 64-bit header in bits [63:0] of its first beat,
and ``rd_sop`` marks that beat.

Header
~~~~~~

=========  ==================================================================
bits       field
=========  ==================================================================
[63:60]    type: 1 history, 2 energy, 3 ranking
[59:57]    lane (energy), else 0
[56:48]    length in beats, header beat included
[47:32]    snapshot count S of the snapshot that the record describes
[31:23]    global position (energy), else 0
[22:18]    shared exponent e (energy), else 0
[17:0]     zero
=========  ==================================================================

Record types
~~~~~~~~~~~~

=========  ======  ==========================================================
record     beats   payload
=========  ======  ==========================================================
history    49      One snapshot of all six lanes. Beat 0 holds the header
                   only. Beat j (1 to 48) holds four words of lane
                   (j-1) mod 6, the words 4((j-1) div 6) to 4((j-1) div 6)+3
                   in bits [63:0] to [255:192].
energy     1       Band k's energy in bits [64+16k+15:64+16k]; unused bits 0.
ranking    2       The 512 bits {beat 1, beat 0}: entry i in bits
                   [64+28i+27:64+28i], i = 0 to 15, highest activity first.
=========  ======  ==========================================================

A ranking entry is ``{valid, position[8:0], 2'b00, activity[15:0]}``.

Each lane supplies two history words every three beats, so a history record
needs no buffering beyond the lanes' own. Per snapshot (64 cycles) the
stream carries at most 49 history beats, 6 energy beats and 2 ranking beats,
57 of 64.

Beat bus
~~~~~~~~

The beats are assembled on a bus that runs east along the north channel.
Each lane keeps a buffer of two beats (eight words) beside its own bus
register, in the north channel or the top of a vertical channel. The merge
control, at the west end of the channel, chooses one slot a cycle and names
in it the lane, the ranking record or the history header that fills it. The slot enters the bus at a start register above
``u_part0``, where the history header is put in, and passes a register
beside each of the lanes of ``u_part0`` to ``u_part3`` and an end register
above ``u_part4``, which takes the beats of ``u_part4`` and ``u_part5``. Each
lane puts its oldest beat into the slot that names it as the slot passes
(with the energy header in place of word 0 for an energy record), so each
stretch of the channel carries the bus once and no lane's beat runs beside
it. The placement sets each lane and its register along the channel between
its partition's pins and the bus, since a lane's 64-bit words are cheaper to
carry than its beat. The ranking record joins at the end register, as the
beats of ``u_part4`` and ``u_part5`` do, from a record buffer whose bits
stand beside the end register bits that they feed. The end register stands in the
north channel with each bit
above its own ``rd_*`` pin, over ``u_part4`` and ``u_part5``. A strong buffer
beside each bit's register drives the bit straight down to its pin on M7,
with no register or buffer on the way, because a buffer on the way could only
stand in the vertical channel between the two partitions, which the beat
would then fill.

Lanes ``u_part0`` to ``u_part2`` report each word that arrives one cycle
later at the control, and the others two cycles later. The control counts
each lane's reported words less the beats it has claimed, and claims a beat
only when the count holds four words. A claimed beat is therefore in the
lane's buffer by the time its slot passes, however late the reports are.
Two beats a lane keep a history record at one beat a cycle although the
control sees each lane four to nine cycles late.

Every link of the stream that crosses a channel runs on credits: the sender
counts the words it has sent and not yet seen leave the receiver's buffer,
and sends only into free space, so no ready signal is registered on its way
back and no word can be taken twice. Each receiver's buffer covers the round
trip of its credits. A credit of the beat buffer at the ``rd_*`` pins goes
round in ten cycles: the slot passes the six bus registers and lands in the
buffer, the beat leaves, and its credit returns through a register at the
pins and one on the way to the control. The buffer holds twelve beats, two
more than its credit loop, and ``rd_ready`` moves its output register
directly.

Arbitration and overrun
~~~~~~~~~~~~~~~~~~~~~~~

A record is sent whole, and the next one is chosen only at a record boundary,
in this order: a pending ranking record, then fetched energy records in
round-robin order of lanes starting after the last lane served, then the
fetched history record. Each partition delivers its words in the order of the
top's commands, so energy and history records are fetched from the partitions
before they are sent, in the order in which they will go. An energy record is
fetched as soon as its partition holds it. The oldest unsent complete
snapshot's history is fetched when the history record being sent has 14 beats
left, and at once while no history record is being sent or fetched. An energy
record that arrives after that fetch follows the history record, which then
starts within about 16 cycles. Each partition holds two energy records, and
an energy record that finds both places full is dropped and counted
(ENERGY_DROPS). The top holds one ranking record, and a ranking that finds it
full waits as section Ranking describes (RANK_DROPS).

History is sent in order of S. Snapshots that never completed (section
History) are passed over without an overrun. When the newest complete snapshot
is 56 or more ahead of the next one to send, the stream skips to the newest
and counts one overrun (HIST_OVERRUNS). When the snapshot being sent falls 60
behind the newest complete one, the record is cut short, which the receiver
sees as an ``rd_sop`` before the record's length, and the skip follows. The
top alone decides a skip. The words of a record cut short, and of a history
record fetched before the skip, are still read from the partitions and
dropped, so that all six lanes start on one snapshot.

Clearing CTRL.enable stops the intake at once. A snapshot in progress is then
cut short, and the readout goes on sending the complete snapshots it holds.
Setting CTRL.enable restarts every partition's snapshot count at 0, which
would make unsent slots look newer than the new snapshots and let those
overwrite them. A write that sets CTRL.enable while the readout holds a
pending or unfinished history record is therefore refused (enable stays clear)
and sets STATUS.enable_refused. Software waits for the stream to drain, or
resets the core. For the refusal of an enable or a BIST start, a history
record counts as pending or unfinished until the readout has put its last beat
on the beat bus, which is then at most 12 beats from the pins. Energy and
ranking records made before an accepted enable are still sent with their own
S. Software that must tell the runs apart drains the stream first.

Ranking
~~~~~~~

Each partition keeps the 16 highest activities of its own positions in a
sorted list, into which the new activity of every accepted position is
inserted as its statistics are written back. An equal activity already in the
list stays ahead, because positions arrive in order of local index and so of
global position. The list opens at the first position of a snapshot and
closes after index 63, or at the next snapshot start, whose position then
opens a new list. A list still open when the partition sees CTRL.enable set
belongs to a snapshot cut short by clearing the enable. It is discarded there
and never sent, so that no ranking from before the enable is published with
a snapshot count from after it. Two register writes are at least four
``reg_clk`` cycles (28 core cycles) apart, so every position accepted before
the enable was cleared has reached the list by then. The closed list is sent to the top head first on the
partition's ``act_`` ports, one entry a cycle while the partition holds
credits, and empty entries follow its last position.

The merge stands in the south channel under ``u_part2`` and ``u_part3``,
beside the partitions' ranking ports. It keeps a window of seven entries for
each list and compares the six heads in every cycle. The highest activity
wins, and equal activities rank the lower global position (6 x local index +
lane) first. Each take returns a credit to its list. A credit goes round in
five cycles for ``u_part1`` to ``u_part4`` and in seven for ``u_part0`` and
``u_part5``, whose entries and credits pass one more register each way, so
seven credits keep a take in every cycle from any list. Every list starts with
seven credits at its close, and its head empties the list's window of the
entries that the previous merge did not take.

Sixteen takes give the global top 16, which is published in the RANK registers
and, with CTRL.rank_en, as a ranking record. Fewer than 16 positions leave the
later entries invalid (all zero). The RANK registers stand apart from the
merge, so every signal between the two passes a register at the merge, one
on the way and one beside the RANK registers, each hop within the rule of
about 250 um that the Timing budget states: each result (entry word, index,
write strobe and last mark), the start and run of each merge, and the
snapshot count of the ranking being merged. The RANK side therefore sees the
whole merge exactly two cycles late. Counted in edges
from the close, at which the head stands in the partition's send register and
``act_close`` is high:

====  ==========================================================
edge  step
====  ==========================================================
c     list closed, head sent
c+1   register on the way from ``u_part0`` and ``u_part5``
c+2   arrival registers at the merge
c+3   first take, every head in its window
c+18  sixteenth take
c+19  sixteenth result registered at the merge
c+20  sixteenth result registered on the way
c+21  sixteenth result registered beside the RANK registers
c+22  last RANK entry written, ranking record ready
c+23  last entry written in the record buffer
====  ==========================================================

The list closes 16 cycles after the partition's port register samples the
position of index 63 (t+16), so the ranking is published 40 cycles after the
top's input register samples that position. The last credits of a merge
reach the lists up to 21 cycles after the close, so lists that close fewer
than 22 cycles apart, which only a snapshot of fewer than 22 positions can
cause, leave the rankings around them undefined, and their ranking records
may be mixed, repeated or missing for up to about 100 cycles after the last
such snapshot. A list may then send one
entry more than its window holds, and the full window drops it, so the merge
still takes its sixteen entries and ends its round, and a RANK0 read is
answered.

The rules of the RANK side hold in its own time, with every input from the
merge two cycles late. When the record buffer is free at the start of a
merge, each result is also written into the buffer, one register later, and
the record is ready with the last entry. Otherwise the ranking waits in the
RANK registers. Once the buffer is free, it is copied there one entry a cycle
in order, and the record is ready 19 cycles later. A waiting ranking is
dropped only when the RANK side sees the next merge begin before its copy
has started. A copy that starts in the cycle of that begin reads each entry
no later than the edge at which the new merge writes it, so it copies one
whole ranking. While a copy runs, a merge that begins writes the RANK
registers only, and its ranking waits in turn. Each record carries the
snapshot count that arrived with its last entry. Only one 28-bit word a cycle
runs from the RANK registers to the buffer, never the whole ranking.

A read of RANK0 streams the newest ranking's 16 entries and its S from the
RANK registers, one a cycle, into the held set beside the register file, so
the read takes about 30 cycles longer than others. The stream starts only in
a cycle in which the RANK side sees no merge begin, run or write. A merge
that begins later writes each entry no earlier than the edge at which the
stream reads it, so every word is of one ranking.

Polarization flag
~~~~~~~~~~~~~~~~~

The top ORs the six partitions' events and stretches them into ``pol_flag`` as
the Hebden-DAS interface, section Polarization flag, states. The first event
after the sticky status is cleared records its global position (lowest lane
first within a cycle). A clear that meets a new event in the same cycle leaves
the status set with the new position. The flag path never waits for the
readout or the register port.

Configuration
-------------

A register write is acknowledged when the top's register file holds it.
Partition configuration is broadcast over a pipelined write bus (``cfg_``) and
reaches every partition within 8 cycles of the acknowledge, in the same cycle
in every partition, so an enable starts all six on one snapshot. Positions in
flight during that window may use the old or the new value; the order is free.

Memory BIST
-----------

A write of BIST_CMD.start begins March C- (up w0; up r0 w1; up r1 w0; down r0
w1; down r1 w0; down r0) on all macros of all partitions at once, at speed,
through the wrappers' test multiplexers, first on a background of zeros and
then of ones. Each macro has one fail bit. The run ends when the 256-word
banks finish, after one operation a cycle, 2 x 10 x 256 = 5,120 cycles. The
fail bits are then shifted, one a cycle, from the registers beside each two
partitions to the BIST control, in 6 NF cycles (102 at BANDS = 7).
STATUS.bist_done is set, and STATUS.bist_busy cleared, at most 5,300 core
cycles after the acknowledge of the BIST_CMD write at BANDS = 7. BIST starts
only while CTRL.enable is clear and the readout holds no pending or unfinished
history record; any other start is refused and sets STATUS.bist_refused. A
write that sets CTRL.enable while BIST runs is refused (enable stays clear)
and sets STATUS.enable_refused, as is one while history is still unsent
(section Arbitration and overrun). BIST leaves the memories' contents
undefined; the first snapshot after BIST, reset or enable only primes, and
each position's first energy record waits for its first full block.

Clocks, resets and test
-----------------------

``core_clk`` (0.709 ns) and ``reg_clk`` (5 ns) are asynchronous. The only
crossings are the register handshake (request level, acknowledge level, with
address, data and read data held stable while they are qualified) and the
resets. The register reset is synchronized in the ``reg_clk`` domain. The core
reset is synchronized in the ``core_clk`` domain and also crosses into the
``reg_clk`` domain, where it holds the register port, so the block has three
reset synchronizers. In each, the reset is asserted asynchronously into a
two-stage synchronizer, released synchronously, and bypassed while
``test_mode`` is high. While the core reset is asserted in the ``reg_clk``
domain, the register port takes no acknowledge, as the Hebden-DAS interface,
section Register port, states. Everywhere else resets are synchronous, because
no ASAP7 scan flop has an asynchronous reset. Datapath registers have no
reset; valid bits and control do.

The synchronized core reset goes straight to the readout and ``pol_flag`` pin
registers, so that both pins are low from the first cycle of a reset. It
reaches the south units (snapshot input, register file, flag collection)
through one register, the ranking merge and the north units through two, the
second beside the unit, and every partition through three, the last inside
the partition. The units therefore share at least 13 of the 16 cycles of the
shortest reset.

Full scan covers every flop but the synchronizers. Each partition has 8
chains wired straight to top pins; the top has 8 ``core_clk`` chains and one
``reg_clk`` chain, so no chain mixes clocks. Scan shift runs at 100 MHz. Every
clock gate is an ICG wrapper whose test enable is ``test_mode``. Clock gating
covers each pipeline stage's valid, the band lanes, the energy unit, BIST,
history and readout.

Floorplan
---------

The die is a rectangle of about 2.5 to 1, fixed at RTL freeze, with every
functional port on the south edge. The six partitions stand in one row, west
to east in lane order. A south channel (at most 12 um) holds the snapshot
input, distribution, flag and register port under their pins, and the
ranking merge, configuration bus and BIST control beside the partitions'
south ports for them. A north channel (at most 12 um) holds the readout lanes
and beat bus, with the record buffer along the end register that takes the
record. Vertical channels between partitions (8 um) carry register traffic
and the merge's results north, and hold cells only near their ends, because
the top has no east-west track across a partition. The one exception is the
RANK registers with their stream and copy, which connect only north and
south and which placement puts in the channel between ``u_part2`` and
``u_part3``, between the merge and the record buffer.
The ranking lists stand in the partitions. The readout beat goes down to its
pins on M7 over ``u_part4`` and ``u_part5``.

The snapshot pins follow the equalizer's order, which interleaves the six
lanes bit by bit: south pin k of the snapshot group, counted from west, is
lane k mod 6, bit k div 6, that is ``snap_data[80 (k mod 6) + k div 6]``.
``pol_flag`` sits in the middle of the snapshot group, the clock pins and
the readout pins beside it, and the register pins toward the west end. Each
partition's scan pins lie under the partition, beside its own scan pins on its
south edge, or at the nearer end of the snapshot group where that group lies
under the partition. The top's own chains have their pins spread along the
edge, and the ``reg_clk`` chain its pins beside the register port. A committed
script writes the order of every south pin.

Only M2, M4 and M6 run east to west, so the channels' horizontal tracks are
scarce: 12 um gives about 700 raw tracks, about 530 usable. The middle of the
south channel carries about 270 wires.

Inside a partition the input, event, ranking, configuration and BIST logic
lie at the south end and the readout at the north end. The
regfiles form two inner columns of six with pins facing the central datapath;
the history banks form two outer columns of four against the west and east
edges, pins facing inward (west macros mirrored). Macros have pins on one
vertical edge (M4) and obstructions on M1 to M4, so the partition routes over
them on M5 and M6.

Sizes and margins
~~~~~~~~~~~~~~~~~

The plan allowed about 51,000 cells a partition. The first synthesis at the
slow corner gave about 3,000 cells a band: 49,596 cells at BANDS = 7, 52,567
at 8 and 58,926 at 10, so BANDS is 7 (the run record of the first synthesis
has the counts). At 10 the cells take about 8,000 um2 before the tree and
repair and 9,200 after, and the macros 8 x 702 + 12 x 234 = 8,427 um2; at 7
the macros take 8 x 702 + 9 x 234 = 7,722 um2. At 63% utilization the
partition is about 28,000 um2, near 107 x 261 um, until the placed partition
sets the outline at RTL freeze.

The routed partition with its own ranking list holds 9,157 um2 of cells,
tree and repair included, and 7,725 um2 of macros. At 63% that asks for
26,800 um2, and the outline is 106.488 x 253.26 um (1972 sites by 938 rows,
26,969 um2), at which the routed partition fills 62.6%. Six partitions at a
pitch of 114.48 um (vertical channels of 7.992 um, on the 0.432 um grid where
sites and M5 tracks meet), margins of 3.888 um and north and south channels
of 11.88 um give a die of 686.664 x 277.02 um (190,220 um2), 2.48 to 1.

RTL freeze is declared on this outline, with the RTL of commit c76f047: die
686.664 x 277.02 um (190,220 um2), partitions 106.488 x 253.26 um (26,969
um2, 62.6% filled when routed), vertical channels 7.992 um and north and
south channels 11.88 um. The flag latency stands at 13 cycles. From here an
RTL change needs a reason from a report, a review row or a failing test;
review rows 28 and 35 name the changes that remain proposed. Row 29's
register of its own for the RANK0 stream is not made: the placement's setup
repair meets that path.

Timing budget
~~~~~~~~~~~~~

At SS, 0.63 V, 100 C a stage has 709 ps less 21 ps uncertainty, 5% derate,
clock-to-output and setup, about 570 ps. Macros have typical views only and
carry a 10% derate, and their clock-to-output is about 240 ps, so every macro
output is registered before any logic. Each partition port is registered
inside, with 40% of the period for the path outside on each side. Buffered
wire in the channels costs about 1 ps per um, so no top path between
registers crosses more than about 250 um. The top's long paths have these
registers:

==========================  ==================================================
path                        registers
==========================  ==================================================
snapshot data and control   at the pins, and near each partition
readout lane, words         at the partition's port and in the lane's
                            buffer, which stands beside its bus register
readout lane, commands      at the control and beside the lane, with one
                            more for ``u_part2`` and ``u_part3`` and two more
                            for ``u_part4`` and ``u_part5``
readout lane, status        beside the lane, and one more for ``u_part3`` to
                            ``u_part5``
readout beat                at the bus start above ``u_part0``, beside each
                            lane of ``u_part0`` to ``u_part3``, above
                            ``u_part4``, none on the way down over
                            ``u_part4`` and ``u_part5``, and twelve entries
                            at the ``rd_*`` pins, which return a credit
                            for each beat that leaves through a register on
                            the way back
ranking                     at each partition's ports, one each way
                            between ``u_part0`` or ``u_part5`` and the
                            merge, an arrival and a credit register and
                            seven places a list at the merge, each
                            result at the merge, on the way and beside
                            the RANK registers, and each word for the
                            record buffer beside the RANK registers and
                            on the way
flag events                 between each three partitions and the flag
configuration and BIST      in a vertical channel, at a hub in the south
start                       channel, on the way to each pair of partitions,
                            and between each two partitions
BIST status                 between each two partitions, whose fail bits
                            are then shifted to the control
register reads              at the unit that holds the value, in a vertical
                            channel on the way south, and at the register
                            file
core reset                  one or two, as in Clocks, resets and test
==========================  ==================================================

Port budgets count from the mean clock arrival at the registers on port
paths, and those registers must lie within 30 ps of that mean, so the
insertion delay from the ``core_clk`` pin does not enter a port budget. What
the trees must meet is skew: 60 ps inside a partition and 120 ps between
registers that exchange data across a partition's edge. Each partition's
port registers are clocked about 240 to 280 ps after its clock pin, so the
top clocks its own registers beside a partition, such as the position and
readout registers, near the same arrival, and its pin registers at their own
mean. The pipeline registers between the pins and the partitions take up the
difference in steps of at most the skew limit. With the pin registers at
their mean arrival, the 482 snapshot inputs, whose minimum input delay is 0,
need only a few picoseconds of hold delay.

Power
~~~~~

The static drop limit of 3% per rail at 1.25 times power-virus power (2.4% at
virus power) is shared as 1.2% in the top grid and 1.2% inside a partition.
At clock buffers and gates the limit of 2% at 1.25 times (1.6% at virus power)
is shared as 1.2% at the top and 0.4% inside a partition. Each macro counts
once at 1.8 mW (regfile) or 2.5 mW (history bank) at full access rate. The
kit's memory views are placeholders that charge an energy on every clock
edge, so the power analysis reads copies of them with their power groups
taken out and their timing unchanged, and adds these figures.
