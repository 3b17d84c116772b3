das_partition floorplan and placement
=====================================

The partition was floorplanned and placed at BANDS = 7 on the netlist of the
first synthesis (49,596 cells, 8,867 registers, 14,526 um2 with the macros),
with ``make BUILD=build/h_fp THREADS=8 place-das_partition views
check-floorplan-das_partition``. It places at 61.5% utilization with no
negative slack at the slow corner on estimated parasitics.

.. image:: das_partition_place.png
   :width: 200

Floorplan
---------

The outline is 103.896 x 244.62 um (1924 sites by 906 rows). Six partitions
with 7.99 um channels, 3.89 um margins and 11.88 um south and north channels
give a die of 671.1 x 268.4 um, 2.50 to 1. The history banks stand against the
west and east edges, the regfiles 6 um inside them, and 41.8 um remain for the
datapath between the regfile pins. The stats regfiles sit at the south end
beside the input logic and the band regfiles above them, five in the west
column and four in the east. West macros are mirrored (MY), so every macro
faces the datapath. Macro origins lie on multiples of 2.16 um in y, where
rows and M4 tracks meet, and on the site grid in x.

The first outline, 107.0 x 261.1 um, came from the plan. On a trial netlist at
BANDS = 10 it placed at 63.7%, so it was widened to 110.4 x 260.0 um (61.6%).
BANDS then went to 7, which takes three regfiles and 9,300 cells away, and the
outline was shrunk to the present one. At 102.9 x 242.2 um the same netlist
placed at 62.7%, too close to the 63% target to leave room for the trial
runs' spread.

=====================  =========  ===========  =========  ==========
outline (um)           BANDS      utilization  WNS (ps)   TNS (ps)
=====================  =========  ===========  =========  ==========
107.028 x 261.09       10         63.7%        0          0
110.43 x 260.01        10         61.6%        -6.8       -12.7
102.924 x 242.19       7          62.7%        -23.4      -23.4
103.896 x 244.62       7          61.5%        0          0
=====================  =========  ===========  =========  ==========

Taps are placed every 25 um with a tap at both ends of every row piece, which
covers the 3.8 um rows between the history and regfile columns. The floorplan
has 955 taps and 1,812 end taps. The south pins (positions, events, clock and
reset) lie under the datapath, with ``core_clk`` in the middle, and the
others spread over the north edge, all on M5.

Power grid
----------

M1 and M2 rails run on every row, M5 straps (0.12 um) and M6 straps (0.288 um)
repeat every 5.4 um in each net, and M5 straps every 2.16 um cover each macro
and join its M4 supply pins. The M6 straps are the supply pins for the top.
``check_power_grid`` finds every shape of VDD and VSS connected. At the
plan's 3.2 W/mm2 a rail drops about 0.13 mV between M5 straps, an M5 strap
0.35 mV between M6 straps, and an M6 strap 0.12 mV between the top's M7
straps. That is about 0.1% of 0.7 V, and 0.25% under the regfile columns at
7.7 W/mm2, against the partition's share of 1.2%. These are hand estimates. No
drop analysis was run.

Placement
---------

Placement runs a first global placement, stitches the scan chains by location
(8 chains of 1,108 and 1,109 flops), then a timing-driven global placement,
``repair_design`` (2 buffers, 2 cells resized) and detailed placement::

   [INFO DPL-0009] Utilization: 61.6%
   tns max 0.00
   wns max 0.00
   band_lane[3].u_lane.product_middle[23]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  659.96  645.20   14.75 (MET)

The worst paths are the band lanes' multiply and add chains, 19 to 20 cells
deep, with 15 ps to spare. SLVT cells are 11.4% of all cells. A trial global
route (not part of the flow) left 6 tracks over on 6 gcell edges, 0.2% of the
die above capacity around (50, 135) um in the datapath column, with 22.5% of
the routing resources used.

Views
-----

The abstract LEF blocks M1 to M6 over the whole partition, with signal pins
on M5 and supply pins on M6. The Liberty views (slow, typical, fast) are each
written in a session of their own from the placed database, with ideal clocks
and a copy of the SDC without ``set_driving_cell``. They carry no clock tree,
so the top's timing against them is an estimate until the partition is routed.

Checks and gaps
---------------

``scripts/check_floorplan.tcl`` passes on this placement. It was seen to fail
on a copy of the DEF with ``u_stats0`` turned upright and ``evt_valid`` moved
to the north edge (three FAIL lines, exit 1), and on a missing DEF (exit 1).

A trial measurement on the placed DEF found every cell within 12.5 um of a tap
on both of its wells. ``signoff run --early`` was not run, because the
partition's design description does not exist yet. Not run either: the clock
tree, hold, drop analysis and detailed routing.
