# both levels linked flat, with their parasitics and the top's constraints in one mode
source scripts/targets/libraries.tcl
set mode $::env(MODE)
set top_dir $::env(TOP_DIR)
set slice_dir $::env(SLICE_DIR)
set report_file $::env(REPORT)
set development [expr {[info exists ::env(NO_SPEF)] && $::env(NO_SPEF)}]
set failures {}

proc fail {text} {
  lappend ::failures $text
  puts "FAIL: $text"
}

# every failure is written before the exit, so a missed target leaves its report
proc finish {lines} {
  file mkdir [file dirname $::report_file]
  set handle [open $::report_file w]
  foreach line $lines {
    puts $handle $line
  }
  foreach text $::failures {
    puts $handle "fail $text"
  }
  puts $handle "result [expr {[llength $::failures] ? "fail" : "pass"}]"
  close $handle
  puts "report: $::report_file"
  exit [expr {[llength $::failures] ? 1 : 0}]
}

foreach file [list $top_dir/final.v $slice_dir/final.v] {
  if {![file exists $file]} {
    error "flat: missing $file"
  }
}
read_verilog $top_dir/final.v
read_verilog $slice_dir/final.v
link_design nac_top

set slices {u_slice0 u_slice1 u_slice2 u_slice3}
if {$development} {
  fail "no parasitics read (development run)"
} else {
  foreach file [list $top_dir/final.spef $slice_dir/final.spef] {
    if {![file exists $file]} {
      error "flat: missing $file"
    }
  }
  read_spef $top_dir/final.spef
  foreach slice $slices {
    read_spef -path $slice $slice_dir/final.spef
  }
}

set ::mode $mode
set ::clock_tree_built 1
read_sdc constraints/nac_top.sdc
set_propagated_clock [all_clocks]

if {[info exists ::env(CASE)]} {
  puts "case: $::env(CASE)"
  source $::env(CASE)
}
