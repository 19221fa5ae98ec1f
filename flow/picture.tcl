source flow/load.tcl
read_db $::env(OUT)/$::env(PICTURE_STAGE).odb

# Cells coloured by unit: preprocessor green, tree engine yellow, LLR unit
# cyan, rotation magenta, vector buffer red, the rest grey.
set insts {}
set units {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  lappend insts $inst
  if {[regexp {^(u_[^.]+)\.(.*)$} [$inst getName] -> unit rest] && ![regexp {^_\d+_$} $rest]} {
    dict set units $unit 1
  }
}
set unit_of [assign_units $insts [dict keys $units]]
set colour_group {u_preproc 0 u_tree 1 u_llr 2 u_rotate 3 u_vec_buf 4}

# The viewer leaves out cells narrower than a few pixels, so the picture is
# drawn at 0.24 um a pixel and then scaled down to 900 pixels for the README.
proc draw {} {
  global unit_of colour_group
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  dict for {inst unit} $unit_of {
    if {[dict exists $colour_group $unit]} {
      gui::highlight_inst [$inst getName] [dict get $colour_group $unit]
    }
  }
  set picture $::env(OUT)/reports/$::env(PICTURE_STAGE).png
  save_image -resolution 0.24 $picture
  exec magick $picture -resize 900x -colors 64 PNG8:[file rootname $picture]_small.png
}

gui::show draw false
