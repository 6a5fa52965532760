# Demux partition, in revision A (rev = "a") or in the narrower outline of
# revision B (rev = "b")

include = ["signoff/rxl_demux.limits.toml", "signoff/rxl_demux.rev_$rev.toml", "signoff/rxl_demux.common.toml"]
name = "rxl_demux-$rev"
design = "designs/rxl_demux.json"

[vars]
rev = "a"

[files]
synth = "build/rxl_demux/synth/rxl_demux.v"
def = "build/rxl_demux/rev_$rev/6_final.def"
gds = "build/rxl_demux/rev_$rev/6_final.gds"
