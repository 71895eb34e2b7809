source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(ECO_SOURCE)/6_1_fill.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# sign-off parasitics and constraints
# The constraints are those that sign-off reads, not the flow's written copy, whose hold margin
# on the SRAM clock pins also clears the setup uncertainty there. The parasitics are read before
# the constraints, so that the port budgets refer to extracted clock arrivals, and again after
# them, because the timer does not apply later port loads to nets that it has already reduced.
proc read_parasitics {} {
  foreach {corner extracted} {slow SS fast FF} {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/$extracted.spef
  }
}
read_parasitics
set ::clock_tree_built 1
set here [pwd]
cd $::env(PROJECT_ROOT)
source $::env(PROJECT_SDC)
cd $here
set_propagated_clock [all_clocks]
read_parasitics
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

set report [open $::env(REPORTS_DIR)/6_eco.rpt w]
proc report_slack {report label} {
  puts $report [format "%-8s setup WNS %7.1f ps, TNS %9.1f ps, hold WNS %7.1f ps, TNS %9.1f ps" $label \
    [sta::format_time [sta::worst_slack_cmd max] 3] [sta::format_time [sta::total_negative_slack_cmd max] 3] \
    [sta::format_time [sta::worst_slack_cmd min] 3] [sta::format_time [sta::total_negative_slack_cmd min] 3]]
  flush $report
}
report_slack $report before

# Each cell is recorded by master, place and orientation, and each net by its pins, so that
# the cells and nets that the repair touches can be found after legalization.
proc snapshot {} {
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }
  return [list $cells $nets]
}

# Gives the routed nets whose wire runs on one of their pin shapes across the edge of a square
# of seven global-route cells from the die origin.
proc nets_cut_at_pins {block} {
  set grid_x [[$block getGCellGrid] getGridX]
  set square [expr {7 * ([lindex $grid_x 1] - [lindex $grid_x 0])}]
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set segments {}
    set previous {}
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint] x y
        set layer [[$decoder getLayer] getName]
        if {$previous ne {}} {
          lassign $previous x_before y_before layer_before
          if {$layer_before eq $layer || $layer_before eq "via"} {
            lappend segments [list $layer [expr {min($x, $x_before)}] [expr {min($y, $y_before)}] \
              [expr {max($x, $x_before)}] [expr {max($y, $y_before)}]]
          }
        }
        set previous [list $x $y $layer]
      } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
        if {$previous ne {}} {
          lset previous 2 via
        }
      } else {
        set previous {}
      }
    }
    foreach iterm [$net getITerms] {
      foreach geometry [$iterm getGeometries] {
        lassign $geometry pin_layer shape
        set pin_layer [$pin_layer getName]
        foreach segment $segments {
          lassign $segment layer x_low y_low x_high y_high
          if {$layer ne $pin_layer} {
            continue
          }
          set x_low [expr {max($x_low, [$shape xMin])}]
          set x_high [expr {min($x_high, [$shape xMax])}]
          set y_low [expr {max($y_low, [$shape yMin])}]
          set y_high [expr {min($y_high, [$shape yMax])}]
          if {$x_low > $x_high || $y_low > $y_high} {
            continue
          }
          set x_edge [expr {(($x_low + $square - 1) / $square) * $square}]
          set y_edge [expr {(($y_low + $square - 1) / $square) * $square}]
          if {$x_edge <= $x_high || $y_edge <= $y_high} {
            dict set found [$net getName] [$iterm getName]
          }
        }
      }
    }
  }
  return $found
}

set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
set setup_margin [expr {$::env(ECO_SETUP_MARGIN) * 1e-12}]

# targets
# The slack that the stage must leave, setup at SS and hold at FF in both modes. Below it the
# resizer runs with the margins above, and a swap may not take hold below it. Without targets
# (the base revision) both are 0.
set setup_target 0.0
set hold_target 0.0
if {[info exists ::env(ECO_SETUP_TARGET)]} {
  set setup_target [expr {$::env(ECO_SETUP_TARGET) * 1e-12}]
  set hold_target [expr {$::env(ECO_HOLD_TARGET) * 1e-12}]
  puts $report [format "targets: setup %.1f ps, hold %.1f ps" $::env(ECO_SETUP_TARGET) $::env(ECO_HOLD_TARGET)]
}

# hold in both modes
# Scan shift times apb_pclk against core_clk in phase, while func declares their crossings
# free of hold. The case analysis is lifted and those two exceptions are replaced by a zero
# minimum delay, so that the crossings and the scan paths of shift are judged, and repaired if
# needed, with the functional paths.
proc hold_view {} {
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  foreach {from to} {apb_pclk core_clk core_clk apb_pclk} {
    unset_path_exceptions -hold -from [get_clocks $from] -to [get_clocks $to]
    set_min_delay 0 -from [get_clocks $from] -to [get_clocks $to]
  }
}
proc func_view {} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  foreach {from to} {apb_pclk core_clk core_clk apb_pclk} {
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
  }
}
# setup by threshold voltage
# The cells of the worst path move to SLVT, one path at a time. An SLVT cell has the footprint
# and pins of its LVT twin, so no wire changes and the router is not run again. On route-6
# every repair that needed new wires stopped the router (DRT-1231 at pins of untouched cells).
set swapped 0
set kept {}
set hold_floor [expr {min($hold_target, [sta::worst_slack_cmd min])}]
for {set pass 0} {$pass < 60 && [sta::worst_slack_cmd max] < $setup_margin} {incr pass} {
  set pass_swapped 0
  set path_end [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0]
  set pins [[$path_end path] pins]
  set names [lmap pin $pins {get_full_name $pin}]

  # The path runs from the endpoint back through the launch clock's tree. Only the pins
  # between the endpoint and the startpoint are data path.
  set first [lsearch -exact $names [get_full_name [get_property $path_end endpoint]]]
  set last [lsearch -exact $names [get_full_name [get_property $path_end startpoint]]]
  if {$first < 0 || $last < 0} {
    break
  }
  foreach pin [lrange $pins [expr {min($first, $last)}] [expr {max($first, $last)}]] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
      continue
    }
    set master [get_property $cell ref_name]
    if {[regexp {^(DFF|SDF|ICG|DLL|DHL)} $master] || ![regexp {_ASAP7_75t_L$} $master]} {
      continue
    }
    set twin [[ord::get_db] findMaster [regsub {_L$} $master _SL]]
    if {$twin eq "NULL"} {
      continue
    }
    # a swap that breaks hold is taken back
    set name [get_full_name $cell]
    if {[dict exists $kept $name]} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    set lvt [$inst getMaster]
    $inst swapMaster $twin
    if {[sta::worst_slack_cmd min] < $hold_floor} {
      $inst swapMaster $lvt
      dict set kept $name 1
      puts $report "kept in LVT for hold: $name"
      continue
    }
    incr pass_swapped
  }
  incr swapped $pass_swapped
  if {$pass_swapped == 0} {
    break
  }
}
puts $report "cells moved to SLVT: $swapped"
report_slack $report "SLVT swaps"
hold_view
set hold_worst [sta::worst_slack_cmd min]
report_slack $report "hold view"
func_view

# early port registers
# The tree stage balances the port registers of core_clk by placement estimates, but it cannot
# spread the registers behind one clock gate apart. Once routed, the AXI4 read-data registers
# behind the read-data port's main gate arrived up to 65.8 ps ahead of the mean at SS against a
# limit of 55.6 ps (final revision, run route-12). With ECO_PORT_WINDOW (ps) set, the port
# registers that arrive more than that ahead of the mean are moved, net by net, behind a buffer
# of their own, which the repair below places and routes.
proc port_clock_pins {} {
  set patterns {db_* dsp_* pipe_* axi_* scan_in* scan_out*}
  set cells {}
  foreach pin [get_fanout -from [get_ports $patterns -filter "direction == input"] -endpoints_only -flat] {
    lappend cells [get_full_name [get_cells -of_objects $pin]]
  }
  foreach pin [get_fanin -to [get_ports $patterns -filter "direction == output"] -startpoints_only -flat] {
    if {![get_property $pin is_port]} {
      lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
  }
  set clocked {}
  foreach pin [all_registers -clock_pins -clock core_clk] {
    dict set clocked [get_full_name $pin] 1
  }
  set pins {}
  foreach name [lsort -unique $cells] {
    foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "is_register_clock == 1"] {
      if {[dict exists $clocked [get_full_name $pin]]} {
        lappend pins [get_full_name $pin]
      }
    }
  }
  return $pins
}

# Arrivals at SS in ps, midway between early and late, as the port budgets of the constraints
# count them. With both corners loaded, the late arrival divided by the derate read about 10 ps
# late at the earliest port registers.
proc port_arrivals {} {
  lassign [::clock_arrival::measure core_clk] clock pins means
  set arrivals {}
  dict for {pin corners} $pins {
    dict set arrivals [sta::get_full_name $pin] [sta::time_sta_ui [dict get $corners slow]]
  }
  return $arrivals
}

proc port_spread {pins} {
  set arrivals [port_arrivals]
  set low 1e9
  set high -1e9
  foreach name $pins {
    set arrival [dict get $arrivals $name]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  format "%.1f to %.1f ps against a mean of %.1f ps" $low $high [mean_clock_arrival core_clk slow]
}

set early_nets {}
if {[info exists ::env(ECO_PORT_WINDOW)]} {
  set port_pins [port_clock_pins]
  set register_mean [mean_clock_arrival core_clk slow]
  set arrivals [port_arrivals]
  puts $report "port registers: [llength $port_pins], [port_spread $port_pins]"
  foreach name $port_pins {
    if {[dict get $arrivals $name] < $register_mean - $::env(ECO_PORT_WINDOW)} {
      dict lappend early_nets [[[sta::sta_to_db_pin [get_pins $name]] getNet] getName] $name
    }
  }
  dict for {net pins} $early_nets {
    puts $report "early port registers on $net: [llength $pins]"
  }
}

# repairs that need new wires
# Slew, capacitance and any setup or hold miss that the swaps leave go to the resizer, whose
# cells are placed, routed and filled around as below.
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set route_repair [expr {$electrical > 0 || $hold_worst < $hold_target
                        || [sta::worst_slack_cmd max] < $setup_target || [dict size $early_nets] > 0}]
puts $report "slew and capacitance violations: $electrical, repair with new wires: $route_repair"
set block [ord::get_db_block]
if {$route_repair} {
  remove_fillers
  lassign [snapshot] cells_before nets_before

  # The rerouted nets get their global routes with the main flow's layer capacities.
  source $::env(PROJECT_ROOT)/flow/floorplan/global_route.tcl
  global_route -start_incremental

  # a buffer for each net's early port registers, placed among them
  set micron [$block getDbUnitsPerMicron]
  set port_buffers 0
  dict for {net pins} $early_nets {
    set sum_x 0
    set sum_y 0
    foreach name $pins {
      lassign [[sta::sta_to_db_pin [get_pins $name]] getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $pins]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net $net -load_pins [get_pins $pins] \
      -location [list [expr {$sum_x / $count / double($micron)}] [expr {$sum_y / $count / double($micron)}]] \
      -buffer_name port_delay_$port_buffers -net_name port_delay_net_$port_buffers
    incr port_buffers
  }
  if {$port_buffers} {
    puts $report "port delay buffers: $port_buffers, [port_spread $port_pins]"
  }

  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose

  # Only sizes and threshold voltages are used. A buffer or a clone makes a net that has no
  # extracted parasitics, and on route-4 a clone timed that way came out 70 ps slower once
  # routed. A pin swap leaves each net with the parasitics extracted for the other pin, and on
  # the final revision of release 1.0 swaps timed at +5.8 ps read -6.5 ps once routed.
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_gate_cloning -skip_buffering \
    -skip_buffer_removal -skip_pin_swap -verbose
  hold_view
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  func_view
  report_slack $report repaired

  # A repair that misses a target stops the stage here, ahead of the router.
  if {[info exists ::env(ECO_SETUP_TARGET)]} {
    hold_view
    report_slack $report "hold view"
    set hold_worst [sta::worst_slack_cmd min]
    func_view
    if {[sta::worst_slack_cmd max] < $setup_target || $hold_worst < $hold_target} {
      close $report
      error "eco: the repair leaves setup or hold below its target"
    }
  }


  # placement of new and resized cells
  set locked {}
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      incr moved
    }
  }
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  puts $report "cells new or resized: $moved"

  # wires to reroute
  lassign [snapshot] cells_after nets_after
  set changed_cells {}
  dict for {name now} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
      dict set changed_cells $name 1
    }
  }
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set name [$net getName]
    set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [dict get $nets_after $name]}]
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
        set touched 1
        break
      }
    }
    if {$touched} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts $report "routed nets with wires removed: $rerouted"

  # wires cut at a pin
  # On a routed block the router's first pass takes up every net in squares of seven
  # global-route cells, the squares of the main route's first pass, and in each square it needs
  # an access point of every pin that the net's wire touches there. Where the main route ran
  # onto a pin's M2 shape across the edge of a square, the pin has no access point on the
  # wire's side and the router stops with DRT-1231, even with nothing changed (the scan enables
  # of slot_valid[7] and of the restore port's spare_valid in the final revision). Those wires
  # are removed, and their nets are routed again from their guides.
  set cut 0
  dict for {name pin} [nets_cut_at_pins $block] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cut
      puts $report "wire cut at $pin removed"
    }
  }
  puts $report "nets with a wire cut at a pin: $cut"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

  # row fill before routing
  # Fill goes in ahead of detailed routing, as in the main flow, so that no new wire runs too
  # close to the metal of a decap cell.
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect

  # detailed routing
  set route_args {}
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1 {*}$route_args
  if {![design_is_routed]} {
    error "eco: nets left unrouted"
  }
  set violations [llength [regexp -all -inline -line {^violation type} [exec cat $::env(REPORTS_DIR)/6_eco_drc.rpt]]]
  puts $report "router violations: $violations"
  if {$violations > 0} {
    close $report
    error "eco: $violations router violations, see 6_eco_drc.rpt"
  }
}
close $report
global_connect

# power grid
source $::env(PROJECT_ROOT)/flow/eco/grid.tcl

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
