# Top level after release 2.1's ring ECO, revision B against revision A: a
# second frozen check. The ECO configuration of revision B starts from B's
# own routed top, so this one starts from revision A's fixed netlist and keeps
# ports and logic, which shows that both revisions took the same change on
# the same spare instances. The release runs its frozen check alone.

include = ["signoff/rxl_top.limits.toml", "signoff/rxl_top.rev_b.toml", "signoff/rxl_top.common.toml"]
name = "rxl_top-ring-b-logic"
design = "build/eco/design.json"

[vars]
rev = "b"

[files]
synth = "build/eco/rxl_top/synth/rxl_top.v"
def = "build/rxl_top/rev_b/ring/6_final.def"
gds = "build/rxl_top/rev_b/ring/6_final.gds"

[frozen]
start = "build/rxl_top/rev_a/ring/6_final.v"
keep = ["ports", "logic"]
reason = "revision B's fixed top must hold revision A's fixed netlist, up to the sizes and buffers of its own layout"
