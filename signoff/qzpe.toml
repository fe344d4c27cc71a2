# ----------------------------------------------------------------------
# qzpe.toml : sign-off configuration of the qzpe block
# ----------------------------------------------------------------------
include = "signoff/qzpe.limits.toml"
design  = "design.json"

# The build folder can be moved for a trial run: -D build=FOLDER
[vars]
build = "build/qzpe"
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
input_ns  = [0.0, 0.133]
output_ns = [0.0, 0.133]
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
committed = "views/qzpe.lef"
built     = "$build/views/qzpe.lef"

[[rebuilt]]
committed = "views/qzpe_*.lib"
built     = "$build/views/qzpe_*.lib"

# ----------------------------------------------------------------------
# Faults of the project's own checks
# ----------------------------------------------------------------------
# The SRAM wrapper's assertion: with the match table's macro clock shut in
# an insert's write cycle, the bench must fail
[[fault]]
patch = "tests/faults/sram_gate_enable.patch"
fails = "bench"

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
