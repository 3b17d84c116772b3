hebden_das RANK registers in the channel between u_part2 and u_part3
====================================================================

Commit 77773a0 changed the partition's ranking list (design review row 28),
and 3b76292 added a setup repair at the end of the partition's placement.
The partition then routed and passed its whole sign-off, but the top,
synthesized against the new partition's slow view, no longer routed: its
global route ended 6,183 tracks over the adjusted capacity, against 292 on
the layout of 86610d2. This record gives the cause and the change to the
top's placement that commit 4e53d4d makes. All layout runs used eight
threads, the trials in a scratch folder four; at placement and global
route the two counts gave the same figures.

The partition
-------------

==================================  ==================  ==================
figure                              86610d2             3b76292
==================================  ==================  ==================
synthesized cells                   54,231              54,085
placed WNS / TNS (ps)               -0.2 / -0.2         0.00 / 0
final cells                         62,161              61,460
final setup SS / hold FF (ps)       +12.7 / +6.6        +8.9 / +7.4
sign-off setup / hold (ps)          +17.0 / +6.5        +12.7 / +7.5
sign-off power (mW)                 69.6                68.8
==================================  ==================  ==================

The new views moved the partition's output times by up to 45 ps either way
(``evt_index`` earlier by about 100 ps, ``evt_valid`` later by 45 ps,
``act_open`` and ``act_close`` later by about 20 ps).

Cause
-----

The top's synthesis times the partitions by their slow view, so the new
view gave a new netlist: 31,164 cells against 30,748 (the same RTL with the
view of 86610d2 gives 30,748 again, cell for cell). Its registers are the
same; the 416 cells more are unnamed logic. On the same floorplan and
flow, in the scratch folder:

========================  ===================  ================  ============
netlist (partition view)  south-channel store  span density (2)  global route
                          cells (1)                              overflow
========================  ===================  ================  ============
30,748 (86610d2)          100                  41.6%             326
31,164 (3b76292)          204                  48.0%             6,183
========================  ===================  ================  ============

(1) Cells of ``u_rank_store`` below the partitions' south edge. (2) Cell
area over the rows under the snapshot pins, from the floorplan check.

Almost all of the overflow lay in the south channel between x = 300 and
350 um, beside the merge, on horizontal tracks (4,607 of the 6,183 tracks
in that 50 um). Between x = 300 and 360 um the RANK registers' cells there
doubled, from 34 to 71 um2. These are whole bit slices: bits 18 to 27 of
the 16 RANK entries and of the copy and stream registers beside them. The
soft blockage in the middle of every vertical channel left the RANK
registers only the two ends of the channel between ``u_part2`` and
``u_part3``, 48 um at the foot and 41.5 um at the head; with the new
netlist more of their slices found no room at the foot and fell into the
south channel, where the snapshot wires and the merge already take most of
the horizontal tracks.

Fix
---

The RANK registers connect only north and south (specification, section
Floorplan), so the channel between ``u_part2`` and ``u_part3`` can hold
them over its whole height without joining anything across a partition.
Two trials on the new netlist:

=====================================  ================  ============  ==============
blockage in that channel               store cells in    merge cells   global route
                                       the south         in the        overflow
                                       channel           channel
=====================================  ================  ============  ==============
from 48 um above its foot to 41.5 um   204               71            6,183
below its head (all channels, before)
none                                   2                 296           1,314
from 48 um to 130 um above its foot    2                 174           251
=====================================  ================  ============  ==============

Without any blockage the merge climbed into the channel instead, and its
vertical tracks overflowed by 989. With the blockage kept over the lower
half only, the RANK registers stand above it and the merge stays at the
foot. The same change on the netlist of 86610d2 took its overflow from 326
to 120 tracks.

The flow of 4e53d4d
-------------------

=========================  =====================  =====================
stage                      86610d2                de5ee56
=========================  =====================  =====================
placed WNS (ps)            0.00                   0.00
global route overflow      292                    251
route WNS / TNS (ps) (3)   -38.3 / -165           -73.0 / -197
router violations          0                      0
routed repair WNS / TNS    0.00 / 0               0.00 / 0
final cells                50,348                 49,646
final setup SS (ps) (4)    +1.7                   +6.3
final hold FF (ps) (4)     +1.7                   +1.9
span density (2)           40.5%                  40.4%
=========================  =====================  =====================

(3) On the router's extraction. (4) On OpenRCX's extraction.

The first run of the last repair stage left two output ports short of hold
at FF, ``rd_data[131]`` at -1.0 ps and ``rd_data[137]`` at -0.7 ps, since it
padded only register inputs and reported ports as left alone. Commit
b174fbe pads an output port before its port buffer; the stage then placed
35 pads and ended with hold +1.8 ps and setup +6.2 ps.

Slew of two beat wires
----------------------

The whole sign-off of the top at b174fbe passed every group but one
(setup +6.0 ps, hold +1.7 ps, 439.2 mW):

::

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 4 pins over; worst _40981_/B1 0.3884 ns (at most 0.32), _47362_/A 0.3883 ns (at most 0.32)

   _40981_/B1                              0.320000    0.388366   -0.068366 (VIOLATED)
   _47362_/A                               0.320000    0.388319   -0.068319 (VIOLATED)
   _41005_/B1                              0.320000    0.326741   -0.006741 (VIOLATED)
   _47365_/A                               0.320000    0.326726   -0.006726 (VIOLATED)

The four pins are the loads of ``beat_wire_182`` and ``beat_wire_185``,
two of the beat wires that run from their BUFx24 drivers beside the end
register in the north channel down over ``u_part4`` on M7 to the output
stage in the south channel. Repair leaves these wires alone, because a
buffer on the way could only stand in the vertical channel. Both were laid
straight on M7 (270 um), but ``beat_wire_182`` carried 55.4 fF where
``beat_wire_183``, of the same length and ending at the same place, carried
32.1 fF: the difference is the neighbours at the least spacing beside it.
On the layout of 86610d2 the worst slew of the top was 0.28 ns.

A rule of twice the spacing on M7 for every beat wire, set before global
routing, was tried first in the scratch folder: global routing fell to 198
tracks over, but the router took many beat wires round detours of up to
342 um, the worst slew rose to 0.63 ns and setup at the final stage to
-39.6 ps, so it was dropped. Commit de5ee56 instead routes again, in the
last repair stage, only the beat wires whose slew on OpenRCX's extraction
is above 0.29 ns, with that rule (``flow/hebden_das/beat_wires.tcl``):

==================  ===========  ==========
wire                before (ps)  after (ps)
==================  ===========  ==========
``beat_wire_182``   388.4        201.0
``beat_wire_185``   326.8        161.0
worst beat wire     388.4        287.5
==================  ===========  ==========

(at SS, on the final stage's extraction, read in a session of the router.)

The whole sign-off of the top at de5ee56 then passed (SIGNOFF PASS, 29
checks): setup +5.2 ps from ``rd_ready``, hold +1.8 ps at FF, worst slew
0.288 ns, 439.2 mW on the virus run, drop 0.78% VDD and 0.73% VSS. CI from
a fresh clone of de5ee56 reproduced the final slacks of both levels.

What is open
------------

The density under the snapshot span (40.4%) still misses the floorplan's
30%. The merge and its logic fill about 26% of those rows, and the snapshot
registers of the middle lanes about 8%; both stand there by design (design
review row 25), so the figure stays in ``signoff/pending``. The top's
synthesis still follows the partition's view, so a later change of the
partition can again move the top's placement; this record's trials show
how far, and were not rerun for other partition layouts.
