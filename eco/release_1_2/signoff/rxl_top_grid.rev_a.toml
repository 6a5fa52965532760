# Power grid ECO of revision A: nets routed again
# The two supply nets take the new straps and arrays, and the new straps
# displace four signal nets' M7 wires (run R-032).
[[goal]]
figure = "nets_rerouted"
max = 6
