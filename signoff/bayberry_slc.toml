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

# Scan ports carry no functional traffic, and the tester drives and reads
# them only in shift. In func they get 5% of the core period, as in the
# constraints.
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.046]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.046]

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

# ---- Constant outputs and unread inputs ------------------------------------

[[allow]]
what   = "constant_output"
names  = ["apb_prdata[18]", "apb_prdata[19]", "apb_prdata[21]", "apb_prdata[23]", "apb_prdata[24]",
          "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "bits that are 0 in every register: the upper half of ID (0x4253) and of the 16-bit WAYMASK and STATUS"

[[allow]]
what   = "constant_output"
names  = ["cam_bresp[0]"]
reason = "the camera port answers OKAY (2'b00) or SLVERR (2'b10) only"

[[allow]]
what   = "constant_output"
names  = ["dram_awaddr[0]", "dram_awaddr[1]", "dram_awaddr[2]", "dram_awaddr[3]", "dram_awaddr[4]", "dram_awaddr[5]",
          "dram_awid[0]", "dram_awid[1]", "dram_awlen", "dram_awsize", "dram_awburst"]
reason = "every eviction is one line-aligned INCR burst of two 32-byte beats with ID {slice, 2'b00}"

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]",
          "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
          "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "WAYMASK, the only writable register, is 16 bits wide"

[[allow]]
what   = "unread_input"
names  = ["dram_bid[0]", "dram_bid[1]"]
reason = "a B response is routed by the slice bits of its ID, whose low two bits are always 0"

# ---- Outline at RTL freeze (runs/r07_rtl_freeze.rst) ------------------------

[[goal]]
figure = "die_width_um"
min    = 505.43
max    = 505.45

[[goal]]
figure = "die_height_um"
min    = 317.51
max    = 317.53

# ---- Hand-off views ----------------------------------------------------------
# The abstract, timing models and SDC that the chip integrator reads. The
# committed copies equal the ones that make handoff-views writes from the
# final top; Liberty figures may differ by 1% or 0.5 ps.

[[rebuilt]]
committed = "handoff/bayberry_slc/bayberry_slc.lef"
built     = "build/bayberry_slc/handoff/bayberry_slc.lef"

[[rebuilt]]
committed = "handoff/bayberry_slc/bayberry_slc_*.lib"
built     = "build/bayberry_slc/handoff/bayberry_slc_*.lib"

[[rebuilt]]
committed = "handoff/bayberry_slc/bayberry_slc_*.sdc"
built     = "build/bayberry_slc/handoff/bayberry_slc_*.sdc"
