# fseq_top: the top level with four channel partitions
include = "signoff/fseq_top.limits.toml"
design = "designs/fseq_top.json"

# Tool time-outs scaled for the top, which holds four partitions and about 60,000 cells of its own
patience = 4

# The partition's views come from its routed database. A top built on a kept copy of them, or in
# another build folder, is judged with -D partition=FOLDER or -D top=FOLDER.
[vars]
partition = "build/fseq_channel"
top = "build/fseq_top"

[files]
synth = "$top/synth.v"
odb = "$top/final.odb"
gds = "$top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fseq_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fseq_top.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "fseq_channel"
lef = "$partition/fseq_channel.lef"
gds = "$partition/final.gds"
lib = { slow = "$partition/fseq_channel_slow.lib", typical = "$partition/fseq_channel_typ.lib", fast = "$partition/fseq_channel_fast.lib" }

# Ports that the interface specification leaves without a function
[[allow]]
what = "constant_output"
names = ["host_sts_data[11]", "host_sts_data[12]", "host_sts_data[13]", "host_sts_data[14]", "host_sts_data[15]", "host_sts_data[48]", "host_sts_data[49]", "host_sts_data[50]", "host_sts_data[51]", "host_sts_data[52]", "host_sts_data[53]", "host_sts_data[54]", "host_sts_data[55]", "host_sts_data[56]", "host_sts_data[57]", "host_sts_data[58]", "host_sts_data[59]", "host_sts_data[60]", "host_sts_data[61]", "host_sts_data[62]", "host_sts_data[63]"]
reason = "status word bits 15:11 and 63:48 have no field and are sent as 0"

[[allow]]
what = "unread_input"
names = ["csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "no writable register is wider than 16 bits, so write data bits 31:16 are ignored"

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_channel_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before the power grid and the eight chains are stitched after global placement; the stitching also drives the partitions' scan inputs, which the partition's own equiv check proves unread while its scan_en, the top's, is low"

# Register port crossing: a four-phase handshake between reg_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_csr_bridge.request_q", "u_csr_bridge.acknowledge_q", "u_csr_bridge.core_ready_q"]
reason = "the request, registered on reg_clk, and the acknowledge and the core's ready flag, registered on core_clk, each cross through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["csr_addr", "csr_wdata", "csr_write"]
reason = "the requester holds address, write select and data from request to acknowledge; core_clk registers take them only under access_valid, which follows from the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_csr_bridge.read_word_q"]
reason = "the read word has no core reset and is loaded only when the core takes a new request, which after a core reset waits until the core has seen the request low. It is therefore held from the acknowledge until the reg side has dropped its request, also across a core reset, and reg_clk captures it only once the synchronized acknowledge is seen with the request still high"

# Resets: asserted asynchronously, released through each domain's synchronizer
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["core_retime_q", "u_core_reset_sync.first_stage", "u_core_reset_sync.sync_rst_n"]
reason = "core reset, asynchronous assertion and synchronized release"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["reg_retime_q", "u_reg_reset_sync.first_stage", "u_reg_reset_sync.sync_rst_n"]
reason = "register port reset, asynchronous assertion and synchronized release"
