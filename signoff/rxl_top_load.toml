# Top of revision rev at one load (load = "sustained", "light" or "idle").
# Each partition counts with its own run of the same load, so that the
# top's figure is the block's at that load.

include = ["signoff/rxl_top.limits.toml", "signoff/rxl_top.rev_$rev.toml", "signoff/rxl_top.rev_$rev.frozen.toml",
           "signoff/rxl_top.common.toml", "signoff/load.$load.toml"]
name = "rxl_top-$rev-$load"
design = "design.json"

[vars]
rev = "a"
load = "sustained"
runs = "-$load"

[files]
synth = "build/rxl_top/synth/rxl_top.v"
def = "build/rxl_top/rev_$rev/6_final.def"
gds = "build/rxl_top/rev_$rev/6_final.gds"
