# Tisdale-TRK scan replacement

source flow/tisdale_trk/setup.tcl

# Read the netlist
read_views
read_verilog $out/1_synth.v
link_design $design

# Replace the flip-flops before the power grid is built, because replacement crashes on this kit afterwards
replace_scan_flops $scan_enable_port
connect_gate_enables $scan_enable_port $clock_gate_cell

# Report the size with scan
set cells 0
set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isCore]} {
    incr cells
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      incr buffers
    }
  }
}
set report [open $out/reports/2_scan_area.txt w]
puts $report "lanes_per_band $::env(LANES_PER_BAND)"
puts $report "cells [expr {$cells - $buffers}]"
puts $report "buffers $buffers"
puts $report [format "cell_area_um2 %.0f" [cell_area]]
puts $report [format "macro_area_um2 %.0f" [macro_area]]
close $report
puts [format "%d cells without %d buffers, %.0f um2 of standard cells with scan" [expr {$cells - $buffers}] $buffers [cell_area]]
report_gating

save_stage 2_scan
