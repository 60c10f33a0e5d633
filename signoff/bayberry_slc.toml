# ============================================================================
# bayberry_slc.toml  Sign-off configuration of the block top
# ============================================================================

include = "signoff/bayberry_slc.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/bayberry_slc/synth/bayberry_slc.v"
odb   = "build/bayberry_slc/4_repair.odb"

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
lib  = { slow = "build/bayberry_slc/slice_views/slc_slice_slow.lib" }

# ---- Scan ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"
