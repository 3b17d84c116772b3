hebden_das with the ranking lists in the partitions
===================================================

The channel trials (runs/hebden_das_channel_trials.rst) showed that the two
three-lane ranking lists had no place in the top's channels. Each partition
now keeps the sorted list of its own lane and sends it over its activity
port, the top keeps a merge of six lists, and that merge is split in two
(design review row 25): its windows, compare and takes stand in the south
channel beside the partitions' ranking ports, which moved to the south
edge together with the configuration and BIST ports, and the RANK registers
and the ranking record stand in the north channel beside the beat bus
register that takes the record, one register hop from the merge.

.. image:: hebden_das_ranking.png
   :width: 600

The picture shows commit 5a3e804 after its tree.

The runs below used the flow of the commits named, eight threads, and the
partition of the same commit (outline 106.488 x 253.26 um, signed off in
runs/das_partition_signoff.rst).

==================================  ===============  ===============  ===============  ===============
figure                              b63f5c7          fc63d13          5a3e804          b4023bf
==================================  ===============  ===============  ===============  ===============
cells / registers at synthesis      39,157 / 14,665  30,735 / 13,394  30,735 / 13,394  30,600 / 13,396
placed WNS / TNS at SS              -368 / -123 ns   -209 / -6.4 ns   -172 / -1.5 ns   -231 / -21.7 ns
setup / hold after the tree         +10.0 / +6.1 ps  met / met        +12.2 / +5.5 ps  +6.8 / +5.3 ps
skew at the top's registers, SS     35.0 ps          not kept         26.6 ps          28.6 ps
port registers from their mean, SS  14.7 ps          not kept         7.6 ps           10.8 ps
global-route overflow after the     50,560           4,913 (1)        2,854            1,992 (1)
tree (tracks)
detailed routing                    not run          23,362           not run          not run
                                                     violations
==================================  ===============  ===============  ===============  ===============

(1) Over the capacity that the router leaves after the held-back tenth of
each layer; the router reported free tracks on every such edge and went on
to detailed routing.

On the first build of the new ranking (commit 085cc89, before the merge's
split) the repair at global route ran repair_design again, which put a
buffer on 41,769 nets, most of them running over the partitions, for
margin against what routing may add. Setup fell to -2,553 ps, the timing
repair took 23,636 buffers out again, and the incremental global route then
stopped with 31% of the die over what detailed routing can fill. Without
that second repair_design, at fc63d13, global routing after the tree ended
with 4,913 tracks over the adjusted capacity and went on to detailed
routing, which left 23,362 violations after ten rounds, most of them where
more nets than tracks cross the north channel over ``u_part3`` (the router's
lines are in the tools' log excerpts, hebden_das_ranking).

Three changes followed in the top's flow (commit 5a3e804), besides
keeping the repair at global route to timing alone, since slew and load are
repaired with the tree. The tree gives its wider rule to the root's nets only: with it on
half the levels, the global route after the tree had 12,036 tracks of
overflow on the same placement, and with it on the root only 2,272. The
placer spreads the channels' cells at a target density of 0.6, which gave
345 tracks of overflow straight after placement against 1,985 at 0.8. The
route stage now also sums the congestion report and refuses detailed
routing above 100 tracks; on the fc63d13 run it reads 4,738 and stops, and
on the partition's it reads 3.

At 5a3e804 global routing after the tree stops with 2,854 tracks of
overflow. The router names the cut between ``u_part4`` and ``u_part5``,
which 562 nets must cross against 512 tracks.

Those nets are the beat bus and lane buffers of ``u_part4`` and ``u_part5``
on their way to the end register, whose bits stand above the ``rd_*`` pins
over both partitions. The congestion report puts about three quarters of
the rest in the north channel over ``u_part3``, where the RANK registers,
the record buffer, lane 3, its bus stage, 441 hold buffers of scan paths
and their clock buffers share about 1,200 um2. Holding the RANK registers
under ``u_part3`` in the south channel instead took the overflow to 51,423
tracks, and moving the record's join to the stage above ``u_part1`` gave
955 tracks at placement against 345, with slower paths.

The record's join then moved from the bus stage above ``u_part3`` to the
end register above ``u_part4`` and ``u_part5`` (commit cdccf94), which
takes the record buffer out of the north channel over ``u_part3``. With the
flow of b4023bf the global route after the tree ends with 1,992 tracks of
overflow, of which the congestion report puts about 90% in the north
channel over ``u_part4``, where the end register, the lanes of ``u_part4``
and ``u_part5`` and the record now meet. The route stage judges the global
route before its repair since b4023bf and stops there. The same global
route, repaired at cdccf94, took 9,342 setup and 3,024 hold buffers, and the
incremental route could not place them. The placed path from the merge to
the record buffer, now about 300 um long, is the worst at placement
(-231 ps); the repair after the tree closes it.

The merge in the south channel also raises the cell density under the
snapshot pins to 41% at b4023bf, against the floorplan's 30%, which is
listed as a miss; the global route has 53 tracks of overflow along that
span.

Not run on 5a3e804 or b4023bf: detailed routing, the final database, GDS, sign-off of
the top, and every project check that needs the top's final netlist.
