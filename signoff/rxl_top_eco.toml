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

# Frozen start and goals of the ECO
# The [frozen] table (the routed database that the change starts from) and
# the ECO's [[goal]] entries belong here.
