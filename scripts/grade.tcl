# usage: tclsh scripts/grade.tcl GRADE KEY
# Prints one number of a speed grade from constraints/grades.tcl, for make.
# An unknown grade or number prints nothing to standard output and exits 1.
if {[llength $argv] != 2} {
  puts stderr "usage: tclsh scripts/grade.tcl GRADE KEY"
  exit 2
}
source [file join [file dirname [file normalize [info script]]] .. constraints grades.tcl]
set ::WSF_GRADE [lindex $argv 0]
if {[catch {wsf_grade [lindex $argv 1]} value]} {
  puts stderr "grade.tcl: $value"
  exit 1
}
puts $value
