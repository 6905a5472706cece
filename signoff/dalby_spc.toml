# Dalby-SPC sign-off configuration
include = "signoff/dalby_spc.limits.toml"
design = "design.json"
patience = 4

[vars]
results = "build/flow/results/ihp-sg13g2/dalby_spc/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# functional mode, the main one
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

# scan shift at 25 MHz on both domains
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# scan chains are stitched by the flow after global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL declares the scan ports; the flow replaces flip-flops by scan flip-flops and stitches the chains after placement"

# scan shift: every port gets half the 40 ns period, from the specification
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
