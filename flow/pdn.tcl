# Power grid: M1 and M2 rails, M5 and M6 straps, supply pins on the top straps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
# Only the pin layer's straps reach the edge, where they become pins.
foreach {layer straps} [list M5 $strap_m5 M6 $strap_m6] {
  set reach [expr {$layer eq $supply_pin_layer ? "-extend_to_boundary" : ""}]
  add_pdn_stripe -grid core -layer $layer {*}[dict_options $straps] {*}$reach
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The top's M7 straps cross the whole block and join the partitions' M6
# straps. The via arrays get a wider cut pitch, because pdngen's default puts
# V6 cuts closer than the kit's spacing rule.
if {[info exists strap_m7]} {
  add_pdn_stripe -grid core -layer M7 {*}[dict_options $strap_m7] -extend_to_boundary
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
  define_pdn_grid -name partitions -macro -cells {rxl_sublink rxl_demux}
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
} else {
  # The register files' supply pins are M4 bars. Each file gets M5 straps of
  # its own at a fine pitch, for the current of its 3 or 4 mW, and the core
  # grid keeps out of its halo, so that no strap stands in front of its pins.
  define_pdn_grid -name macros -macro -default -halo $macro_halo
  add_pdn_stripe -grid macros -layer M5 {*}[dict_options $macro_strap_m5]
  add_pdn_connect -grid macros -layers {M4 M5}
  add_pdn_connect -grid macros -layers {M5 M6}
}

pdngen
