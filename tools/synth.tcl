# gatesyn script: gatesyn tools/synth.tcl
# inputs come from the environment: DESIGN, FILE_LIST, SDC_FILE, OUT_DIR, PLATFORM_DIR, BLACKBOXES, THREADS,
# SYNTH_THRESHOLDS (default RVT LVT; SLVT is left to timing repair in layout), and SYNTH_PARAMETERS
# (NAME=VALUE words for the top's parameters, none by default)

set design $env(DESIGN)
set out $env(OUT_DIR)
file mkdir $out
set_thread_count $env(THREADS)
set thresholds [expr {[info exists env(SYNTH_THRESHOLDS)] ? $env(SYNTH_THRESHOLDS) : "RVT LVT"}]

# slow corner; standard cells before the SRAMs so that the first library sets ps and fF
set library_dir $env(PLATFORM_DIR)/lib/NLDM
foreach vt $thresholds {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $library_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*] 0]
  }
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram_256x128} {
  read_liberty $library_dir/$macro.lib
}

# DFFHQx4 has no scan twin; scan flops come from the scan step and clock gates from the RTL only
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* SDF*}

# registers pair one to one with the RTL for the equivalence and sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set files {}
set handle [open $env(FILE_LIST)]
foreach line [split [read $handle] \n] {
  if {[string trim $line] ne ""} {
    lappend files [string trim $line]
  }
}
close $handle

set options [list -top $design]
foreach box $env(BLACKBOXES) {
  lappend options -blackbox $box
}
if {[info exists env(SYNTH_PARAMETERS)]} {
  foreach parameter $env(SYNTH_PARAMETERS) {
    lappend options -parameter $parameter
  }
}
read_rtl {*}$options $files

# the functional mode's constraints, which source the port budget procedures installed with the sign-off tool
set mode func
read_sdc -read_dir /opt/signoff $env(SDC_FILE)

# instantiated clock gates stay, also one that is always enabled
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# a late derate 5% over that of layout leaves room for the wires to come
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.10 -net_delay

synthesize -effort medium -stages $out/stages
report_results
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_checks -path_count 5 > $out/paths.txt
write_netlist $out/synth.v
