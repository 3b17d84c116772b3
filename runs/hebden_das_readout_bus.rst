hebden_das with the readout beat bus
====================================

Global routing of the top had ended with 100,000 to 135,000 tracks of
overflow (runs/hebden_das_route.rst). A count of the nets across each cut of
the channels, traced through the repair buffers to their registers, found
two causes:

* the six lanes' 256-bit beats and the 448-bit ranking record met at one
  multiplexer in the north channel around ``u_part3``, with the lane buffers
  beside it, so that 589 to 646 nets crossed each cut there against about
  447 tracks, and the seven-beat pin buffer spread over 160 um of the south
  channel behind a halfway register in a vertical channel;
* the power grid dropped a via stack from every rail to every M7 strap, and
  the stacks' M4 and M6 pads took a third of M4 and half of M6 at each strap
  column in the channels, where only M2, M4 and M6 run east to west.

Two changes followed. The readout became a beat bus (commits dc820e8 to
9375282, merged as 841f61a): each lane keeps two beats beside its own bus
register, one 257-bit bus runs along the north channel with a register at
each lane of ``u_part0`` to ``u_part3`` and one above ``u_part4``, the
ranking record joins at the ``u_part3`` stage, and the beat goes down over
``u_part4`` without a register to a pin buffer of twelve beats (credit loop
of ten); BIST fail bits are shifted one a cycle to the control. The grid
(commit d030767) now keeps, in the channels, each M7 strap's stack on one
rail in four of its net, staggered from strap to strap. A first form of the
grid change, with M3 straps joining the rails under each M7 strap, left no
gap for a 1.35 um scan flop between straps, and detailed placement failed
on about 6,900 instances (DPL-0036); the staggered stacks need no strap.

.. image:: hebden_das_readout_bus.png
   :width: 600

The picture shows b63f5c7 after its tree, the last stage it reached.

Both runs below used the flow of the commits named, eight threads, and the
partition of commit 7dec86b; the tree stage's figures are after its repair.

==================================  ===============  ===============  ===============
figure                              7dec86b          841f61a          b63f5c7
==================================  ===============  ===============  ===============
cells / registers at synthesis      35,884 / 11,815  39,157 / 14,665  39,157 / 14,665
placed WNS / TNS at SS              -1,224 / -92 ns  -360 / -48 ns    -368 / -123 ns
WNS / TNS after the tree, SS        -63 / -4.7 ns    met (+5.5 ps)    met (+10.0 ps)
hold after the tree                 +1.3 ps          +6.1 ps          +6.1 ps
skew at the top's registers, SS     not kept         34.3 ps          35.0 ps
port registers from their mean, SS  not kept         15.1 ps          14.7 ps
global-route overflow (tracks)      134,566          62,568           50,560
share of the die above capacity     14.2%            10.3%            5.8%
==================================  ===============  ===============  ===============

The third column (commits 8bd30e9 to b63f5c7) changes placement only. At
841f61a the beat's end register stood over the east half of ``u_part4``
while the pin buffer spread over x = 472 to 656 um, so no bit went straight
down, and 748 repair buffers on those wires could only be legalized into the
vertical channel between ``u_part4`` and ``u_part5``, where the second
ranking list had spilled too. The end register now shares the pin buffer's
span, each bit above its own ``rd_*`` pin, and a BUFx8 held beside each bit
drives its wire down, with the repair kept off those wires. Holding the
ranking lists or the lanes in the north channel was tried and always made
the overflow worse (65,853 to 148,365 tracks), because it packs that
channel's east-west tracks. Its worst placed path is now in the second
ranking list, which the repair after the tree closes.

On 7dec86b alone, the grid change in its first form (M3 straps) took the
overflow from 134,566 to 102,603 tracks; the staggered form was not routed
on that RTL by itself. The worst placed path of 841f61a is the beat's way
down to the pin buffer, which the repair after the tree closes. At b63f5c7
the router names the vertical channel between ``u_part3`` and ``u_part4``
(775 nets against 570 tracks). What remains is the north channel around
the ranking merge, lane 3 and its bus stage (about 8,900 tracks), the
ranking lists' spill into the channels beside ``u_part0`` and ``u_part5``,
and routes that cross ``u_part3`` at mid height, where no east-west track
exists. The next step is in the RTL: the 448-bit ranking record into the bus
as 64-bit words, and narrower list and merge interfaces. The
beat bus added registers (the pin buffer alone holds 3,084), so the top is
further from its planned 28,000 cells.

Not run on 841f61a or b63f5c7: detailed routing, the final database, sign-off of the
top, and the gate-level checks of the top.
