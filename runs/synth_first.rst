First synthesis
===============

Both levels were synthesized at commit ``152cceb`` with ``make synth`` from a
clean export of that commit, at ``BANDS`` = 10, on the slow-corner libraries
(SS, 0.63 V, 100 C) of all three threshold voltages, on four threads. Each
level took under 20 s. The constraints were the flow's own files
(``constraints/das_partition.sdc``, ``constraints/hebden_das.sdc``), and the
top held the partition as a black box.

Counts
------

==============  ======  ======  ======  =====  ========  =========  ======  =====
level           cells   plan    flops   gates  memories  area um2   SLVT    slack
==============  ======  ======  ======  =====  ========  =========  ======  =====
das_partition   58,926  51,000  10,149  78     20        8,184      11.9%   +17
hebden_das      37,293  28,000  12,849  81     0         6,088      1.8%    +2
==============  ======  ======  ======  =====  ========  =========  ======  =====

Cell counts include the memories, and gates are clock gates. The area is that
of the standard cells, and the partition's memories add 8,256 um2. The slack,
in ps, is the estimate of the layout at the slow corner. Every flop is an LVT
``DFFHQNx1`` to ``x3``, except the four ``DFFASRHQNx1`` of the two reset
synchronizers at the top.
Scan adds 0.073 um2 to each flop (``SDFHx1`` against ``DFFHQNx1``), about
740 um2 in a partition. The memory area is the kit's figure for its fake
views and is an estimate.

The partition is 16% over its planned 51,000 cells and the top 33% over its
planned 28,000. Both stay well under the specification's size bars. The
partition grows by about 3,000 cells a band:

=======  ======  =====
BANDS    cells   flops
=======  ======  =====
7        49,596  8,867
8        52,567  9,294
9        54,880  9,722
10       58,926  10,149
=======  ======  =====

Threshold voltages
------------------

On the partition's RTL of a few hours earlier, synthesis took SLVT for 37% of
the cells, over the specification's 28%. Synthesis counts each cell against
its leakiest twin, by default 4% larger. Counted 20% larger, SLVT fell to 18%
and the estimate still met the clock. The setting is in ``tools/synth.tcl``.

==================  =========  ==========  ===================
SLVT price          SLVT       cells       estimated slack
==================  =========  ==========  ===================
0.04 (default)      36.9%      58,627      -9 ps
0.10                28.2%      59,781      +7 ps
0.15                23.3%      60,148      +6 ps
0.20                18.1%      59,794      +7 ps
0.30                14.4%      58,777      -5 ps
==================  =========  ==========  ===================

Port budgets
------------

The first run of the top missed the clock by 15 ps, on the readout outputs.
Each such path is a register and an inverter, 107 ps long, but it had to end
92 ps after the clock edge. Synthesis takes a port delay on a real clock to
count from the clock's source, so it took the estimated depth of the clock
tree off every output budget. The constraints count port budgets from the
mean clock arrival at the registers instead. With no tree depth at the ports,
the budgets are read as sign-off reads them:

==============  ===========================  ===========================
level           before (slack, cells)        after (slack, cells)
==============  ===========================  ===========================
das_partition   +7 ps, 57,796                +17 ps, 58,926
hebden_das      -15 ps, 37,376               +2 ps, 37,293
==============  ===========================  ===========================

The partition gained 1,130 cells, on its reset input, which the estimate had
also credited with the tree's depth. ``core_rst_n`` enters the partition's
logic without a register, so after the 40% of the period outside, 425 ps
must cover a reset net to about 10,000 flops. Its worst path, to
``u_readout.ro_last``, has 25 ps to spare.

Worst paths
-----------

The estimate's worst paths at the slow corner are in the table, with times
in ps from the clock edge at the registers.

=============  ============================================  =======  =====
level          path                                          arrives  slack
=============  ============================================  =======  =====
das_partition  ``band_lane[7].u_lane.state[45]`` to          657      +17
               ``band_lane[7].u_lane.product_middle[26]``
das_partition  ``u_products.current[1]`` to                  656      +19
               ``u_products.imag_real[0][18]``
hebden_das     ``g_rank[1].u_lane.merge_activity[0][0]`` to  610      +2
               ``u_rank_merge.g_rank[0].stored[19]``
=============  ============================================  =======  =====

The first is the partition's Goertzel lane (a 16 by 32 bit product), the last
the top's merge of the six ranking lists.

The partition was then floorplanned and placed by the flow, with scan swapped
and stitched into eight chains of 1,268 or 1,269 flops. After the placement's
design repair, with ideal clocks, the worst path ran from
``band_lane[7].u_lane.product_middle[4]`` to ``band_lane[7].u_lane.wr_data[54]``
and missed by 6.8 ps. The total negative slack was 12.7 ps, and the cells
filled 62% of the partition (17,691 um2). The Goertzel lanes' multiply and
add hold the worst paths at both steps. The lines of the logs are in
``tools/excerpts/synth_first.txt``.

Equivalence
-----------

Both netlists were proved equal to the RTL (``make equiv``): the partition
in 17 s and the top in 21 s. The RTL reads past the end of three arrays in
``das_energy`` (``captured_state``, ``coef`` and ``captured_update``), so the
reference holds unknown values there and the jobs take them as don't-care. An
earlier run of the top on a netlist older than its RTL failed as it should,
with a difference at ``reg_rdata[12]``.

Constraints
-----------

``signoff run --early`` passed the partition's constraints on the placed DEF
and the top's on its synthesized netlist, in both modes:

::

  PASS  exceptions   3 of 3 items passed, 82 s
  PASS  constrained  12 of 12 items passed, 83 s
  PASS  sdc          21 of 21 items passed, 83 s
  SIGNOFF PARTIAL hebden_das (not signed off): 4 passed; ...

Every port has its budget, each of the 12 exceptions at the top has a reason
and matches paths, and none is a blanket.

Not checked
-----------

* Hold, clock trees, routing and the fast corner are not reached yet.
* The top was not placed, since the partition has no views yet. Its scan was
  tried on a placement with a stand-in of the partition: eight chains of
  1,594 or 1,595 flops on ``core_clk`` and one of 82 on ``reg_clk``, with the
  four synchronizer flops left out.
* Synthesis timed the paths into and out of the partition at the top by
  guesses, because the partition has no Liberty view yet.
* After the first placement 8,794 of the 10,149 scan flops were RVT or SLVT:
  the placement step changes their threshold voltage. The flops and clock
  cells are meant to stay LVT.
* The 81 clock gates at the top and 78 in the partition are RVT, as the RTL
  instantiates them.
