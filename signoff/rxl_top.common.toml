# Top level: modes, partitions, crossings and scan

# Spare cells (g_spare*): every input of a spare gate and each spare flop's D
# is tied to its group's TIELOx1, and the gates' outputs and the TIEHIx1 are
# left open for a metal-only fix. The structure check finds none of them
# (an open output and a tie are no constant output, unread input or undriven
# net to it), and an [[allow]] entry that matches no finding fails, so they
# are listed here and nowhere else.

# The scan ports have no budget in func. They keep the 4 ns that the limits
# give every port in shift, and false paths take them out once the chains
# exist.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[mode]]
name = "func"
sdc = ["constraints/rxl_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxl_top.shift.sdc"]

# Hardened partitions
[[macro]]
name = "rxl_sublink"
lef = "build/rxl_sublink/rev_a/rxl_sublink.lef"
gds = "build/rxl_sublink/rev_a/6_final.gds"
lib = { slow = "build/rxl_sublink/rev_a/rxl_sublink_slow.lib", typical = "build/rxl_sublink/rev_a/rxl_sublink_typical.lib", fast = "build/rxl_sublink/rev_a/rxl_sublink_fast.lib" }

[[macro]]
name = "rxl_demux"
lef = "build/rxl_demux/rev_$rev/rxl_demux.lef"
gds = "build/rxl_demux/rev_$rev/6_final.gds"
lib = { slow = "build/rxl_demux/rev_$rev/rxl_demux_slow.lib", typical = "build/rxl_demux/rev_$rev/rxl_demux_typical.lib", fast = "build/rxl_demux/rev_$rev/rxl_demux_fast.lib" }

# Register files inside the partitions
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["tb/cells/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/cells/fakeregfile_128x64.sv"]

# Crossings between core_clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_link_train.config_request", "u_ring.config_idle", "u_error_counters.snapshot_request", "u_ring.snapshot_idle"]
reason = "request and acknowledge of the configuration pull and of the counter snapshot, each into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.config_written"]
reason = "level flag of a configuration write that no pull has copied, into a two-stage synchronizer; the core reads it only once the link is aligned, long after the pull's acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring.held_lane_map", "u_ring.held_slot_grant", "u_ring.held_desc_grant", "u_ring.held_replay_timeout", "u_error_counters.snapshot"]
reason = "held words, loaded through a clock gate that the synchronized request or acknowledge opens, and still while the handshake is up"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin reaches only the two flops of its own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "both resets are held inactive through a shift, and the reset synchronizers are the only flops left out of the chains"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"
