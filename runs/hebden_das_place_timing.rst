hebden_das placement after the timing changes
=============================================

After the slimmed top (hebden_das_place_slim), the top's RTL took the
design review's fixes of rows 19 to 24 and a series of register stages where
placed paths crossed a channel in one cycle (commits d27f776 to f4adec3):
position control through a register near each partition, a seven-beat pin
buffer whose ring only the output register and its counts see ``rd_ready``,
a register each way in a vertical channel for register traffic, ranking
lists sending to the merge through a register with credits back, registered
one-hot selects of the beat multiplexers, a reset register for each south
unit and each ranking group, and a configuration bus with only the bits a
partition reads and a register on the way to each pair of partitions.

Both columns were placed on the same floorplan and partition views, the
first on the top's RTL of commit 5efd0f0 and the second on f4adec3. The
figures are worst slack and failing endpoints of each group at SS.

============================  =================  =================
group                         5efd0f0            f4adec3
============================  =================  =================
cells / flops                 34,736 / 10,478    35,884 / 11,815
WNS / TNS                     -943 ps / -525 ns  -391 ps / -49 ns
failing endpoints             2,083              568
readout pin buffer            -943 (1,146)       met
readout merge                 -502 (183)         -391 (143)
ranking merge                 -501 (156)         -353 (333)
``rd_*`` and ``pol_flag``     -320 (162)         -19 (4)
scan ports                    -294 (47)          -111 (38)
register file                 -263 (81)          met
flag                          -240 (7)           met
ranking lists                 -160 (143)         -60 (50)
============================  =================  =================

Placements of nearly the same RTL gave WNS from -255 to -636 ps, and one
placement of the RTL of commit 7dec86b on the wider partition outline gave
-1,224 ps, so single figures say little. The remaining failures come from
placement rather than logic depth. The north channel is about 46% full by
area, but its east-west routing estimate is 1.54 times its capacity in the
worst 5% of it, so the placer spreads cells, and the readout merge's beat
register and the ranking merge land in the vertical channel east of
``u_part3``. The same crowding stops global routing (runs/hebden_das_route.rst),
so the next change is structural: the readout as a beat bus along the north
channel instead of six lane beats meeting at one multiplexer.

The bench passed on every commit of the series, with the flag latency at 13.
The aim of -35 ps, and of about 30,000 cells and 9,000 flops, is not met.
