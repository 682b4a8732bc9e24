# gatesyn script: gatesyn tools/map_cone.tcl
# maps a change's cone onto the spare cells alone; inputs from the environment: CONE_FILE, CONE_TOP, CONE_CELLS
# (the cell names that may be used), OUT_FILE, PLATFORM_DIR

set_thread_count 1
set library_dir $env(PLATFORM_DIR)/lib/NLDM
foreach group {AO INVBUF OA SEQ SIMPLE} {
  read_liberty [lindex [glob $library_dir/asap7sc7p5t_${group}_RVT_SS_nldm_2*.lib*] 0]
}
set_dont_use *
unset_dont_use $env(CONE_CELLS)

read_rtl -top $env(CONE_TOP) $env(CONE_FILE)
synthesize -goal area
report_results
report_cell_usage
write_netlist $env(OUT_FILE)
