# Fails on an input or output without a delay, an unclocked register or an unconstrained endpoint.
# Names that match nothing are found in the run's log by check_log.tcl.
if {![check_setup -verbose]} {
  error "check_constraints: the constraints leave paths unchecked, see the lines above"
}
puts "check_constraints: every endpoint constrained"
