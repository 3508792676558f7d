# fseq_channel: the hardened channel partition
include = ["signoff/fseq_channel.limits.toml", "signoff/fseq_channel.power.toml"]
design = "designs/fseq_channel.json"

[files]
synth = "build/fseq_channel/synth.v"
odb = "build/fseq_channel/final.odb"
gds = "build/fseq_channel/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fseq_channel.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fseq_channel.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# The top's SRAMs, which the bench needs around the partition
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Descriptor fields that the partition does not read
[[allow]]
what = "unread_input"
names = ["cmd_desc[12]", "cmd_desc[13]", "cmd_desc[60]", "cmd_desc[61]", "cmd_desc[62]", "cmd_desc[63]"]
reason = "the channel field (bits 13:12) selects this partition at the top, and bits 63:60 are reserved and ignored"

# Port budgets, derived from the top's in constraints/fseq_channel.sdc
[[timing.port]]
name = "phy_*"
input_ns = [-0.25, 4.65]
output_ns = [-0.25, 4.65]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [-0.25, 16.0]
output_ns = [-0.25, 16.0]

[[timing.port]]
name = "stg_out_ready"
input_ns = [-0.25, 5.2]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "*"
input_ns = [-0.25, 6.2]
output_ns = [-0.25, 6.2]
driver = "sg13g2_buf_4"
load_ff = 15

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before the power grid and the four chains are stitched after global placement"
