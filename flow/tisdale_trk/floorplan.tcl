# Tisdale-TRK floorplan

source flow/tisdale_trk/setup.tcl
load_stage 2_scan

# Fix the outline at its size at RTL freeze
# It came from the synthesized area with scan at 53% utilization outside the keep-out, and stays put since.
lassign $outline width height
puts [format "cells %.0f um2, SRAMs %.0f um2, outline %.2f x %.2f um, %.1f%% of the free core" [cell_area] [macro_area] \
  $width $height [expr {100.0 * ([cell_area] + [macro_area]) / ($width * $height * (1.0 - $keep_out_width * $keep_out_height))}]]

# Initialize rows and tracks
# Metal1 to Metal5 take the cells' own pitches, because the platform's tracks miss the cell grid.
lassign $core_margin margin_x margin_y
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$width - $margin_x}]
set core_top [expr {$height - $margin_y}]
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $core_left $core_bottom $core_right $core_top] -site CoreSite
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# Reserve the north-west corner for the RF synthesizer
set keep_out_right [expr {ceil($keep_out_width * $width / 0.48) * 0.48}]
set keep_out_bottom [expr {floor((1.0 - $keep_out_height) * $height / 3.78) * 3.78}]
keep_out 0 $keep_out_bottom $keep_out_right $height

# Find the SRAMs
step "placing SRAMs"
dict for {name entry} $srams {
  lassign $entry master pattern
  dict set sram_inst $name [find_macro $master $pattern]
}
lassign [master_size RM_IHPSG13_1P_256x32_c2_bm_bist] ring_width sram_height
lassign [master_size RM_IHPSG13_1P_256x64_c2_bm_bist] state_width

# Place the rings along the north edge east of the keep-out, in band order
set ring_y [snap [expr {$core_top - $sram_height}] 0.005]
set gap [expr {($core_right - $keep_out_right - 3 * $ring_width) / 4.0}]
if {$gap < $sram_halo} {
  error "the rings do not fit east of the keep-out"
}
foreach name {u_ring_e1 u_ring_e6 u_ring_l5} index {0 1 2} {
  set x [snap [expr {$keep_out_right + $gap + $index * ($ring_width + $gap)}] 0.48]
  place_fixed [dict get $sram_inst $name] $x $ring_y [lindex [dict get $srams $name] 2]
}

# Place the E1 state pair on the south edge, centred, with a channel between them
# Abutted, the SRAMs' own layouts break Metal1 and Metal2 spacing across the shared edge.
set south_x [snap [expr {$width / 2.0 - $state_width - $sram_channel / 2.0}] 0.48]
set south_east_x [expr {ceil(($south_x + $state_width + $sram_channel) / 0.48 - 1e-6) * 0.48}]
place_fixed [dict get $sram_inst u_state_e1_a] $south_x $core_bottom [lindex [dict get $srams u_state_e1_a] 2]
place_fixed [dict get $sram_inst u_state_e1_b] $south_east_x $core_bottom [lindex [dict get $srams u_state_e1_b] 2]

# Place the E6 and L5 state pair back to back at the centre line, with a channel between them
# The E6 lanes above it take e6_share of the free height, the L5 and E1 lanes below take the rest.
set pair_height [expr {2 * $sram_height + $sram_channel}]
set free [expr {$ring_y - ($core_bottom + $sram_height) - $pair_height}]
set middle_top [snap [expr {$ring_y - $e6_share * $free}] 0.005]
foreach depth [list [expr {$ring_y - $middle_top}] [expr {$middle_top - $pair_height - $core_bottom - $sram_height}]] {
  if {$depth < $pin_front + 2 * $sram_halo} {
    error [format "only %.1f um between facing SRAM pins, %.1f um needed" $depth [expr {$pin_front + 2 * $sram_halo}]]
  }
}
set middle_x [snap [expr {$width / 2.0 - $state_width / 2.0}] 0.48]
place_fixed [dict get $sram_inst u_state_e6] $middle_x [expr {$middle_top - $sram_height}] \
  [lindex [dict get $srams u_state_e6] 2]
place_fixed [dict get $sram_inst u_state_l5] $middle_x [snap [expr {$middle_top - $pair_height}] 0.005] \
  [lindex [dict get $srams u_state_l5] 2]
check_macros

# Cut the rows under the SRAMs with their halos and under the keep-out
# The row below the keep-out goes too, because its rail on the boundary would reach into the blockage. Two
# sites east of it go as well, because the wells of a cell at the edge reached 0.24 um into the keep-out.
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo
cut_rows_in 0 [expr {$keep_out_bottom - 3.78}] [expr {$keep_out_right + 0.96}] $height

# Place the pins by edge
step "placing pins"
set west_top [expr {$keep_out_bottom - 20.0}]
set code_left [expr {$south_east_x + $state_width + $sram_halo}]
set code_right [expr {$code_left + 0.6 * ($core_right - $code_left)}]
set_io_pin_constraint -region left:[expr {$core_bottom + 20.0}]-$west_top -pin_names [port_names $west_pins]
set_io_pin_constraint -region bottom:$code_left-$code_right -pin_names [port_names $south_pins]
set_io_pin_constraint -region bottom:$code_right-$core_right -pin_names [port_names $test_pins]
set_io_pin_constraint -region right:* -pin_names [port_names $east_pins]
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] -min_distance 2 \
  -min_distance_in_tracks -corner_avoidance 20

# Connect the supply pins
step "building the power grid"
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the rails and the TopMetal1 straps, which are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 4.0}]
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]

# Cross each SRAM's Metal4 supply pins with Metal5 straps tied to the TopMetal1 straps
# The pitch puts a VDD strap over both the periphery and the array pins in either orientation.
define_pdn_grid -name sram -macro -cells $macro_masters -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers [list Metal5 $strap_layer]
pdngen

# Check the grid and the macros
step "checking"
check_supplies 1
check_macros

save_stage 3_floorplan
