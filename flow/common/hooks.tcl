# Tool hooks

# Source the tool-specific hook of a stage from tools/hooks, if there is one
proc run_hook {name} {
  set path [file join tools hooks $name.tcl]
  if {[file exists $path]} {
    uplevel #0 [list source $path]
  }
}
