# picture of the ECO'd top without the supply grid, the added, resized and
# moved cells highlighted (group 0) and the cells that were removed listed
# in the report instead, since they are gone
read_db $::env(FCE_DB)
set block [ord::get_db_block]
set marked 0
set handle [open $::env(ECO_CELLS)]
foreach line [split [read $handle] \n] {
  lassign $line kind name
  if {$kind in {added resized moved} && [$block findInst $name] ne "NULL"} {
    gui::highlight_inst $name 0
    incr marked
  }
}
close $handle
utl::info FLW 958 "$marked changed cells highlighted"
set width [ord::dbu_to_microns [[$block getDieArea] dx]]
save_image -resolution [expr {$width / 2400.0}] -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Instances/Physical/* false} $::env(FCE_IMAGE)
