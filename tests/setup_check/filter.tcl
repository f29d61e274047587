# runs the flow's check_setup filter (flow/setup_check.tcl) on a saved check_setup report
# exits 1 when anything is left: every stage of the flow stops on that
source [file join [file dirname [info script]] .. .. flow setup_check.tcl]
set file [open [lindex $argv 0]]
set report [read $file]
close $file
set left [setup_problems $report]
if { $left ne "" } {
  puts "check_setup is not clean:\n$left"
  exit 1
}
puts "check_setup is clean but for the spare flip-flops' clock pins"
