include = "signoff/hebden_das.limits.toml"
design = "design.json"

[files]
synth = "build/hebden_das/synth/hebden_das.v"
def = "build/hebden_das/5_final.def"
gds = "build/hebden_das/5_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hebden_das_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hebden_das_shift.sdc"]

[[macro]]
name = "das_partition"
lef = "build/das_partition/views/das_partition.lef"
gds = "build/das_partition/5_final.gds"
lib = { slow = "build/das_partition/views/das_partition_slow.lib", typical = "build/das_partition/views/das_partition_typical.lib", fast = "build/das_partition/views/das_partition_fast.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["reg_req", "core_rst_n", "reg_rst_n"]
reason = "register request level and both resets are asynchronous to the clocks that read them"
