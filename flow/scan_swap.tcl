# ============================================================================
# scan_swap.tcl  Replace plain flops by mux-scan flops
# ============================================================================

# The flow's scan_replace fails on ASAP7, so the swap is done in odb. SDFH
# cells have QN only, like the DFFHQN cells that synthesis maps to, so the
# data polarity stays as it is. Flops with an asynchronous reset have no scan
# twin and stay out, as do the first stages of synchronizers. A caller can
# set scan_exclude to its own list of instance patterns before sourcing.
set scan_pairs {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
if {![info exists scan_exclude]} {
  set scan_exclude {*sync*stage1* *reset_sync*}
}

set block       [ord::get_db_block]
set db          [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_(R|L|SL)$} $master -> base flavour]} continue
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr kept
    continue
  }
  # odb swaps masters only between equal pin lists, so the flop is rebuilt.
  set target [$db findMaster "[dict get $scan_pairs $base]_ASAP7_75t_$flavour"]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $target $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan_swap: $swapped flops swapped, $kept left out"
