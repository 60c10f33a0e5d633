# ============================================================================
# bayberry_slc.toml  Sign-off configuration of the block top
# ============================================================================

# The bump points are written by the power grid stage (flow/top/pdn.tcl)
include = ["signoff/bayberry_slc.limits.toml", "signoff/bayberry_slc.bumps.toml"]
design  = "design.json"
patience = 4

[files]
synth = "build/bayberry_slc/synth/bayberry_slc.v"
odb   = "build/bayberry_slc/final.odb"
gds   = "build/bayberry_slc/final.gds"

# ---- Modes -------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bayberry_slc.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/bayberry_slc.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# ---- Port drivers and loads ----------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan ports carry no functional traffic. In func the inputs get 30% of the
# core period, and scan_out, which the tester reads only in shift, no outside
# delay, as in the constraints.
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.281]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.0]

# Shift runs both clocks at 10 ns, and every port but APB gets 30% of it
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ---- Macros --------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "slc_slice"
lef  = "build/bayberry_slc/slice_views/slc_slice.lef"
gds  = "build/slc_slice/final.gds"
lib  = { slow = "build/bayberry_slc/slice_views/slc_slice_slow.lib", typical = "build/bayberry_slc/slice_views/slc_slice_typical.lib", fast = "build/bayberry_slc/slice_views/slc_slice_fast.lib" }

# ---- Clock domain crossings ------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.mask_req*"]
reason = "way-mask request from pclk, sampled by the core's slc_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.mask_data*"]
reason = "way-mask snapshot, held from before the request rises until the acknowledge falls and loaded only on mask_load, which follows the synchronized request"

[[crossing]]
scheme = "synchroniser"
from   = ["u_waymask.mask_ack*", "u_waymask.mask_need*"]
reason = "acknowledge and need levels of the way-mask handshake, sampled by the APB side's slc_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_evict.drain_pending*", "u_evict.dram_error*"]
reason = "STATUS bits DRAIN and DRAM_ERROR, levels sampled by the APB side's slc_sync"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "asserted asynchronously and released through each domain's own slc_reset_sync"

[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "scan_mode bypasses both reset synchronizers, so the tester drives each domain's reset straight from its pin and holds it during shift"

# ---- Scan ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan, and after placement the top's four chains are stitched and the slices' chains wired to scan_out"

# ---- Outline at RTL freeze (runs/r07_rtl_freeze.rst) ------------------------

[[goal]]
figure = "die_width_um"
min    = 505.43
max    = 505.45

[[goal]]
figure = "die_height_um"
min    = 317.51
max    = 317.53
