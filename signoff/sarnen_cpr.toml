include = "signoff/sarnen_cpr.limits.toml"
design = "design.json"

# flow build folder; another run folder is given with -D flow=PATH
[vars]
flow = "build/flow"

[files]
synth = "$flow/sarnen_cpr/results/asap7/sarnen_cpr/base/1_2_yosys.v"
odb = "$flow/sarnen_cpr/results/asap7/sarnen_cpr/base/6_final.odb"
gds = "$flow/sarnen_cpr/results/asap7/sarnen_cpr/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/sarnen_cpr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/sarnen_cpr.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# the hardened partition, from its own run
[[macro]]
name = "cpr_subcarrier"
lef = "$flow/cpr_subcarrier/views/cpr_subcarrier.lef"
gds = "$flow/cpr_subcarrier/views/cpr_subcarrier.gds"
lib = { slow = "$flow/cpr_subcarrier/views/cpr_subcarrier_slow.lib", typical = "$flow/cpr_subcarrier/views/cpr_subcarrier_typical.lib", fast = "$flow/cpr_subcarrier/views/cpr_subcarrier_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and are stitched after global placement"

# rst_n enters through the two-stage reset synchronizer in either mode
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous chip reset, released through cpr_reset_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift"]
reason = "asynchronous chip reset, released through cpr_reset_sync on the scan clock"

# scan ports keep a fifth of the period in capture too
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
