das_partition clock tree, routing and final database
====================================================

The partition was taken from placement to a routed, filled database and a GDS
with ``make THREADS=8 gds-das_partition views runs/das_partition_route.png``,
on the netlist of the RTL then in the working tree (51,241 cells and 9,120
registers at synthesis). It meets setup and hold at both corners on extracted
parasitics, and the router leaves no violation. The partition views are now
written from the routed database.

.. image:: das_partition_route.png
   :width: 200

Results
-------

Timing is from the final extraction with the platform's rules, read for each
corner. Insertion delay is the mean over the registers of the midpoint of
their early and late clock arrival, and skew is the spread of that midpoint.

==============================  ==========================  ================
item                            result                      target
==============================  ==========================  ================
setup, SS                       +9.7 ps, TNS 0              0
hold, SS / FF                   +19.3 ps / +6.7 ps          0
insertion delay, SS / TT / FF   251 / 192 / 159 ps          about 250 ps
latest register, SS             277 ps
skew, SS / TT / FF              44.3 / 31.2 / 25.1 ps       60 ps
clock slew at registers         50.4 ps at SS               60 ps at TT
router violations               0                           0
utilization                     64.1%                       63%
SLVT share                      12.4% of 58,413 cells       28%
flops and clock cells not LVT   0                           0
==============================  ==========================  ================

Stage run times on eight threads: tree 19 s, global and detailed routing 17 s
(detailed routing 5 s, clean after six passes), final database 5 s, GDS
merge 45 s, the three views 11 s.

Clock tree
----------

Placement's repair left most flops at RVT or SLVT. The tree stage swaps every
flop and clock gate back to LVT and bars the other flavors. It puts a buffer
on every port (123 inputs, 142 outputs), takes the memories' clock pins off
``core_clk`` and builds the tree from LVT ``BUFx8``, ``BUFx12f`` and
``BUFx16f`` with the clock wires priced on M5::

   [INFO CTS-0018]     Created 460 clock buffers.
   [INFO CTS-0100]  Leaf buffers 409
   [INFO CTS-0102]  Path depth 6 - 8

On estimated wires the tree itself spans 243 to 266 ps at SS. Repair and
routing then widen the spread to the 44 ps above.

Each memory then gets a clock buffer of its own beside its pins, driven from
two levels above the nearest leaf buffer of the ungated tree. At SS the
memories are clocked between 218 and 256 ps, against the registers' mean of
251 ps. After the tree the SDC is read again with the tree built, so that the
port budgets count from the registers' mean arrival, and repair sees both
corners with 5 ps of setup and hold in hand.

The first trials hung the memory clock pins straight on the nearest leaf net.
A memory clock pin takes 25 fF, so the leaf that took four of them slowed to a
260 ps slew, and the memories were clocked up to 90 ps after the registers.
Hold into the memories (50 ps of hold time) then failed by 80 ps, and repair
added 7,044 hold buffers. A buffer of its own on the leaf's parent net brought
the memories to within 30 ps of the latest registers, and one level higher
to the registers' mean. The memory inputs now take 136 hold cells.

Most of the remaining hold cells sit on scan links, where a flop drives its
neighbour's scan input directly. Such a link has about 26 ps of
clock-to-output at FF against 6 ps of hold time, 8 ps of uncertainty and the
skew between two leaves. The platform bars the delay cells with the other
small cells; freed for repair, they pad hold in less area than buffers.

Routing
-------

Global routing on M2 to M6, with a quarter of each layer held back, ends
without overflow, at 24% of the routing resources. Repair on the global routes
adds 1,671 hold cells and keeps setup at +9.6 ps. Detailed routing starts only
when setup is no worse than -20 ps. It is run on a pinned eight threads and
must end clean::

   [INFO DRT-0199]   Number of violations = 57.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 340478 um.
   [INFO ANT-0002] Found 0 net violations.

Hold at global route was first estimated with the platform's average wire
values. The estimate put 13.4 fF on the long net from ``scan_in[5]`` to its
first flop, where the extraction found 8.8 fF, so the hold cell on it was 8 ps
slower than estimated and the routed partition missed hold by 0.2 ps at FF.
With the estimates drawn from the extraction rules, setup and hold at global
route and after extraction agree within 1 ps.

=====================================  =========  ===========  ==========  ==========
run                                    registers  hold cells   hold FF     setup SS
=====================================  =========  ===========  ==========  ==========
memories on the nearest leaf (1)       8,868      7,352        not routed  not routed
own buffer on the leaf's parent (1)    8,868      5,776        +8.3 ps     +20.7 ps
own buffer two levels up (2)           8,868      4,383        +6.1 ps     +16.6 ps
delay cells freed (2)                  8,868      4,425        +6.2 ps     +16.1 ps
skew bound of 50 ps                    8,868      not counted  -0.2 ps     +17.3 ps
estimates from the extraction rules    9,120      4,647        +6.9 ps     +4.6 ps
buffers at every port (final)          9,120      3,987        +6.7 ps     +9.7 ps
=====================================  =========  ===========  ==========  ==========

(1) With a hold margin of 10 ps at the tree and 8 ps at global route; the
others keep 5 ps at both. (2) Run without the tree builder's skew bound; with
it, the tree came out the same. The registers column gives the netlist, since
the RTL gained 252 registers between the trials.

Final database
--------------

Every row is filled with fill cells of its neighbours' threshold voltage and
the taps stay. The database, DEF, netlist (without fill and taps) and SDC are
written before extraction. ``flow/common/gds.py`` streams the DEF with
KLayout, with the kit's cell layouts in place of their LEF views. The
memories have no layout in the kit and stay empty cells.

Sign-off
--------

``signoff run signoff/das_partition.toml --only slack,electrical,clocks,placement,routing``
passes all five groups (7 minutes):

==================  =======================================================
group               figures
==================  =======================================================
slack               setup +14.2 ps (func, SS), hold +6.6 ps (FF)
clocks              latency 250 ps, skew 43.5 ps, port registers at most
                    18.8 ps from the mean (35.5 allowed), slew 38.7 ps at TT
electrical          no slew, capacitance or port-buffer miss
placement, routing  utilization 64.1%, no router violation
==================  =======================================================

A first run without port buffers failed ``electrical`` on six ports that met
logic directly (``bist_start``, ``cfg_valid``, ``ro_cmd_valid``, ``ro_ready``,
``scan_out[6]`` and one more).

Checks
------

The route stage stops before detailed routing when setup misses by more than
20 ps at global route, and after it when the router leaves a violation. Both
were seen to fail: with four delay cells held on the path into
``u_bist.bist_fail[0]``, global route ended at -122.3 ps and the stage
stopped; with M2 and M3 blocked over 3 x 3 um of the datapath, the router left
540 violations and the stage stopped. The GDS merge stops when a placed cell
has no layout and is not allowed to stay empty, as it did with the SLVT cell
library left out.

Open points
-----------

* Utilization is 64.1% against the specification's 63%. The tree (460
  buffers), the port buffers and the hold cells (3,987, of which 2,661 on
  scan links) add 1.6 points to the 62.5% of placement.
* The latest register is clocked 277 ps after the partition's pin at SS. The
  specification allows 330 ps from the top's ``core_clk`` pin to any partition
  leaf, which leaves the top's trunk 53 ps to each partition's clock pin.
* The grid's rails and M5 straps, and the cells of the first and last rows,
  reach up to 23 nm beyond the die at its south and north edges. The global
  router reports it for VSS.
* The SDC names ``ro_flush``, which the RTL of this run no longer has.
* Not run here: drc, lvs, grid, ir and the rest of sign-off. The memories'
  timing rests on their typical-only views and is an estimate.
