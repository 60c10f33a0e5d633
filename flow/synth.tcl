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

# ---- Equal registers -------------------------------------------------------
# Both registers of each equal pair are split into single-bit flops and kept,
# because opt_merge and wreduce would fold each pair into one flop, and the
# register-by-register comparison with the RTL then fails. They are equal by
# design: a reset pipeline per slice, ar_len[0] beside ar_two and
# ack_settle[0] beside ready.
select -set equal_registers {top_reset*/w:slice_stage*} {top_isp*/w:ar_len} %u {top_isp*/w:ar_two} %u \
  {top_apb*/w:ack_settle} %u {top_apb*/w:ready} %u
simplemap @equal_registers {%ci1:+$dff[Q]} {t:$dff} %i
setattr -set keep 1 @equal_registers {%ci1:+$_DFF_P_[Q]} {t:$_DFF_P_} %i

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
