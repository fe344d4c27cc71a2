# ----------------------------------------------------------------------
# qzpe_eco1.toml : sign-off configuration of ECO 1 of qzpe
# ----------------------------------------------------------------------
include = "signoff/qzpe_eco1.limits.toml"
design  = "build/eco1/src/design.json"

# The ECO's sources are the patched copy that make eco-source writes, and
# its layout starts from release 1.0's final layout in the start folder
[vars]
build  = "build/eco1"
start  = "build/qzpe"
layout = "final"

[files]
synth = "$build/synth.v"
def   = "$build/$layout.def"
gds   = "$build/$layout.gds"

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
reason = "scan flops are swapped in after the floorplan, the chains are stitched after the first global placement, and each is ordered by clock leaf after the clock tree"

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------
# The committed abstract and timing models, against the ones that make
# views has just built from the final layout
[[rebuilt]]
committed = "views/eco1/qzpe.lef"
built     = "$build/views/qzpe.lef"

[[rebuilt]]
committed = "views/eco1/qzpe_*.lib"
built     = "$build/views/qzpe_*.lib"

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------
[power]
workload = "test=workload,seed=1"

# ----------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_fab_n"]
to     = ["u_core_rst_fab.stage_first", "u_fab_rst_fab.stage_first"]
reason = "the fabric reset is asynchronous at the port and enters each domain through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_core_rst_core.stage_first", "u_fab_rst_core.stage_first"]
reason = "the core reset is asynchronous at the port and enters each domain through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_addr_fifo.rd_gray", "u_addr_fifo.wr_gray", "u_data_fifo.rd_gray", "u_data_fifo.wr_gray"]
reason = "Gray-coded FIFO pointers, one bit changes a transfer, two flops on the far side"

[[crossing]]
scheme = "qualified"
from   = ["u_addr_fifo.g_entry[*].entry_data", "u_data_fifo.g_entry[*].entry_data"]
reason = "FIFO words are read only after the synchronized write pointer shows them written, and are not written again until the synchronized read pointer frees them"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["m_axi_arburst", "m_axi_arcache", "m_axi_arprot", "m_axi_arsize"]
reason = "the reference port issues only INCR bursts of 32-byte beats, modifiable and bufferable, unprivileged, secure data accesses"

# ----------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------
[frozen]
start  = "$start/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
    # New registers, scan flops on existing clk_core leaves
    "u_ctrl.word_blocks*", "u_frame_writer.frame_blocks*",
    # Release 1.0's cones of the 32 changed reply registers, removed once
    # their data pins took the new cones; the cone lists name the same 55
    # before the layout run (make eco-graft, eco_cones.py)
    "_130912_", "_130913_", "_130914_", "_130915_", "_130916_", "_130917_",
    "_130918_", "_131309_", "_131310_", "_131311_", "_131312_", "_131313_",
    "_131314_", "_131315_", "_131316_", "_131317_", "_131318_", "_131319_",
    "_131320_", "_131416_", "_131417_", "_134561_", "_134562_", "_134563_",
    "_134564_", "_134565_", "_134566_", "_134567_", "_134568_", "_135781_",
    "_150742_", "_150743_", "_150744_", "_150745_", "_150746_", "_150747_",
    "_150748_", "_150749_", "_150750_", "_150751_", "_150752_", "_150753_",
    "_150754_", "_150755_", "_150756_", "_150757_", "_151235_", "_151236_",
    "load_slew2676", "rebuffer19501", "rebuffer19502", "rebuffer7181", "rebuffer7182", "rebuffer7220",
    "rebuffer7221",
]
reason = "ECO 1 adds the 16-bit compressed block count and the reply field that holds it, 32 new scan flops on existing clock leaves, and replaces the next-state cones of the 32 reply data registers u_out_port.skid_data[127:112] and head_data[127:112], whose old cones are removed"

# ----------------------------------------------------------------------
# ECO size
# ----------------------------------------------------------------------
# Cells from the cone lists before the layout run (233 to add, 55 to
# remove) with a fifth more for buffers; moved cells and rerouted nets
# from the first trial (0 and 564), with none and a fifth more
[[goal]]
figure = "cells_added"
max    = 280

[[goal]]
figure = "cells_removed"
max    = 66

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 680
