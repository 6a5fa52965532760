# Top, revision B: the start of its layout

# The layout starts from the netlist that revision A wrote after its scan
# stitch, with no flop swap and no stitch of its own. Placement may size and
# buffer, but every register, and every chain in revision A's order, stays.
[frozen]
start = "build/rxl_top/rev_a/rxl_top.scan.v"
keep = ["ports", "logic"]
reason = "revision B is re-placed and rerouted only; its scan-inserted netlist is revision A's, chains included"
