# picture of a database for the run records, about 900 pixels wide
read_db $::env(FCE_DB)
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
save_image -resolution [expr {$width / 900.0}] $::env(FCE_IMAGE)
