# Shimmy-CSI sign-off configuration
include = ["signoff/shimmy_csi.limits.toml", "signoff/shimmy_csi.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/shimmy_csi.synth.v"
odb = "build/flow/final/shimmy_csi.odb"
gds = "build/flow/final/shimmy_csi.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

# Scan chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops and are stitched after global placement"

# Inputs that no register uses
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]"]
reason = "registers are whole words and the interface specification ignores address bits 1:0"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "NONSEQ and SEQ both start an access, and IDLE and BUSY neither, so only htrans[1] is read"

[[allow]]
what = "unread_input"
names = ["hwdata[11]", "hwdata[14]", "hwdata[15]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no writable register has a field in these bit positions"

# Reset pins
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset pin, synchronized on assertion and release in each domain that uses it"

[[crossing]]
scheme = "other"
from = ["hresetn"]
modes = ["func"]
reason = "the fabric reset is synchronized for the slave's state, and by design also forces hreadyout, hresp and irq directly and is sampled by early_reg, which only delays an address phase that arrives before the synchronized reset ends"

# Core reset into the fabric domain
[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2_reg"]
reason = "the synchronized core reset is synchronized again in hclk before the bridge uses it"

# Bridge handshake and interrupt
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_bridge.core_ack_q_reg", "u_cdc_bridge.host_req_reg", "u_regfile.irq_core_reg"]
reason = "four-phase request and acknowledge of the bridge, and the level interrupt, each through two flops"

# Data held across the bridge
[[crossing]]
scheme = "qualified"
from = ["u_cdc_bridge.core_err_reg", "u_cdc_bridge.core_rdata[*]_reg"]
reason = "response and read data are held in clk while the synchronized acknowledge is high, and sampled in hclk only after it"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_bridge.host_addr[*]_reg", "u_cdc_bridge.host_wdata[*]_reg", "u_cdc_bridge.host_write_reg"]
reason = "address, data and direction are held in hclk while the request is high, and sampled in clk only after the synchronized request"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers during scan shift"

# Coverage points no input reaches
[[coverage.exclude]]
module = "csi_quantizer"
text = ["default: begin"]
reason = "state holds one of the 24 codes S_IDLE to S_LIST_END, and no input leads to codes 24 to 31"

[[coverage.exclude]]
module = "csi_sequencer"
text = ["else if (rpt_done & (quantizing | (state == TAIL)))"]
reason = "quantizing is high exactly while state is QUANTIZE, and rpt_done comes at least one cycle after quant_done ends it. In TAIL rpt_done raises finishing, which takes the first branch"

# Committed hand-off views
[[rebuilt]]
committed = "views/shimmy_csi.lef"
built = "build/views/shimmy_csi.lef"

[[rebuilt]]
committed = "views/shimmy_csi_slow.lib"
built = "build/views/shimmy_csi_slow.lib"

[[rebuilt]]
committed = "views/shimmy_csi_fast.lib"
built = "build/views/shimmy_csi_fast.lib"
