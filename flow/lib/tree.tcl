# ============================================================================
# tree.tcl
# Clock insertion and skew at the registers, per corner
# ============================================================================

# Register clock-pin latencies come from the sign-off helper that the SDC
# already sources, so clock gates are left out as sign-off leaves them out.
proc report_tree {stage file} {
  set handle [open $file w]
  puts $handle [format "%-10s %-6s %9s %9s %9s %9s %9s" clock corner registers min max mean skew]
  dict for {clock pins} [::clock_arrival::latencies] {
    set by_corner {}
    dict for {pin corners} $pins {
      dict for {corner seconds} $corners {
        dict lappend by_corner $corner [expr {$seconds * 1e12}]
      }
    }
    dict for {corner values} $by_corner {
      set low  [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
      set line [format "%-10s %-6s %9d %9.1f %9.1f %9.1f %9.1f" \
        $clock $corner [llength $values] $low $high $mean [expr {$high - $low}]]
      puts $handle $line
      puts "$stage tree $line"
    }
  }
  close $handle
}
