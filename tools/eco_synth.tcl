# gatesyn script: the project's synthesis (synth.tcl) of patched RTL, built like the run before it
# Usage: gatesyn tools/eco_synth.tcl CHOICES_OUT LIKE_CHOICES|- LIKE_NETLIST|- flat OUT_DIR SDC RTL_FILES..
# The run writes its own choices to CHOICES_OUT. With LIKE_CHOICES it builds the operators and register
# polarities as the run that wrote that file did, and with LIKE_NETLIST it keeps the registers of that
# netlist and drops the same constant, equal and unread ones, so that the logic which the patch leaves
# alone comes out as it was and the netlist difference stays small.

lassign $argv choices_out like_choices like_netlist
set argv [lrange $argv 3 end]

rename synthesize synthesize_as_written
proc synthesize {args} {
  global choices_out like_choices
  if {$like_choices ne "-"} {
    lappend args -like $like_choices
  }
  synthesize_as_written {*}$args
  report_choices > $choices_out
}

rename set_register_policy set_register_policy_as_written
proc set_register_policy {args} {
  global like_netlist
  if {$like_netlist ne "-"} {
    set args [linsert $args 0 -like $like_netlist]
  }
  set_register_policy_as_written {*}$args
}

source [file join [file dirname [info script]] synth.tcl]
