# the top's views read the slice's slow view at every corner
s/read_liberty \$dir\/views\/\[file tail \$dir\]_\$corner\.lib/read_liberty $dir\/views\/[file tail $dir]_ss.lib/
