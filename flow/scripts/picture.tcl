# Picture of a placed level, drawn from its DEF

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# about 1,500 pixels across
set die [[ord::get_db_block] getDieArea]
set microns_per_pixel [expr {[$die dx] / 1500.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
save_image -resolution $microns_per_pixel $::env(PICTURE)
