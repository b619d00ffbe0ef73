# indri_dir settings of the coarse revision: the base's, with an ECO that reroutes
# only the nets that a round touched.
source [file dirname [file dirname [file normalize [info script]]]]/indri_dir.tcl

# By default each ECO round destroys every signal wire and routes the top again from
# its guides, clock nets included. In P49 three such rounds moved the clock wires that
# the first round's trim had balanced, and flat skew rose to 106.4 ps against 100
# until the clock-trim stage of P50 took it back to 92.7 ps. Rerouting only the
# touched nets leaves the balanced clock wires where the route stage put them, and
# takes a fraction of a full detailed route.
set eco_reroute touched
