# Top level after release 2.1's ring ECO, in revision A (rev = "a") or
# revision B (rev = "b"). Sources, bench and synthesized netlist are the
# patched copy's (make eco-copy, make eco-synth), and the layout is each
# revision's routed top of release 2.0 with the change made in metal on its
# spare gates (make ring-eco).

include = ["signoff/rxl_top.limits.toml", "signoff/rxl_top.rev_$rev.toml", "signoff/rxl_top.common.toml",
           "signoff/rxl_top_ring.rev_$rev.toml"]
name = "rxl_top-ring-$rev"
design = "build/eco/design.json"

[vars]
rev = "a"

[files]
synth = "build/eco/rxl_top/synth/rxl_top.v"
def = "build/rxl_top/rev_$rev/ring/6_final.def"
gds = "build/rxl_top/rev_$rev/ring/6_final.gds"

# Frozen start
# Each revision starts from its own routed top of release 2.0, whose base
# layers are taken as taped out. The change rewires spare gates and seven
# pins of the frame compare, so the netlist and logic change, while every
# cell, fill included, stays where it is.
[frozen]
start = "build/rxl_top/rev_$rev/6_final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "metal-only ECO of release 2.1 on the spare gates of groups 0 to 3: positional ring addressing"

# Goals
# No cell is added, removed, resized or moved. The bound on rerouted nets is
# in each revision's file.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
