# Sublink partition: port budgets, modes, register files and scan

# Spare cells (g_spare*): every input of a spare gate and each spare flop's D
# is tied to its group's TIELOx1, and the gates' outputs and the TIEHIx1 are
# left open for a metal-only fix. The structure check finds none of them
# (an open output and a tie are no constant output, unread input or undriven
# net to it), and an [[allow]] entry that matches no finding fails, so they
# are listed here and nowhere else.

# Port budgets. The PHY pins are ports of the top as well, and take the top's
# budget and 40 ps for its port buffer and wire. The scan pins take the top's
# 4 ns and up to 1 ns of wire from the west edge. Every other port is
# registered on both sides, with 150 ps inside this block.
[[timing.port]]
name = ["phy_*"]
modes = ["func"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = ["phy_*"]
modes = ["shift"]
input_ns = [0.0, 4.04]

# The scan ports have no budget in func. They keep their shift delays there,
# and false paths take them out once the chains exist.
[[timing.port]]
name = ["scan_*"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.7388]
output_ns = [0.0, 0.7388]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 9.85]
output_ns = [0.0, 9.85]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[mode]]
name = "func"
sdc = ["constraints/rxl_sublink.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxl_sublink.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["tb/cells/fakeregfile_64x64.sv"]

# The bench runs the whole block, so the demux's register file needs its model
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/cells/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"
