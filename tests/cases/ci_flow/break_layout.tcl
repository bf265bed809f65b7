# planted: the east SRAM moved onto the west one, and a supply pin of the west one cut
read_db $::env(FCE_GOOD_DB)
set block [ord::get_db_block]
set west [lindex [lmap inst [$block getInsts] {expr {[string match *u_sector_lo* [$inst getName]] ? $inst : [continue]}}] 0]
set east [lindex [lmap inst [$block getInsts] {expr {[string match *u_sector_hi* [$inst getName]] ? $inst : [continue]}}] 0]
$east setPlacementStatus PLACED
$east setLocation {*}[$west getLocation]
[$west findITerm VSS] disconnect
write_db $::env(FCE_BAD_DB)
