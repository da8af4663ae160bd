# the top after global placement: the scan chains, a buffer on each output port
# that a lane's pin drives, the planned trees of the widest nets, and repeaters
# on the long feed nets into the lanes and SRAMs

source $::env(FLOW_DIR)/scan/stitch.tcl

# output ports driven straight by a block's pin: buffer_ports leaves these out,
# and timing-driven placement keeps no repair that would put a cell between
# them, so each gets a buffer beside its port
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] != "OUTPUT"} {
    continue
  }
  set net [$bterm getNet]
  if {$net == "NULL"} {
    continue
  }
  set from_block 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      set from_block 1
    }
  }
  if {!$from_block} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER_CELL) -buffer_name port_buffer_$count \
    -net_name port_buffer_net_$count -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  incr count
}
puts "port buffers: $count output ports that a block drives"

source $::env(FLOW_DIR)/fanout_tree.tcl
source $::env(FLOW_DIR)/dss/feed_repeaters.tcl

source $::env(FLOW_DIR)/spares.tcl
