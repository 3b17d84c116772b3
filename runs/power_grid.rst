Power grid against the bumps
============================

Both levels were analysed for static drop on the power virus
(``+test=virus``), with the package bumps as the only feed points of the top.
The partition's grid now has M5 and M6 strap pairs every 2.7 um instead of
5.4 um, and the top's M7 pairs are 0.544 um wide every 2.7 um instead of
0.288 um every 5.4 um. With these the partition meets its limits at every
cell and at its clock cells. The top has not been analysed by sign-off on a
routed layout, because the top does not route yet.

.. image:: power_grid_drop.png
   :width: 400

The picture shows the partition's drop on VDD at each cell, from 0 (blue) to
0.4% of the supply (red), before (left) and after (right) the change. White
areas hold no cells (the memory columns and their halos). The red points are
the memories, which the solver reports at their centres.

Feed points
-----------

The die (686.7 x 268.4 um) holds 14 x 6 bumps on a 50 um grid, centred, the
first at (18.332, 9.190). A bump is VDD where its column and row add up to an
even number, so each rail's bumps stand 70.7 um apart. Each bump is given to
sign-off as the crossings of its own net's M9 and M8 straps under a 16 um pad,
nine points a bump and 378 a rail. ``scripts/bumps.py`` writes
these lists from the floorplan's DEF into the top's configuration.

The partition is fed over its M6 pin straps, which is the sign-off default.
Bumps placed on its M6 would make the current spread through the partition's
M6 in place of the top's M8 and M9 mesh, which carries it on the chip, and
would count that spreading once in each level. The partition's drop therefore
counts from its pins, the top's drop counts from the bumps down to the
partition pins, and the two add.

Partition
---------

Each row is a routed partition, analysed with
``signoff run signoff/das_partition.toml --only power,ir`` (16 to 18 minutes,
most of it in the netlist simulation of the virus run). The drop at clock
cells is from ``scripts/clock_drop.py`` on the same run's drop files. The
first three rows have the earlier outline, 103.9 um wide; the last has the
present one, 106.5 um wide.

=====================  ===========  ===========  ===========  ===============  =====
M5 and M6 pairs        drop VDD     drop VSS     clock cells  setup, hold FF   SLVT
=====================  ===========  ===========  ===========  ===============  =====
every 5.4 um (before)  0.83%        0.79%        0.52%        +9.7, +6.7 ps    12.4%
M5 every 2.7 um        0.83%        0.79%        0.34%        +19.8, +7.2 ps   26.5%
both every 2.7 um      0.64%        0.60%        0.36%        +7.4, +6.7 ps    12.3%
same, 106.5 um wide    0.64%        0.60%        0.30%        +10.6, +6.7 ps   13.2%
limit                  1.2%         1.2%         0.4%         0                28%
=====================  ===========  ===========  ===========  ===============  =====

The clock cell column gives the worse rail. The last run, on commit 89df235,
reads::

   PASS  ir           2 of 2 items passed, 967 s
   drop/VDD 0.63571 % (at most 1.2), 4.45 mV at u_stats0.u_macro (26.86, 61.44)
   drop/VSS 0.59529 % (at most 1.2), 4.17 mV at u_stats0.u_macro (26.86, 61.44)
   figures: power_mw=169.36
   VDD clock cells 0.270% at memory_clock_4_buffer (88.074, 119.61), at most 0.4%: pass
   VSS clock cells 0.298% at memory_clock_4_buffer (88.074, 119.34), at most 0.4%: pass

Before the change the worst clock cells sat in the datapath column
(``clkbuf_leaf_11_core_clk``, 0.52%) and beside the memory pins
(``memory_clock_2_buffer``, 0.51%), and the drop at ordinary cells in the
datapath reached 0.4 to 0.5%. That drop lay between the M6 pins and the
rails, in M5 runs of up to 2.7 um between M6 straps and in via stacks of two
or three cuts a level down to the M2 rails, one stack every 5.4 um along each
rail. Halving the M5 pitch halved the current of each stack and rail segment.
Halving the M6 pitch as well shortened the M5 runs between feeds, took the
worst memory from 0.83% to 0.64%, and helped the top (below).
Each step was taken through tree, routing and final extraction, and timing
was met after each. The SLVT share of the second row went back to 12.3% in
the next build.

The memories dominate the partition's 169.4 mW. The kit's memory views
charge an energy on every clock edge, and sign-off adds the specified 1.8 and
2.5 mW a macro on top, so the memories count 137.5 mW against the 41.6 mW of
the plan. Every drop figure here therefore rests on about 1.9 times the
planned current.

The clock cells are the drivers of every net that the final DEF marks as a
clock net, with every clock gate. ``make clock-drop`` takes each level's drop
files from its sign-off run and fails on a missing or unreadable input. It
was seen to fail on the grid before the change (0.52% against 0.4%), on a
copy of the drop file with one voltage replaced by text, and with no top
layout.

Top
---

The top's grid was sized with the solver that sign-off uses, on the top's
floorplan DEF of the earlier outline, with the bump feeds above, 170 mW in
each partition and 40 mW spread over the top's own cells. The figures are the
worst drop on VDD, which falls at the partitions in every case.

============  ================  ============  ==========
partition M6  top M7            M9            drop
============  ================  ============  ==========
5.4 um        0.288 @ 5.4 um    2 um @ 6 um   1.92%
5.4 um        0.544 @ 5.4 um    8 um @ 18 um  1.66%
5.4 um        0.288 @ 2.7 um    8 um @ 18 um  1.55%
5.4 um        0.544 @ 2.7 um    8 um @ 18 um  1.26%
2.7 um        0.544 @ 5.4 um    8 um @ 18 um  1.24%
2.7 um        0.288 @ 2.7 um    2 um @ 6 um   1.18%
2.7 um        0.544 @ 2.7 um    8 um @ 18 um  0.98%
2.7 um        0.544 @ 2.7 um    2 um @ 6 um   1.00%
============  ================  ============  ==========

The last row is the committed grid. On the present die, with 169 mW a
partition, it gives 0.97% on VDD and 1.03% on VSS, which leaves 14% of the
top's limit of 1.2%. Wider M9 bought almost nothing, so M8 and M9 keep the
plan's 2 um straps. With M8 and M9 made lossless the fourth row fell from
1.26% to 0.52%, and with M7 lossless as well to 0.46%. In the second row,
M6 to M9 made lossless left 0.02%. Most of the drop at the partitions
therefore lies in their own M6 pin straps, because the solver draws a
hardened block's current at the middle of each of its pin shapes. Its current
file shows each M6 strap carrying 2 to 3 mA along its length to that point. Denser M6 pins in the partition and
denser, wider M7 over them spread that current, and that is where the
change went. The M2 to M7 stacks in the channels and the V6 and V8 cuts now
have cut pitches of 78 and 114 nm.

Combined figures
----------------

The combined figure adds the partition's drop to the top's drop at the
partition pins and scales the sum to 1.25 times virus power. With the last
partition run and the top's 0.97% (VDD) and 1.03% (VSS) from the analysis
above in place of a sign-off run:

===========  =============================  =============================  =====
item         VDD                            VSS                            limit
===========  =============================  =============================  =====
clock cells  1.25 x (0.27 + 0.97) = 1.55%   1.25 x (0.30 + 1.03) = 1.66%   2%
any cell     1.25 x (0.64 + 0.97) = 2.01%   1.25 x (0.60 + 1.03) = 2.03%   3%
===========  =============================  =============================  =====

Open items
----------

* The top has no routed layout, so neither sign-off's ir check of the top
  nor ``make clock-drop`` has run on it, and the combined figures above rest
  on the analysis, not on a sign-off run. On the placed top, sign-off's power
  and ir checks stop with "extraction found no routed net".
* Sign-off's grid check on the placed top finds VDD and VSS each in one piece
  and fed. It also lists 770 supply pins of scan-enable buffers that
  placement adds after the last global connection; the top's final database
  connects them again.
* The M7 pairs take 40% of the top's M7 tracks, against 11% before, also in
  the 8 um vertical channels. The top's routing should be judged with them.
* The DRC deck has not been run on the top with the new M7 width and cut
  pitches.
* The first row of the partition table came from the working tree at commit
  69943f2, with the grid of that commit. The next two came from a clean clone
  of commit 1768e5f with the grid change applied, and the last from a clean
  clone of commit 89df235, which holds the change.
