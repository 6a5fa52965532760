# Sublink partition at one load (load = "sustained", "light" or "idle"): the
# sublink's own configuration with the power run and window of that load

include = ["signoff/rxl_sublink.limits.toml", "signoff/rxl_sublink.common.toml", "signoff/load.$load.toml"]
name = "rxl_sublink-$load"
design = "designs/rxl_sublink.json"

[vars]
load = "sustained"

[files]
synth = "build/rxl_sublink/synth/rxl_sublink.v"
def = "build/rxl_sublink/rev_a/6_final.def"
gds = "build/rxl_sublink/rev_a/6_final.gds"
