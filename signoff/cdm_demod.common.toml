# Partition sign-off settings shared by its configurations

# DRC and LVS of the full partition run long
patience = 3

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

# Modes, each read as clock, mode, then ports
[[mode]]
name = "func"
sdc = ["constraints/cdm_demod/clock.sdc", "constraints/cdm_demod/func.sdc", "constraints/cdm_demod/interface.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/cdm_demod/scan_shift.sdc", "constraints/cdm_demod/interface.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/cdm_demod/clock.sdc", "constraints/cdm_demod/bist.sdc", "constraints/cdm_demod/interface.sdc"]

# Port budgets: the partition keeps 2.2 ns of the 7.30 ns cycle at each
# registered port, the top 4.58 ns, and the 0.3 ns of skew between the
# levels counts against the top's share. The reset and the test controls
# fan out to every register, so the partition keeps 4.08 ns for them.
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "*"
input_ns = [0.0, 4.88]
output_ns = [0.0, 4.88]
driver = "sg13g2_buf_4"
load_ff = 20

# Scan is added by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones and the chains are stitched after placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode serves only the top's reset bypass, and the port keeps both levels' test pins alike"
