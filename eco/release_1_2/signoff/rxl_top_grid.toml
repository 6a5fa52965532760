# Top level after the power grid ECO of release 1.2, in revision A (rev = "a")
# or revision B (rev = "b"). Sources, bench and synthesized netlist are those
# of release 1.1's functional ECO (make eco-copy, make eco-synth), and the
# layout is each revision's top after that ECO with the grid added on it.

include = ["signoff/rxl_top.limits.toml", "signoff/rxl_top.rev_$rev.toml", "signoff/rxl_top.common.toml",
           "signoff/rxl_top_grid.rev_$rev.toml"]
name = "rxl_top-grid-$rev"
design = "build/eco/design.json"

[vars]
rev = "a"

[files]
synth = "build/eco/rxl_top/synth/rxl_top.v"
def = "build/rxl_top/rev_$rev/grid/6_final.def"
gds = "build/rxl_top/rev_$rev/grid/6_final.gds"

# Frozen start
# The ECO adds M7 straps and V6 arrays on the supply nets and draws again
# only the signal nets that the new straps displace. Everything else of
# release 1.1's routed top is kept.
[frozen]
start = "build/rxl_top/rev_$rev/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "netlist", "placement", "clock_tree", "logic"]
reason = "power grid ECO of release 1.2: M7 straps over the demux's supply nodes and dense V6 arrays on the partitions' straps"

# Goals, from the scope of the change: no cell added, removed, resized or
# moved. The nets routed again are in each revision's file.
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
