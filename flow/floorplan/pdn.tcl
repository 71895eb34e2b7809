add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The kit gives M8 and M9 no resistance, which stops the IR analysis of the
# flow (PSM-0021). These are the extraction rules' figures for a minimum
# width wire, and they stay in the database for the later stages.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# standard-cell rows
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M8 runs along the rails, so a strap over the rows is centered between two
# rails and kept narrow enough to leave the via stacks from M9 their spacing
# on both sides. A wider strap would cut the rails under it off from M9, so
# the straps stand in every second gap between rails instead, which spreads
# the current between the M9 straps.
add_pdn_stripe -grid core -layer M8 -width 0.08 -pitch 1.08 -offset 0.135 -spacing 0.46

# Every macro is at least 8.36 um wide, so a pitch of 6.48 um per net puts a
# whole strap of each net over every macro. Straps wider than 1 um need 1 um
# of spacing, which sets the width at 2.2 um.
add_pdn_stripe -grid core -layer M9 -width 2.2 -pitch 6.48 -offset 1.0 -spacing 1.04

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Two cuts per via keep each stack narrow, so the vertical signal tracks
# under an M9 strap stay usable on M3, M5 and M7.
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch {0.114 0.114}

# macros
set macro_masters {}
foreach inst [find_macros] {
  lappend macro_masters [[$inst getMaster] getName]
}
set macro_masters [lsort -unique $macro_masters]

set halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) \
            $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE -halo $halo

# An M8 strap over a macro covers supply pins (M4) of both nets and blocks
# the M9 stacks to the other net's pins under it, so the straps stay at
# 0.8 um and take stacks down to their own net's pins.
add_pdn_stripe -grid macros -layer M8 -width 0.8 -pitch 7.68 -offset 0.8 -spacing 3.04
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch {0.114 0.114}
# The macro pins carry a whole macro's current, so their stacks from M9 take
# six cuts. Seven would make the M7 pads wider than 0.64 um, and five make the
# M5 pads an even multiple of the M5 width, which the deck forbids.
add_pdn_connect -grid macros -layers {M4 M9} -max_columns 6 -cut_pitch {0.114 0.114}
add_pdn_connect -grid macros -layers {M4 M8} -max_columns 2 -max_rows 1 -cut_pitch {0.114 0.114}
