# figures of the release that the current one is held against: key -> {value allowance}
proc release_figures {{path scripts/targets/release_1_1.txt}} {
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
