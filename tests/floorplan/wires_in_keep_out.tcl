# Routed wires in the keep-out and on TopMetal2

source flow/tisdale_trk/setup.tcl

# Read the routed design
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$out/6_1_eco.odb"}]
read_views
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
lassign [list [[$block getDieArea] xMax] [[$block getDieArea] yMax]] width height

# Take three routed signal nets by name, so that the same nets are changed on every run
set routed {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    lappend routed [$net getName]
  }
}
lassign [lsort $routed] segment_net patch_net top_net
if {$top_net eq ""} {
  error "$database holds fewer than three routed signal nets"
}

# Append one path to a net's wire
proc add_path {name layer points {patch {}}} {
  set encoder [odb::dbWireEncoder]
  $encoder append [[[ord::get_db_block] findNet $name] getWire]
  $encoder newPath [[ord::get_db_tech] findLayer $layer] ROUTED
  foreach point $points {
    $encoder addPoint {*}[lmap value $point {ord::microns_to_dbu $value}]
  }
  if {[llength $patch]} {
    $encoder addRect {*}[lmap value $patch {ord::microns_to_dbu $value}]
  }
  $encoder end
  puts "added a $layer path at $points to $name"
}

# Run a Metal3 segment across the keep-out
set keep_out_x [expr {0.2 * $width / [$block getDbUnitsPerMicron]}]
set keep_out_y [expr {0.7 * $height / [$block getDbUnitsPerMicron]}]
add_path $segment_net Metal3 [list [list 40.0 [expr {$keep_out_y + 50.0}]] [list 140.0 [expr {$keep_out_y + 50.0}]]]

# Leave a Metal2 patch on a single point, which only the patch reading finds
# The point sits 2 um east of the keep-out and the patch reaches 3 um west of it.
add_path $patch_net Metal2 [list [list [expr {$keep_out_x + 2.0}] [expr {$keep_out_y + 100.0}]]] {-5.0 -0.1 0.0 0.1}

# Run a TopMetal2 segment in the open core
add_path $top_net TopMetal2 [list [list [expr {$keep_out_x + 600.0}] 900.0] [list [expr {$keep_out_x + 700.0}] 900.0]]

# Write the faulty database
file mkdir $::env(BAD_OUT)
write_db $::env(BAD_OUT)/wires_in_keep_out.odb
puts "wrote $::env(BAD_OUT)/wires_in_keep_out.odb"
puts "expected findings: keep-out $segment_net $patch_net, TopMetal2 $top_net"
