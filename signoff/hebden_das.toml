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

# The 14 x 6 bumps on a 50 um grid over the die, VDD and VSS alternating in
# rows and columns, are the only feed points. Each is fed where its own net's
# M9 and M8 straps cross under its 16 um pad. scripts/bumps.py writes these
# lists from the floorplan's DEF, one bump a line.
[power]
sources.VDD = [
  ["M9", 4.000, 4.540], ["M9", 4.000, 10.540], ["M9", 4.000, 16.365], ["M9", 10.000, 4.540], ["M9", 10.000, 10.540], ["M9", 10.000, 16.365], ["M9", 16.000, 4.540], ["M9", 16.000, 10.540], ["M9", 16.000, 16.365],
  ["M9", 106.000, 4.540], ["M9", 106.000, 10.540], ["M9", 106.000, 16.365], ["M9", 112.000, 4.540], ["M9", 112.000, 10.540], ["M9", 112.000, 16.365], ["M9", 117.778, 4.540], ["M9", 117.778, 10.540], ["M9", 117.778, 16.365],
  ["M9", 202.778, 4.540], ["M9", 202.778, 10.540], ["M9", 202.778, 16.365], ["M9", 208.000, 4.540], ["M9", 208.000, 10.540], ["M9", 208.000, 16.365], ["M9", 214.000, 4.540], ["M9", 214.000, 10.540], ["M9", 214.000, 16.365],
  ["M9", 304.000, 4.540], ["M9", 304.000, 10.540], ["M9", 304.000, 16.365], ["M9", 310.000, 4.540], ["M9", 310.000, 10.540], ["M9", 310.000, 16.365], ["M9", 316.000, 4.540], ["M9", 316.000, 10.540], ["M9", 316.000, 16.365],
  ["M9", 406.000, 4.540], ["M9", 406.000, 10.540], ["M9", 406.000, 16.365], ["M9", 412.000, 4.540], ["M9", 412.000, 10.540], ["M9", 412.000, 16.365], ["M9", 417.778, 4.540], ["M9", 417.778, 10.540], ["M9", 417.778, 16.365],
  ["M9", 502.778, 4.540], ["M9", 502.778, 10.540], ["M9", 502.778, 16.365], ["M9", 508.000, 4.540], ["M9", 508.000, 10.540], ["M9", 508.000, 16.365], ["M9", 514.000, 4.540], ["M9", 514.000, 10.540], ["M9", 514.000, 16.365],
  ["M9", 604.000, 4.540], ["M9", 604.000, 10.540], ["M9", 604.000, 16.365], ["M9", 610.000, 4.540], ["M9", 610.000, 10.540], ["M9", 610.000, 16.365], ["M9", 616.000, 4.540], ["M9", 616.000, 10.540], ["M9", 616.000, 16.365],
  ["M9", 52.778, 52.540], ["M9", 52.778, 58.540], ["M9", 52.778, 64.540], ["M9", 58.000, 52.540], ["M9", 58.000, 58.540], ["M9", 58.000, 64.540], ["M9", 64.000, 52.540], ["M9", 64.000, 58.540], ["M9", 64.000, 64.540],
  ["M9", 154.000, 52.540], ["M9", 154.000, 58.540], ["M9", 154.000, 64.540], ["M9", 160.000, 52.540], ["M9", 160.000, 58.540], ["M9", 160.000, 64.540], ["M9", 166.000, 52.540], ["M9", 166.000, 58.540], ["M9", 166.000, 64.540],
  ["M9", 256.000, 52.540], ["M9", 256.000, 58.540], ["M9", 256.000, 64.540], ["M9", 262.000, 52.540], ["M9", 262.000, 58.540], ["M9", 262.000, 64.540], ["M9", 267.778, 52.540], ["M9", 267.778, 58.540], ["M9", 267.778, 64.540],
  ["M9", 352.778, 52.540], ["M9", 352.778, 58.540], ["M9", 352.778, 64.540], ["M9", 358.000, 52.540], ["M9", 358.000, 58.540], ["M9", 358.000, 64.540], ["M9", 364.000, 52.540], ["M9", 364.000, 58.540], ["M9", 364.000, 64.540],
  ["M9", 454.000, 52.540], ["M9", 454.000, 58.540], ["M9", 454.000, 64.540], ["M9", 460.000, 52.540], ["M9", 460.000, 58.540], ["M9", 460.000, 64.540], ["M9", 466.000, 52.540], ["M9", 466.000, 58.540], ["M9", 466.000, 64.540],
  ["M9", 556.000, 52.540], ["M9", 556.000, 58.540], ["M9", 556.000, 64.540], ["M9", 562.000, 52.540], ["M9", 562.000, 58.540], ["M9", 562.000, 64.540], ["M9", 567.778, 52.540], ["M9", 567.778, 58.540], ["M9", 567.778, 64.540],
  ["M9", 652.778, 52.540], ["M9", 652.778, 58.540], ["M9", 652.778, 64.540], ["M9", 658.000, 52.540], ["M9", 658.000, 58.540], ["M9", 658.000, 64.540], ["M9", 664.000, 52.540], ["M9", 664.000, 58.540], ["M9", 664.000, 64.540],
  ["M9", 4.000, 101.365], ["M9", 4.000, 106.540], ["M9", 4.000, 112.540], ["M9", 10.000, 101.365], ["M9", 10.000, 106.540], ["M9", 10.000, 112.540], ["M9", 16.000, 101.365], ["M9", 16.000, 106.540], ["M9", 16.000, 112.540],
  ["M9", 106.000, 101.365], ["M9", 106.000, 106.540], ["M9", 106.000, 112.540], ["M9", 112.000, 101.365], ["M9", 112.000, 106.540], ["M9", 112.000, 112.540], ["M9", 117.778, 101.365], ["M9", 117.778, 106.540], ["M9", 117.778, 112.540],
  ["M9", 202.778, 101.365], ["M9", 202.778, 106.540], ["M9", 202.778, 112.540], ["M9", 208.000, 101.365], ["M9", 208.000, 106.540], ["M9", 208.000, 112.540], ["M9", 214.000, 101.365], ["M9", 214.000, 106.540], ["M9", 214.000, 112.540],
  ["M9", 304.000, 101.365], ["M9", 304.000, 106.540], ["M9", 304.000, 112.540], ["M9", 310.000, 101.365], ["M9", 310.000, 106.540], ["M9", 310.000, 112.540], ["M9", 316.000, 101.365], ["M9", 316.000, 106.540], ["M9", 316.000, 112.540],
  ["M9", 406.000, 101.365], ["M9", 406.000, 106.540], ["M9", 406.000, 112.540], ["M9", 412.000, 101.365], ["M9", 412.000, 106.540], ["M9", 412.000, 112.540], ["M9", 417.778, 101.365], ["M9", 417.778, 106.540], ["M9", 417.778, 112.540],
  ["M9", 502.778, 101.365], ["M9", 502.778, 106.540], ["M9", 502.778, 112.540], ["M9", 508.000, 101.365], ["M9", 508.000, 106.540], ["M9", 508.000, 112.540], ["M9", 514.000, 101.365], ["M9", 514.000, 106.540], ["M9", 514.000, 112.540],
  ["M9", 604.000, 101.365], ["M9", 604.000, 106.540], ["M9", 604.000, 112.540], ["M9", 610.000, 101.365], ["M9", 610.000, 106.540], ["M9", 610.000, 112.540], ["M9", 616.000, 101.365], ["M9", 616.000, 106.540], ["M9", 616.000, 112.540],
  ["M9", 52.778, 154.540], ["M9", 52.778, 160.540], ["M9", 52.778, 166.365], ["M9", 58.000, 154.540], ["M9", 58.000, 160.540], ["M9", 58.000, 166.365], ["M9", 64.000, 154.540], ["M9", 64.000, 160.540], ["M9", 64.000, 166.365],
  ["M9", 154.000, 154.540], ["M9", 154.000, 160.540], ["M9", 154.000, 166.365], ["M9", 160.000, 154.540], ["M9", 160.000, 160.540], ["M9", 160.000, 166.365], ["M9", 166.000, 154.540], ["M9", 166.000, 160.540], ["M9", 166.000, 166.365],
  ["M9", 256.000, 154.540], ["M9", 256.000, 160.540], ["M9", 256.000, 166.365], ["M9", 262.000, 154.540], ["M9", 262.000, 160.540], ["M9", 262.000, 166.365], ["M9", 267.778, 154.540], ["M9", 267.778, 160.540], ["M9", 267.778, 166.365],
  ["M9", 352.778, 154.540], ["M9", 352.778, 160.540], ["M9", 352.778, 166.365], ["M9", 358.000, 154.540], ["M9", 358.000, 160.540], ["M9", 358.000, 166.365], ["M9", 364.000, 154.540], ["M9", 364.000, 160.540], ["M9", 364.000, 166.365],
  ["M9", 454.000, 154.540], ["M9", 454.000, 160.540], ["M9", 454.000, 166.365], ["M9", 460.000, 154.540], ["M9", 460.000, 160.540], ["M9", 460.000, 166.365], ["M9", 466.000, 154.540], ["M9", 466.000, 160.540], ["M9", 466.000, 166.365],
  ["M9", 556.000, 154.540], ["M9", 556.000, 160.540], ["M9", 556.000, 166.365], ["M9", 562.000, 154.540], ["M9", 562.000, 160.540], ["M9", 562.000, 166.365], ["M9", 567.778, 154.540], ["M9", 567.778, 160.540], ["M9", 567.778, 166.365],
  ["M9", 652.778, 154.540], ["M9", 652.778, 160.540], ["M9", 652.778, 166.365], ["M9", 658.000, 154.540], ["M9", 658.000, 160.540], ["M9", 658.000, 166.365], ["M9", 664.000, 154.540], ["M9", 664.000, 160.540], ["M9", 664.000, 166.365],
  ["M9", 4.000, 202.540], ["M9", 4.000, 208.540], ["M9", 4.000, 214.540], ["M9", 10.000, 202.540], ["M9", 10.000, 208.540], ["M9", 10.000, 214.540], ["M9", 16.000, 202.540], ["M9", 16.000, 208.540], ["M9", 16.000, 214.540],
  ["M9", 106.000, 202.540], ["M9", 106.000, 208.540], ["M9", 106.000, 214.540], ["M9", 112.000, 202.540], ["M9", 112.000, 208.540], ["M9", 112.000, 214.540], ["M9", 117.778, 202.540], ["M9", 117.778, 208.540], ["M9", 117.778, 214.540],
  ["M9", 202.778, 202.540], ["M9", 202.778, 208.540], ["M9", 202.778, 214.540], ["M9", 208.000, 202.540], ["M9", 208.000, 208.540], ["M9", 208.000, 214.540], ["M9", 214.000, 202.540], ["M9", 214.000, 208.540], ["M9", 214.000, 214.540],
  ["M9", 304.000, 202.540], ["M9", 304.000, 208.540], ["M9", 304.000, 214.540], ["M9", 310.000, 202.540], ["M9", 310.000, 208.540], ["M9", 310.000, 214.540], ["M9", 316.000, 202.540], ["M9", 316.000, 208.540], ["M9", 316.000, 214.540],
  ["M9", 406.000, 202.540], ["M9", 406.000, 208.540], ["M9", 406.000, 214.540], ["M9", 412.000, 202.540], ["M9", 412.000, 208.540], ["M9", 412.000, 214.540], ["M9", 417.778, 202.540], ["M9", 417.778, 208.540], ["M9", 417.778, 214.540],
  ["M9", 502.778, 202.540], ["M9", 502.778, 208.540], ["M9", 502.778, 214.540], ["M9", 508.000, 202.540], ["M9", 508.000, 208.540], ["M9", 508.000, 214.540], ["M9", 514.000, 202.540], ["M9", 514.000, 208.540], ["M9", 514.000, 214.540],
  ["M9", 604.000, 202.540], ["M9", 604.000, 208.540], ["M9", 604.000, 214.540], ["M9", 610.000, 202.540], ["M9", 610.000, 208.540], ["M9", 610.000, 214.540], ["M9", 616.000, 202.540], ["M9", 616.000, 208.540], ["M9", 616.000, 214.540],
  ["M9", 52.778, 251.365], ["M9", 52.778, 256.540], ["M9", 52.778, 262.540], ["M9", 58.000, 251.365], ["M9", 58.000, 256.540], ["M9", 58.000, 262.540], ["M9", 64.000, 251.365], ["M9", 64.000, 256.540], ["M9", 64.000, 262.540],
  ["M9", 154.000, 251.365], ["M9", 154.000, 256.540], ["M9", 154.000, 262.540], ["M9", 160.000, 251.365], ["M9", 160.000, 256.540], ["M9", 160.000, 262.540], ["M9", 166.000, 251.365], ["M9", 166.000, 256.540], ["M9", 166.000, 262.540],
  ["M9", 256.000, 251.365], ["M9", 256.000, 256.540], ["M9", 256.000, 262.540], ["M9", 262.000, 251.365], ["M9", 262.000, 256.540], ["M9", 262.000, 262.540], ["M9", 267.778, 251.365], ["M9", 267.778, 256.540], ["M9", 267.778, 262.540],
  ["M9", 352.778, 251.365], ["M9", 352.778, 256.540], ["M9", 352.778, 262.540], ["M9", 358.000, 251.365], ["M9", 358.000, 256.540], ["M9", 358.000, 262.540], ["M9", 364.000, 251.365], ["M9", 364.000, 256.540], ["M9", 364.000, 262.540],
  ["M9", 454.000, 251.365], ["M9", 454.000, 256.540], ["M9", 454.000, 262.540], ["M9", 460.000, 251.365], ["M9", 460.000, 256.540], ["M9", 460.000, 262.540], ["M9", 466.000, 251.365], ["M9", 466.000, 256.540], ["M9", 466.000, 262.540],
  ["M9", 556.000, 251.365], ["M9", 556.000, 256.540], ["M9", 556.000, 262.540], ["M9", 562.000, 251.365], ["M9", 562.000, 256.540], ["M9", 562.000, 262.540], ["M9", 567.778, 251.365], ["M9", 567.778, 256.540], ["M9", 567.778, 262.540],
  ["M9", 652.778, 251.365], ["M9", 652.778, 256.540], ["M9", 652.778, 262.540], ["M9", 658.000, 251.365], ["M9", 658.000, 256.540], ["M9", 658.000, 262.540], ["M9", 664.000, 251.365], ["M9", 664.000, 256.540], ["M9", 664.000, 262.540],
]
sources.VSS = [
  ["M9", 55.000, 1.865], ["M9", 55.000, 7.540], ["M9", 55.000, 13.540], ["M9", 61.000, 1.865], ["M9", 61.000, 7.540], ["M9", 61.000, 13.540], ["M9", 67.000, 1.865], ["M9", 67.000, 7.540], ["M9", 67.000, 13.540],
  ["M9", 157.000, 1.865], ["M9", 157.000, 7.540], ["M9", 157.000, 13.540], ["M9", 163.000, 1.865], ["M9", 163.000, 7.540], ["M9", 163.000, 13.540], ["M9", 168.278, 1.865], ["M9", 168.278, 7.540], ["M9", 168.278, 13.540],
  ["M9", 253.278, 1.865], ["M9", 253.278, 7.540], ["M9", 253.278, 13.540], ["M9", 259.000, 1.865], ["M9", 259.000, 7.540], ["M9", 259.000, 13.540], ["M9", 265.000, 1.865], ["M9", 265.000, 7.540], ["M9", 265.000, 13.540],
  ["M9", 355.000, 1.865], ["M9", 355.000, 7.540], ["M9", 355.000, 13.540], ["M9", 361.000, 1.865], ["M9", 361.000, 7.540], ["M9", 361.000, 13.540], ["M9", 367.000, 1.865], ["M9", 367.000, 7.540], ["M9", 367.000, 13.540],
  ["M9", 457.000, 1.865], ["M9", 457.000, 7.540], ["M9", 457.000, 13.540], ["M9", 463.000, 1.865], ["M9", 463.000, 7.540], ["M9", 463.000, 13.540], ["M9", 468.278, 1.865], ["M9", 468.278, 7.540], ["M9", 468.278, 13.540],
  ["M9", 553.278, 1.865], ["M9", 553.278, 7.540], ["M9", 553.278, 13.540], ["M9", 559.000, 1.865], ["M9", 559.000, 7.540], ["M9", 559.000, 13.540], ["M9", 565.000, 1.865], ["M9", 565.000, 7.540], ["M9", 565.000, 13.540],
  ["M9", 655.000, 1.865], ["M9", 655.000, 7.540], ["M9", 655.000, 13.540], ["M9", 661.000, 1.865], ["M9", 661.000, 7.540], ["M9", 661.000, 13.540], ["M9", 667.000, 1.865], ["M9", 667.000, 7.540], ["M9", 667.000, 13.540],
  ["M9", 7.000, 55.540], ["M9", 7.000, 61.540], ["M9", 7.000, 66.865], ["M9", 13.000, 55.540], ["M9", 13.000, 61.540], ["M9", 13.000, 66.865], ["M9", 18.278, 55.540], ["M9", 18.278, 61.540], ["M9", 18.278, 66.865],
  ["M9", 103.278, 55.540], ["M9", 103.278, 61.540], ["M9", 103.278, 66.865], ["M9", 109.000, 55.540], ["M9", 109.000, 61.540], ["M9", 109.000, 66.865], ["M9", 115.000, 55.540], ["M9", 115.000, 61.540], ["M9", 115.000, 66.865],
  ["M9", 205.000, 55.540], ["M9", 205.000, 61.540], ["M9", 205.000, 66.865], ["M9", 211.000, 55.540], ["M9", 211.000, 61.540], ["M9", 211.000, 66.865], ["M9", 217.000, 55.540], ["M9", 217.000, 61.540], ["M9", 217.000, 66.865],
  ["M9", 307.000, 55.540], ["M9", 307.000, 61.540], ["M9", 307.000, 66.865], ["M9", 313.000, 55.540], ["M9", 313.000, 61.540], ["M9", 313.000, 66.865], ["M9", 318.278, 55.540], ["M9", 318.278, 61.540], ["M9", 318.278, 66.865],
  ["M9", 403.278, 55.540], ["M9", 403.278, 61.540], ["M9", 403.278, 66.865], ["M9", 409.000, 55.540], ["M9", 409.000, 61.540], ["M9", 409.000, 66.865], ["M9", 415.000, 55.540], ["M9", 415.000, 61.540], ["M9", 415.000, 66.865],
  ["M9", 505.000, 55.540], ["M9", 505.000, 61.540], ["M9", 505.000, 66.865], ["M9", 511.000, 55.540], ["M9", 511.000, 61.540], ["M9", 511.000, 66.865], ["M9", 517.000, 55.540], ["M9", 517.000, 61.540], ["M9", 517.000, 66.865],
  ["M9", 607.000, 55.540], ["M9", 607.000, 61.540], ["M9", 607.000, 66.865], ["M9", 613.000, 55.540], ["M9", 613.000, 61.540], ["M9", 613.000, 66.865], ["M9", 618.278, 55.540], ["M9", 618.278, 61.540], ["M9", 618.278, 66.865],
  ["M9", 55.000, 103.540], ["M9", 55.000, 109.540], ["M9", 55.000, 115.540], ["M9", 61.000, 103.540], ["M9", 61.000, 109.540], ["M9", 61.000, 115.540], ["M9", 67.000, 103.540], ["M9", 67.000, 109.540], ["M9", 67.000, 115.540],
  ["M9", 157.000, 103.540], ["M9", 157.000, 109.540], ["M9", 157.000, 115.540], ["M9", 163.000, 103.540], ["M9", 163.000, 109.540], ["M9", 163.000, 115.540], ["M9", 168.278, 103.540], ["M9", 168.278, 109.540], ["M9", 168.278, 115.540],
  ["M9", 253.278, 103.540], ["M9", 253.278, 109.540], ["M9", 253.278, 115.540], ["M9", 259.000, 103.540], ["M9", 259.000, 109.540], ["M9", 259.000, 115.540], ["M9", 265.000, 103.540], ["M9", 265.000, 109.540], ["M9", 265.000, 115.540],
  ["M9", 355.000, 103.540], ["M9", 355.000, 109.540], ["M9", 355.000, 115.540], ["M9", 361.000, 103.540], ["M9", 361.000, 109.540], ["M9", 361.000, 115.540], ["M9", 367.000, 103.540], ["M9", 367.000, 109.540], ["M9", 367.000, 115.540],
  ["M9", 457.000, 103.540], ["M9", 457.000, 109.540], ["M9", 457.000, 115.540], ["M9", 463.000, 103.540], ["M9", 463.000, 109.540], ["M9", 463.000, 115.540], ["M9", 468.278, 103.540], ["M9", 468.278, 109.540], ["M9", 468.278, 115.540],
  ["M9", 553.278, 103.540], ["M9", 553.278, 109.540], ["M9", 553.278, 115.540], ["M9", 559.000, 103.540], ["M9", 559.000, 109.540], ["M9", 559.000, 115.540], ["M9", 565.000, 103.540], ["M9", 565.000, 109.540], ["M9", 565.000, 115.540],
  ["M9", 655.000, 103.540], ["M9", 655.000, 109.540], ["M9", 655.000, 115.540], ["M9", 661.000, 103.540], ["M9", 661.000, 109.540], ["M9", 661.000, 115.540], ["M9", 667.000, 103.540], ["M9", 667.000, 109.540], ["M9", 667.000, 115.540],
  ["M9", 7.000, 151.865], ["M9", 7.000, 157.540], ["M9", 7.000, 163.540], ["M9", 13.000, 151.865], ["M9", 13.000, 157.540], ["M9", 13.000, 163.540], ["M9", 18.278, 151.865], ["M9", 18.278, 157.540], ["M9", 18.278, 163.540],
  ["M9", 103.278, 151.865], ["M9", 103.278, 157.540], ["M9", 103.278, 163.540], ["M9", 109.000, 151.865], ["M9", 109.000, 157.540], ["M9", 109.000, 163.540], ["M9", 115.000, 151.865], ["M9", 115.000, 157.540], ["M9", 115.000, 163.540],
  ["M9", 205.000, 151.865], ["M9", 205.000, 157.540], ["M9", 205.000, 163.540], ["M9", 211.000, 151.865], ["M9", 211.000, 157.540], ["M9", 211.000, 163.540], ["M9", 217.000, 151.865], ["M9", 217.000, 157.540], ["M9", 217.000, 163.540],
  ["M9", 307.000, 151.865], ["M9", 307.000, 157.540], ["M9", 307.000, 163.540], ["M9", 313.000, 151.865], ["M9", 313.000, 157.540], ["M9", 313.000, 163.540], ["M9", 318.278, 151.865], ["M9", 318.278, 157.540], ["M9", 318.278, 163.540],
  ["M9", 403.278, 151.865], ["M9", 403.278, 157.540], ["M9", 403.278, 163.540], ["M9", 409.000, 151.865], ["M9", 409.000, 157.540], ["M9", 409.000, 163.540], ["M9", 415.000, 151.865], ["M9", 415.000, 157.540], ["M9", 415.000, 163.540],
  ["M9", 505.000, 151.865], ["M9", 505.000, 157.540], ["M9", 505.000, 163.540], ["M9", 511.000, 151.865], ["M9", 511.000, 157.540], ["M9", 511.000, 163.540], ["M9", 517.000, 151.865], ["M9", 517.000, 157.540], ["M9", 517.000, 163.540],
  ["M9", 607.000, 151.865], ["M9", 607.000, 157.540], ["M9", 607.000, 163.540], ["M9", 613.000, 151.865], ["M9", 613.000, 157.540], ["M9", 613.000, 163.540], ["M9", 618.278, 151.865], ["M9", 618.278, 157.540], ["M9", 618.278, 163.540],
  ["M9", 55.000, 205.540], ["M9", 55.000, 211.540], ["M9", 55.000, 216.865], ["M9", 61.000, 205.540], ["M9", 61.000, 211.540], ["M9", 61.000, 216.865], ["M9", 67.000, 205.540], ["M9", 67.000, 211.540], ["M9", 67.000, 216.865],
  ["M9", 157.000, 205.540], ["M9", 157.000, 211.540], ["M9", 157.000, 216.865], ["M9", 163.000, 205.540], ["M9", 163.000, 211.540], ["M9", 163.000, 216.865], ["M9", 168.278, 205.540], ["M9", 168.278, 211.540], ["M9", 168.278, 216.865],
  ["M9", 253.278, 205.540], ["M9", 253.278, 211.540], ["M9", 253.278, 216.865], ["M9", 259.000, 205.540], ["M9", 259.000, 211.540], ["M9", 259.000, 216.865], ["M9", 265.000, 205.540], ["M9", 265.000, 211.540], ["M9", 265.000, 216.865],
  ["M9", 355.000, 205.540], ["M9", 355.000, 211.540], ["M9", 355.000, 216.865], ["M9", 361.000, 205.540], ["M9", 361.000, 211.540], ["M9", 361.000, 216.865], ["M9", 367.000, 205.540], ["M9", 367.000, 211.540], ["M9", 367.000, 216.865],
  ["M9", 457.000, 205.540], ["M9", 457.000, 211.540], ["M9", 457.000, 216.865], ["M9", 463.000, 205.540], ["M9", 463.000, 211.540], ["M9", 463.000, 216.865], ["M9", 468.278, 205.540], ["M9", 468.278, 211.540], ["M9", 468.278, 216.865],
  ["M9", 553.278, 205.540], ["M9", 553.278, 211.540], ["M9", 553.278, 216.865], ["M9", 559.000, 205.540], ["M9", 559.000, 211.540], ["M9", 559.000, 216.865], ["M9", 565.000, 205.540], ["M9", 565.000, 211.540], ["M9", 565.000, 216.865],
  ["M9", 655.000, 205.540], ["M9", 655.000, 211.540], ["M9", 655.000, 216.865], ["M9", 661.000, 205.540], ["M9", 661.000, 211.540], ["M9", 661.000, 216.865], ["M9", 667.000, 205.540], ["M9", 667.000, 211.540], ["M9", 667.000, 216.865],
  ["M9", 7.000, 253.540], ["M9", 7.000, 259.540], ["M9", 7.000, 265.540], ["M9", 13.000, 253.540], ["M9", 13.000, 259.540], ["M9", 13.000, 265.540], ["M9", 18.278, 253.540], ["M9", 18.278, 259.540], ["M9", 18.278, 265.540],
  ["M9", 103.278, 253.540], ["M9", 103.278, 259.540], ["M9", 103.278, 265.540], ["M9", 109.000, 253.540], ["M9", 109.000, 259.540], ["M9", 109.000, 265.540], ["M9", 115.000, 253.540], ["M9", 115.000, 259.540], ["M9", 115.000, 265.540],
  ["M9", 205.000, 253.540], ["M9", 205.000, 259.540], ["M9", 205.000, 265.540], ["M9", 211.000, 253.540], ["M9", 211.000, 259.540], ["M9", 211.000, 265.540], ["M9", 217.000, 253.540], ["M9", 217.000, 259.540], ["M9", 217.000, 265.540],
  ["M9", 307.000, 253.540], ["M9", 307.000, 259.540], ["M9", 307.000, 265.540], ["M9", 313.000, 253.540], ["M9", 313.000, 259.540], ["M9", 313.000, 265.540], ["M9", 318.278, 253.540], ["M9", 318.278, 259.540], ["M9", 318.278, 265.540],
  ["M9", 403.278, 253.540], ["M9", 403.278, 259.540], ["M9", 403.278, 265.540], ["M9", 409.000, 253.540], ["M9", 409.000, 259.540], ["M9", 409.000, 265.540], ["M9", 415.000, 253.540], ["M9", 415.000, 259.540], ["M9", 415.000, 265.540],
  ["M9", 505.000, 253.540], ["M9", 505.000, 259.540], ["M9", 505.000, 265.540], ["M9", 511.000, 253.540], ["M9", 511.000, 259.540], ["M9", 511.000, 265.540], ["M9", 517.000, 253.540], ["M9", 517.000, 259.540], ["M9", 517.000, 265.540],
  ["M9", 607.000, 253.540], ["M9", 607.000, 259.540], ["M9", 607.000, 265.540], ["M9", 613.000, 253.540], ["M9", 613.000, 259.540], ["M9", 613.000, 265.540], ["M9", 618.278, 253.540], ["M9", 618.278, 259.540], ["M9", 618.278, 265.540],
]
