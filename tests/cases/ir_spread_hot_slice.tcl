# ============================================================================
# ir_spread_hot_slice.tcl  Ten times the power of u_slice0
# ============================================================================

dict set watts u_slice0 [expr {10 * [dict get $watts u_slice0]}]
