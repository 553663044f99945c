# SRAM moved into the keep-out

source flow/tisdale_trk/setup.tcl

# Read the placed design
read_views
read_db $out/4_place.odb

# Move the E1 ring into the north-west corner
set inst [find_macro {*}[lrange [dict get $srams u_ring_e1] 0 1]]
set height [[[ord::get_db_block] getDieArea] yMax]
$inst setPlacementStatus PLACED
$inst setLocation [ord::microns_to_dbu 20.0] [expr {$height - [ord::microns_to_dbu 140.0]}]
$inst setPlacementStatus FIRM
puts "moved [$inst getName] into the keep-out"

# Write the faulty database
file mkdir $::env(BAD_OUT)
write_db $::env(BAD_OUT)/4_place.odb
puts "wrote $::env(BAD_OUT)/4_place.odb"
