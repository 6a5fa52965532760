# Top level: power grid ECO of release 1.2

# Straps over the demux's supply nodes
# The sign-off analysis puts the demux's current on the two ends and the
# middle of each of its M6 straps, 7 to 10 mA a node. Through 6 V6 cuts
# (1.37 ohm) and up to 5 um of 0.288 um M6 (1.32 ohm/um) from the nearest
# M7 strap of the uniform grid, such a node dropped 28 mV (4%). Straps on
# the nodes and 21-cut arrays bring every node under 8 mV in our model of
# the strap (run R-032). M7 takes 0.544 um at most, and 0.072 um between
# wide straps.
set grid_eco_partition rxl_demux
set grid_eco_width 0.544
set grid_eco_end_width 0.288
set grid_eco_spacing 0.072
set grid_eco_cut_pitch 0.08
set grid_eco_halo 0.54
