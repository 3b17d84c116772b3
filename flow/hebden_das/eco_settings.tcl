# Settings of the stages that repair the routed top (eco.tcl, pads.tcl),
# sourced after its constraints are read.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDFH*_R SDFH*_SL SDFL* ICG*_R ICG*_SL DFFHQN*_R DFFHQN*_SL DFFASRHQN*_R DFFASRHQN*_SL}
unset_dont_use {HB*xp67_ASAP7_75t_*}
set_routing_layers -signal M2-M7 -clock M4-M7
