das_partition first whole sign-off run
======================================

The whole sign-off command was run once on the partition, from a clean clone
of commit c9ca453 that had been built with ``make ci`` and ``make
gds-das_partition`` (``signoff run signoff/das_partition.toml``, about 14
minutes). It ended in SIGNOFF FAIL, with 25 checks passed and three failed:
structure, gatesim and record. This run came after an earlier one on commit
b2a1c37, in which every check that reads the final netlist stopped because a
scan-enable buffer and its net had the same name; commit 8f25758 named them
apart.

Failures and fixes
------------------

``structure`` listed 16 unread inputs, ``cfg_wdata[16]`` to ``[31]``. The
configuration bus carries 32-bit register words, and every partition register
is 16 bits or narrower, so they are listed under ``[[allow]]`` with that
reason (commit 03dc9ff).

``gatesim`` failed the two planted-fault runs on both netlists, from every
start state::

   ERROR 3875502 edge 5466: register 0x0008 BIST done reads 00000004, expected 0000000c

BIST finished without a fail bit, so the fault was never planted. The
simulation of a netlist names the memories with an extra level of hierarchy,
which the macro models' match of the instance path did not allow. The models
now match each level of the plusarg in order, with any levels between
(commit 99d0d63). The RTL runs still pass; the netlist runs were not repeated
in this session.

``record`` needs a committed ``runs/signoff.csv`` from a run with
``--record``, which has not been made.

Figures
-------

=========================  ==============  =====================================
figure                     result          limit or target
=========================  ==============  =====================================
setup slack, SS            +14.1 ps        0
hold slack, FF             +2.9 ps         0
clock latency, SS          238 ps          about 250 ps (partition's share)
clock skew                 30.7 ps         60 ps
clock slew at registers    32.6 ps (TT)    60 ps
utilization                63.9%           63%
logic cells                50,770          102,000 (1.5 times allowed)
router and DRC violations  0 and 0         0
static drop                0.83% (5.8 mV)  1.2%
power                      169.9 mW        about 90 mW planned
lines and branches         99.4% / 98.7%   90%
mutants                    93% / 85%       85% / 70% (control)
=========================  ==============  =====================================

The power includes 137.4 mW of macros. The kit's fake memory views charge an
energy on every clock edge, so each regfile reads about 7.7 mW instead of the
required 1.8 mW, and the sign-off limits add the required figures on top. The
power analysis must read copies of the memory views without their power
groups, as the specification's Power section says; this is not done yet, so
the drop figure rests on about twice the planned current. The memories'
timing rests on typical-only views and is an estimate.
