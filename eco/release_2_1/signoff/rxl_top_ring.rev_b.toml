# Top after the ring ECO, revision B: rerouted nets
# The ECO's trial (run R-038) rerouted the 23 new nets and the 33 nets whose
# pins changed, and pushed one net aside: _01408_, from a sublink to the
# demux, on M5 beside spare group 3.

[[goal]]
figure = "nets_rerouted"
max = 57
