hebden_das placement after slimming the top
===========================================

The first placement of the top (hebden_das_place) missed setup by 1,044 ps
with 240,827 tracks of global-route overflow, because the top held 17,600
flops in channels of 12 and 8 um and many of its paths crossed the die in one
cycle. The top's RTL was then changed (commits 5a5d75b and 0609112):

* the readout buffering moved into the partitions, which now hold two energy
  records and a queue of four readout commands each, and the top keeps 4 to 8
  words a lane at the merge point;
* every long path got a register at each end of its channel crossing: the
  readout lanes, the 257-bit beat on its way to the pins, the configuration
  and BIST tree, the event collection, the reset distribution and a staged
  register file read;
* ranking uses one sorted list for every three partitions, merged in about 20
  cycles.

The bench passed unchanged on the new RTL, with 6.0 positions a cycle and a
flag latency of 12 cycles.

.. image:: hebden_das_place_slim.png
   :width: 600

=========================================  ============  ============
figure                                     first         slimmed
=========================================  ============  ============
top flops (synthesis)                      17,627        10,478
top cells (synthesis)                      46,635        34,736
placed WNS at SS                           -1,044 ps     -607 ps
placed TNS at SS                           -438 ns       -75.3 ns
trial global-route overflow (tracks)       240,827       56,245
=========================================  ============  ============

The slimmed figures of WNS and TNS are those of the CI run at commit
2e331b4; the overflow is that of a trial global route on the same RTL.
In the same CI run the floorplan check passed every item, the cell density
under the snapshot span included (22.9% against at most 30%), so its pending
row was removed. Placed WNS varied from -141 to -374 ps without the scan-port
paths over
placements that differed only by small logic changes, so single runs are not
a good measure of a change.

Still failing
-------------

The worst paths lie inside the readout merge, whose registers spread along
the north channel and down the vertical channels, in the ranking merge
windows, at the ``rd_*`` pins and from the configuration tree to ``u_part5``.
Paths between the scan pins and the partitions, and from the top's own chains
to ``scan_out``, fail by 100 to 480 ps because the flow's constraints time
the scan ports at the core clock. The overflow sits on M2, M4 and M6 in the
north channel around the merge and on routes crossing ``u_part3``. The top
misses its plan of 28,000 cells and the aim of about 9,000 flops. Its
equivalence proof now ends undecided, and is listed in ``signoff/pending``.
The changed architecture was read by a reviewer afterwards; the faults found
are rows 18 to 24 of the design review, all open.
