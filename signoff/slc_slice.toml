# ============================================================================
# slc_slice.toml  Sign-off configuration of the hardened slice
# ============================================================================

include = "signoff/slc_slice.limits.toml"
design  = "designs/slc_slice.json"
patience = 3

[files]
synth = "build/slc_slice/synth.v"
odb   = "build/slc_slice/final.odb"
gds   = "build/slc_slice/final.gds"

# ---- Modes -------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/slc_slice.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/slc_slice.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# ---- Port drivers and loads ----------------------------------------------------

# The top takes 65% of the period on each crossing (0.609 ns), so slice
# inputs arrive that late and slice outputs must be ready that early.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.609]
output_ns = [0.0, 0.609]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

# ---- Macros --------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

# The eviction queue's macro stands in the top, which the bench simulates too
[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

# ---- Scan ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the four chains stitched after placement"

# ---- Outline at RTL freeze (runs/r07_rtl_freeze.rst) ------------------------

[[goal]]
figure = "die_width_um"
min    = 139.31
max    = 139.33

[[goal]]
figure = "die_height_um"
min    = 139.31
max    = 139.33

# ---- Hand-off views ----------------------------------------------------------
# The slice's abstract and timing models that the top is built on are handed
# off as well. The committed copies equal the ones that make slice-views
# writes from the final slice; Liberty figures may differ by 1% or 0.5 ps.

[[rebuilt]]
committed = "handoff/slc_slice/slc_slice.lef"
built     = "build/bayberry_slc/slice_views/slc_slice.lef"

[[rebuilt]]
committed = "handoff/slc_slice/slc_slice_*.lib"
built     = "build/bayberry_slc/slice_views/slc_slice_*.lib"
