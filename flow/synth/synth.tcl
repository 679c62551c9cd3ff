# ============================================================================
# synth.tcl
# Yosys synthesis of one level, flattened
# ============================================================================

yosys -import
source flow/lib/platform.tcl

set level      $::env(LEVEL)
source flow/$level/setup.tcl
set out_dir    $::env(BUILD_DIR)
set report_dir $out_dir/reports
set threads    $::env(THREADS)
file mkdir $report_dir

# ---------------------------------------------------------------- libraries
# Synthesis maps at the slow corner. The SRAM has a single view.
set synth_libs [corner_libs SS]
foreach lib $synth_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
read_liberty -overwrite -setattr liberty_cell -lib $macro_lib

# A hardened partition is a black box here, taken from its own timing view.
foreach lib [level_libs SS] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# ---------------------------------------------------------------- sources
# The clock gate wrapper is read in its cell-level form, so the kit's ICG
# stands where the RTL has its behavioural latch. The RTL of a black box is
# left out, so its instances carry no parameters.
package require json
set design_file [open designs/$level.json]
set design [json::json2dict [read $design_file]]
close $design_file

set sources {}
foreach file [dict get $design files] {
  set module [file rootname [file tail $file]]
  if {$module ne "ilb_clock_gate" && $module ni $synth_blackboxes} {
    lappend sources $file
  }
}
lappend sources flow/synth/ilb_clock_gate.v

set slang_args [list --threads $threads -D SYNTHESIS --compat=vcs --ignore-assertions --top $level]
read_slang {*}$slang_args {*}$sources

hierarchy -check -top $level

# ---------------------------------------------------------------- generic synthesis
# No adder map: the carry chains are left to ABC, which maps them for delay.
synth -top $level -flatten -noabc
opt -purge

# Registers keep their RTL names for equivalence and the Gray constraints.
splitnets
yosys rename -wire t:*DFF*

# ---------------------------------------------------------------- flops
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use_args
opt

setundef -zero

# ---------------------------------------------------------------- logic mapping
set abc_libs {}
foreach lib $synth_libs {
  lappend abc_libs -liberty $lib
}
abc -D $clock_period {*}$abc_libs {*}$dont_use_args
opt_clean -purge

hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$min_buffer
splitnets
opt_clean -purge

# ---------------------------------------------------------------- reports
tee -o $report_dir/synth_check.txt check -assert -mapped
set stat_libs {}
foreach lib $synth_libs {
  lappend stat_libs -liberty $lib
}
foreach lib [level_libs SS] {
  lappend stat_libs -liberty $lib
}
tee -o $report_dir/synth_stat.txt stat -top $level {*}$stat_libs -liberty $macro_lib

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
