# Tisdale-TRK synthesis

yosys -import

set top $::env(DESIGN)
set out $::env(OUT)
set lanes $::env(LANES_PER_BAND)
set cell_lib $::env(CELL_LIB)
set delay_ps [expr {round($::env(ABC_DELAY_NS) * 1000)}]
set dont_use {}
foreach cell $::env(DONT_USE) {
  lappend dont_use -dont_use $cell
}

# Read the cells and SRAMs as black boxes
read_liberty -lib $cell_lib
foreach lib $::env(MACRO_LIBS) {
  read_liberty -lib $lib
}

# Elaborate with the unit hierarchy kept
puts "elaborating $top with LANES_PER_BAND=$lanes"
read_slang -f $::env(RTL_LIST) --top $top -G LANES_PER_BAND=$lanes \
  --keep-hierarchy --ignore-assertions
hierarchy -check -top $top

# Keep the lanes whole and flatten the rest
puts "synthesizing"
setattr -mod -set keep_hierarchy 1 trk_lane*
synth -top $top -flatten -run :fine

# Map the logic to generic gates, with Han-Carlson carry trees
# The default Brent-Kung trees came out of ABC as chains about 50 gates deep, which missed the period by
# up to 0.9 ns after placement. Kogge-Stone trees met it too, but for 3,400 more cells. The generic ABC
# pass of synth stays off, because it collapsed the trees into carry chains before the mapping to cells:
# a 56-bit accumulator took 4.3 ns with it and 2.3 ns without.
techmap -map +/techmap.v -map +/choices/han-carlson.v
synth -top $top -run fine:check -noabc

# Add fine clock gates, which the scan stage lifts from below the unit gates onto the root clock
# The test enable is tied low here and moved to scan_en when the flops are replaced.
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 4

# Map the flip-flops, keeping register names
chformal -remove
splitnets
yosys rename -wire t:*DFF*
opt -purge
dfflibmap -liberty $cell_lib {*}$dont_use
opt

# Map against a delay target of 60% of the period, leaving the rest for wires, the tree's skew and setup
puts "mapping to cells"
setundef -zero
abc -liberty $cell_lib {*}$dont_use -D $delay_ps -script "+strash;dch;map,{D};topo;stime,-c;upsize,-c,{D};dnsize,-c,{D}"

# Name each lane's logic cells, so that reports by unit can tell the lanes apart
# Flattening then prefixes every cell with its lane's instance name.
yosys rename -enumerate -pattern logic_% A:keep_hierarchy c:* %i

# Flatten the lanes, keeping register names
setattr -mod -unset keep_hierarchy *
flatten
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# Check and report
check -assert -mapped
tee -q -o $out/reports/1_synth_stat.txt stat -liberty $cell_lib {*}[concat {*}[lmap lib $::env(MACRO_LIBS) {list -liberty $lib}]]
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v

# Print cells without buffers and the standard-cell area
tee -q -o $out/reports/1_synth_cells.json stat -json -liberty $cell_lib
set file [open $out/reports/1_synth_cells.json]
set text [read $file]
close $file
set text [string range $text 0 [string first {"design"} $text]]
regexp {"num_cells":\s*(\d+)} $text -> cells
regexp {"area":\s*([0-9.eE+-]+)} $text -> area
set buffers 0
foreach {match count} [regexp -all -inline {"sg13g2_buf_\d+":\s*(\d+)} $text] {
  incr buffers $count
}
foreach {match count} [regexp -all -inline {"RM_IHPSG13_\w+":\s*(\d+)} $text] {
  incr cells -$count
}
puts [format "%d cells without %d buffers, %.0f um2 of standard cells" [expr {$cells - $buffers}] $buffers $area]
