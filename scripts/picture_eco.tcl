foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# the eco's cells in green, its new registers in yellow, in a window around them
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set found 0
set registers 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set register [regexp {(config|cfg_word)\\\[8[2-9]\\\]} $name]
  if {![string match eco_cell_* $name] && !$register} {
    continue
  }
  incr registers $register
  lassign [$inst getLocation] x y
  if {$found == 0} {
    lassign [list $x $y $x $y] low_x low_y high_x high_y
  }
  set low_x [expr {min($low_x, $x)}]
  set low_y [expr {min($low_y, $y)}]
  set high_x [expr {max($high_x, $x)}]
  set high_y [expr {max($high_y, $y)}]
  incr found
}
if {$found == 0} {
  puts "FAIL no eco cell in $::env(PICTURE_DEF)"
  exit 1
}
select -type Inst -name "eco_cell_*" -highlight 0
select -type Inst -name "*_config??8\[2-9\]*" -highlight 1
select -type Inst -name "*cfg_word??8\[2-9\]*" -highlight 1
save_image -area [list [expr {$low_x / $dbu - 10}] [expr {$low_y / $dbu - 10}] [expr {$high_x / $dbu + 10}] \
    [expr {$high_y / $dbu + 10}]] -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Instances/Physical/Fill\ cell false} \
  -display_option {Layers/M8 false} \
  $::env(PICTURE_PNG)
puts "picture: [expr {$found - $registers}] copied cells that keep their eco names and $registers new registers"
exit
