Mutants in CI
=============

The mutant check ran in the CI run at commit 2e331b4 at both levels, with
sign-off's default draw, and passed both bars at both levels. The survivors
below still need better tests; none has been answered yet, and no design
change was made for any of them.

Partition (27 of 30 overall, 16 of 20 in control logic):

======  =========================  ===================================================
number  place                      change
======  =========================  ===================================================
13      das_readout.sv:123         ``queue_pop`` stuck at 0 in the command queue shift
26      das_goertzel_lane.sv:101   bit 3 of a constant in the product sum inverted
29      das_clock_gate.sv:8        a band lane's clock gate test enable inverted
94      das_readout.sv:123         the queue count compare stuck at 0
95      das_config.sv:69           ``write_valid`` stuck at 1 for the register case
96      das_bist.sv:38             the last-element compare stuck at 1
99      das_bist.sv:198            the bank phase held while busy stuck at 1
======  =========================  ===================================================

Top (26 of 30 overall, 19 of 20 in control logic):

======  =========================  ===================================================
number  place                      change
======  =========================  ===================================================
6       das_goertzel_lane.sv:43    a band lane's product valid stuck at 1 in reset
8       das_readout_lane.sv:281    bit 1 of the outstanding limit inverted
24      das_skid_buffer.sv:59      ``in_valid`` stuck at 1 in the pin buffer's write
28      das_reg_port.sv:60         ``request`` inverted in the acknowledge
95      das_bist.sv:213            the bank background inverted in the busy term
======  =========================  ===================================================

One needs the test mode (29, a clock gate's test enable), which the bench
does not drive, and two change only a credit or queue limit that the bench's
traffic never reaches (8, 94). The rest want directed cases: a
register write with no valid that must not change PWR_FLOOR (95), BIST
element and phase order checked against a planted fault in a late March
element (96, 99), a reset during the band products (6), the reset value of
``reg_ack`` seen while a request is held (28), and saturation of the band
product sum (26).
