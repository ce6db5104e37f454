include = ["signoff/dta_eco1.limits.toml", "signoff/dta.common.toml", "signoff/dta.grade1100.toml"]
design = "designs/dta_eco1.json"

[files]
synth = "build/dta_eco1/synth.v"
def = "build/dta_eco1/final.def"
gds = "build/dta_eco1/final.gds"

# a metal-only change on the routed top of release 1.1
# the check fails on any change on a listed layer, so the list holds the
# layers that stay as they were: the change itself may use M1 to M4 and the
# cuts between them
[frozen]
start = "build/dta/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]
reason = "ECO 1 gives pace_rate its new reset value by moving three pins onto gates that are already placed"

# three pins move onto other nets, and only the five nets that lose or gain
# a pin are routed again
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 5
