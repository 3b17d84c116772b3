Hebden-DAS integration
======================

Hebden-DAS extracts fiber-sensing data from the tap snapshots of one line
port's adaptive equalizer and raises a polarization-transient flag for line
protection. It is delivered as one hardened ASAP7 block, ``hebden_das``, which
contains six copies of the hardened partition ``das_partition`` and runs at
1.41 GHz. The equalizer abuts the block's south edge, where every functional
port sits.

The delivered layout is signed off. The sign-off runs of the partition and of
the top each end in SIGNOFF PASS. The measured area, timing, clock and IR drop
figures stand in the overview "Hebden-DAS", section Targets and results, and
in the run records under runs/. Sign-off's design rule check reads some
windows of the die; the project's own check measures the metal spacing of
the whole GDS by the kit's design rule manual and finds no gap below it.

Instance
--------

The chip instantiates ``hebden_das`` with no parameter override. The number
of bands (``BANDS``) is fixed at 7 in the package ``das_pkg``, because a
hardened block cannot take an override. The Hebden-DAS interface, section
Top-level ports, specifies every port. The table groups them by interface
with the part of the cycle that the path outside the block may take.

=========  ==================================================  ========  ==================
interface  ports                                               clock     outside the block
=========  ==================================================  ========  ==================
snapshot   ``snap_valid``, ``snap_sop``, ``snap_data[479:0]``  core_clk  input 250 ps
readout    ``rd_valid``, ``rd_sop``, ``rd_data[255:0]`` out    core_clk  output 355 ps
readout    ``rd_ready`` in                                     core_clk  input 355 ps
flag       ``pol_flag`` out                                    core_clk  output 390 ps
register   ``reg_req``, ``reg_we``, ``reg_addr[15:0]``,        reg_clk   input 2.25 ns
           ``reg_wdata[31:0]`` in
register   ``reg_ack``, ``reg_rdata[31:0]`` out                reg_clk   output 2.25 ns
test       ``scan_en``, ``test_mode``, ``scan_in[56:0]`` in,   shift     25% of 10 ns
           ``scan_out[56:0]`` out
=========  ==================================================  ========  ==================

Every budget counts from the mean clock arrival at the registers on port
paths, not from the clock pin (the Hebden-DAS specification, section Timing
budget). The chip's clock tree must balance the block's insertion delay from
the pin to that mean. The table gives it for the layout of commit 2950f19 at
each sign-off corner, as the top's sign-off run on that layout reports it.

=============  ===========================  ===========================
corner         ``core_clk`` insertion (ps)  ``reg_clk`` insertion (ps)
=============  ===========================  ===========================
slow (SS)      509                          57
typical (TT)   389                          42
fast (FF)      320                          33
=============  ===========================  ===========================

The snapshot stream has no backpressure. The readout stream holds its beat
while ``rd_ready`` is low, and the register port is a four-phase request and
acknowledge handshake in the ``reg_clk`` domain. The Hebden-DAS interface
gives their exact rules, the registers, and the outcome of requests that meet.

Clocks, resets and test signals
-------------------------------

==============  ==============================================================
signal          requirement
==============  ==============================================================
``core_clk``    0.709 ns (1.41 GHz) in functional mode, 10 ns in scan shift
``reg_clk``     5 ns (200 MHz) in functional mode, 10 ns in scan shift
``core_rst_n``  active low, asserted asynchronously, held low for at least
                16 ``core_clk`` cycles with both clocks running
``reg_rst_n``   active low, asserted asynchronously, held low for at least
                4 ``reg_clk`` cycles with both clocks running
``test_mode``   high in scan test, where it bypasses the reset synchronizers
                and opens every clock gate
``scan_en``     high while the scan chains shift
==============  ==============================================================

``core_clk`` and ``reg_clk`` are asynchronous, and the chip need not relate
them in phase or frequency. Each reset is synchronized inside the block in
every clock domain that uses it (the core reset in both), so either can be
asserted alone or with the other at any time. The Hebden-DAS interface,
section Resets, gives what each one clears. After a core reset CTRL.enable is
clear and snapshots are dropped until software sets it again. ``test_mode``
and ``scan_en`` are held low in functional operation.

Snapshot pin order
------------------

The snapshot pins follow the equalizer's order, which interleaves the six
lanes bit by bit. Counted from the west, south pin k of the snapshot group
(k = 0 to 479) carries ``snap_data[80 (k mod 6) + k div 6]``, which is bit
k div 6 of lane k mod 6.

====  =================
k     pin
====  =================
0     ``snap_data[0]``
1     ``snap_data[80]``
2     ``snap_data[160]``
3     ``snap_data[240]``
4     ``snap_data[320]``
5     ``snap_data[400]``
6     ``snap_data[1]``
7     ``snap_data[81]``
479   ``snap_data[479]``
====  =================

``pol_flag`` sits in the middle of the snapshot group, the readout pins beside
it, and the register and test pins toward the ends of the edge. The project's
pin order script writes the order of every south-edge pin, and its output is
the reference for the equalizer's facing pins.

Power
-----

The block is fed from bumps placed over its whole area at 50 um pitch,
alternating VDD and VSS, and these bumps are its only feed points. M8 and M9
carry power only. The top routes signals on M1 to M7 and the partitions on M1
to M6, so no chip signal can be routed over the block.

The static drop is analysed at the typical corner (0.7 V) on the power-virus
run of the testbench, in which every tap bit toggles each snapshot, all bands
and history capture are on, and all six partitions stream readout with
``rd_ready`` high. The bumps are ideal sources in the analysis, so any drop in
the package and the bumps themselves belongs to the chip. The limits at 1.25
times virus power are shared between the levels as follows, and the two
levels' drops add.

=========================  ==============  ===========  =========  =========
cells                      1.25 x virus    virus power  top grid   partition
=========================  ==============  ===========  =========  =========
all cells, per rail        3%              2.4%         1.2%       1.2%
clock buffers and gates    2%              1.6%         1.2%       0.4%
=========================  ==============  ===========  =========  =========

The top's share holds at any point of its grid, partition pins included. The
plan estimated about 90 mW per partition, 0.6 W for the block and 20 mA per
VDD bump at virus power. The power and drop measured by the sign-off runs
stand with the other measured figures.

Hand-off views
--------------

The Makefile builds the hand-off views under build/ from the final databases
of the signed-off layouts.

==========  ==================================================================
view        content
==========  ==================================================================
GDS         the merged layout of the top and its six partitions
LEF         the top's abstract, with its south-edge pins and obstructions,
            from its final database
Liberty     the top's timing model at each sign-off corner (slow, typical,
            fast), from its final database
netlist     the final Verilog netlist of the top and the partition
SPEF        the extracted parasitics of each level
SDC         the constraints of each mode (``func`` and ``shift``)
==========  ==================================================================

The hand-off also contains the pin order, the grid description with the
virus IR maps, and the run records.

Scan
----

Every flop is a scan flop except those of the synchronizers. The block
has 57 chains, and no chain mixes ``core_clk`` and ``reg_clk``. The chains
shift at 100 MHz with ``test_mode`` and ``scan_en`` high.

============  ==========  ==========================================  ============
chains        clock       flops of                                    length
============  ==========  ==========================================  ============
8p to 8p+7    core_clk    partition ``u_part<p>`` (p = 0 to 5)        1,237, 1,238
48 to 55      core_clk    top                                         1,695, 1,696
56            reg_clk     top                                         66
============  ==========  ==========================================  ============

The partition chains run straight to the top's scan pins, so no lockup latch
is needed. The lengths are those of the layouts of commits 7c0e6d4
(partition) and 2950f19 (top), as the placement stage of each level reports
them.
Memory BIST is started from the register port, not through scan, and the
Hebden-DAS interface, section Registers, gives its command and fail bits.
