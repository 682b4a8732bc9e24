# figures of the release that the current one is held against: key -> {value allowance}; make passes the file
# that TARGETS_RELEASE names
set release_file [expr {[info exists ::env(RELEASE_FIGURES)] && $::env(RELEASE_FIGURES) ne "" ?
  $::env(RELEASE_FIGURES) : "scripts/targets/release_2_0.txt"}]

# "release X.Y" from a file named release_X_Y.txt, else the file's name
proc release_name {{path ""}} {
  if {$path eq ""} {
    set path $::release_file
  }
  if {[regexp {^release_([0-9]+)_([0-9]+)\.txt$} [file tail $path] -> major minor]} {
    return "release $major.$minor"
  }
  return [file tail $path]
}

proc release_figures {{path ""}} {
  if {$path eq ""} {
    set path $::release_file
  }
  set figures [dict create]
  set handle [open $path]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {![regexp {^(\S+) ([0-9.]+)(?: ([0-9.]+))?$} $line -> key value allowance]} {
      close $handle
      error "release figures: unread line in $path: $line"
    }
    dict set figures $key [list $value [expr {$allowance eq "" ? 0.0 : $allowance}]]
  }
  close $handle
  return $figures
}
