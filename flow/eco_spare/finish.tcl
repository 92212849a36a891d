# Release 1.3, last stage: antennas, fill in the sites that the spares left
# free, the supply connections, and the database that sign-off reads

source flow/corners.tcl
source flow/settings/eco_spare.tcl
set ::clock_tree_built 1
set ::build_dir $::env(ECO_BUILD)
load_scenes spare_insert
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set block [ord::get_db_block]

# Antennas: see release 1.1's last stage
file mkdir $build_dir/reports
set antenna_faults [check_antennas -report_file $build_dir/reports/antenna.rpt]
puts "spare_finish: $antenna_faults antenna violations"
if {$antenna_faults} { error "spare_finish: the tie nets break the antenna rules" }

# Release 1.1's fill stayed where no spare went; new fill goes only into the
# sites that a removed filler held beyond its spare
set before [llength [$block getInsts]]
filler_placement -prefix SPARE_FILLER_ $filler_cells
puts "spare_finish: [expr {[llength [$block getInsts]] - $before}] fill cells added in the gaps"
global_connect
check_placement
check_supplies

set spares 0
foreach inst [$block getInsts] {
    if {![string match $spare_prefix* [$inst getName]]} continue
    if {![$inst isDoNotTouch]} { error "spare_finish: [$inst getName] is not dont_touch" }
    incr spares
}
puts "spare_finish: $spares spare cells, each dont_touch"

puts "spare_finish: [wiring_faults] wiring faults"
detailed_route -check_only -output_drc $build_dir/reports/final_drc.rpt

save_stage final
write_verilog $build_dir/final.v
# the same without fill, for the scan shift simulation
write_verilog -remove_cells $filler_cells $build_dir/final_cells.v

extract_parasitics -for_timing
report_design_area
report_stage_timing final

# The output stage's near-critical cells, for the spare report: every cell on
# a clk_core setup path at the slow corner into the output stage with less
# than this slack (ps), from the launching register or port to the end
set near_critical_slack 60
set near {}
set ends 0
foreach path_end [find_timing_paths -scenes func_slow -path_delay max -path_group clk_core -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $near_critical_slack] {
    if {![string match u_out.* [get_full_name [$path_end pin]]]} continue
    incr ends
    foreach pin [[$path_end path] pins] {
        set name [get_full_name $pin]
        if {[string first / $name] < 0} break
        set inst [file dirname $name]
        dict set near $inst 1
        if {[file tail $name] eq "CLK"} break
    }
}
set handle [open $build_dir/near_critical.txt w]
puts $handle "# cells on clk_core setup paths into u_out with under $near_critical_slack ps at func_slow"
puts $handle [join [dict keys $near] \n]
close $handle
puts "spare_finish: [dict size $near] near-critical cells on $ends output stage paths under $near_critical_slack ps"
