# ============================================================================
# synth.tcl  Yosys synthesis of one level at the slow corner
# ============================================================================

yosys -import

set top        $::env(TOP)
set file_list  $::env(FILE_LIST)
set out_dir    $::env(OUT_DIR)
set period_ps  $::env(CLOCK_PERIOD_PS)
set blackboxes [expr {[info exists ::env(BLACKBOX)] ? $::env(BLACKBOX) : ""}]
source $::env(KIT_DIR)/kit.tcl
file mkdir $out_dir

# ---- Libraries -------------------------------------------------------------
# RVT comes first: flops and tie cells are taken from it alone.
set flavours {RVT LVT SLVT}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}

set libs {}
foreach flavour $flavours {
  lappend libs {*}$kit_lib(SS,$flavour)
}
foreach lib $libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach name [array names kit_macro] {
  read_liberty -overwrite -setattr liberty_cell -lib [lindex $kit_macro($name) 1]
}

set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set seq_rvt [lsearch -inline -glob $kit_lib(SS,RVT) *SEQ_RVT*]

# ---- Read RTL --------------------------------------------------------------
set sources {}
set handle [open $file_list]
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend sources $line
  }
}
close $handle

read_slang --keep-hierarchy --top $top {*}$sources
if {$blackboxes ne ""} {
  blackbox {*}$blackboxes
}
hierarchy -check -top $top

# Assertions stay in simulation and formal runs
chformal -remove

# ---- Generic synthesis -----------------------------------------------------
# Hierarchy is kept through mapping, so that cells can be counted per unit
# and keep their unit's name in the flat netlist.
synth -top $top -run :fine
synth -top $top -run fine:check
opt -purge
yosys rename -wire

# ---- Mapping ---------------------------------------------------------------
dfflibmap -liberty $seq_rvt {*}$dont_use_args
opt
setundef -zero

set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx4_ASAP7_75t_R"
puts $handle "set_load 3.9"
close $handle
abc -D $period_ps -constr $constraints {*}$lib_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y

# ---- Reports ---------------------------------------------------------------
tee -q -o $out_dir/synth_check.txt check
tee -q -o $out_dir/synth_stat.txt stat -top $top {*}$lib_args
check -assert -mapped

# ---- Netlist ---------------------------------------------------------------
flatten
opt_clean -purge
tee -q -o $out_dir/synth_stat_flat.txt stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
