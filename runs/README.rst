Runs
====

Each run that decided something has a record beside this file. Slack is at
the slow corner (SS) unless a fast one (FF) is named, in ps; overflow is the
global router's, in tracks; DRC is the router's violation count; area is the
utilization of the level's core, cells and macros included.

===========================  =======  =============  =========  =======  ========  =======  ==========  ======  =====
record                       commit   level          stage      WNS      TNS       hold     overflow    DRC     area
===========================  =======  =============  =========  =======  ========  =======  ==========  ======  =====
synth_first                  152cceb  das_partition  synthesis  +17 (1)  0         not run  not run     -       (2)
synth_first                  152cceb  hebden_das     synthesis  +2 (1)   0         not run  not run     -       (2)
das_partition_place          af4ec8e  das_partition  placement  0        0         not run  6 (3)       -       61.5%
hebden_das_place             f7bd53c  hebden_das     placement  -1,044   -438,255  not run  240,827     -       (4)
das_partition_route          f7824ac  das_partition  GDS        +9.7     0         +6.7 FF  0           0       64.1%
das_partition_signoff_first  c9ca453  das_partition  sign-off   +14.1    0         +2.9 FF  0           0       63.9%
hebden_das_place_slim        2e331b4  hebden_das     placement  -607     -75,254   not run  56,245 (5)  -       (4)
hebden_das_place_timing      f4adec3  hebden_das     placement  -391     -49,000   not run  not run     -       (4)
hebden_das_route             73dac49  hebden_das     groute     -61 (6)  -11,504   +5.5 FF  99,747      -       (4)
das_partition_signoff        7dec86b  das_partition  sign-off   +14.7    0         +6.3 FF  0           0       62.7%
hebden_das_readout_bus       841f61a  hebden_das     groute     +5.5     0         +6.1     62,568 (6)  -       (4)
hebden_das_readout_bus       b63f5c7  hebden_das     groute     +10.0    0         +6.1     50,560 (6)  -       (4)
das_partition_signoff        fc63d13  das_partition  sign-off   +17.0    0         +6.5 FF  0           0       62.6%
hebden_das_ranking           fc63d13  hebden_das     droute     met (6)  0         met      4,913 (7)   23,362  (4)
hebden_das_ranking           5a3e804  hebden_das     groute     +12.2    0         +5.5     2,854 (6)   -       (4)
hebden_das_ranking           b4023bf  hebden_das     groute     +6.8     0         +5.3     1,992 (6)   -       (4)
hebden_das_first_route       57dde17  hebden_das     placement  -852     -90,400   not run  1,716 (5)   -       (4)
hebden_das_first_route       6586408  hebden_das     GDS        -173.9   -6,734    +5.1 FF  1,634 (7)   0       (4)
hebden_das_first_route       1d0b018  hebden_das     sign-off   -18.5    -159      -7.7 FF  2,298 (7)   0       (4)
das_partition_signoff        f7e3f22  das_partition  sign-off   +17.0    0         +6.5 FF  0           0       62.6%
hebden_das_channel_rails     c76f047  hebden_das     droute     -668     (8)       not run  4,936 (7)   284     (4)
hebden_das_channel_rails     a70a036  hebden_das     sign-off   +19.0    0         +1.8 FF  228 (7)     0       (4)
hebden_das_clock_stacks      98455b4  hebden_das     sign-off   +11.6    0         -2.9 FF  259 (7)     0       (4)
hebden_das_clock_stacks      65cdfbc  hebden_das     sign-off   +14.9    0         +0.5 FF  259 (7)     0       (4)
das_partition_signoff        296dc60  das_partition  sign-off   +17.0    0         +6.5 FF  0           0       62.6%
hebden_das_clock_stacks      296dc60  hebden_das     sign-off   +14.9    0         +0.5 FF  259 (7)     0       (4)
hebden_das_place_repair      d875ffe  hebden_das     placement  0.00     0         not run  not run     -       (4)
hebden_das_place_repair      d875ffe  hebden_das     sign-off   -6.8     -85.8     -4.9 FF  283 (7)     0       (4)
hebden_das_place_repair      233f5b3  hebden_das     droute     +9.1     0         +2.6 FF  291 (7)     48 (9)  (4)
hebden_das_aligned_eco       05345e9  hebden_das     placement  0.00     0         not run  not run     -       (4)
hebden_das_aligned_eco       c6cdd7e  hebden_das     sign-off   +2.3     0         +1.6 FF  291 (7)     0       (4)
                                                     (10)
hebden_das_aligned_eco       86610d2  hebden_das     sign-off   +1.9     0         +1.8 FF  291 (7)     0       (4)
hebden_das_store_channel     3b76292  das_partition  sign-off   +12.7    0         +7.5 FF  0           0       62.3%
hebden_das_store_channel     3b76292  hebden_das     groute     -122.8   -9,110    -25.0    6,183 (7)   -       (4)
hebden_das_store_channel     4e53d4d  hebden_das     droute     -73.0    -197      +1.3     251 (7)     0       (4)
hebden_das_store_channel     b174fbe  hebden_das     sign-off   +6.0     0         +1.7 FF  251 (7)     0       (4)
                                                     (11)
hebden_das_store_channel     de5ee56  hebden_das     sign-off   +5.2     0         +1.8 FF  251 (7)     0       (4)
hebden_das_store_channel     de5ee56  das_partition  sign-off   +12.7    0         +7.5 FF  0           0       62.3%
hebden_das_channel_foot      1a1e296  das_partition  sign-off   +15.7    0         +6.8 FF  0           0       62.5%
hebden_das_channel_foot      e43eee1  hebden_das     droute     -89.7    -758      +2.6     712 (7)     652     (4)
                                                     (12)
hebden_das_channel_foot      4a853a4  hebden_das     droute     -66.6    -357      -2.1     228 (7)     0       (4)
hebden_das_channel_foot      14aed28  hebden_das     sign-off   +9.6     0         +1.6 FF  228 (7)     0       (4)
metal_spacing                7c0e6d4  das_partition  sign-off   +15.2    0         +6.7 FF  0           0       62.5%
metal_spacing                7c0e6d4  hebden_das     GDS        -1.0     -3.4      +3.2 FF  171 (7)     0       (4)
metal_spacing                2950f19  hebden_das     sign-off   +3.4     0         +3.7 FF  171 (7)     0       (4)
===========================  =======  =============  =========  =======  ========  =======  ==========  ======  =====

(1) The synthesis estimate of the layout, at BANDS = 10. (2) Cell area 8,184
um2 in the partition and 6,088 um2 in the top, before scan. (3) A trial global
route, on six edges of the datapath column. (4) The top's cells fill 47% of
the channel rows in the first placement. (5) A trial global route on the same
RTL, outside the CI run. (6) After the clock tree and its repair; global
routing stopped with the overflow given. (7) Over the capacity left after
the held-back tenth of each layer; the router went on to detailed routing.
(8) WNS is the placed one, and TNS was not kept; detailed routing was
stopped after eleven passes. (9) Left after the hold pads; the ECO stage
before them ended with 0. (10) The whole sign-off run failed one item of
the clocks group: a port register 47.2 ps after the mean clock arrival.
(11) The whole sign-off run failed the electrical group only: four loads of
two beat wires over the slew limit (0.39 ns against 0.32 ns). (12) Global-route
timing; detailed routing was stopped in its ninth iteration, with the
router's count after the eighth.

The partition's route run was made on the RTL of the working tree at commit
f7824ac, which already held the partition's reset register. Sign-off's own
run of the groups placement, electrical, slack, routing and clocks on that
database passed all five, with setup +14.2 ps at SS, hold +6.6 ps at FF, an
insertion delay of 250 ps and a skew of 43.5 ps.
