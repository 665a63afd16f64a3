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

# Reset pins
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized on assertion and release in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers during scan shift"

# Coverage points no input reaches
[[coverage.exclude]]
module = "csi_quantizer"
text = ["default: begin"]
reason = "state holds one of the 23 codes S_IDLE to S_DRAIN, and no input leads to codes 23 to 31"

[[coverage.exclude]]
module = "csi_sequencer"
text = ["else if (rpt_done & (quantizing | (state == TAIL)))"]
reason = "quantizing is high exactly while state is QUANTIZE, and rpt_done comes at least one cycle after quant_done ends it. In TAIL rpt_done raises finishing, which takes the first branch"
