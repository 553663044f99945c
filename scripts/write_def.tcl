# Write a stage's database as DEF for the layout picture

source flow/tisdale_trk/setup.tcl
read_views
read_db $::env(DB)
write_def $::env(DEF)
puts "wrote $::env(DEF)"
