# indri_engine settings of the coarse revision: the base's, with less of M3 and M5
# kept in reserve by the global router.
source [file dirname [file dirname [file normalize [info script]]]]/indri_engine.tcl

# In the base's floorplan, the drop's engine overflowed global route at the handler
# entry, where the lengthwise nets pass the upper register file's north end: 133
# overflows, 44 on M3 and 89 on M5, all between y = 136 and 143 um (M3 demand 206,333
# against the base's 192,837). The drop adds the multicast walker's cluster vectors
# and counts beside the handler's record fetch, whose nets cross that band. With 10%
# of M3 kept, two gcells over the register file's north end overflowed by one track
# on M5, and the router asked for no M5 reserve there.
set route_layer_adjustments {M3 0.10 M5 0.0}

# The ECO reroutes only the nets that a round touched. With these reserves the first
# detailed route took over two hours at four threads (P52, stopped at iteration 53
# with one M2 spacing marker), and by default each ECO round repeats it in full.
set eco_reroute touched

# Detailed routing stops after 30 iterations and leaves its last markers to the ECO,
# whose first round reroutes the nets at them. Two runs of this netlist, at four and
# at eight threads, went alike iteration by iteration: two M2 spacing markers were
# left at iteration 30 and one at 52, after about 90 more minutes, which the router
# never cleared.
if {[llength [info commands detailed_route]] && ![llength [info commands full_detailed_route]]} {
  rename detailed_route full_detailed_route
  proc detailed_route {args} {
    full_detailed_route -droute_end_iter 30 {*}$args
  }
}
