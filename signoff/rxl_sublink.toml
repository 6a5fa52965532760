# Sublink partition. It is laid out once, in revision A, and both revisions
# of the top place that one GDS.

include = ["signoff/rxl_sublink.limits.toml", "signoff/rxl_sublink.common.toml"]
design = "designs/rxl_sublink.json"

[files]
synth = "build/rxl_sublink/synth/rxl_sublink.v"
def = "build/rxl_sublink/rev_a/6_final.def"
gds = "build/rxl_sublink/rev_a/6_final.gds"
