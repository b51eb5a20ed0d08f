# Top-level sign-off settings shared by its configurations

# DRC and LVS of the 2 x 3.3 mm top run long
patience = 3

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

# The partition's abstract, one timing view per corner
[[macro]]
name = "cdm_demod"
lef = "$partition/cdm_demod.lef"
gds = "$partition/6_final.gds"
lib = { slow = "$partition/cdm_demod_slow.lib", typical = "$partition/cdm_demod_typ.lib", fast = "$partition/cdm_demod_fast.lib" }
report = "$block_report"

# Modes, each read as clock, mode, then ports
[[mode]]
name = "func"
sdc = ["constraints/cdm_top/clock.sdc", "constraints/cdm_top/func.sdc", "constraints/cdm_top/interface.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/cdm_top/scan_shift.sdc", "constraints/cdm_top/interface.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/cdm_top/clock.sdc", "constraints/cdm_top/bist.sdc", "constraints/cdm_top/interface.sdc"]

# Test and BIST pins along the south edge: the outside keeps 1.5 ns, since
# the bands' chain ends sit up to 2.4 mm from these pins
[[timing.port]]
name = "*"
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]
driver = "sg13g2_buf_2"
load_ff = 20

# Reset pin: asynchronous assertion, released by the synchroniser
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "outside pin, released through rst_sync"

# Scan is added by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones and the top's chains are stitched after placement"
