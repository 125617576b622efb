# Top level sign-off
include = "signoff/larvikite_sre.limits.toml"
design = "designs/larvikite_sre.json"

[files]
synth = "build/larvikite_sre/synth/larvikite_sre.v"
def = "build/larvikite_sre/6_final.def"
gds = "build/larvikite_sre/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/larvikite_sre.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/larvikite_sre_shift.sdc"]

[[macro]]
name = "sre_lane"
lef = "build/sre_lane/sre_lane.lef"
gds = "build/sre_lane/6_final.gds"
lib = { slow = "build/sre_lane/sre_lane_slow.lib", typical = "build/sre_lane/sre_lane_typical.lib", fast = "build/sre_lane/sre_lane_fast.lib" }

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out[16]", "scan_out[17]", "scan_out[18]", "scan_out[19]", "scan_out[20]", "scan_out[21]", "scan_out[22]", "scan_out[23]", "scan_in[16]", "scan_in[17]", "scan_in[18]", "scan_in[19]", "scan_in[20]", "scan_in[21]", "scan_in[22]", "scan_in[23]"]
stage = "layout"
reason = "the top's own chains 16 to 23 are stitched in the layout, after scan flops replace plain ones"

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.front_req_q", "u_regport.core_ack_q"]
reason = "request and acknowledge of the register port's four-phase handshake, each through sre_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regport.hold_write_q", "u_regport.hold_addr_q", "u_regport.hold_wdata_q", "u_regport.core_rdata_q"]
reason = "held access fields and read data, stable while the synchronized request or acknowledge that selects them is high"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "outside pins that assert asynchronously; each enters its domain through sre_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so in shift the resets come straight from the pins"
