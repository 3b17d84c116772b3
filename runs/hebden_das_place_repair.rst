hebden_das placement repair trials
==================================

Up to commit 19fa970 the placed top missed setup by 377.6 ps, against the
aim of -35 ps, and only the repair after the clock tree closed the paths.
This record gives the cause, the setup repair added to the placement stage
and the stage of hold pads after the routed repair (commit d875ffe), the
sign-off run that failed on its result, a second flow with three remedies
(commit 233f5b3) whose detailed route did not close, and two runs outside
the flow that narrowed the sign-off misses. None is adopted: commit 5ac5078 takes the flow back to
that of 19fa970, whose layout signs off, and the placed slack stays open in
``signoff/pending``. All layout runs used eight threads but where a trial
below says four.

The placed paths at 19fa970
---------------------------

Read from the placed database of the flow at 65cdfbc (the placement that
19fa970 still gives) with the slow corner's delays: 1,023 endpoints fail,
595 of them by more than 35 ps (the earlier figure of 1,021 endpoints below
-35 ps counted those below 0). Worst slack and failing endpoints of each
group:

=================================================  ========  =========
paths                                              WNS (ps)  endpoints
=================================================  ========  =========
``u_rank_store`` reset register to ``stored`` and  -377.6    248
``request_port``
``u_rank_store`` copy write to ``fill_data``       -372
``u_rank_merge`` ``window`` to ``result``          -331
``u_rank_merge`` ``window`` to ``window``          -128      153
``u_readout`` ``end_beat`` to ``out_data``         -183
``u_reg_file`` ``energy_drop_count``               -159
configuration pair registers to ``u_part5``        -149
``snap_data`` inputs                               -129
=================================================  ========  =========

The worst paths are wire, not logic: the path to ``request_port`` runs
through 11 buffers that the placement's design repair put on the reset
register's long net for slew and load, and the copy write through a chain
of the same kind; the merge's ``window`` drives an OR of fanout 27 and a
long wire with three small buffers; the pair registers of ``u_part5``'s
configuration stand near their source at x = 228 um. The RANK registers and
the store are spread along the vertical channel between ``u_part2`` and
``u_part3`` (x = 326 to 345 um, y = 2 to 276 um).

The repair at placement
-----------------------

At d875ffe the placement stage (``flow/hebden_das/place.tcl``) ends with a
setup repair on the placement's wire estimates, with 5 ps in hand, and a
second legalization. It took 6 seconds, removed 1,160 of the
design repair's buffers, inserted 666, resized 29,902 cells (18,718 of them
a change of threshold voltage only), swapped pins on 50 and rebuilt 139
small cones of logic; three hold buffers went in. Placed WNS went from
-377.6 ps (TNS -62.2 ns) to 0.00 ps (TNS 0), with the cell area unchanged.
Cell density under the snapshot span is 37.7% (``make check-floorplan``),
against 37.5% before.

.. image:: hebden_das_place_repair.png
   :width: 600

The picture is of ``build/hebden_das/2_place.def`` at d875ffe, drawn by
``flow/common/picture.tcl`` and shrunk as the flow's pictures are.

The same repair in the partition's placement was tried in a scratch folder
(not committed) and is not in. It
met setup at the partition's placement and the partition routed with
+11.5 ps setup and +6.8 ps hold, but the partition's new views changed the
top's timing-driven placement: 46% more register area in the south channel
between x = 250 and 350 um, 5,888 tracks of global route overflow, and a
detailed route that did not converge and was stopped. The partition keeps
its placed -0.2 ps (``signoff/pending``).

Hold after the routed repair
----------------------------

With the placement repaired, the tree stage removed 1,161 buffers, inserted
227 and 5,172 hold buffers (estimate: setup +15.3 ps, hold +5.4 ps); global
routing left 283 tracks over the adjusted capacity, 178 of them in the
south channel between x = 250 and 350 um, and detailed routing 0
violations. The ECO stage's routed repair kept 38 rounds and ended with
setup +8.8 ps but hold -18.7 ps at FF, at
``u_readout.u_output.head_held[2]`` from ``rd_ready``; it spent its last
rounds on slew and load limits elsewhere and did not pad that register.

The cause is clock skew, not a short path: ``rd_ready``'s port budget
refers to the clock of ``u_readout.end_beat``, behind the gate
``u_end_gate``, with an insertion delay of 277 ps at FF (513 ps at SS),
while ``head_held`` is clocked at 358 ps at FF (495 ps at SS) through a
wire-heavy branch of the tree. The same register had setup to spare
(+110.7 ps), so a delay cell in front of it mends hold without a cost
elsewhere. The second flow below shows that the reference register itself
was the fault: ``u_readout.end_beat[100]`` was chosen with no parasitics
loaded, and with the reference chosen on the extracted wires no register
of ``head_held`` was short of hold.

The hold-pad stage
------------------

At d875ffe ``flow/hebden_das/pads.tcl`` runs after the ECO stage on its saved
database, with the same settings (``eco_settings.tcl``), and sources
``hold_pads.tcl``. Each round extracts the routed wires with the router's
rules, reads them for both corners, and puts one hold buffer (``HB1`` to
``HB4``, sized from the hold that the end lacks) on the register of each
end whose hold slack is below 3 ps, where setup keeps 20 ps after the
pad's delay at SS. The pads are legalized and only the changed nets are
rerouted. Rounds after the first act only on ends below 1 ps.

Runs of the stage on the ECO stage's database, before d875ffe, decided
three points:

* a pad placed where the buffer insertion chose drove a 10.8 fF wire
  (135 ps at SS) and failed setup by 58.1 ps; pads are now placed on the
  register that they feed;
* with one pad size and an upsizing in later rounds (four threads), the
  second round's upsizing in the crowded south channel (x = 569 um,
  y = 11 um) left 13 router violations after five calls; the size is now
  chosen from the missing hold in the first round;
* the router stops a call when its count no longer falls, and a further
  call goes on from its wires, so the stage calls it up to eight times.

In the flow at d875ffe the first round found 35 ends below 3 ps (10 below
0) and padded 34 of them (31 ``HB1``, 2 ``HB2``, one ``HB3`` at
``head_held[2]``; 26 feed scan inputs); detailed routing closed in one call.
The second round found three ends below 3 ps, of which only
``u_readout.u_output.write_slot[1]`` lies below 1 ps (+0.8 ps), and it has
14.8 ps of setup, too little for a pad, so the stage ended.

================================  ==============  ==============
stage (router's timing)           19fa970 flow    d875ffe flow
================================  ==============  ==============
placement WNS / TNS (ps)          -377.6 /        0.00 / 0
                                  -62,154
global route, tracks over the     259             283
adjusted capacity
ECO stage: SS setup / FF hold     +13.1 / +4.4    +8.8 / -18.7
after the hold pads               no such stage   +8.1 / +0.8
final cells                       50,023          49,840
final SLVT share                  9.7%            7.4%
================================  ==============  ==============

The 19fa970 column is the flow of that commit rebuilt on this machine from
the same partition and synthesis (in a scratch folder outside the project,
not committed); its figures are those of 65cdfbc's run, and sign-off's groups
slack and electrical on it gave setup +14.908 ps and hold +0.525 ps, the
figures recorded at 296dc60, with the worst slew 0.274 ns.

Sign-off of d875ffe
-------------------

The whole sign-off run of the top at d875ffe (``--record``, not written
since the run failed) passed 19 groups and failed two:

* electrical: 8 pins over the 0.32 ns slew limit at every corner, the far
  ends of four beat wires (``beat_wire_228``, ``beat_wire_184`` and two
  more), worst 0.382 ns at SS. The router's timing reads 0.250 to 0.257 ns
  there. Both extractions give the wire the same 52 fF and 3.57 kOhm (258 um
  of M7), so the difference lies in the delay calculation of a long
  resistive wire, not in the parasitics. Their drivers had been sized to
  ``BUFx10`` and ``BUFx12`` of RVT; the kit's strongest buffer,
  ``BUFx24`` of LVT, lowers the router's figure only to 0.222 to 0.237 ns;
* slack: setup -6.8 ps at SS (35 endpoints, 85.8 ps in all), hold -4.9 ps
  at FF (10 endpoints, 19.4 ps in all).

Most setup misses start at ``rd_ready``. The constraints time each port
from the register whose clock arrives nearest the mean, chosen when they
are read; the flow's routed stages read them before any parasitics, and
the choice fell on ``u_readout.end_beat[100]`` (513.8 ps at SS), where
sign-off chose a ring register (537.4 ps). Read again after the extracted
parasitics, the router's timing picks a ring register too and finds
-6.0 ps at ``head_held[14]``, where sign-off reads -6.8 ps.

The other misses come from the gap between the router's timing and
sign-off's on the same routed wires, read at d875ffe's final database:

=======================================  ===============  ==============
end                                      router's timing  sign-off
=======================================  ===============  ==============
``u_rank_store.remote_data[3]``, setup   +12.5            -5.4
``u_readout.u_output.head[5][9]``, hold  +12.3            -2.0
(scan input)
``part_reset_n[4]``, hold (scan input)   +5.9             -4.9
``u_bist.pair_fail[2][13]``, hold        +4.7             -2.2
(scan input)
=======================================  ===============  ==============

In sign-off's hold path to ``head[5][9]`` the capture clock arrives 77 ps
after the launch clock at FF, through the tree's wire-heavy west branch
(``clkbuf_1_0_0``, ``clkbuf_5_1_0``), whose long wires the router's timing
reads faster.

Second flow, 233f5b3
--------------------

Commit 233f5b3 keeps the setup repair at placement and the pads, and adds
three remedies:

* the routed stages (ECO, pads, final) read the constraints again after
  the extracted parasitics (``flow/hebden_das/extracted.tcl``), so that
  the port budgets count from a register chosen as sign-off chooses it;
* each beat driver is ``BUFx24`` of LVT from its creation and is held out
  of repair;
* the pads keep 8 ps of hold instead of 3 ps.

With the beat drivers changed the placement differed: WNS -342.4 ps before
the repair and 0.00 after it; after the tree and global routing, setup
-38.3 ps (the route stage repairs nothing) and 291 tracks of overflow; the
routed repair ended at setup +9.1 ps and hold +2.6 ps, now against the
new references. At 8 ps, 1,224 ends were short of hold; 1,223 pads went in,
and three calls of the router left 48 violations in the south channel, so
the stage stopped, and the final stage's extraction refused the faults of
the layout. The margin of 8 ps is too large for the channel's room.

Third run, outside the flow
---------------------------

The pads stage of 233f5b3 with the margin back at 3 ps, run on that flow's
ECO database in a scratch folder (not committed): one end was short of
hold, one pad went in and the route closed; the final stage read SS setup
+7.4 ps and FF hold +4.0 ps, with 50,272 cells. Sign-off's groups slack and
electrical on it: electrical passed (the beat wires now below the limit; worst slew
0.278 ns, elsewhere); setup missed by 5.0 ps at SS on two endpoints
(``snap_data[65]`` and ``snap_data[66]`` into the snapshot registers, 7.6
ps in all) and hold by 6.3 ps at FF on 35 (74.6 ps in all), at the ranking
merge's ``window`` registers and at snapshot registers on their scan path,
where the router's timing had 3 ps or more in hand. So the port references
and the beat drivers mend what they were meant to; the gap between the two
timings remains on hold.

Fourth run, outside the flow
----------------------------

The third run's flow with 10 ps more in hand in the ECO settings (hold at
the ranking merge's registers and the snapshot's input registers, setup at
the latter), the pads stage counting the router's violations itself when
no pad goes in, and the run repeated from the route of 233f5b3 in the same
scratch folder: the routed repair ended at setup +5.2 ps and hold +4.6 ps,
no end was short of the pads' margin, and the final stage read SS setup
+7.6 ps and FF hold +4.6 ps, with 51,018 cells and no router violation.
Sign-off's groups slack and electrical: electrical passed; setup missed by
2.3 ps on four endpoints (``u_rank_store.reset_n`` to ``request_port``,
2.9 ps in all) and hold by 6.5 ps on six (``u_snapshot.input_data[262]``
to ``pos_data[262]``, 10.2 ps in all). The misses moved to neighbouring
registers rather than going away.

Conclusion
----------

The setup repair at placement meets the placed criterion, and two of the
remedies hold: reading the constraints again on the extracted wires puts
the port budgets on the register that sign-off uses, and the strongest
beat drivers, held out of repair, bring the beat wires under the slew
limit. What stops the trial is the gap between the router's timing and
sign-off's on the same wires, 5 to 18 ps on the paths above, which a
margin on chosen registers only moves elsewhere and a margin of 8 ps
everywhere cannot route. The flow stays that of 19fa970 (reverted at
5ac5078), whose layout signs off. A next attempt needs the flow's ECO to
judge hold and setup with timing that agrees with sign-off's within a few
picoseconds, rather than a larger margin.

The d875ffe sign-off run was made before any partition sign-off run on
this machine; its power figure (26.8 mW, against 444.1 mW at 296dc60) is
not comparable and was not looked into further.

Later
-----

Commit 05345e9 takes back the setup repair at placement and the held
``BUFx24`` beat drivers, and ends the routed repair with a stage judged on
OpenRCX's parasitics, the extraction that sign-off times; with the clock
gate mend of 86610d2 the top's whole sign-off passes on that flow
(runs/hebden_das_aligned_eco.rst).
