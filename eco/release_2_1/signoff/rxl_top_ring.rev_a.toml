# Top after the ring ECO, revision A: rerouted nets
# The ECO's trial (run R-038) rerouted the 23 new nets and the 33 nets whose
# pins changed, and pushed no other net aside.

[[goal]]
figure = "nets_rerouted"
max = 56
