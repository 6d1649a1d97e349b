source flow/libraries.tcl

set failures 0
set pending_file tb/pending
if {[info exists ::env(CHECK_PENDING)]} { set pending_file $::env(CHECK_PENDING) }

proc figure {name value} {
  puts "FIGURE $name $value"
}

# The first row of the pending list whose key matches one of keys, as
# {key reason}, or an empty list. A missing list has no rows.
proc pending_row {keys} {
  global pending_file
  if {![llength $keys] || ![file exists $pending_file]} { return {} }
  set file [open $pending_file]
  set lines [split [read $file] \n]
  close $file
  foreach line $lines {
    if {![regexp {^\s*([^\s#]\S*)\s*(.*?)\s*$} $line -> key reason]} continue
    foreach item $keys {
      if {[string match $key $item]} { return [list $key $reason] }
    }
  }
  return {}
}

# A miss counts unless a pending row names one of keys. Anything that the
# check could not read is judged with no keys, so no row can excuse it.
proc judge {name passed keys detail} {
  global failures
  if {$passed} {
    puts "pass     $name: $detail"
    return
  }
  set row [pending_row $keys]
  if {[llength $row]} {
    puts "pending  $name: $detail (row [lindex $row 0]: [lindex $row 1])"
  } else {
    puts "FAIL     $name: $detail"
    incr failures
  }
}

# a miss that no pending row can excuse
proc result {name passed detail} {
  judge $name $passed {} $detail
}

proc conclude {check} {
  global failures
  puts "$check: $failures failed"
  if {$failures} { exit 1 }
}

proc require_file {path} {
  if {![file exists $path]} {
    puts "FAIL     input: $path is missing"
    exit 1
  }
}

# An .odb, or a .def with the platform's LEFs.
proc read_design {design} {
  require_file $design
  if {[file extension $design] eq ".def"} {
    read_abstracts $::env(PLATFORM_DIR)
    read_def $design
  } else {
    read_db $design
  }
  return [ord::get_db_block]
}
