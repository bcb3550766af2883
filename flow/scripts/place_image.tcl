# Picture of a level: cells, macros, pins and blockages, supply nets hidden. IMAGE_STAGE is placed (3_place.odb,
# the default) or routed (6_final.odb, signal wires shown).

set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "placed"}]
set database [dict get {placed 3_place.odb routed 6_final.odb} $stage]
read_db $::env(RESULTS_DIR)/$database
set ::image $::env(WORK_HOME)/$::env(DESIGN_NAME)_$stage.png
set ::show_wires [expr {$stage eq "routed"}]

gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible false
  if {$::show_wires} {
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
  }
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  save_image -resolution [expr {$height / 1200.0}] $::image
} false
