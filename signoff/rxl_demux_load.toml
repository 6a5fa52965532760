# Demux partition of revision rev at one load (load = "sustained", "light"
# or "idle")

include = ["signoff/rxl_demux.limits.toml", "signoff/rxl_demux.rev_$rev.toml", "signoff/rxl_demux.common.toml",
           "signoff/load.$load.toml"]
name = "rxl_demux-$rev-$load"
design = "designs/rxl_demux.json"

[vars]
rev = "a"
load = "sustained"

[files]
synth = "build/rxl_demux/synth/rxl_demux.v"
def = "build/rxl_demux/rev_$rev/6_final.def"
gds = "build/rxl_demux/rev_$rev/6_final.gds"
