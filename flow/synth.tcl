# ============================================================================
# synth.tcl  Yosys synthesis to ASAP7 LVT cells at the slow corner
# ============================================================================

yosys -import

set build       $::env(FLOW_BUILD)
set top         $::env(FLOW_TOP)
set period_ps   $::env(FLOW_PERIOD_PS)
set lib_dir     $::env(FLOW_LIB_DIR)
set kept        $::env(FLOW_KEEP_MODULES)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Slow corner, LVT only. Repair brings in SLVT later where a path needs it.
set cell_libs {}
foreach family {AO INVBUF OA SEQ SIMPLE} {
  lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_${family}_LVT_SS_*.lib]
}
set seq_lib   [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_*.lib]
set macro_libs [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_64x256.lib]

foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# DFFHQx4 has no scan twin, and the x1p and xp cells crowd the pins
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF* ICG* DHL* DLL*} {
  lappend dont_use -dont_use $pattern
}

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------

read_slang -j 1 -D SYNTHESIS --no-implicit-memories --keep-hierarchy --ignore-assertions --top $top {*}$::env(FLOW_RTL)
hierarchy -check -top $top

# Kept units take back their plain module names, since each has one instance
foreach module $kept {
  set names [split [string trim [tee -q -s result.string select -list-mod $module\$*]] "\n"]
  if {[llength $names] != 1} {
    error "expected one elaborated module for $module, found [llength $names]"
  }
  yosys rename [lindex $names 0] $module
  chtype -map [lindex $names 0] $module
  setattr -mod -set keep_hierarchy 1 $module
}

# The second stage keeps its own name, which would otherwise go to the net it drives
setattr -set keep 1 {alp_sync$*/w:sync_out}

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

# Adders and counters get a parallel prefix carry, since the stock ripple
# chain of a 32-bit event counter alone takes most of the period
synth -top $top -flatten -nofsm -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# Flops are named after the RTL signal they drive, so equivalence can match them
splitnets
yosys rename -wire t:*DFF*

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

dfflibmap -liberty $seq_lib {*}$dont_use
opt

setundef -zero

set abc_libs {}
foreach lib $cell_libs {
  lappend abc_libs -liberty $lib
}
set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx4_ASAP7_75t_L"
puts $file "set_load 5.0"
close $file
abc -D $period_ps -constr $constraints {*}$abc_libs {*}$dont_use

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# ----------------------------------------------------------------------------
# Checks and netlist
# ----------------------------------------------------------------------------

tee -o $build/reports/synth_check.txt check -mapped
check -assert -mapped
tee -o $build/reports/synth_stat.txt stat {*}$abc_libs -liberty $lib_dir/fakeram_256x128.lib -liberty $lib_dir/fakeram7_64x256.lib

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
