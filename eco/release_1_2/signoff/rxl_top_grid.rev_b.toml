# Power grid ECO of revision B: nets routed again
# The two supply nets take the new straps and arrays, the new straps
# displace two signal nets' M7 wires, and the router moved a third beside
# them (run R-032).
[[goal]]
figure = "nets_rerouted"
max = 5
