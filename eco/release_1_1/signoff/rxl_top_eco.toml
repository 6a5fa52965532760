# Top level after the functional ECO of release 1.1, in revision A (rev = "a")
# or revision B (rev = "b"). Sources, bench and synthesized netlist are the
# patched copy's (make eco-copy, make eco-synth), and the layout is each
# revision's routed top with the change made on it.

include = ["signoff/rxl_top.limits.toml", "signoff/rxl_top.rev_$rev.toml", "signoff/rxl_top.common.toml"]
name = "rxl_top-eco-$rev"
design = "build/eco/design.json"

[vars]
rev = "a"

[files]
synth = "build/eco/rxl_top/synth/rxl_top.v"
def = "build/rxl_top/rev_$rev/eco/6_final.def"
gds = "build/rxl_top/rev_$rev/eco/6_final.gds"

# Frozen start
# Each revision starts from its own routed top of release 1.0 (revision B's
# was laid out again from revision A's stitched netlist), and both take the
# same change. The change adds a gate and rewires two nets, so the netlist
# and the logic can't be kept. The gate needs free sites beside its register,
# and release 1.0 has no spare cells, so the fillers there make way and the
# gap left is filled again. The comparison leaves fillers out, so they need
# no exception.
[frozen]
start = "build/rxl_top/rev_$rev/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "functional ECO of release 1.1: one AND gate before u_error_counters.event_seen[1] on every layer it needs, placed in sites that fillers made way for"

# Goals, from the scope of the change: one gate, no cell moved or resized,
# and only the event register's input net, the replay wait register's output
# net and the gate's own net routed again
[[goal]]
figure = "cells_added"
max = 1

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3
