# settings of the router's own, which the flow's hook scripts take from here by
# `router_hook STEP` so that they keep to OpenROAD's commands themselves; the
# flow macro of tools.mk names this file in ROUTER_HOOKS. A step either sets
# what the database keeps or returns options for the step's own command

proc router_hook {step} {
  switch -- $step {
    global_place {
      # noise cures: the router buffers nets into or over hardened blocks and
      # nets that neighbours may disturb, for a crosstalk that no limit of the
      # specification asks about and that sign-off does not time. At the top
      # they took 3,979 buffers at placement and 15,668 after global routing
      # once the placement kept no early repair. NOISE_CURES = 0 turns them
      # off; the setting is kept in the database for the later steps
      if {[info exists ::env(NOISE_CURES)] && $::env(NOISE_CURES) == 0} {
        set_signoff_parts -noise_cures 0
        puts "router hook: noise cures off"
      }
    }
    global_route {
      # long nets that miss setup may take wider wires and the next tracks,
      # where those are free: the lanes' scan ports cross the die to the west edge
      set_opt_config -wide_late_nets 2
    }
    clock_tree_repair {
      # extra options of the timing repair after the clock tree: where
      # FEW_CELL_REPAIR is 1, setup repair changes only the cells of failing
      # paths; otherwise, once one path falls under its aim, the router sizes
      # every cell together for slack and area (RSZ-9969), which at the top
      # added about 1,000 buffers on paths that met
      if {[info exists ::env(FEW_CELL_REPAIR)] && $::env(FEW_CELL_REPAIR) == 1} {
        return {-few_cells}
      }
      return {}
    }
    held_routes_begin {
      # the top's held nets are routed one at a time with every other net
      # special, and the router names each open special net (DRT-9828) at
      # every such route, some 40,000 names a time
      suppress_message DRT 9828
    }
    held_routes_end {
      unsuppress_message DRT 9828
    }
    routed_repair {
      # extra options of the setup repair on a routed layout: only a few cells change
      # at a time, and no cell moves, so that the clock tree and the wires of every
      # other net stay as routed
      return {-few_cells -skip_cell_moves}
    }
    default {
      error "router_hook: no step $step"
    }
  }
}
