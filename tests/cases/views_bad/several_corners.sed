# the slow and fast libraries, the slices' views with them, loaded together and each view written from its own scene
s/^set process \[dict get {ss SS tt TT ff FF} \$corner\]$/define_corners ss ff\nforeach scene {ss ff} {\nset process [dict get {ss SS tt TT ff FF} $scene]/
s/^    read_liberty \[string map/    read_liberty -corner $scene [string map/
s/^  read_liberty \$platform\/lib\/NLDM\/\$macro\.lib$/  read_liberty -corner $scene $platform\/lib\/NLDM\/$macro.lib/
s/^  read_liberty \$dir\/views\/\[file tail \$dir\]_\$corner\.lib$/  read_liberty -corner $scene $dir\/views\/[file tail $dir]_$scene.lib\n}/
s/^write_timing_model /write_timing_model -corner $corner /
