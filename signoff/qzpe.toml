# ----------------------------------------------------------------------
# qzpe.toml : sign-off configuration of the qzpe block
# ----------------------------------------------------------------------
include = "signoff/qzpe.limits.toml"
design  = "design.json"

[files]
synth = "build/qzpe/synth.v"
def   = "build/qzpe/final.def"
gds   = "build/qzpe/final.gds"

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/constraints/qzpe_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/qzpe_shift.sdc"]

# ----------------------------------------------------------------------
# Ports outside the three interfaces
# ----------------------------------------------------------------------
# The resets, scan_en, scan_in and scan_out carry no function traffic in
# func, where scan_en is held at 0, so they get a fifth of the period each way.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.14]
output_ns = [0.0, 0.14]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# ----------------------------------------------------------------------
# Scan, added by the layout flow
# ----------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------
[power]
workload = "test=workload"
