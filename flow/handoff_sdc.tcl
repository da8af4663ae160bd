# one mode's constraints as the timer resolves them, for tools without the sign-off helper

read_db $::env(DATABASE)
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc -no_timestamp -digits 4 $::env(RESOLVED_SDC)
