# constraints on the built tree
# Port budgets count from the mean clock arrival at the registers, so the constraints are read
# again now that the tree exists. SDC_FILE is gone at this stage, and the SDC names its own
# files from the project root.
set ::clock_tree_built 1
set here [pwd]
cd $::env(PROJECT_ROOT)
source $::env(PROJECT_SDC)
cd $here

# long clock wires
# The write FIFO's registers lie around the staging SRAMs, and the tree builder gave some of
# their gated clocks leaf nets of up to 86 um, which met the slew target from placement
# estimates but read 62.4 ps at TT once routed (run route-4). Clock wires are cut at 30 um.
repair_clock_nets -max_wire_length 30
estimate_parasitics -placement

# clock taps
# The taps are the loads of every net of the register tree above the gates, with the arrival
# there and whether the load is a buffer, because the wire of an upper tree level carries a good part of its delay.
proc clock_taps {} {
  set block [ord::get_db_block]
  set ::tree_net_names {}
  set taps {}
  set pending [list [[$block findBTerm core_clk] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend ::tree_net_names [$net getName]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set inst [$iterm getInst]
      set cell [get_lib_cells -quiet -of_objects [get_cells [$inst getName]]]
      set buffer [expr {$cell ne "" && [get_property $cell is_buffer]}]
      lappend taps [list $net $x $y [get_property [get_pins [$iterm getName]] arrival_max_rise] $buffer]
      if {!$buffer} {
        continue
      }
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
  return $taps
}

# Taps within 40 um are taken first. Where none of them is within 10 ps of the target, the
# search widens to 80 um, because some macros sit beside a part of the tree that is all late.
proc nearest_tap {taps x y micron target} {
  foreach reach {40 80} {
    set best ""
    set best_error 1e9
    foreach tap $taps {
      lassign $tap net tap_x tap_y arrival
      set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($micron)}]
      set error [expr {abs($arrival - $target)}]
      if {$distance <= $reach && $error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    if {$best_error <= 10} {
      break
    }
  }
  return $best
}

# port registers near the mean
# Sign-off holds every register on a port path within 55.6 ps (5% of the period) of the mean
# register arrival at each corner. The tree builder left the leaves of the dispatch slices up
# to 60 ps early and hung the gates of the AXI4 and pipe-state slices, each with a tree of its
# own, on late taps, so that their registers came up to 60 ps late (run route-6 read 71.6 ps at
# SS once routed). Each group of port registers is traced up to its head, the first buffer or
# gate on the register tree. An early head gets delay buffers at its clock input, and a late
# one moves to an earlier tap. The aim is 25 ps by placement estimates, which leaves room for
# what routing and the other corners add.
set port_window 25
set port_patterns {db_* dsp_* pipe_* axi_*}

# Sign-off also counts the registers at the scan ports of core_clk, the first flop of chains 1
# to 7 and the last flop of every chain, and on route-8 one of them was its worst port register
# (54.4 ps at SS). The final revision balances them too. The base revision does not, so that
# it rebuilds the tree stage it was signed off with.
if {[info exists ::env(TREE_SCAN_PORTS)] && $::env(TREE_SCAN_PORTS) == 1} {
  lappend port_patterns scan_in* scan_out*
}
set port_cells {}
foreach pin [get_fanout -from [get_ports $port_patterns -filter "direction == input"] -endpoints_only -flat] {
  lappend port_cells [get_full_name [get_cells -of_objects $pin]]
}
foreach pin [get_fanin -to [get_ports $port_patterns -filter "direction == output"] -startpoints_only -flat] {
  if {![get_property $pin is_port]} {
    lappend port_cells [get_full_name [get_cells -of_objects $pin]]
  }
}
set core_clock_pins {}
foreach pin [all_registers -clock_pins -clock core_clk] {
  dict set core_clock_pins [get_full_name $pin] 1
}
set port_pins {}
foreach name [lsort -unique $port_cells] {
  foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "is_register_clock == 1"] {
    if {[dict exists $core_clock_pins [get_full_name $pin]]} {
      lappend port_pins [get_full_name $pin]
    }
  }
}

proc clock_input {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  set cell [get_lib_cells -quiet -of_objects [get_cells [$inst getName]]]
  if {$cell ne "" && [get_property $cell is_buffer]} {
    return [$inst findITerm A]
  }
  return ""
}

# The mean counts each register midway between its early and late arrival at SS. The session
# also holds the fast corner, whose arrivals are the early ones, so the midpoint is taken from
# the late arrival and the 5% derates of the constraints.
proc clock_latency {name} {
  expr {[get_property [get_pins $name] arrival_max_rise] / 1.05}
}

# Port registers by head, with the least, greatest and mean arrival of each group.
proc port_groups {pins} {
  set tree [dict create]
  foreach name $::tree_net_names {
    dict set tree $name 1
  }
  set groups [dict create]
  foreach name $pins {
    set arrival [clock_latency $name]
    set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
    set head ""
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set input [clock_input [$driver getInst]]
      if {$input eq "" || [$input getNet] eq "NULL"} {
        break
      }
      if {[dict exists $tree [[$input getNet] getName]]} {
        set head [[$driver getInst] getName]
        break
      }
      set net [$input getNet]
    }
    if {$head ne ""} {
      dict lappend groups $head $arrival
    }
  }
  set result {}
  dict for {head arrivals} $groups {
    lappend result [list $head [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
      [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [llength $arrivals]]
  }
  return $result
}

proc port_spread {pins mean} {
  set spread 0
  foreach name $pins {
    set spread [expr {max($spread, abs([clock_latency $name] - $mean))}]
  }
  return $spread
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set port_delays 0
set register_mean [mean_clock_arrival core_clk slow]
puts [format "tree_repair: %d port registers, %.1f ps from the mean at SS before balancing" \
  [llength $port_pins] [port_spread $port_pins $register_mean]]

# late heads to earlier taps
# Only nets that the tree builder's own buffers drive toward other buffers are taken, and each
# takes one head a round, because a leaf net or a repair buffer's net slows with every head hung
# on it. A move adds wire to the head, so each round measures again and moves the heads that
# are still late.
for {set round 0} {$round < 3} {incr round} {
  set taps {}
  foreach tap [clock_taps] {
    set driver [[lindex $tap 0] getFirstOutput]
    if {[lindex $tap 4] && $driver ne "NULL" &&
        [string match BUFx1*f_* [[[$driver getInst] getMaster] getName]]} {
      lappend taps $tap
    }
  }
  set register_mean [mean_clock_arrival core_clk slow]
  set moved 0
  foreach group [port_groups $port_pins] {
    lassign $group head low high mean count
    if {$high <= $register_mean + $port_window} {
      continue
    }
    set shift [expr {$high - $register_mean - 10}]
    if {$low - $shift < $register_mean - $port_window} {
      set shift [expr {$mean - $register_mean}]
    }
    set inst [$block findInst $head]
    set input [clock_input $inst]
    set input_arrival [get_property [get_pins [$input getName]] arrival_max_rise]
    lassign [$input getAvgXY] found x y
    set tap [nearest_tap $taps $x $y $micron [expr {$input_arrival - $shift}]]
    if {$tap ne "" && $tap ne [$input getNet] && $tap ne [[$inst getFirstOutput] getNet]} {
      $input disconnect
      $input connect $tap
      set taps [lsearch -all -inline -not -index 0 $taps $tap]
      incr moved
      puts [format "tree_repair: %s (%d port registers, %.1f to %.1f ps) moved to %s" \
        $head $count $low $high [$tap getName]]
    }
  }
  estimate_parasitics -placement
  if {!$moved} {
    break
  }
}

# early heads behind delay buffers
for {set round 0} {$round < 4} {incr round} {
  set register_mean [mean_clock_arrival core_clk slow]
  set early {}
  foreach group [port_groups $port_pins] {
    lassign $group head low high mean count
    if {$low < $register_mean - $port_window && $high < $register_mean + $port_window - 15} {
      lappend early $head
    }
  }
  if {![llength $early]} {
    break
  }
  foreach head $early {
    set inst [$block findInst $head]
    set input [clock_input $inst]
    set upstream [$input getNet]
    set name port_clock_delay_$port_delays
    set buffer [odb::dbInst_create $block $delay_master $name]
    set origin [$inst getLocation]
    $buffer setLocation [lindex $origin 0] [lindex $origin 1]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    $input disconnect
    $input connect $net
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $net
    incr port_delays
  }
  estimate_parasitics -placement
}
set register_mean [mean_clock_arrival core_clk slow]
puts [format "tree_repair: %d delay buffers, port registers %.1f ps from the mean at SS" \
  $port_delays [port_spread $port_pins $register_mean]]
foreach group [port_groups $port_pins] {
  lassign $group head low high mean count
  if {$low < $register_mean - $port_window || $high > $register_mean + $port_window} {
    puts [format "tree_repair: %s still has port registers at %.1f to %.1f ps against %.1f" \
      $head $low $high $register_mean]
  }
}

# sram clocks ahead of the registers
# Each SRAM clock pin gets a buffer of its own, fed from the tree net whose arrival leaves the
# pin about 50 ps before the mean register arrival at SS, so that the macros' 50 ps hold is met
# with few buffers. The pin is 25 fF, which would slow a tree net if hung on it directly. Only
# taps within reach of the pin are taken, and a second pass corrects each choice by the arrival
# that the first one gave.
set sram_lead 50
set register_mean [mean_clock_arrival core_clk slow]
set taps [clock_taps]

set buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set sram_buffers {}
set index 0
foreach iterm $::sram_clock_pins {
  lassign [$iterm getAvgXY] found x y
  set inst [$iterm getInst]
  set tap [nearest_tap $taps $x $y $micron [expr {$register_mean - $sram_lead - 20}]]
  if {$tap eq ""} {
    error "tree_repair: no clock tap within 80 um of [$inst getName]"
  }

  # The buffer stands 3 um out from the pin edge, clear of the halo, until legalization.
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  set box [$inst getBBox]
  set side [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? -3 : 3}]
  $buffer setLocation [expr {$x + $side * $micron}] $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  $iterm connect $net
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect $tap
  lappend sram_buffers $buffer
  incr index
}
estimate_parasitics -placement

foreach iterm $::sram_clock_pins buffer $sram_buffers {
  set arrival [get_property [get_pins [$iterm getName]] arrival_max_rise]
  set input [$buffer findITerm A]
  set tap_arrival [get_property [get_pins [$input getName]] arrival_max_rise]
  lassign [$input getAvgXY] found x y
  set target [expr {$tap_arrival - ($arrival - ($register_mean - $sram_lead))}]
  set tap [nearest_tap $taps $x $y $micron $target]
  if {$tap ne "" && $tap ne [$input getNet]} {
    $input disconnect
    $input connect $tap
  }
}
estimate_parasitics -placement

puts "tree_repair: mean register arrival at SS [format %.1f $register_mean] ps"
foreach iterm $::sram_clock_pins buffer $sram_buffers {
  set pin [get_pins [$iterm getName]]
  set arrival [get_property $pin arrival_max_rise]
  puts [format "tree_repair: %s from %s at %.1f ps, %.1f ps ahead" [get_full_name $pin] \
    [[[$buffer findITerm A] getNet] getName] $arrival [expr {$register_mean - $arrival}]]
}

# apb_pclk against core_clk
# In scan shift both clocks are timed together, and the apb_pclk tree is far shorter than the
# core_clk tree, so every crossing into core_clk missed hold by the difference (237 ps at SS).
# A chain of buffers at the apb_pclk root brings its mean arrival to that of core_clk.
proc delay_apb_clock {count} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set port [$block findBTerm apb_pclk]
  set port_box [$port getBBox]
  set core_box [$block getCoreArea]
  set x [expr {max([$port_box xMin], [$core_box xMin] + 2 * $micron)}]
  set y [expr {max([$port_box yMin], [$core_box yMin] + 2 * $micron)}]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  for {set index 0} {$index < $count} {incr index} {
    set root [$port getNet]
    set name apb_clock_delay_$::apb_clock_delays
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    # instance and net need names of their own, or the written netlist
    # declares the same identifier twice
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    foreach iterm [$root getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $net
    incr ::apb_clock_delays
  }
  estimate_parasitics -placement
}

# Later buffers come out slower than the first, so four fifths of the estimate go in at once
# and the rest one at a time, until the next would overshoot by more than it helps.
set ::apb_clock_delays 0
set core_mean [mean_clock_arrival core_clk slow]
set difference [expr {$core_mean - [mean_clock_arrival apb_pclk slow]}]
delay_apb_clock 1
set step [expr {$difference - ($core_mean - [mean_clock_arrival apb_pclk slow])}]
delay_apb_clock [expr {max(0, int(0.8 * $difference / $step) - 1)}]
set difference [expr {$core_mean - [mean_clock_arrival apb_pclk slow]}]
while {$difference > $step / 2 && $::apb_clock_delays < 40} {
  delay_apb_clock 1
  set previous $difference
  set difference [expr {$core_mean - [mean_clock_arrival apb_pclk slow]}]
  set step [expr {$previous - $difference}]
}
puts [format "tree_repair: %d buffers at the apb_pclk root, %.1f ps from core_clk at SS" \
  $::apb_clock_delays $difference]

# constraints read again
# The port budgets count from the register pin nearest the mean arrival, which the constraints
# chose when they were read at the top of this script, before the port registers were balanced
# and the SRAM and apb_pclk clocks were moved. On run route-8's final revision that pin was a
# register of the AXI4 write-data spare slice, and once routed the flow read hold at +4.3 ps
# where sign-off, which chooses the pin on the routed tree (a dispatch register 23 ps ahead
# of the read-data slice at FF), read -24.9 ps at the input ports of the read-data, save and
# doorbell slices. Read again, the constraints choose the pin on the tree as it now stands. The base revision's flow does this only where
# TREE_REREAD_SDC is 1, so that it rebuilds the database it was signed off with.
if {[info exists ::env(TREE_REREAD_SDC)] && $::env(TREE_REREAD_SDC) == 1} {
  estimate_parasitics -placement
  set here [pwd]
  cd $::env(PROJECT_ROOT)
  source $::env(PROJECT_SDC)
  cd $here
  foreach key [lsort [array names ::clock_arrival::chosen core_clk,*]] {
    puts [format "tree_repair: core_clk budgets from %s at %.1f ps, mean %.1f ps (SS)" \
      [lindex [split $key ,] 1] [expr {[get_property $::clock_arrival::chosen($key) arrival_max_rise] / 1.05}] \
      [mean_clock_arrival core_clk slow]]
  }
}

# hold margin at the srams
# The SRAM Liberty is typical only, so the hold check at the macros gets 15 ps more than the
# 8 ps of the constraints. An uncertainty set on a pin replaces the clock's for both checks, so
# the setup figure of the constraints is given again.
foreach iterm $::sram_clock_pins {
  set_clock_uncertainty -setup 33 [get_pins [$iterm getName]]
  set_clock_uncertainty -hold 23 [get_pins [$iterm getName]]
}

# scan enable
# scan_en is held constant in both modes, so repair_design skips its net, and the stitched net
# drives every scan flop and clock gate from one port buffer (110 ns of slew). The case
# analysis is lifted while the net is buffered, and set again after.
unset_case_analysis [get_ports scan_en]
repair_design_helper
set_case_analysis 0 [get_ports scan_en]

# hold cells
# The platform bars the HB delay cells with every other xp cell. Hold repair gets them back,
# because one of them replaces two or three BUFx2 on a short scan path.
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]

# repair
# The repair runs with scan_en and test_mode free, so that it sees the paths of both modes at
# once: the functional paths, and the shift paths through the scan inputs and the reset bypass
# that sign-off times under the shift constraints. The case analysis is set again after.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# In shift both clocks come from the tester in phase, so the crossings between them get a hold
# check there. For the repair, the functional false path for hold is replaced by a zero minimum
# delay, which is the same check, and set again after.
foreach {from to} {apb_pclk core_clk core_clk apb_pclk} {
  unset_path_exceptions -hold -from [get_clocks $from] -to [get_clocks $to]
  set_min_delay 0 -from [get_clocks $from] -to [get_clocks $to]
}
repair_timing_helper
foreach {from to} {apb_pclk core_clk core_clk apb_pclk} {
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
