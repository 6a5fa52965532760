# Top of revision rev at one load (load = "sustained", "light" or "idle").
# The top's power check counts a partition at its own whole run, so each
# partition's figure at this load comes from the generated include, which
# make power-loads writes from the partition's run of the same load. The
# top's figure is then the block's at that load.

include = ["signoff/rxl_top.limits.toml", "signoff/rxl_top.rev_$rev.toml", "signoff/rxl_top.rev_$rev.frozen.toml",
           "signoff/rxl_top.common.toml", "signoff/load.$load.toml",
           "build/power/rxl_top-$rev-$load.partitions.toml"]
name = "rxl_top-$rev-$load"
design = "design.json"

[vars]
rev = "a"
load = "sustained"

[files]
synth = "build/rxl_top/synth/rxl_top.v"
def = "build/rxl_top/rev_$rev/6_final.def"
gds = "build/rxl_top/rev_$rev/6_final.gds"
