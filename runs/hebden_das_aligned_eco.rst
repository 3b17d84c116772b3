hebden_das last routed repair on OpenRCX's parasitics
=====================================================

The trials of runs/hebden_das_place_repair.rst met the placed top's setup
with a repair at the end of placement, but every route they led to missed
sign-off by 2 to 7 ps, at ends where the router's timing had a few
picoseconds in hand. This record finds the cause in the extraction, not in
the timer, and gives the stage that commit 05345e9 adds: the last repair of
the routed top, and the final stage's timing, now read on OpenRCX's
parasitics, which time the top as sign-off does. With it the flow takes
back the trials' placement repair and held beat drivers. All layout runs
used eight threads.

Where the two timings part
--------------------------

On the final database of the flow of 19fa970 (that of the README's
sign-off at 296dc60, rebuilt from the committed files at 5ac5078), a
session of the router timed chosen ends with each of three parasitics files, and with one corner
or all three loaded; sign-off's figures are those of its whole run on the
same database. The router's extraction is the flow's own (with the
extraction rules of the kit's platform); OpenRCX is OpenROAD's
extract_parasitics on the routed DEF, run by ``flow/common/rcx.tcl``.

==============================================  ========  ==========  =======  ============
end (ps)                                        sign-off  router's    OpenRCX  OpenRCX, all
                                                          extraction           corners
==============================================  ========  ==========  =======  ============
hold FF ``u_snapshot.input_data[439]``          +0.5      +2.7        +0.5     +0.0
hold FF ``u_rank_merge.arrive_entry[2][14]``    +2.4      +4.7        +2.4     +2.4
hold FF ``u_rank_merge.arrive_entry[2][13]``    +2.8      +4.9        +2.7     +2.7
setup SS ``u_rank_merge.result[2]``             +14.9     +19.9       +14.9    +14.9
setup SS ``u_snapshot.input_data[76]``          +17.9     +21.8       +18.0    +17.7
==============================================  ========  ==========  =======  ============

With OpenRCX's file the router's timing equals sign-off's on register
paths within 0.1 ps, at one corner or with all loaded, and OpenROAD's own
timer (the engine that sign-off runs) gave the same figures. The input
port paths differ with all corners loaded (``input_data[439]`` above),
because a port's budget counts from the register whose clock lies nearest
the mean at all loaded corners together (at_mean_arrival), where sign-off,
one corner at a time, picks the nearest at that corner.

The two extractions of the same DEF differ: over its 51,476 nets the
router's puts 134.7 pF against OpenRCX's 122.5 pF, a median ratio of 1.20
a net, with a median ratio of resistance of 0.98. Giving the router's
extraction the kit's via resistances (the technology LEF has none) changed
no figure above. OpenRCX's file, extracted by OpenROAD from the routed DEF
with the cuts' resistances set from the kit's RC settings, equals the
parasitics file of sign-off's run on that database (same total capacitance
and resistance on every net). These comparisons were run in a scratch
folder outside the project; their scripts are not committed.

The stage
---------

``flow/hebden_das/pads.tcl`` runs after the routed repair (``eco.tcl``,
which keeps the router's extraction, with the margins of
``eco_margins.tcl``) and sources ``hold_pads.tcl``. Each round writes the
routed DEF, extracts it with OpenRCX in a session of OpenROAD, reads the
file for every corner with the constraints read again between two reads
(``extracted.tcl``), and then

* sizes cells (``repair_timing -setup``, no cell moved by a placement of
  its own) when an end at SS has under 2.5 ps of setup, aiming at 4 ps;
* puts one delay buffer (``HB1`` to ``HB4``, sized from the hold that the
  end lacks) right before each register input with under 2 ps of hold at
  any corner, where setup keeps 5 ps; rounds after the first act only
  below 1 ps;
* legalizes the changed cells and reroutes only the changed nets.

The final stage (``final.tcl``) reads OpenRCX's parasitics too, so its
figures are sign-off's but for the port references.

Runs
----

A first run of the stage, outside the flow, on the routed repair's
database of the fourth run in runs/hebden_das_place_repair.rst (sign-off
there: setup -2.3 ps, hold -6.5 ps): the stage read setup -2.3 ps and hold
-6.5 ps at the same ends as sign-off, sized 4 cells and put in 20 pads in
two rounds, and the route closed. Sign-off's groups slack and electrical
on its final database: hold +1.8 ps (the stage read +2.0 ps), setup -1.2 ps
at ``rd_ready`` to ``u_readout.u_output.head_held[13]`` (the stage read
-0.1 ps; sizing found no further step). The port reference accounts for
the difference.

The flow of 05345e9 (the placement, tree and route of 233f5b3 and its
routed repair, then this stage), in a scratch folder and then as the
project's build:

================================  ===========================================
stage (flow's own timing)         result
================================  ===========================================
placement                         WNS -342.4 ps before the setup repair, 0.00
                                  after it (TNS -18.4 ns, then 0)
tree                              setup +7.4 ps, hold +5.3 ps
global route                      setup -38.3 ps, hold -5.0 ps (the route
                                  stage repairs nothing); 291 tracks over the
                                  adjusted capacity
routed repair (router's           setup +9.1 ps, hold +2.6 ps, no router
extraction)                       violation
last repair (OpenRCX), round 1    setup -2.8 ps: 8 cells sized (4 up, 3 down,
                                  1 threshold voltage); 61 ends under 2 ps of
                                  hold, 61 ``HB1`` pads; the router closed in
                                  one call
round 2                           4 ends between 1 and 2 ps of hold, no
                                  change; the stage ends at setup +2.6 ps,
                                  hold +1.6 ps
final (OpenRCX)                   SS setup +2.3 ps, FF hold +1.6 ps; 50,332
                                  cells, SLVT 9.1%
sign-off groups slack and         setup +2.331 ps, hold +1.559 ps; worst
electrical                        slew 0.279 ns (limit 0.32)
================================  ===========================================

The whole sign-off run of the top on this layout (c6cdd7e, ``--record``
not kept since it failed) passed 28 groups and failed one item of clocks:
``u_rank_store.g_rank[0].stored[16]``, a register on a port path, was
clocked 47.2 ps after the mean of all registers at SS (limit 35.45 ps,
5% of the period) and 38.6 ps at TT. The flow's own clock report read the
same (47.3 ps at SS) and did not fail. RANK0's registers stand along the
vertical channel between ``u_part2`` and ``u_part3`` from y = 2.7 to 250
um, behind one clock gate at y = 147 um, which the tree fed through a
buffer of its own (``clkbuf_leaf_4_core_clk``, one load); bit 16 sits at
the far south end of the gated branch. At the tree stage, on estimated
wires, the port registers lay at most 24.9 ps from the mean (12.9 ps in
the flow of 19fa970, whose final database read 27.4 ps).

Commit 86610d2 adds ``port_clocks.tcl`` to the stage, ahead of its rounds:
each port register more than 30 ps after the mean of all registers at any
corner (on OpenRCX's parasitics) is traced up its tree to its clock gate,
and a buffer that feeds only that gate is taken out, so that the gate
hangs on the buffer's input net. On the routed repair's database above it
found bit 16 (47.2 ps at SS, 33.7 ps at FF), took out that one buffer, and
the router closed in one call. The rounds then sized cells in all four
rounds (setup 2.2, 1.9 and 2.0 ps at the start of rounds 2 to 4, where
sizing found no further step) and put in 78 pads in round 1 (77 ``HB1``,
one ``HB2``); the two ends under 2 ps of hold in round 4 had over 1 ps and
were left. The final stage read SS setup +1.7 ps, FF hold +1.7 ps, 50,348 cells, and
the port registers at most 27.0 ps from the mean at SS (23.3 ps at TT,
21.3 ps at FF). Sign-off's groups slack, electrical and clocks on it passed:
setup +1.883 ps, hold +1.813 ps.

Before the thresholds of 2.5 and 4 ps, the same flow with 1 and 3 ps sized
4 cells in round 1 and nothing after it, and sign-off read setup +0.567 ps
at ``rd_ready`` to ``head_held[13]``, where the final stage read +2.3 ps;
the thresholds were raised for that gap. The stage took 8 minutes, of which
under a minute a round is the extraction.

The cell density under the snapshot span is 40.5% (37.5% before the
placement repair; ``make check-floorplan-hebden_das``), still listed in
``signoff/pending``. Of the span's rows (229 x 11.3 um), the ranking merge's
registers fill 13.9%, unnamed logic 13.0%, the snapshot registers 5.6% and
the repair's buffers the rest. One trial outside the flow (six threads, not
committed) put a blockage of at most 25% density over those rows before the
first placement: the placement before its repair read WNS -2,103 ps, and
legalization stopped on the row-end cells that stand under the blockage.

.. image:: hebden_das_place.png
   :width: 600

The picture is ``runs/hebden_das_place.png``, drawn from the placed DEF of
this flow by ``flow/common/picture.tcl``.

Whole sign-off at 86610d2
-------------------------

The whole sign-off run of the top (``--record``, six jobs, 72 minutes, on
the layout of 86610d2, with the partition's sign-off run of 5ac5078 for the
partitions' power) ended in SIGNOFF PASS. Its verdict lines, shortened:

::

    PASS  electrical   13 of 13 items passed, 935 s
    PASS  slack        42 of 42 items passed, 941 s
    PASS  power        4 of 4 items passed, 1101 s
    PASS  ir           2 of 2 items passed, 1650 s
    PASS  clocks       16 of 16 items passed, 2108 s
    PASS  routing      5 of 5 items passed, 2178 s
    PASS  mutants      2 of 2 items passed, 2878 s
    PASS  drc          3 of 3 items passed, 4329 s
    SIGNOFF PASS hebden_das: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

Setup +1.883 ps at SS, hold +1.813 ps at FF; port registers at most 27.0 ps
from the mean at SS (``u_snapshot.input_data[263]``); clock slew 40.0 ps at
TT; drop 0.728% VDD and 0.675% VSS at virus power, 444.7 mW; coverage 99.8%
of lines and 99.7% of branches; mutants 28 of 30 and 19 of 20 caught; the
survivors (``das_goertzel_lane.sv:43``, ``das_rank_merge.sv:120`` and
``das_bist.sv:213``) are those that runs/mutants.rst discusses. ``make clock-drop`` on its drop files:
top clock cells 0.728% VDD and 0.675% VSS, combined at 1.25 times virus
power 0.923% VDD and 0.968% VSS, all passing. The project's flat timing
across the hierarchy reads setup +4.2 ps and hold +1.7 ps (FF); its clock
skew check gives at most 56.4 ps across a partition's edge (``u_part2``,
SS), and the final stage's clock report 78.2 ps over all the top's
registers at SS.

Weaknesses
----------

* The routed repair before this stage still judges on the router's own
  extraction and keeps its 10 ps margins on chosen registers; the last
  stage only mends what it leaves.
* The port budgets of ``rd_ready`` were read 1.2 and 1.7 ps better in the
  stage than in sign-off in the runs above; the stage's setup threshold of
  2.5 ps is set for that. On the layout of 86610d2, ``rd_ready`` to
  ``u_readout.u_output.head_held[13]`` is sign-off's worst setup end
  (+1.9 ps; the final stage read +1.7 ps), a path the routed repair had
  already sized and buffered and on which the stage's sizing found no
  further step.
* The partition's final stage still times on the router's extraction.
* Sign-off's margins on the top are thin: setup +1.9 ps and hold +1.8 ps on
  the layout of 86610d2.
* The port-clock step mends only a late register behind a clock gate that
  a buffer of its own feeds; an early register, or a late one elsewhere,
  is listed and left. The flow's clock report itself prints the spread and
  fails on nothing.
* In rounds 2 to 4 the sizing found no step that met its aim of 4 ps, so
  the stage always runs its four rounds.
