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

# Synthesis joins the beat bus's valid, start and energy marks with their
# copies in the start register, so the bus's registers and those they enable
# lose their partners. Unused register address and read bits are removed. The
# equivalence check proves the final netlist equal to the RTL.
[[retimed]]
registers = ["u_readout.g_stage*", "u_readout.bus_*", "u_readout.end_*", "u_readout.rank_sent", "u_readout.energy_lane*", "u_reg_file.access_address*", "u_reg_file.body_address*", "u_reg_file.read_result*"]
reason = "synthesis joins equal registers of the beat bus and drops unused register bits; the equivalence check proves the final netlist"

# the register handshake between reg_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_file.acknowledge"]
reason = "request and acknowledge levels of the four-phase handshake, each through two flip-flops in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_write", "u_reg_port.request_address", "u_reg_port.request_data"]
to = ["u_reg_file.access_write", "u_reg_file.access_address", "u_reg_file.access_data"]
reason = "held while the request level is high and taken only after its synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.read_data"]
to = ["u_reg_port.reg_rdata"]
reason = "held while the acknowledge level is high and taken only after its synchroniser"

# each reset into its own synchroniser
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.first_stage", "u_core_reset.second_stage"]
reason = "asynchronous assertion, deassertion synchronised to core_clk"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset.first_stage", "u_reg_reset.second_stage"]
reason = "asynchronous assertion, deassertion synchronised to reg_clk"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_port_core_reset.first_stage", "u_port_core_reset.second_stage"]
reason = "the core reset as the register port sees it: asynchronous assertion, deassertion synchronised to reg_clk"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "registers are 32-bit words at byte addresses, so address bits 1 and 0 select nothing, and no writable field lies above bit 15 (Hebden-DAS interface, Registers)"

# The 14 x 6 bumps on a 50 um grid over the die, VDD and VSS alternating in
# rows and columns, are the only feed points. Each is fed where its own net's
# M9 and M8 straps cross under its 16 um pad. scripts/bumps.py writes these
# lists from the floorplan's DEF, one bump a line.
[power]
sources.VDD = [
  ["M9", 10.666, 5.525], ["M9", 10.666, 10.540], ["M9", 10.666, 16.540], ["M9", 16.000, 5.525], ["M9", 16.000, 10.540], ["M9", 16.000, 16.540], ["M9", 22.000, 5.525], ["M9", 22.000, 10.540], ["M9", 22.000, 16.540],
  ["M9", 112.000, 5.525], ["M9", 112.000, 10.540], ["M9", 112.000, 16.540], ["M9", 118.000, 5.525], ["M9", 118.000, 10.540], ["M9", 118.000, 16.540], ["M9", 124.000, 5.525], ["M9", 124.000, 10.540], ["M9", 124.000, 16.540],
  ["M9", 214.000, 5.525], ["M9", 214.000, 10.540], ["M9", 214.000, 16.540], ["M9", 220.000, 5.525], ["M9", 220.000, 10.540], ["M9", 220.000, 16.540], ["M9", 225.666, 5.525], ["M9", 225.666, 10.540], ["M9", 225.666, 16.540],
  ["M9", 310.666, 5.525], ["M9", 310.666, 10.540], ["M9", 310.666, 16.540], ["M9", 316.000, 5.525], ["M9", 316.000, 10.540], ["M9", 316.000, 16.540], ["M9", 322.000, 5.525], ["M9", 322.000, 10.540], ["M9", 322.000, 16.540],
  ["M9", 412.000, 5.525], ["M9", 412.000, 10.540], ["M9", 412.000, 16.540], ["M9", 418.000, 5.525], ["M9", 418.000, 10.540], ["M9", 418.000, 16.540], ["M9", 424.000, 5.525], ["M9", 424.000, 10.540], ["M9", 424.000, 16.540],
  ["M9", 514.000, 5.525], ["M9", 514.000, 10.540], ["M9", 514.000, 16.540], ["M9", 520.000, 5.525], ["M9", 520.000, 10.540], ["M9", 520.000, 16.540], ["M9", 525.666, 5.525], ["M9", 525.666, 10.540], ["M9", 525.666, 16.540],
  ["M9", 610.666, 5.525], ["M9", 610.666, 10.540], ["M9", 610.666, 16.540], ["M9", 616.000, 5.525], ["M9", 616.000, 10.540], ["M9", 616.000, 16.540], ["M9", 622.000, 5.525], ["M9", 622.000, 10.540], ["M9", 622.000, 16.540],
  ["M9", 64.000, 58.540], ["M9", 64.000, 64.540], ["M9", 64.000, 70.525], ["M9", 70.000, 58.540], ["M9", 70.000, 64.540], ["M9", 70.000, 70.525], ["M9", 75.666, 58.540], ["M9", 75.666, 64.540], ["M9", 75.666, 70.525],
  ["M9", 160.666, 58.540], ["M9", 160.666, 64.540], ["M9", 160.666, 70.525], ["M9", 166.000, 58.540], ["M9", 166.000, 64.540], ["M9", 166.000, 70.525], ["M9", 172.000, 58.540], ["M9", 172.000, 64.540], ["M9", 172.000, 70.525],
  ["M9", 262.000, 58.540], ["M9", 262.000, 64.540], ["M9", 262.000, 70.525], ["M9", 268.000, 58.540], ["M9", 268.000, 64.540], ["M9", 268.000, 70.525], ["M9", 274.000, 58.540], ["M9", 274.000, 64.540], ["M9", 274.000, 70.525],
  ["M9", 364.000, 58.540], ["M9", 364.000, 64.540], ["M9", 364.000, 70.525], ["M9", 370.000, 58.540], ["M9", 370.000, 64.540], ["M9", 370.000, 70.525], ["M9", 375.666, 58.540], ["M9", 375.666, 64.540], ["M9", 375.666, 70.525],
  ["M9", 460.666, 58.540], ["M9", 460.666, 64.540], ["M9", 460.666, 70.525], ["M9", 466.000, 58.540], ["M9", 466.000, 64.540], ["M9", 466.000, 70.525], ["M9", 472.000, 58.540], ["M9", 472.000, 64.540], ["M9", 472.000, 70.525],
  ["M9", 562.000, 58.540], ["M9", 562.000, 64.540], ["M9", 562.000, 70.525], ["M9", 568.000, 58.540], ["M9", 568.000, 64.540], ["M9", 568.000, 70.525], ["M9", 574.000, 58.540], ["M9", 574.000, 64.540], ["M9", 574.000, 70.525],
  ["M9", 664.000, 58.540], ["M9", 664.000, 64.540], ["M9", 664.000, 70.525], ["M9", 670.000, 58.540], ["M9", 670.000, 64.540], ["M9", 670.000, 70.525], ["M9", 675.666, 58.540], ["M9", 675.666, 64.540], ["M9", 675.666, 70.525],
  ["M9", 10.666, 106.540], ["M9", 10.666, 112.540], ["M9", 10.666, 118.540], ["M9", 16.000, 106.540], ["M9", 16.000, 112.540], ["M9", 16.000, 118.540], ["M9", 22.000, 106.540], ["M9", 22.000, 112.540], ["M9", 22.000, 118.540],
  ["M9", 112.000, 106.540], ["M9", 112.000, 112.540], ["M9", 112.000, 118.540], ["M9", 118.000, 106.540], ["M9", 118.000, 112.540], ["M9", 118.000, 118.540], ["M9", 124.000, 106.540], ["M9", 124.000, 112.540], ["M9", 124.000, 118.540],
  ["M9", 214.000, 106.540], ["M9", 214.000, 112.540], ["M9", 214.000, 118.540], ["M9", 220.000, 106.540], ["M9", 220.000, 112.540], ["M9", 220.000, 118.540], ["M9", 225.666, 106.540], ["M9", 225.666, 112.540], ["M9", 225.666, 118.540],
  ["M9", 310.666, 106.540], ["M9", 310.666, 112.540], ["M9", 310.666, 118.540], ["M9", 316.000, 106.540], ["M9", 316.000, 112.540], ["M9", 316.000, 118.540], ["M9", 322.000, 106.540], ["M9", 322.000, 112.540], ["M9", 322.000, 118.540],
  ["M9", 412.000, 106.540], ["M9", 412.000, 112.540], ["M9", 412.000, 118.540], ["M9", 418.000, 106.540], ["M9", 418.000, 112.540], ["M9", 418.000, 118.540], ["M9", 424.000, 106.540], ["M9", 424.000, 112.540], ["M9", 424.000, 118.540],
  ["M9", 514.000, 106.540], ["M9", 514.000, 112.540], ["M9", 514.000, 118.540], ["M9", 520.000, 106.540], ["M9", 520.000, 112.540], ["M9", 520.000, 118.540], ["M9", 525.666, 106.540], ["M9", 525.666, 112.540], ["M9", 525.666, 118.540],
  ["M9", 610.666, 106.540], ["M9", 610.666, 112.540], ["M9", 610.666, 118.540], ["M9", 616.000, 106.540], ["M9", 616.000, 112.540], ["M9", 616.000, 118.540], ["M9", 622.000, 106.540], ["M9", 622.000, 112.540], ["M9", 622.000, 118.540],
  ["M9", 64.000, 155.525], ["M9", 64.000, 160.540], ["M9", 64.000, 166.540], ["M9", 70.000, 155.525], ["M9", 70.000, 160.540], ["M9", 70.000, 166.540], ["M9", 75.666, 155.525], ["M9", 75.666, 160.540], ["M9", 75.666, 166.540],
  ["M9", 160.666, 155.525], ["M9", 160.666, 160.540], ["M9", 160.666, 166.540], ["M9", 166.000, 155.525], ["M9", 166.000, 160.540], ["M9", 166.000, 166.540], ["M9", 172.000, 155.525], ["M9", 172.000, 160.540], ["M9", 172.000, 166.540],
  ["M9", 262.000, 155.525], ["M9", 262.000, 160.540], ["M9", 262.000, 166.540], ["M9", 268.000, 155.525], ["M9", 268.000, 160.540], ["M9", 268.000, 166.540], ["M9", 274.000, 155.525], ["M9", 274.000, 160.540], ["M9", 274.000, 166.540],
  ["M9", 364.000, 155.525], ["M9", 364.000, 160.540], ["M9", 364.000, 166.540], ["M9", 370.000, 155.525], ["M9", 370.000, 160.540], ["M9", 370.000, 166.540], ["M9", 375.666, 155.525], ["M9", 375.666, 160.540], ["M9", 375.666, 166.540],
  ["M9", 460.666, 155.525], ["M9", 460.666, 160.540], ["M9", 460.666, 166.540], ["M9", 466.000, 155.525], ["M9", 466.000, 160.540], ["M9", 466.000, 166.540], ["M9", 472.000, 155.525], ["M9", 472.000, 160.540], ["M9", 472.000, 166.540],
  ["M9", 562.000, 155.525], ["M9", 562.000, 160.540], ["M9", 562.000, 166.540], ["M9", 568.000, 155.525], ["M9", 568.000, 160.540], ["M9", 568.000, 166.540], ["M9", 574.000, 155.525], ["M9", 574.000, 160.540], ["M9", 574.000, 166.540],
  ["M9", 664.000, 155.525], ["M9", 664.000, 160.540], ["M9", 664.000, 166.540], ["M9", 670.000, 155.525], ["M9", 670.000, 160.540], ["M9", 670.000, 166.540], ["M9", 675.666, 155.525], ["M9", 675.666, 160.540], ["M9", 675.666, 166.540],
  ["M9", 10.666, 208.540], ["M9", 10.666, 214.540], ["M9", 10.666, 220.525], ["M9", 16.000, 208.540], ["M9", 16.000, 214.540], ["M9", 16.000, 220.525], ["M9", 22.000, 208.540], ["M9", 22.000, 214.540], ["M9", 22.000, 220.525],
  ["M9", 112.000, 208.540], ["M9", 112.000, 214.540], ["M9", 112.000, 220.525], ["M9", 118.000, 208.540], ["M9", 118.000, 214.540], ["M9", 118.000, 220.525], ["M9", 124.000, 208.540], ["M9", 124.000, 214.540], ["M9", 124.000, 220.525],
  ["M9", 214.000, 208.540], ["M9", 214.000, 214.540], ["M9", 214.000, 220.525], ["M9", 220.000, 208.540], ["M9", 220.000, 214.540], ["M9", 220.000, 220.525], ["M9", 225.666, 208.540], ["M9", 225.666, 214.540], ["M9", 225.666, 220.525],
  ["M9", 310.666, 208.540], ["M9", 310.666, 214.540], ["M9", 310.666, 220.525], ["M9", 316.000, 208.540], ["M9", 316.000, 214.540], ["M9", 316.000, 220.525], ["M9", 322.000, 208.540], ["M9", 322.000, 214.540], ["M9", 322.000, 220.525],
  ["M9", 412.000, 208.540], ["M9", 412.000, 214.540], ["M9", 412.000, 220.525], ["M9", 418.000, 208.540], ["M9", 418.000, 214.540], ["M9", 418.000, 220.525], ["M9", 424.000, 208.540], ["M9", 424.000, 214.540], ["M9", 424.000, 220.525],
  ["M9", 514.000, 208.540], ["M9", 514.000, 214.540], ["M9", 514.000, 220.525], ["M9", 520.000, 208.540], ["M9", 520.000, 214.540], ["M9", 520.000, 220.525], ["M9", 525.666, 208.540], ["M9", 525.666, 214.540], ["M9", 525.666, 220.525],
  ["M9", 610.666, 208.540], ["M9", 610.666, 214.540], ["M9", 610.666, 220.525], ["M9", 616.000, 208.540], ["M9", 616.000, 214.540], ["M9", 616.000, 220.525], ["M9", 622.000, 208.540], ["M9", 622.000, 214.540], ["M9", 622.000, 220.525],
  ["M9", 64.000, 256.540], ["M9", 64.000, 262.540], ["M9", 64.000, 268.540], ["M9", 70.000, 256.540], ["M9", 70.000, 262.540], ["M9", 70.000, 268.540], ["M9", 75.666, 256.540], ["M9", 75.666, 262.540], ["M9", 75.666, 268.540],
  ["M9", 160.666, 256.540], ["M9", 160.666, 262.540], ["M9", 160.666, 268.540], ["M9", 166.000, 256.540], ["M9", 166.000, 262.540], ["M9", 166.000, 268.540], ["M9", 172.000, 256.540], ["M9", 172.000, 262.540], ["M9", 172.000, 268.540],
  ["M9", 262.000, 256.540], ["M9", 262.000, 262.540], ["M9", 262.000, 268.540], ["M9", 268.000, 256.540], ["M9", 268.000, 262.540], ["M9", 268.000, 268.540], ["M9", 274.000, 256.540], ["M9", 274.000, 262.540], ["M9", 274.000, 268.540],
  ["M9", 364.000, 256.540], ["M9", 364.000, 262.540], ["M9", 364.000, 268.540], ["M9", 370.000, 256.540], ["M9", 370.000, 262.540], ["M9", 370.000, 268.540], ["M9", 375.666, 256.540], ["M9", 375.666, 262.540], ["M9", 375.666, 268.540],
  ["M9", 460.666, 256.540], ["M9", 460.666, 262.540], ["M9", 460.666, 268.540], ["M9", 466.000, 256.540], ["M9", 466.000, 262.540], ["M9", 466.000, 268.540], ["M9", 472.000, 256.540], ["M9", 472.000, 262.540], ["M9", 472.000, 268.540],
  ["M9", 562.000, 256.540], ["M9", 562.000, 262.540], ["M9", 562.000, 268.540], ["M9", 568.000, 256.540], ["M9", 568.000, 262.540], ["M9", 568.000, 268.540], ["M9", 574.000, 256.540], ["M9", 574.000, 262.540], ["M9", 574.000, 268.540],
  ["M9", 664.000, 256.540], ["M9", 664.000, 262.540], ["M9", 664.000, 268.540], ["M9", 670.000, 256.540], ["M9", 670.000, 262.540], ["M9", 670.000, 268.540], ["M9", 675.666, 256.540], ["M9", 675.666, 262.540], ["M9", 675.666, 268.540],
]
sources.VSS = [
  ["M9", 61.166, 7.540], ["M9", 61.166, 13.540], ["M9", 61.166, 19.540], ["M9", 67.000, 7.540], ["M9", 67.000, 13.540], ["M9", 67.000, 19.540], ["M9", 73.000, 7.540], ["M9", 73.000, 13.540], ["M9", 73.000, 19.540],
  ["M9", 163.000, 7.540], ["M9", 163.000, 13.540], ["M9", 163.000, 19.540], ["M9", 169.000, 7.540], ["M9", 169.000, 13.540], ["M9", 169.000, 19.540], ["M9", 175.000, 7.540], ["M9", 175.000, 13.540], ["M9", 175.000, 19.540],
  ["M9", 265.000, 7.540], ["M9", 265.000, 13.540], ["M9", 265.000, 19.540], ["M9", 271.000, 7.540], ["M9", 271.000, 13.540], ["M9", 271.000, 19.540], ["M9", 276.166, 7.540], ["M9", 276.166, 13.540], ["M9", 276.166, 19.540],
  ["M9", 361.166, 7.540], ["M9", 361.166, 13.540], ["M9", 361.166, 19.540], ["M9", 367.000, 7.540], ["M9", 367.000, 13.540], ["M9", 367.000, 19.540], ["M9", 373.000, 7.540], ["M9", 373.000, 13.540], ["M9", 373.000, 19.540],
  ["M9", 463.000, 7.540], ["M9", 463.000, 13.540], ["M9", 463.000, 19.540], ["M9", 469.000, 7.540], ["M9", 469.000, 13.540], ["M9", 469.000, 19.540], ["M9", 475.000, 7.540], ["M9", 475.000, 13.540], ["M9", 475.000, 19.540],
  ["M9", 565.000, 7.540], ["M9", 565.000, 13.540], ["M9", 565.000, 19.540], ["M9", 571.000, 7.540], ["M9", 571.000, 13.540], ["M9", 571.000, 19.540], ["M9", 576.166, 7.540], ["M9", 576.166, 13.540], ["M9", 576.166, 19.540],
  ["M9", 661.166, 7.540], ["M9", 661.166, 13.540], ["M9", 661.166, 19.540], ["M9", 667.000, 7.540], ["M9", 667.000, 13.540], ["M9", 667.000, 19.540], ["M9", 673.000, 7.540], ["M9", 673.000, 13.540], ["M9", 673.000, 19.540],
  ["M9", 13.000, 56.025], ["M9", 13.000, 61.540], ["M9", 13.000, 67.540], ["M9", 19.000, 56.025], ["M9", 19.000, 61.540], ["M9", 19.000, 67.540], ["M9", 25.000, 56.025], ["M9", 25.000, 61.540], ["M9", 25.000, 67.540],
  ["M9", 115.000, 56.025], ["M9", 115.000, 61.540], ["M9", 115.000, 67.540], ["M9", 121.000, 56.025], ["M9", 121.000, 61.540], ["M9", 121.000, 67.540], ["M9", 126.166, 56.025], ["M9", 126.166, 61.540], ["M9", 126.166, 67.540],
  ["M9", 211.166, 56.025], ["M9", 211.166, 61.540], ["M9", 211.166, 67.540], ["M9", 217.000, 56.025], ["M9", 217.000, 61.540], ["M9", 217.000, 67.540], ["M9", 223.000, 56.025], ["M9", 223.000, 61.540], ["M9", 223.000, 67.540],
  ["M9", 313.000, 56.025], ["M9", 313.000, 61.540], ["M9", 313.000, 67.540], ["M9", 319.000, 56.025], ["M9", 319.000, 61.540], ["M9", 319.000, 67.540], ["M9", 325.000, 56.025], ["M9", 325.000, 61.540], ["M9", 325.000, 67.540],
  ["M9", 415.000, 56.025], ["M9", 415.000, 61.540], ["M9", 415.000, 67.540], ["M9", 421.000, 56.025], ["M9", 421.000, 61.540], ["M9", 421.000, 67.540], ["M9", 426.166, 56.025], ["M9", 426.166, 61.540], ["M9", 426.166, 67.540],
  ["M9", 511.166, 56.025], ["M9", 511.166, 61.540], ["M9", 511.166, 67.540], ["M9", 517.000, 56.025], ["M9", 517.000, 61.540], ["M9", 517.000, 67.540], ["M9", 523.000, 56.025], ["M9", 523.000, 61.540], ["M9", 523.000, 67.540],
  ["M9", 613.000, 56.025], ["M9", 613.000, 61.540], ["M9", 613.000, 67.540], ["M9", 619.000, 56.025], ["M9", 619.000, 61.540], ["M9", 619.000, 67.540], ["M9", 625.000, 56.025], ["M9", 625.000, 61.540], ["M9", 625.000, 67.540],
  ["M9", 61.166, 109.540], ["M9", 61.166, 115.540], ["M9", 61.166, 121.025], ["M9", 67.000, 109.540], ["M9", 67.000, 115.540], ["M9", 67.000, 121.025], ["M9", 73.000, 109.540], ["M9", 73.000, 115.540], ["M9", 73.000, 121.025],
  ["M9", 163.000, 109.540], ["M9", 163.000, 115.540], ["M9", 163.000, 121.025], ["M9", 169.000, 109.540], ["M9", 169.000, 115.540], ["M9", 169.000, 121.025], ["M9", 175.000, 109.540], ["M9", 175.000, 115.540], ["M9", 175.000, 121.025],
  ["M9", 265.000, 109.540], ["M9", 265.000, 115.540], ["M9", 265.000, 121.025], ["M9", 271.000, 109.540], ["M9", 271.000, 115.540], ["M9", 271.000, 121.025], ["M9", 276.166, 109.540], ["M9", 276.166, 115.540], ["M9", 276.166, 121.025],
  ["M9", 361.166, 109.540], ["M9", 361.166, 115.540], ["M9", 361.166, 121.025], ["M9", 367.000, 109.540], ["M9", 367.000, 115.540], ["M9", 367.000, 121.025], ["M9", 373.000, 109.540], ["M9", 373.000, 115.540], ["M9", 373.000, 121.025],
  ["M9", 463.000, 109.540], ["M9", 463.000, 115.540], ["M9", 463.000, 121.025], ["M9", 469.000, 109.540], ["M9", 469.000, 115.540], ["M9", 469.000, 121.025], ["M9", 475.000, 109.540], ["M9", 475.000, 115.540], ["M9", 475.000, 121.025],
  ["M9", 565.000, 109.540], ["M9", 565.000, 115.540], ["M9", 565.000, 121.025], ["M9", 571.000, 109.540], ["M9", 571.000, 115.540], ["M9", 571.000, 121.025], ["M9", 576.166, 109.540], ["M9", 576.166, 115.540], ["M9", 576.166, 121.025],
  ["M9", 661.166, 109.540], ["M9", 661.166, 115.540], ["M9", 661.166, 121.025], ["M9", 667.000, 109.540], ["M9", 667.000, 115.540], ["M9", 667.000, 121.025], ["M9", 673.000, 109.540], ["M9", 673.000, 115.540], ["M9", 673.000, 121.025],
  ["M9", 13.000, 157.540], ["M9", 13.000, 163.540], ["M9", 13.000, 169.540], ["M9", 19.000, 157.540], ["M9", 19.000, 163.540], ["M9", 19.000, 169.540], ["M9", 25.000, 157.540], ["M9", 25.000, 163.540], ["M9", 25.000, 169.540],
  ["M9", 115.000, 157.540], ["M9", 115.000, 163.540], ["M9", 115.000, 169.540], ["M9", 121.000, 157.540], ["M9", 121.000, 163.540], ["M9", 121.000, 169.540], ["M9", 126.166, 157.540], ["M9", 126.166, 163.540], ["M9", 126.166, 169.540],
  ["M9", 211.166, 157.540], ["M9", 211.166, 163.540], ["M9", 211.166, 169.540], ["M9", 217.000, 157.540], ["M9", 217.000, 163.540], ["M9", 217.000, 169.540], ["M9", 223.000, 157.540], ["M9", 223.000, 163.540], ["M9", 223.000, 169.540],
  ["M9", 313.000, 157.540], ["M9", 313.000, 163.540], ["M9", 313.000, 169.540], ["M9", 319.000, 157.540], ["M9", 319.000, 163.540], ["M9", 319.000, 169.540], ["M9", 325.000, 157.540], ["M9", 325.000, 163.540], ["M9", 325.000, 169.540],
  ["M9", 415.000, 157.540], ["M9", 415.000, 163.540], ["M9", 415.000, 169.540], ["M9", 421.000, 157.540], ["M9", 421.000, 163.540], ["M9", 421.000, 169.540], ["M9", 426.166, 157.540], ["M9", 426.166, 163.540], ["M9", 426.166, 169.540],
  ["M9", 511.166, 157.540], ["M9", 511.166, 163.540], ["M9", 511.166, 169.540], ["M9", 517.000, 157.540], ["M9", 517.000, 163.540], ["M9", 517.000, 169.540], ["M9", 523.000, 157.540], ["M9", 523.000, 163.540], ["M9", 523.000, 169.540],
  ["M9", 613.000, 157.540], ["M9", 613.000, 163.540], ["M9", 613.000, 169.540], ["M9", 619.000, 157.540], ["M9", 619.000, 163.540], ["M9", 619.000, 169.540], ["M9", 625.000, 157.540], ["M9", 625.000, 163.540], ["M9", 625.000, 169.540],
  ["M9", 61.166, 206.025], ["M9", 61.166, 211.540], ["M9", 61.166, 217.540], ["M9", 67.000, 206.025], ["M9", 67.000, 211.540], ["M9", 67.000, 217.540], ["M9", 73.000, 206.025], ["M9", 73.000, 211.540], ["M9", 73.000, 217.540],
  ["M9", 163.000, 206.025], ["M9", 163.000, 211.540], ["M9", 163.000, 217.540], ["M9", 169.000, 206.025], ["M9", 169.000, 211.540], ["M9", 169.000, 217.540], ["M9", 175.000, 206.025], ["M9", 175.000, 211.540], ["M9", 175.000, 217.540],
  ["M9", 265.000, 206.025], ["M9", 265.000, 211.540], ["M9", 265.000, 217.540], ["M9", 271.000, 206.025], ["M9", 271.000, 211.540], ["M9", 271.000, 217.540], ["M9", 276.166, 206.025], ["M9", 276.166, 211.540], ["M9", 276.166, 217.540],
  ["M9", 361.166, 206.025], ["M9", 361.166, 211.540], ["M9", 361.166, 217.540], ["M9", 367.000, 206.025], ["M9", 367.000, 211.540], ["M9", 367.000, 217.540], ["M9", 373.000, 206.025], ["M9", 373.000, 211.540], ["M9", 373.000, 217.540],
  ["M9", 463.000, 206.025], ["M9", 463.000, 211.540], ["M9", 463.000, 217.540], ["M9", 469.000, 206.025], ["M9", 469.000, 211.540], ["M9", 469.000, 217.540], ["M9", 475.000, 206.025], ["M9", 475.000, 211.540], ["M9", 475.000, 217.540],
  ["M9", 565.000, 206.025], ["M9", 565.000, 211.540], ["M9", 565.000, 217.540], ["M9", 571.000, 206.025], ["M9", 571.000, 211.540], ["M9", 571.000, 217.540], ["M9", 576.166, 206.025], ["M9", 576.166, 211.540], ["M9", 576.166, 217.540],
  ["M9", 661.166, 206.025], ["M9", 661.166, 211.540], ["M9", 661.166, 217.540], ["M9", 667.000, 206.025], ["M9", 667.000, 211.540], ["M9", 667.000, 217.540], ["M9", 673.000, 206.025], ["M9", 673.000, 211.540], ["M9", 673.000, 217.540],
  ["M9", 13.000, 259.540], ["M9", 13.000, 265.540], ["M9", 13.000, 271.025], ["M9", 19.000, 259.540], ["M9", 19.000, 265.540], ["M9", 19.000, 271.025], ["M9", 25.000, 259.540], ["M9", 25.000, 265.540], ["M9", 25.000, 271.025],
  ["M9", 115.000, 259.540], ["M9", 115.000, 265.540], ["M9", 115.000, 271.025], ["M9", 121.000, 259.540], ["M9", 121.000, 265.540], ["M9", 121.000, 271.025], ["M9", 126.166, 259.540], ["M9", 126.166, 265.540], ["M9", 126.166, 271.025],
  ["M9", 211.166, 259.540], ["M9", 211.166, 265.540], ["M9", 211.166, 271.025], ["M9", 217.000, 259.540], ["M9", 217.000, 265.540], ["M9", 217.000, 271.025], ["M9", 223.000, 259.540], ["M9", 223.000, 265.540], ["M9", 223.000, 271.025],
  ["M9", 313.000, 259.540], ["M9", 313.000, 265.540], ["M9", 313.000, 271.025], ["M9", 319.000, 259.540], ["M9", 319.000, 265.540], ["M9", 319.000, 271.025], ["M9", 325.000, 259.540], ["M9", 325.000, 265.540], ["M9", 325.000, 271.025],
  ["M9", 415.000, 259.540], ["M9", 415.000, 265.540], ["M9", 415.000, 271.025], ["M9", 421.000, 259.540], ["M9", 421.000, 265.540], ["M9", 421.000, 271.025], ["M9", 426.166, 259.540], ["M9", 426.166, 265.540], ["M9", 426.166, 271.025],
  ["M9", 511.166, 259.540], ["M9", 511.166, 265.540], ["M9", 511.166, 271.025], ["M9", 517.000, 259.540], ["M9", 517.000, 265.540], ["M9", 517.000, 271.025], ["M9", 523.000, 259.540], ["M9", 523.000, 265.540], ["M9", 523.000, 271.025],
  ["M9", 613.000, 259.540], ["M9", 613.000, 265.540], ["M9", 613.000, 271.025], ["M9", 619.000, 259.540], ["M9", 619.000, 265.540], ["M9", 619.000, 271.025], ["M9", 625.000, 259.540], ["M9", 625.000, 265.540], ["M9", 625.000, 271.025],
]
