Metal spacing of both levels by the design rule manual
=======================================================

The top's GDS of commit bfd3adc held M3 gaps under 18 nm at the south edge
of the partitions, at (109.521, 11.856), (350.361, 11.856) and
(486.405, 11.856) um among others. Sign-off's drc, which runs the flow's
KLayout deck, did not report them: on a die of this size it reads some
windows of it, and the deck's M1 to M3 spacing rules drop every marker that
touches an edge of another length class. This record gives the project's
own measurement of the whole die (``make metal-spacing``,
``scripts/metal_spacing.py``), the causes of what it found, and the two
changes of the flow that clear it. All layouts were built on one machine
with eight threads; the layouts of bfd3adc were built again there from the
committed files for the comparison.

The measurement
---------------

The kit's design rule manual (M1-M3 Design Rules, Table 3.12.1) sets the
spacing of M1, M2 and M3 by the lengths of the two facing edges: 18 nm
where both are longer than 36 nm (S.1), 25 nm where one is and the other is
not (S.2, tip to side), 27 nm where both lie from 24 to 36 nm (S.3), and
31 nm where both are under 24 nm (S.4) or one is under 24 and the other
from 24 to 36 nm (S.5). The check measures each pair of edge classes on its
own, by projection, on the whole die read flat; M4 to M9 are held to their
smallest spacing in any direction. Corner-to-corner spacing and the rules
of M4 and above that depend on direction and track are left to the deck.
The top's run takes about 8 minutes on four threads, most of it on M1.

======================================  ==============  ==============  ==============  ==============
gaps below the figure                   partition       top             partition       top
                                        bfd3adc         bfd3adc         7c0e6d4         2950f19
======================================  ==============  ==============  ==============  ==============
M3 S.2, long edge and 24 to 36 nm end   4,100 (21 nm)   24,600 (21 nm)  0               0
M3 S.2, long edge and line end          0               166 (20 nm),    0               0
                                                        6 (14 nm)
every other class, M1 to M3             0               0               0               0
M4 to M9                                0               0               0               0
======================================  ==============  ==============  ==============  ==============

The check was seen to fail on the layouts of bfd3adc (the first two
columns), and on a missing file, an unknown layer and a layer that holds no
shapes.

The causes
----------

* The 6 gaps of 14 nm lie where an M3 line end of the top meets a via
  stack of a partition's supply grid. The partition's outermost rails lie
  on its outline, half outside, and the stacks on them reach 17 nm beyond
  it on M3 and 23 nm on M5. The partition's LEF view had its obstructions
  clipped to the outline (they are written 23 nm beyond it, and the top's
  wires to the pins on the edge then touched them), so the top's router
  did not see those shapes. The five places at y = 11.856 um and one at
  y = 265.164 um (the north edge) are all of this kind, the three named
  above among them.
* The other gaps follow the technology LEF, which gives M3 an end-of-line
  spacing of 25 nm only for an end under 25 nm with a parallel edge beside
  it, and 18 nm otherwise. The router, which keeps the LEF's rules, left
  line ends 20 nm from the side of a grid via's pad (166 at the top), and
  wires 21 nm from the 34 nm ends of the pads of the partition's grid
  (4,100 in each copy).

The changes
-----------

Commit 7c0e6d4:

* The partition's LEF view lists the supply shapes beyond the outline as
  obstructions, clipped to the part outside it (7,044 shapes on nine
  layers); the pins lie inside the outline.
* The layout stages read a run-time copy of the technology LEF
  (``flow/common/tech_rules.py``) whose M3 end-of-line rule has a second
  part for every end under 37 nm, with no parallel-edge condition: 25 nm in
  front of it and 31 nm to another such end. The manual's 27 nm between two
  ends of 24 to 36 nm is taken at 31.
* The same rule on M2 was tried first: the router then found no access
  point for 724 pins, the D and SI pins of 362 scan flops (SDFHx2 and
  SDFHx3), and stopped. M2 measures clean under the kit's rule at both
  levels, and keeps it.

=====================================  =============  =============  =============  =============
figure                                 partition      partition      top            top
                                       bfd3adc        7c0e6d4        bfd3adc        7c0e6d4
=====================================  =============  =============  =============  =============
final cells                            61,754         61,754         48,099         54,087
global-route overflow                  0              0              228            171
router violations                      0              0              0              0
flow's final setup SS / hold FF (ps)   +9.6 / +6.7    +8.5 / +6.7    +5.8 / +1.3    -1.0 / +3.2
=====================================  =============  =============  =============  =============

The partition's placement is unchanged; only its wires moved. The top was
laid out again from its floorplan. Its routed repair inserted 7,464 hold
buffers in its first pass where the run of bfd3adc had inserted a few
hundred in each of several passes, which makes most of the 6,000 cells
more; the cause was not looked into.

On 7c0e6d4 the top missed setup at SS by 1.0 ps, in the flow and in
sign-off's timing run alike, at four registers
``u_readout.u_output.head_held[12]`` to ``[15]``. The routed repair fed
the head_held registers from ``rd_ready`` through three BUFx12f in series,
and these four sat on the last one; the pads stage's sizing found no step.
Commit 2950f19 adds a step to that stage (``flow/hebden_das/chain_taps.tcl``):
an input short of setup at the end of a serial buffer chain moves to the
chain's previous net, which carries the same value one buffer sooner, and a
buffer left without loads is removed; the pad rounds then judge hold. It
moved six inputs in two rounds and removed one buffer; the flow's final
report reads setup +3.1 ps at SS and hold +3.7 ps at FF, with 54,086 cells.
Sign-off's timing groups (parasitics, electrical, slack, corners, exceptions,
constrained, clocks, sdc) passed on that layout with setup +3.4 ps and hold
+3.7 ps, and the metal spacing check passed on the GDS of both levels.

Sign-off
--------

The whole sign-off runs, each with ``--record``, passed on these layouts:
the partition's at commit 7c0e6d4 and the top's on the flow of 2950f19 (its
figures committed in 9b58fe3).

==================================  ==============  ==============
figure                              partition       top
==================================  ==============  ==============
verdict                             SIGNOFF PASS    SIGNOFF PASS
setup SS / hold FF (ps)             +15.2 / +6.7    +3.4 / +3.7
power on the virus run (mW)         69.5            442.9
static drop VDD / VSS               0.32% / 0.35%   0.70% / 0.81%
clock skew / port registers (ps)    33.3 / 19.2     66.9 / 27.7
clock slew at registers (ps)        28.0            48.8
drc windows read                    58 of 286       387 of 1,932
mutants, all / control              29/30, 17/20    27/30, 19/20
==================================  ==============  ==============

``make clock-drop`` passed on both runs' drop files (combined at 1.25 times
the virus power: clock cells 0.92% VDD and 1.02% VSS), and the project's
flat timing (setup +3.1 ps, hold +3.7 ps across the hierarchy), clock skew
(at most 73.9 ps across a partition's edge), utilization (62.5%), SLVT
(19.4% with six partitions), scan shift, reset and netlist bench checks
passed. The floorplan check reads 42.3% cell density under the snapshot
span, which stays listed as pending.

Sign-off's drc alone with ``--seed 1``, the draw of windows that covers
(109.521, 11.856), also read 387 of the top's 1,932 windows and passed on
the layout of 2950f19.
