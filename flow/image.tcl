# Picture of a placed or routed level, drawn from its DEF

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $platform/lef/$master.lef
}
if {[info exists ::env(PARTITION_LEFS)]} {
  foreach lef [split [string trim $::env(PARTITION_LEFS)]] {
    if {$lef ne ""} { read_lef $lef }
  }
}
read_def $::env(DEF_FILE)

# Macros, pins and the cell density, without the supply grid. Outlines of
# every cell make a picture of several hundred kB.
set view {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_heatmap Placement GridX 2
  gui::set_heatmap Placement GridY 2
  gui::set_heatmap Placement rebuild
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
}
# The supply grid alone: M7 straps and V6 arrays over the partitions
if {[info exists ::env(GRID_VIEW)]} {
  append view {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Layers/M7" visible true
    gui::set_display_controls "Layers/V6" visible true
    gui::set_display_controls "Heat Maps/Placement Density" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Nets/Power" visible true
    gui::set_display_controls "Nets/Ground" visible true
  }
}
# Spare cell groups, marked in the first highlight colour, over the cells
# alone where SPARE_VIEW asks for it
append view {
  select -type Inst -name "g_spare*" -highlight 0
}
if {[info exists ::env(SPARE_VIEW)]} {
  append view {
    gui::set_display_controls "Heat Maps/Placement Density" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible true
  }
}
append view "save_image -resolution $::env(IMAGE_RESOLUTION) [file normalize $::env(IMAGE_FILE)]"
gui::show $view false
