hebden_das first route
======================

The top had never passed global routing: after the clock tree the route
stage summed 1,992 tracks of overflow at commit b4023bf and stopped before
detailed routing (runs/hebden_das_ranking.rst). Two faults were found and
mended, one in the ranking store and one in the partition's abstract, and
the top then routed to its final database.

North channel: the ranking record
---------------------------------

The trial global routes below were made with the route stage's settings on
the database after the tree, with the router told to finish despite
congestion, and summed per region from its congestion report. Placement and
global routing here gave the same result at six and eight threads.

==============================================  ========  ======  =====  ========
variant                                         overflow  north   south  placed
                                                (tracks)                 WNS (ps)
==============================================  ========  ======  =====  ========
e388214 as committed                            1,339     682     569    -176
record joined at the bus start, store free      4,437     3,253   0      -630
the same, store held over ``u_part0`` (north)   6,975     2,716   218    -370
the same, store held under ``u_part0`` (south)  20,524    0       3,148  -393
record buffer and RANK registers held beside    18,295    16,493  707    -251
the end register bits, pins spread
record buffer loaded from the merge's word      190       0       190    -271
only (trial netlist, no copy)
57dde17: word-fed buffer held beside the end    1,716     11      1,705  -852
register, waiting ranking copied entry by
entry
the same, partition obstructions clipped to     1,622     69      1,540  -271
its outline (below)
==============================================  ========  ======  =====  ========

In the committed design the record buffer was loaded from all 448 RANK bits
in one cycle, so 448 wires ran from the store to the end register above
``u_part4`` and ``u_part5``, where the beat bus and the beats of those two
lanes also arrive. Joining the record at the start of the bus only moved
that bundle to wherever the store stood, and holding the store in the empty
west end of either channel pushed the lanes and the channel's other logic
aside. Holding both the buffer and the RANK registers beside the end
register bits made the RANK0 stream gather 448 bits across the whole span.

The trial netlist showed what the north channel needs: a buffer fed by one
28-bit word a cycle, whose bits stand beside the end register bits that they
feed. Commit 57dde17 made that design (design review row 32): the merge's
results fill the buffer through a register of their own, and a ranking that
has to wait in the RANK registers is copied into the buffer entry by entry
once the buffer is free. The readout pins were spread over the width that
the pin buffer needs (0.70 um a pin), so that the end register and the pin
buffer stand right above and under their pins without the 60 um stretch of
before. Placement put the RANK registers with their stream and copy in the
vertical channel between ``u_part2`` and ``u_part3`` (mean x 340 um, y 137
um), between the merge (x 341, y 6) and the record buffer. North-channel
overflow fell from 682 to 11 tracks.

Holding the store, the bus stages or the lanes' buffers in regions of the
channels, and a hard blockage at the foot of the vertical channels, all made
the route worse (from 22,945 to 129,787 tracks, or global routing failed)
and were dropped.

Detailed routing: the partition's abstract
------------------------------------------

With the overflow still at 1,716 tracks, most of it in the south channel
around the ranking merge, detailed routing ran as a trial and stopped after
four rounds with 2,649 violations, 1,891 of them shorts, spread along both
channels at the partitions' pins:

::

   Short  M5  net:_14585_ inst:u_part0  (40.128, 11.857)
   Short  M6  net:_14586_ inst:u_part0  (40.501, 11.904)

The partition's abstract covered each routing layer with one obstruction
that stood 23 nm beyond its outline, so every wire that reached a pin on the
edge touched it. The views stage now clips the obstructions to the outline.
On the same netlist the trial route then ended with no violation after 46
rounds, and the route stage no longer stops on its congestion sum, which it
now only reports (1,634 tracks over the capacity left after the held-back
tenth, on the final flow).

Result
------

The flow of commit 6586408 gave the first routed top. Sign-off's grid check
on it then found 787 VDD and 463 VSS pins without supply, all in the rows
within the partitions' halo, which are cut into short pieces between the
partitions and in the margins, where the grid kept one supply stack in four
and left some pieces with none; its LVS check found the same as two opens.
Commit 1900cc9 keeps every stack in those rows. That moved placement and
routing, and the second column is the result (commit 1d0b018 has the same
flow with the pending list updated). Eight threads for routing in both.

==================================  ======================  ======================
stage                               6586408                 1d0b018
==================================  ======================  ======================
synthesis                           30,887 cells, 13,638    the same
                                    registers
placement WNS / TNS                 -270.7 ps / -14.8 ns    -1,104 ps / -110.9 ns
after the tree                      WNS -5.7 ps             met
global route, over the adjusted     1,634 tracks            2,298 tracks
capacity
detailed route                      0 violations, 207 s     0 violations, 206 s
repair on the routed wires          31 rounds, setup        50 rounds, setup
                                    -173.9 ps               +5.5 ps, hold +5.1 ps
final database, SS setup / hold     -173.9 ps / +10.6 ps    +5.5 ps / +10.4 ps
final database, FF setup / hold     +139.6 ps / +5.1 ps     +138.0 ps / +5.1 ps
clock skew at the top's registers   82.1 ps                 69.7 ps (port
(SS)                                                        registers within
                                                            38.5 ps of the mean)
final cells, SLVT                   46,762, 7.7%            47,802, 7.6%
equivalence, final netlist          EQUIVALENT              EQUIVALENT (sign-off)
==================================  ======================  ======================

The project's flat timing across the hierarchy on 1d0b018 (the top and the
six partition copies with their own parasitics, both modes, three corners)
passes: setup +5.5 ps at SS, hold +5.1 ps at FF. Its clock-skew check puts
each partition copy at 34.0 ps and every partition edge within 35.2 ps.

On 6586408 the setup misses all ended at the RANK0 stream's output
register:

::

   u_rank_store.remote_data[1]$_DFF_P_/D   1145.31  1279.97  -134.66 (VIOLATED)
   u_rank_store.remote_data[5]$_DFF_P_/D   1142.92  1221.98   -79.06 (VIOLATED)

(the final database without the repair stage, whose rounds traded this
path against slew limits and ended at -173.9 ps). A register of its own on
the stream before the shared channel register (design review row 29) passed
the bench, but its placement put the RANK registers in the south channel
beside the merge: global routing had 6,615 tracks over, 6,602 of them in the
south channel, and detailed routing still had 4,753 violations after seven
rounds, so it was not taken in. Every change of placement in these trials
showed the same sensitivity: the south channel's middle, where the merge,
the snapshot registers and, in some runs, the RANK registers meet, decides
whether the top routes. On 1d0b018 placement put the stream's register
nearer its source and the path meets timing, but its margin rests on that
placement, so design review row 29 stays open.

The repair at global route, as the flow had it before, placed buffers at
the foot of the channel between ``u_part4`` and ``u_part5``, and detailed
routing left four shorts there (M3 and M7, y = 11.9 to 12.5 um). A second
call, a reroute of the 238 nets of the shorts and the cells around them, a
reroute of the eight nets of the shorts alone, moving the 429 cells around
them, and removing the rows at the foot of every vertical channel gave 6, 8,
73 and 2,825 violations. Without that repair the route is clean.

Sign-off of the top
-------------------

The whole sign-off run on 1d0b018 (``signoff run signoff/hebden_das.toml``)
passed lock, size, design, structure, bench, placement, equiv, coverage,
parasitics, corners, gatesim, grid, macros, power, rtl, mutants, lvs,
exceptions, constrained, sdc, ir, routing, drc (merged GDS, 2,046 s into the
run) and goals, and ended in SIGNOFF FAIL. Its other lines:

::

   FAIL  crossings    489 crossings with no [[crossing]] entry: core_rst_n
                      (asynchronous) to u_readout.u_output.write_slot[3] (core_clk)
   FAIL  electrical   slew/func/SS: 4 pins over; worst _46765_/A 0.3638 ns (at most 0.32)
   FAIL  slack        setup/func/SS: -0.018523 ns ... 26 of 28073 endpoints miss
                      hold/func/FF: -0.007671 ns ... 61 of 28071 endpoints miss
   FAIL  clocks       port_skew/func/SS/core_clk: 0.042747 ns (at most 0.03545),
                      u_rank_store.g_rank[4].stored[24]$_DFF_P_/CLK; 1 of 965
   FAIL  levels       das_partition: no run of its own has judged this GDS
   ERROR record       runs/signoff.csv has no row for hebden_das

Static drop at virus power, with the 378 bump points of each net as the only
sources: 1.00% on VDD and 0.85% on VSS, within the level's 1.2%.

The crossing is a fault of the netlist's structure, not of its function:
synthesis built the reset synchroniser's test bypass (``test_mode ? rst_n :
second_stage``) as an OA222 with a consensus term, so the pin still reaches
the synchronised reset through a gate that ``test_mode = 0`` does not block.
The slew and timing misses come from the difference between the repair
stage's extraction and sign-off's: the flow reads +5.5 ps setup and +5.1 ps
hold where sign-off reads -18.5 and -7.7 ps. Each stands in
``signoff/pending`` with its figure.

The project's own checks on the same database passed: flat timing across
the hierarchy, clock skew, utilization and channels, SLVT share (7.6% at the
top, 11.9% with six partitions), the scan shift through every chain and the
four-state reset on both levels' final netlists, and the bench's BIST, fault
and flag runs on those netlists together. The drop at clock cells was not
run, because it needs the partition's sign-off run of the same machine.
