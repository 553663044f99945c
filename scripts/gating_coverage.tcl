# Clock-gating coverage

source flow/tisdale_trk/setup.tcl

set target_share 90.0

# Read the database
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$out/4_place.odb"}]
step "reading $database"
read_db $database

# Trace every flip-flop's clock pin back to its port
step "tracing flip-flop clocks"
set by_clock [dict create]
set by_unit [dict create]
set total 0
set gated 0
dict for {inst source} [flop_clocks] {
  lassign $source clock gates enabled
  if {$clock eq ""} {
    set clock "(untraced)"
  }
  set unit [lindex [split [$inst getName] .] 0]
  if {$unit eq [$inst getName]} {
    set unit "(top)"
  }
  set behind [expr {$enabled > 0}]
  foreach {table key} [list by_clock $clock by_unit $unit] {
    dict update $table $key counts {
      if {![info exists counts]} {
        set counts {0 0}
      }
      lset counts 0 [expr {[lindex $counts 0] + $behind}]
      lset counts 1 [expr {[lindex $counts 1] + 1}]
    }
  }
  incr gated $behind
  incr total
}
if {$total == 0} {
  error "no flip-flops found in $database"
}

# Print a table of gated flip-flops
proc print_counts {title counts} {
  puts [format "\n%-18s %8s %8s %7s" $title gated flops share]
  foreach key [lsort [dict keys $counts]] {
    lassign [dict get $counts $key] behind all
    puts [format "%-18s %8d %8d %6.1f%%" $key $behind $all [expr {100.0 * $behind / $all}]]
  }
}
print_counts clock $by_clock
print_counts unit $by_unit

# Judge the share against the plan's target
set share [expr {100.0 * $gated / $total}]
set text [format "%d of %d flip-flops behind clock gates (%.1f%%), target at least %.0f%%" $gated $total $share $target_share]
puts ""
if {[dict exists $by_clock "(untraced)"]} {
  puts "FAIL  [lindex [dict get $by_clock (untraced)] 1] flip-flops whose clock does not trace to a port"
  error "gating coverage cannot be judged"
}
if {$share >= $target_share} {
  puts "PASS  $text"
} else {
  puts "FAIL  $text"
  error "gating coverage below target"
}
