# picture of the placed top for the run records, without the supply grid
# at about 0.2 um a pixel the standard cells still show
read_db $::env(FCE_DB)
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
save_image -resolution [expr {$width / 2400.0}] -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Instances/Physical/* false} $::env(FCE_IMAGE)
