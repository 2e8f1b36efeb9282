# ---------------------------------------------------------------------
# script_setup.tcl
# Failure, setting and file helpers of the timer scripts
# ---------------------------------------------------------------------

# Each script sets script_label before it sources this file, and every
# failure then prints its summary line under that label.
proc fail {message} {
  puts "$::script_label: FAIL: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc readable {path} {
  if {![file readable $path]} {
    fail "missing file $path"
  }
  return $path
}
