include = "signoff/das_partition.limits.toml"
design = "designs/das_partition.json"

[files]
synth = "build/das_partition/synth/das_partition.v"
def = "build/das_partition/5_final.def"
gds = "build/das_partition/5_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/das_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/das_partition_shift.sdc"]

# partition boundary budget: 40% of the period on each side
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# The kit's memory views charge an energy on every clock edge and a leakage
# of their own, and the specification counts each memory once at its own
# figure (power.macro_mw). Sign-off reads copies of the kit's views with
# their power groups taken out and their timing unchanged, which
# scripts/macro_views.py writes ('make macro-views').
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]
lib = { slow = "build/macros/fakeregfile_64x64.lib", typical = "build/macros/fakeregfile_64x64.lib", fast = "build/macros/fakeregfile_64x64.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
lib = { slow = "build/macros/fakeram_256x64.lib", typical = "build/macros/fakeram_256x64.lib", fast = "build/macros/fakeram_256x64.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the configuration bus carries 32-bit register words, and every partition register is 16 bits or narrower"

# No power sources: the partition is fed over its M6 pin straps, where the
# top's M7 straps land. Bumps given on its M6 would spread their current
# through M6 in place of the top's M8 and M9 mesh. The top's own run counts
# the drop from the bumps down to these pins, and the two drops add.
