# Top level, in revision A (rev = "a") or revision B (rev = "b"). Both
# revisions place the one sublink layout of revision A and the demux layout
# of their own revision.

include = ["signoff/rxl_top.limits.toml", "signoff/rxl_top.rev_$rev.toml", "signoff/rxl_top.rev_$rev.frozen.toml",
           "signoff/rxl_top.common.toml"]
name = "rxl_top-$rev"
design = "design.json"

[vars]
rev = "a"

[files]
synth = "build/rxl_top/synth/rxl_top.v"
def = "build/rxl_top/rev_$rev/6_final.def"
gds = "build/rxl_top/rev_$rev/6_final.gds"
