hebden_das channel trials
=========================

After the beat bus (runs/hebden_das_readout_bus.rst) the top still ended
global routing with about 50,000 tracks of overflow. To find out whether a
placement or floorplan change could close that gap, the netlist of commit
b63f5c7 was placed again under eight variants of the floorplan and globally
routed straight after placement, without the clock tree, with the settings
of the route stage (M2 to M7, a tenth of each layer held back, 50
congestion iterations). The variants were trial edits of the floorplan and
placement scripts and of a copy of the partition's abstract, and were not
committed. Each run took under two minutes on seven threads.

The overflow was summed per region from the congestion report: the north
and south channel over each partition, the vertical channels, and the
partitions' own area, where the top has no east-west track at all, so that
every route across it there counts in full.

=====================================================  ===========  ========
variant                                                overflow     placed
                                                       (tracks)     WNS (ps)
=====================================================  ===========  ========
b63f5c7 as committed                                   46,366       -368
vertical channels 12 um wide, not 8                    43,875       -1,449
beat bits of each lane, stage and the ranking record   138,273      -356
held along the north channel above their partition
soft placement blockage in the vertical channels from  36,843       -994
y = 60 to 215 um
activity, configuration and BIST pins on the           44,577       -2,367
partition's south edge
the same, with the blockage                            18,742       -111
the same, with the blockage from y = 25 to 235 um      49,538       -995
activity pins alone on the south edge, with the        40,170       -485
blockage
activity, configuration and BIST pins south, the       155,905      -336
merge's registers held above ``u_part3``
=====================================================  ===========  ========

As committed, the north channel over ``u_part3`` to ``u_part5`` overflows
(about 10,600 tracks of the report's sum), the vertical channels beside the
two ranking lists overflow north to south (about 7,600), and about 8,800
tracks lie over the partitions, from cells that spilled into the middle of
two vertical channels and are joined across the partition between them. The
placer draws the lists, the merge, the readout lanes and their bus stages
into the north channel and the upper vertical channels, where together they
need more east-west tracks than the channel has.

Held in the north channel itself, the readout's registers packed it and the
overflow tripled. A wider vertical channel changed little. Keeping cells out
of the middle of the vertical channels removed most of the routes across
the partitions. With the activity pins on the partition's south edge the
two lists followed them south and the north channel routed with only about
330 tracks of overflow, but the south channel then overflowed under
``u_part0``, ``u_part1`` and ``u_part3``, where the lists met the snapshot
distribution and the pin buffer. No arrangement gave the lists a place.

The lists therefore leave the top. Each partition keeps the sorted list of
its own 64 positions, one insertion a cycle, and sends it head first to a
merge of six lists that stays in the north channel (design review row 25).
The partition grows by about one list, the top loses two three-lane lists
and their compare logic, and the north channel keeps the readout and the
merge, which left that channel with about 330 tracks of overflow in the
trial whose lists had gone south.

Not run in these trials: the clock tree, the repair after it, detailed
routing, and any variant on the RTL that followed.
