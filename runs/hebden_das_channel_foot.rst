hebden_das foot of the channel between u_part4 and u_part5
============================================================

Commit e43eee1 changed the RTL of both levels: the partition's history
capture completes a snapshot only if every pair of it was written, and the
top's register port, register file and readout merge changed for the
register handshake across both resets and for history owed while
CTRL.hist_en is clear. Both levels were laid out again from synthesis, on
a machine that held no earlier build. This record gives the one change of
the flow that the new layout needed and the figures of both levels. All
layout runs used eight threads, the trials in a scratch folder four; at
placement and global route the two counts gave the same figures. The
layout of 510076c was rebuilt on the same machine through the clock tree
and global route for the comparison, and gave the recorded figures of
that commit again (partition 61,460 final cells, top 31,164 synthesized
cells, 251 tracks of global-route overflow).

The partition
-------------

==================================  ==================  ==================
figure                              510076c (3b76292)   e43eee1
==================================  ==================  ==================
synthesized cells                   54,085              54,110
setup before the tree's repair      -39.0               -66.5
final cells                         61,460              61,754
final SLVT share                    12.8%               21.3%
final setup SS / hold FF (ps)       +8.9 / +7.4         +9.6 / +6.7
==================================  ==================  ==================

The one register more moved the partition's placement, and the repair
after the clock tree started 27 ps further from the target and took more
cells to SLVT. The share stays under the limit of 28%, and the cause of
the larger repair was not looked into further.

The top
-------

The top's synthesis, which times the partitions by the new slow view, gave
30,763 cells against 31,164. Placed on the flow of 510076c it met setup
(WNS 0.00), but global routing ended 712 tracks over the adjusted capacity
against 251, and detailed routing stalled: 757 violations after its fifth
iteration, 652 after its eighth, and between 600 and 650 into the ninth,
when the run was stopped.

=====================  ========  ========  ====================
x (um), south channel  510076c   e43eee1   router violations
and the channel foot   overflow  overflow  (e43eee1, 8th pass)
=====================  ========  ========  ====================
300 to 350             131       253       45
550 to 600             19        415       607
=====================  ========  ========  ====================

The new overflow lay at x = 565 to 580 um and y = 10 to 14 um, on vertical
tracks: the mouth of the vertical channel between ``u_part4`` and
``u_part5``, 8 um wide, where it meets the south channel. There the
readout's pin buffer fills the south channel under the ``rd_data`` pins.
The placer had moved part of its select logic (the AO32 and OA332 cells
behind ``u_readout.u_output.g_slot[*].stored``) up into the channel's foot,
and their wires came back down through the mouth:

==============================================  =======  =======
cells in the channel foot (x 566 to 580 um,     510076c  e43eee1
y 11.9 to 40 um)
==============================================  =======  =======
all                                             184      327
unnamed logic                                   67       184
timing repair buffers                           38       60
==============================================  =======  =======

Fix
---

Every vertical channel already has a soft blockage from 48 um above its
foot to 41.5 um below its head (runs/hebden_das_store_channel.rst). Commit
4a853a4 adds one over the lowest 24 um of the channel between ``u_part4``
and ``u_part5``. Two trials, from the same floorplan:

=================================  ==========  ==========  =============
blockage in the channel's foot     overflow    overflow    setup after
                                   550 to 600  in all      the tree (ps)
=================================  ==========  ==========  =============
none (before)                      415         712         -5.1
0 to 24 um                         0           228         +14.2
0 to 48 um                         (1)         1,482       +6.0
=================================  ==========  ==========  =============

(1) The overflow moved into the south channel (674 tracks between x = 300
and 350 um and 259 between 450 and 500).

Cleared up to 48 um, the logic crowded the south channel instead. Cleared
up to 24 um, the rest of the foot keeps it, and the overflow is back to
the merge's span as on 510076c.

The flow of 4a853a4
-------------------

=========================  =====================  =====================
stage                      de5ee56                4a853a4
=========================  =====================  =====================
synthesized cells          31,164                 30,763
placed WNS (ps)            0.00                   0.00
global route overflow      251                    228
router violations          0                      0
detailed route (minutes)   not kept               3
final cells                49,646                 48,099
final setup SS (ps) (2)    +6.3                   +5.8
final hold FF (ps) (2)     +1.9                   +1.3
hold pads                  35 (b174fbe)           80
span density (3)           40.4%                  41.7%
=========================  =====================  =====================

(2) On OpenRCX's extraction. (3) Cell area over the rows under the snapshot
pins, from the floorplan check.

The last repair stage routed four beat wires again with twice the spacing
on M7 (``beat_wire_53``, 166, 174 and 177, at 292 to 333 ps of slew at SS
before). Sign-off's electrical group then passed, with no pin over the
limit of 0.32 ns.

Sign-off
--------

Both whole sign-off runs passed with ``--record``, the partition's at
commit 1a1e296 and the top's at 14aed28, on the layouts of e43eee1 (the
partition) and 4a853a4 (the top):

==============================  =====================  =====================
figure                          das_partition          hebden_das
==============================  =====================  =====================
checks passed                   27                     29
setup SS / hold FF (ps)         +15.7 / +6.8           +9.6 / +1.6
worst setup path                ``u_products`` inside  ``rd_ready`` to the
                                                       output gate's enable
port registers from their mean  19.7 ps                28.6 ps (limit 35.5)
clock skew / slew               34.8 / 28.2 ps         68.6 / 53.3 ps
power on the virus run          69.5 mW                443.1 mW
static drop VDD / VSS           0.32% / 0.35%          0.78% / 0.73%
coverage, lines / branches      99.7% / 99.7%          99.8% / 99.7%
mutants, all / control          29 of 30, 17 of 20     27 of 30, 19 of 20
==============================  =====================  =====================

The survivors are those of the runs at de5ee56 (partition 28, 98, 102 and
108; top 0, 6, 10 and 97), each answered in runs/mutants.rst. ``make
clock-drop`` passed on the drop files of both runs: clock cells 0.32% and
0.36% in the partition, 0.78% and 0.61% at the top, 0.97% and 0.98%
combined at 1.25 times virus power. The project's flat timing, clock skew,
utilization (62.5%), SLVT (19.6% with six partitions), scan shift, reset
and netlist bench checks passed. Flat timing between registers gave setup
+9.6 ps and hold +1.8 ps (FF) across the hierarchy. Its port figures,
which it prints for information and does not judge, read -6.2 ps of setup
to the outputs at SS and -0.6 ps of hold from the inputs at FF; sign-off
judges the ports against their budgets and passed them.

CI ran from a fresh clone of 1a1e296 and passed in 29 minutes, with the
partition's whole sign-off running on the machine at the time, and gave
the final slacks of both levels above exactly.
