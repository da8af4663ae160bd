# top grid: the lane's rails and M5/M6 straps in the strip, M7 straps on the
# block's own tracks and M8 straps, which are the supply pins; lanes join from
# their M6 straps to the M7 straps that cross them

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE -pins M8
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(STRAP_PITCH) -offset $::env(STRAP_OFFSET)
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# The clock root region between the middle tile SRAMs holds the clock
# dividers, the reset pipeline and the trees' root buffers, and the SRAMs'
# halos leave only one strap pair of the pitch in its channel, so every rail
# there fed its cells through one via stack, and the VSS rail under the region
# dropped 1.63%. Two more pairs, a quarter of the clear channel in from each
# side, give each rail three stacks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_root [$block findRegion clock_root]
if {$clock_root eq "NULL"} {
  utl::error FLW 970 "power grid: no clock_root region"
}
set root_box [lindex [$clock_root getBoundaries] 0]
set core_left [[$block getCoreArea] xMin]
set clear_left [expr {[$root_box xMin] + 2 * $dbu}]
set clear_right [expr {[$root_box xMax] - 2 * $dbu}]
set root_offsets {}
foreach fraction {0.25 0.75} {
  set strap_x [expr {$clear_left + $fraction * ($clear_right - $clear_left)}]
  lappend root_offsets [format %.3f [expr {($strap_x - $core_left) / $dbu}]]
  add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(STRAP_PITCH) \
    -offset [lindex $root_offsets end] -number_of_straps 1
}

# The channel between the last tile SRAM and the first line buffers begins 0.08 um to the right
# of a VSS strap, so its VSS rails had one via stack, 5.4 um from their west end, and dropped
# 1.56% under a clock buffer there. A supply with fewer than two stacks in a row piece between two
# SRAMs gets one
# more strap of its own (flow/dss/rail_stacks.tcl).
source [file join [file dirname [info script]] rail_stacks.tcl]
foreach entry [rail_stack_straps $root_offsets] {
  lassign $entry supply offset left right rows stacks
  add_pdn_stripe -grid top -layer M5 -width 0.12 -pitch $::env(STRAP_PITCH) -offset $offset \
    -number_of_straps 1 -nets $supply
  puts "power grid: $supply strap at $offset um for the rows from $left to $right, which had $stacks stack"
}

# M7 straps are one track wide and start on a track, so each covers that track
# and the next; VDD and VSS start three tracks apart on tracks 1 and 4 of each
# group of three, and a pitch of 42 tracks keeps every reserved track free. At
# twice these pitches on M7 and M8 the static drop was 1.56% on VDD at the lanes
# and 1.65% on VSS at the factor store, over the top's 1.5% share. The M7
# straps run to the die's edge: trimmed at the top edge of the last M8 strap,
# they left the outermost cut of each M7 to M8 via without line-end enclosure
add_pdn_stripe -grid top -layer M7 -width 0.032 -spacing 0.16 -pitch 2.688 -offset 0.168 -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0 -extend_to_boundary

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}

# SRAMs: their M4 supply bars join the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}

# lanes: their M6 supply pins join the M7 straps above them
define_pdn_grid -name lane -voltage_domains CORE -macro -cells dss_lane -halo {1 1 1 1}
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch {0.34 0.08}
