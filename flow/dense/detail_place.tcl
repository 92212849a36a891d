# Legal placement, then the window register's region goes

source flow/stage.tcl
load_stage scan_stitch $sdc_func

estimate_parasitics -placement
repair_design

detailed_placement
improve_placement
check_placement

# The region has placed the window register in the hub. It is removed here,
# because a later incremental session takes every filler out to make room
# for a region's cells, which leaves the spare stage no free sites.
foreach region [[ord::get_db_block] getRegions] {
    puts "detail_place: region [$region getName] removed, [llength [$region getRegionInsts]] cells placed in it"
    odb::dbRegion_destroy $region
}

global_connect
check_macros
check_constraints
check_supplies

estimate_parasitics -placement
report_design_area
report_wns
report_tns

save_stage detail_place
write_verilog $build_dir/detail_place.v
