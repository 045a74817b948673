# Global route that may end with overflow, for a route trial
#
# The flow's global-route stage also routes incrementally after power
# recovery, with no way to pass -allow_congestion there, so a trial that
# must reach a first GDS through overflow adds the flag to every call.
if {[info exists ::env(ROUTE_ALLOW_CONGESTION)] && $::env(ROUTE_ALLOW_CONGESTION) eq "1"
    && [info commands global_route_strict] eq ""} {
  rename global_route global_route_strict
  proc global_route {args} {
    global_route_strict {*}$args -allow_congestion
  }
}
