# clock wire estimate
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 and above, so it is
# sized with M5's figures instead (19 ohm/um).
set_wire_rc -clock -layer M5

# tree cells
set_cts_config -root_buf BUFx16f_ASAP7_75t_L -buf_list BUFx12f_ASAP7_75t_L

# The 24 gated clocks of the dispatch pending updates share the 14 um strip east of the
# descriptor column, and with the tree's default double spacing on every root net that strip
# overflowed in global routing. The tree is therefore routed at normal spacing.
set_cts_config -apply_ndr none

# clock slew
# Sign-off holds clock pins to 60 ps at the typical corner, which is about 63 ps at SS. A tree
# built to 55 ps at SS from placement estimates ended at 61.3 ps at TT on three routed leaf
# pins (run route-2), so it is built and repaired to 45 ps at SS.
set_max_transition -clock_path 45 [all_clocks]

# small gated clocks
# A clock gate is clocked ahead of its registers by its own delay and the tree below it, and
# its enable path loses that much. The slot-table and share-table gates are enabled from the
# one-cycle decision and each gates at most 16 registers, so they get no tree of their own and
# drive their registers directly, from an ICGx3 for the slew.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
set small_gated_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {[llength [$net getITerms]] <= 17} {
    $inst swapMaster $gate_master
    lappend small_gated_nets [$net getName]
  }
}
set_cts_config -skip_nets $small_gated_nets
puts "tree_setup: [llength $small_gated_nets] gated clocks of 16 registers or fewer driven by their gate"

# sram clock pins
# The tree builder would give the SRAMs a macro tree of their own, clocked far from the
# registers. Their clock pins leave the clock net here and join the register tree afterwards.
set core_clock_net [[$block findBTerm core_clk] getNet]
set ::sram_clock_pins {}
foreach inst [find_macros] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $core_clock_net} {
      lappend ::sram_clock_pins $iterm
      $iterm disconnect
    }
  }
}
puts "tree_setup: [llength $::sram_clock_pins] SRAM clock pins taken off core_clk"
if {[llength $::sram_clock_pins] != [llength [find_macros]]} {
  error "tree_setup: every SRAM needs exactly one clock pin on core_clk"
}
