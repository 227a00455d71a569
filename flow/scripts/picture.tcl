# Picture of a placed level, drawn from its DEF

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# 1,500 pixels across unless PICTURE_WIDTH says otherwise
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1500}]
set die [[ord::get_db_block] getDieArea]
set microns_per_pixel [expr {[$die dx] / double($width) / [[ord::get_db_block] getDbUnitsPerMicron]}]
save_image -resolution $microns_per_pixel $::env(PICTURE)
