# Top, revision B: laid out again from revision A's stitched netlist. Its
# frozen start is in rxl_top.rev_b.frozen.toml, which the ECO's configuration
# leaves out.
