# ============================================================================
# place.tcl  Global and detailed placement of the top
# ============================================================================

source [file dirname [info script]]/setup.tcl
read_db $::env(PLACE_INPUT_DB)
read_sdc $::env(TOP_SDC)
set_top_rc

# ---- Cell choice -------------------------------------------------------------
# SLVT is held back for timing repair, and scan and clock gate cells come
# only from the netlist.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_SL}]

# ---- Global placement --------------------------------------------------------
# The spine is sparse, so a moderate target density keeps each unit's cells
# together near its ports and slices instead of spreading them over the spine.
# The placement is routability driven: in r16 and r18 all of the router's
# last markers (68 and 56) stood within one area of 30 by 24 um, which in
# r18 held 608 of the header FIFO's registers, 64 of its clock gates and
# 198 clock buffers, packed to the target density with no regard for pins.
# Timing-driven placement is not used: it buffers the scan_in nets that the
# chain stitching below follows to the slices. The target density is the
# slice's 45%, which leaves M2 for pin access. At 60%, r20's header FIFO
# area (x 240 to 262 um, y 238 to 252 um) ended at 66% of its area in
# cells, against 21% around it, and all 50 of its router markers stood
# within x 234 to 302 um, y 222 to 252 um. At 45%, a trial on the same
# slice left 56 markers after five passes, where r20 had 2,509 (runs/r21).
global_placement -routability_driven -density 0.45 -pad_left 1 -pad_right 1

# ---- Scan chains -------------------------------------------------------------
# Chains 16 to 18 take the clk flops and chain 19 the pclk flops, so that no
# chain mixes the two clocks. Each slice's four chains leave on its own
# four scan_out ports.
set scan_chain_clocks  {clk clk clk pclk}
set scan_first_chain   16
set scan_block_outputs {u_slice0 0 u_slice1 4 u_slice2 8 u_slice3 12}
set scan_chain_file    $top_dir/scan_chains.txt
source [file dirname [info script]]/../scan_stitch.tcl

# ---- Port buffers and electrical repair --------------------------------------
# The slice views carry no slew limit on their pins, so a net from a west pin
# to an east slice stays a single 400 um wire unless its length is limited.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -max_wire_length 150 -slew_margin 20 -cap_margin 20

# ---- Legalization ------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $top_dir/3_place.odb
report_design_area
