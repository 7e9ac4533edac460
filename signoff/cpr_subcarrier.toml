include = "signoff/cpr_subcarrier.limits.toml"
design = "designs/cpr_subcarrier.json"

# flow build folder; another run folder is given with -D flow=PATH
[vars]
flow = "build/flow"

[files]
synth = "$flow/cpr_subcarrier/results/asap7/cpr_subcarrier/base/1_2_yosys.v"
odb = "$flow/cpr_subcarrier/results/asap7/cpr_subcarrier/base/6_final.odb"
gds = "$flow/cpr_subcarrier/results/asap7/cpr_subcarrier/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/cpr_subcarrier.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/cpr_subcarrier.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and are stitched after global placement"

# symbol words from the deskew SRAM's read port
[[timing.port]]
name = "sym_*"
modes = ["func"]
input_ns = [0.0, 0.550]

# estimate from the spine's E register
[[timing.port]]
name = "est_in*"
modes = ["func"]
input_ns = [0.0, 0.350]

# advance, restart, settings and reset from the channel crossing
[[timing.port]]
name = ["adv_in", "restart_in", "window_code_in*", "slicer_level_in*", "rst"]
modes = ["func"]
input_ns = [0.0, 0.400]

# window sums into the pair adders
[[timing.port]]
name = "wsum_*"
modes = ["func"]
output_ns = [0.0, 0.600]

# output link, including the run to the south pins
[[timing.port]]
name = ["out_valid", "out_data*"]
modes = ["func"]
output_ns = [0.0, 0.660]

[[timing.port]]
name = "out_ready"
modes = ["func"]
input_ns = [0.0, 0.600]

# almost-full flag into the advance request
[[timing.port]]
name = "out_afull"
modes = ["func"]
output_ns = [0.0, 0.600]

# scan ports keep a fifth of the period in capture too
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0
