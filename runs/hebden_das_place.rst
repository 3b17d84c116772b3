hebden_das floorplan and placement
==================================

The top was floorplanned from the placed partition's abstract and placed at
BANDS = 7 on the netlist of the first synthesis (43,916 cells, 17,644
registers), with ``make BUILD=build/h_fp THREADS=8 place-hebden_das
check-floorplan-hebden_das``. It does not close. At the slow corner on
estimated parasitics the worst slack is -1,044 ps and the total -438 ns over
1,463 endpoints, and a trial global route leaves 240,827 tracks of overflow,
with 12.8% of the die above capacity. Both come from paths and wires that
cross the die in the channels, and need changes beyond the layout flow.

.. image:: hebden_das_place.png
   :width: 600

Floorplan
---------

The die, 671.1 x 268.4 um (2.50 to 1), follows from the partition's outline:
3.89 um margins, 7.99 um vertical channels and south and north channels of
11.88 um. Partition origins lie on multiples of 0.432 um, where sites and M5
tracks meet, so the partitions' pins lie on the top's tracks. Top cells go in
the channels only, at least 1.08 um from a partition.

The south pins follow ``flow/hebden_das/south_pins.txt``. The snapshot group
runs from the foot of the channel east of ``u_part1`` to that east of
``u_part3`` at a 0.46 um pitch, so ``pol_flag`` lands at the foot of the
middle channel. The readout group starts at the foot of the channel east of
``u_part3``, the register pins end at the foot of the channel east of
``u_part1``, clock and reset follow the readout, and the test pins sit at both
ends.

M1 and M2 rails run in the channel rows. M7 straps (0.288 um) repeat every
5.4 um in each net, so every row of a vertical channel meets a strap of each
net, and join the partitions' M6 pins with a cut pitch of 0.34 x 0.08 um. M8
and M9 straps are 2.0 um wide, the widest M8 allows, at 1.0 um spacing (6 um
per pair). The bumps fall on a 50 um grid of 14 columns from x = 10.56 um and
6 rows from y = 9.19 um, alternating VDD and VSS, 42 of each. A hand estimate
gives about 5 mV (0.7%) of drop in the mesh at 20 mA a bump. The drop analysis
with these bumps as ``power.sources`` has not been run.

Trials
------

A partial placement blockage of 40% over the snapshot span (first top netlist,
BANDS = 10) emptied the span instead: its density fell to 0.2%, the input
registers moved up to 80 um from their pins and missed by 110 ps. Without it
they met with 110 ps to spare, and the blockage was dropped. A hard blockage
over the middle of the vertical channels, which forces the top's logic into
the south and north channels, made both timing and overflow worse. So did
regions that held each readout lane above its partition (-2,895 ps). The
placement density was then chosen among three trials on the present netlist:

=======  =========  ==========  ===========  ===============  ============
density  WNS (ps)   TNS (ns)    overflow     die above 100%   span density
=======  =========  ==========  ===========  ===============  ============
0.6      -1,438     -608        339,354      17.9%            50.6%
0.7      -1,264     -440        268,049      14.1%            56.5%
0.8      -1,044     -438        240,827      12.8%            51.8%
=======  =========  ==========  ===========  ===============  ============

Worst paths
-----------

==========================  =========  ==========
endpoints                   count      WNS (ps)
==========================  =========  ==========
``u_reg_file``              62         -1,044
``u_readout``               1,049      -984
``g_rank[*]``               227        -764
``u_part*/core_rst_n``      6          -740
``u_rank_merge``            27         -597
scan ports and pins         72         -256
==========================  =========  ==========

Each of these paths crosses most of the die in one cycle: the register file's
read multiplexer collects status from every partition, the synchronized core
reset reaches all six partitions, the readout control and the rank lanes meet
in one place. Buffered wire in the channels costs about 1 ps a micron at the
slow corner, so a path longer than about 400 um cannot meet 709 ps. They need
register stages in the RTL, or multicycle exceptions with written reasons
where the function allows them. The scan paths are timed at the core clock in
the flow's SDC.

Congestion
----------

Over the partitions only M7, which runs north to south, is free, so every east
to west wire of the top runs in the two 11.88 um channels or across a vertical
channel. The trial global route puts the overflow in the north channel
(67,125 tracks), the south channel (24,342) and the vertical channels
(23,000). The top's cells, 10,309 um2 after repair, fill 47% of the 21,945 um2
of channel rows. The readout lanes (about 600 um2) are placed in the south channel under
the snapshot span, which brings the density there to 51.8% against the 30%
that ``check_floorplan`` holds it to. Moving the rank lanes and the readout
lane storage into the partitions, or wider channels, would relieve both. These
are decisions for the architecture.

Failed and unchecked
--------------------

``make check-floorplan-hebden_das`` fails on the density under the snapshot
span (51.8%). All other floorplan, pin, channel and scan checks pass. Setup
fails as above. A trial measurement found every cell within 12.5 um of a tap
on both of its wells. ``signoff run --early``, the clock tree, hold, drop
analysis and detailed routing were not run. Timing inside the partitions rests
on their placed views, with ideal clocks, so it is an estimate.
