# Lane partition sign-off
include = "signoff/sre_lane.limits.toml"
design = "designs/sre_lane.json"

# Build folder of the layout under judgment (-D build=... for another)
[vars]
build = "build"

[files]
synth = "$build/sre_lane/synth/sre_lane.v"
def = "$build/sre_lane/6_final.def"
gds = "$build/sre_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sre_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sre_lane_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones after the floorplan and the chains are stitched after the first placement; scan_en also opens the inferred clock gates"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane has no clock gate or reset synchronizer of its own; the port keeps its test pins alike with the top's"

[[allow]]
what = "unread_input"
names = ["csr_wr_data[5]", "csr_wr_data[6]", "csr_wr_data[7]", "csr_wr_data[8]", "csr_wr_data[9]", "csr_wr_data[10]", "csr_wr_data[11]", "csr_wr_data[12]", "csr_wr_data[13]", "csr_wr_data[14]", "csr_wr_data[15]", "csr_wr_data[16]", "csr_wr_data[17]", "csr_wr_data[18]", "csr_wr_data[19]", "csr_wr_data[20]", "csr_wr_data[21]", "csr_wr_data[22]", "csr_wr_data[23]", "csr_wr_data[24]", "csr_wr_data[25]", "csr_wr_data[26]", "csr_wr_data[27]", "csr_wr_data[28]", "csr_wr_data[29]", "csr_wr_data[30]", "csr_wr_data[31]"]
reason = "the interface specification gives the lane write port 32 bits; the lane registers are five bits wide (credits per segment and the command bits), so bits 31 to 5 are reserved and unread"

[[allow]]
what = "unread_input"
names = ["nbr_in_side[18]"]
reason = "first_hop is read only on the local link; a neighbor chunk always carries it at 0, as the interface specification states, and the neighbor ingress ignores it"

# Lane port budgets, from the mean clock arrival at the lane's registers: inputs come
# from a register in the top and arrive half a cycle in; outputs leave 60% of it to the top.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4445]
output_ns = [0.0, 0.5334]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
