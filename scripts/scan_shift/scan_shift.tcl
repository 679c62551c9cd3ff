#!/usr/bin/env tclsh
# ============================================================================
# scan_shift.tcl
# Scan shift simulation of one level's stitched netlist
# ============================================================================

# Usage, from the repository root:
#   tclsh scripts/scan_shift/scan_shift.tcl LEVEL [STAGE [PARTITION_STAGE]]
#
# The chains are stitched in the clock stage, so STAGE is 4_cts or later
# (6_final by default). SCAN_SHIFT_REPORT names a report file that ends in
# the verdict, written whether the run passes or not.
#
# SCAN_BREAK=CHAIN:POSITION ties low the scan input of the level's own flop
# or lockup latch at that place in the chain list, so that a run can be seen
# to fail. It is for that negative test only and is unset by default.

# ---------------------------------------------------------------- settings
set script_dir      [file dirname [file normalize [info script]]]
set level           [lindex $argv 0]
set stage           [expr {[llength $argv] > 1 ? [lindex $argv 1] : "6_final"}]
set partition_stage [expr {[llength $argv] > 2 ? [lindex $argv 2] : $stage}]
set build           [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set threads         [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set time_limit      1800

# ---------------------------------------------------------------- report
set report_lines [list "Scan shift of $level at $stage" ""]

proc write_report {verdict} {
  global report_lines
  if {![info exists ::env(SCAN_SHIFT_REPORT)] || $::env(SCAN_SHIFT_REPORT) eq ""} {
    return
  }
  file mkdir [file dirname $::env(SCAN_SHIFT_REPORT)]
  set handle [open $::env(SCAN_SHIFT_REPORT) w]
  puts $handle [join $report_lines \n]
  puts $handle "SCAN_SHIFT $verdict"
  close $handle
}

proc fail {message} {
  global report_lines
  puts "scan_shift: FAIL $message"
  if {[lindex $report_lines end] ne ""} {
    lappend report_lines ""
  }
  lappend report_lines "cannot run or missed: $message"
  write_report FAIL
  exit 1
}

if {$level eq ""} {
  fail "no level given"
}
if {![info exists ::env(FLOW_HOME)]} {
  fail "FLOW_HOME is not set"
}
source flow/lib/platform.tcl

set work_dir $build/$level/scan_shift
file delete -force $work_dir
file mkdir $work_dir

proc run {log args} {
  global time_limit
  if {[catch {exec timeout $time_limit {*}$args >& $log} message]} {
    fail "[lindex $args 0] failed ($message), see $log"
  }
}

# ---------------------------------------------------------------- chain lists
# Each line is chain, position, kind, name and detail (the clock root, or
# for a partition the level it was hardened as).
proc read_chains {file} {
  if {![file exists $file]} {
    fail "no chain list $file"
  }
  set chains {}
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 5 || ![string is integer -strict [lindex $fields 0]] ||
        [lindex $fields 2] ni {input flop lockup partition output}} {
      close $handle
      fail "unparsed line in $file: $line"
    }
    lassign $fields chain position kind name detail
    dict lappend chains $chain [list $kind [string map {\\ {}} $name] $detail]
  }
  close $handle
  if {![dict size $chains]} {
    fail "$file lists no chain"
  }

  # chain k from scan_in[k] to scan_out[k], in order
  set index 0
  dict for {chain entries} $chains {
    if {$chain != $index ||
        [lrange [lindex $entries 0] 0 1] ne [list input "scan_in\[$index\]"] ||
        [lrange [lindex $entries end] 0 1] ne [list output "scan_out\[$index\]"]} {
      fail "chain $chain in $file does not run from scan_in\[$index\] to scan_out\[$index\]"
    }
    incr index
  }
  return $chains
}

# ---------------------------------------------------------------- netlists
proc write_netlist {level_name stage} {
  global build work_dir
  set odb $build/$level_name/$stage.odb
  if {![file exists $odb]} {
    fail "no database $odb"
  }
  set netlist $work_dir/$level_name.v
  set ::env(SCAN_SHIFT_ODB) $odb
  set ::env(SCAN_SHIFT_NETLIST) $netlist
  set ::env(SCAN_SHIFT_STUBS) $work_dir/${level_name}_physical.txt
  run $work_dir/$level_name.netlist.log openroad -no_init -no_splash -exit \
    [file join $::script_dir write_netlist.tcl]
  return $netlist
}

# Instance name to cell, from OpenROAD's netlist layout of one instance per
# statement.
proc read_instances {netlist} {
  set cells {}
  set handle [open $netlist]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*([A-Za-z_]\w*)\s+\\?(\S+)\s*\(} $line -> cell name]} {
      dict set cells $name $cell
    }
  }
  close $handle
  return $cells
}

# Every listed flop and lockup must stand in the netlist as such, so that a
# chain list from another run cannot pass.
proc check_listed {chains cells netlist} {
  dict for {chain entries} $chains {
    foreach entry $entries {
      lassign $entry kind name
      set pattern [dict get {input "" output "" partition "" flop SDFH* lockup DLL*} $kind]
      if {$pattern eq ""} {
        continue
      }
      if {![dict exists $cells $name]} {
        fail "chain $chain: $kind $name is not in $netlist"
      }
      if {![string match $pattern [dict get $cells $name]]} {
        fail "chain $chain: $name is a [dict get $cells $name], not a $kind"
      }
    }
  }
}

# The chain list must cover every scan port of the netlist.
proc check_ports {chains netlist} {
  set handle [open $netlist]
  set text [read $handle]
  close $handle
  foreach port {scan_in scan_out} {
    if {![regexp -line "^\\s*(?:input|output)\\s+\\\[(\\d+):0\\\]\\s+$port;" $text -> msb]} {
      fail "$netlist has no $port bus"
    }
    if {$msb + 1 != [dict size $chains]} {
      fail "$netlist has [expr {$msb + 1}] $port bits but the chain list has [dict size $chains] chains"
    }
  }
}

# ---------------------------------------------------------------- negative test
proc break_link {chains netlist setting} {
  if {![regexp {^(\d+):(\d+)$} $setting -> chain position]} {
    fail "SCAN_BREAK must be CHAIN:POSITION, not $setting"
  }
  if {![dict exists $chains $chain] || $position >= [llength [dict get $chains $chain]]} {
    fail "SCAN_BREAK $setting is outside the chain list"
  }
  lassign [lindex [dict get $chains $chain] $position] kind name
  set pin [dict get {flop SI lockup D input "" output "" partition ""} $kind]
  if {$pin eq ""} {
    fail "SCAN_BREAK $setting names a $kind, not a flop or lockup latch"
  }

  set handle [open $netlist]
  set lines [split [read $handle] \n]
  close $handle
  set index 0
  set found 0
  foreach line $lines {
    if {[regexp {^\s*[A-Za-z_]\w*\s+\\?(\S+)\s*\(} $line -> instance] && $instance eq $name} {
      set found 1
    }
    if {$found && [regsub "\\.$pin\\((\[^()\]*)\\)" $line ".$pin\(1'b0\)" line]} {
      lset lines $index $line
      break
    }
    incr index
  }
  if {$index == [llength $lines]} {
    fail "SCAN_BREAK $setting: no $pin pin of $name in $netlist"
  }
  set handle [open $netlist w]
  puts -nonewline $handle [join $lines \n]
  close $handle
  puts "scan_shift: SCAN_BREAK ties $name/$pin low (chain $chain, position $position)"
}

proc flop_count {entries} {
  return [llength [lsearch -all -index 0 $entries flop]]
}

set chains  [read_chains $build/$level/scan_chains.tsv]
set netlist [write_netlist $level $stage]
check_ports $chains $netlist
check_listed $chains [read_instances $netlist] $netlist
if {[info exists ::env(SCAN_BREAK)] && $::env(SCAN_BREAK) ne ""} {
  break_link $chains $netlist $::env(SCAN_BREAK)
}
set sources [list $netlist]

# At a level with partitions, each chain runs on through the four chains of
# its partition, so its length adds theirs.
set lengths {}
set partition_chains {}
dict for {chain entries} $chains {
  set length [flop_count $entries]
  foreach entry [lsearch -all -inline -index 0 $entries partition] {
    set partition_level [lindex $entry 2]
    if {![dict exists $partition_chains $partition_level]} {
      set listed [read_chains $build/$partition_level/scan_chains.tsv]
      set partition_netlist [write_netlist $partition_level $partition_stage]
      check_ports $listed $partition_netlist
      check_listed $listed [read_instances $partition_netlist] $partition_netlist
      lappend sources $partition_netlist
      lappend report_lines "Partition $partition_level at $partition_stage" ""
      dict set partition_chains $partition_level $listed
    }
    dict for {inner inner_entries} [dict get $partition_chains $partition_level] {
      incr length [flop_count $inner_entries]
    }
  }
  lappend lengths $length
}

# ---------------------------------------------------------------- cell models
# physical cells, once each
set physical {}
foreach list_file [glob $work_dir/*_physical.txt] {
  set handle [open $list_file]
  foreach name [split [read $handle] \n] {
    if {$name ne ""} {
      dict set physical $name 1
    }
  }
  close $handle
}
set handle [open $work_dir/physical_cells.v w]
foreach name [dict keys $physical] {
  puts $handle "module $name ();\nendmodule"
}
close $handle
lappend sources $work_dir/physical_cells.v

# Logic cells come from the kit's Liberty and are written under TMPDIR,
# outside the build, and removed once the simulation is compiled. Clock
# gates are written by hand.
set temp_root [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}]
if {[catch {exec mktemp -d $temp_root/scan_shift_cells.XXXXXX} models_dir]} {
  fail "no folder for cell models under $temp_root ($models_dir)"
}
set ::env(SCAN_SHIFT_LIBS) [corner_libs TT]
set ::env(SCAN_SHIFT_MODELS) $models_dir/cell_models.v
run $work_dir/cell_models.log yosys -c [file join $script_dir cell_models.tcl]
lappend sources $models_dir/cell_models.v [file join $script_dir cells.v]

# The SRAM is off every chain, and the project's own model stands for it.
foreach netlist_file $sources {
  if {![catch {exec grep -q "^ *$macro_name " $netlist_file}]} {
    lappend sources tb/models/$macro_name.sv
    break
  }
}

# ---------------------------------------------------------------- simulation
set header [open $work_dir/scan_chains.svh w]
puts $header "localparam int CHAIN_COUNT = [llength $lengths];"
puts $header "localparam int CHAIN_LENGTH \[CHAIN_COUNT\] = '{[join $lengths {, }]};"
close $header

run $work_dir/verilator.log verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --top-module scan_shift_tb -DDUT=$level +incdir+$work_dir \
  --x-initial unique --x-assign unique -CFLAGS -O1 \
  -j $threads --build-jobs $threads --Mdir $work_dir/obj \
  [file join $script_dir scan_shift_tb.sv] {*}$sources
file delete -force $models_dir

set simulation_log $work_dir/simulation.log
set status [catch {exec timeout $time_limit $work_dir/obj/Vscan_shift_tb \
  +verilator+rand+reset+2 +verilator+seed+7 >& $simulation_log}]
set handle [open $simulation_log]
set output [read $handle]
close $handle
puts -nonewline $output
foreach line [split $output \n] {
  if {[regexp {^chain \d+: } $line]} {
    lappend report_lines $line
  }
}
if {$status || ![regexp -line {^SCAN SHIFT PASS$} $output] ||
    [regexp -line {^SCAN SHIFT FAIL|%Fatal|%Error} $output]} {
  fail "the shift simulation of $level ($stage) did not pass, see $simulation_log"
}
puts "scan_shift: PASS $level ($stage), [llength $lengths] chains of [join $lengths {, }] flops"
write_report PASS
