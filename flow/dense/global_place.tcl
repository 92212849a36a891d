# Window register region, port buffers and global placement

source flow/stage.tcl
load_stage scan_swap $sdc_func

# The window register bits go into the hub column under ring bank 2, so that
# every bank's read data reaches it within the plan's bound
set block [ord::get_db_block]
set bank0 [[find_macro [lindex $ring_banks 0]] getBBox]
set bank1 [[find_macro [lindex $ring_banks 1]] getBBox]
set bank2 [[find_macro [lindex $ring_banks 2]] getBBox]
set halo [um $macro_halo]
set region [odb::dbRegion_create $block window_register]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {[$bank0 xMax] + $halo}] [expr {[$bank2 yMin] - $halo - [um $window_register_height]}] \
    [expr {[$bank1 xMin] - $halo}] [expr {[$bank2 yMin] - $halo}]
set members 0
foreach inst [$block getInsts] {
    if {[regexp $window_register [$inst getName]]} {
        $region addInst $inst
        incr members
    }
}
if {$members != 256} { error "global_place: $members window register bits, not 256" }
set box [lindex [$region getBoundaries] 0]
puts [format "global_place: window register region %.2f %.2f %.2f %.2f um, %d bits" \
    [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]] $members]

buffer_ports

# Each port keeps the buffer that it has now: timing repair behind the tree
# took ul_tready's away in a first build, and sign-off wants a buffer at
# every port. A port net that leads to one buffer is left as it is, but for
# the scan ports, which the chains' stitch connects later.
set held 0
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$term getSigType] ne "SIGNAL" || [string match scan_* [$term getName]]} continue
    set pins [$net getITerms]
    if {[llength $pins] != 1 || ![string match BUF* [[[[lindex $pins 0] getInst] getMaster] getName]]} continue
    $net setDoNotTouch 1
    incr held
}
puts "global_place: $held port nets held with their buffers"

global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

# The placer keeps every other cell out of a region, so the bits are held
# where they landed, the region goes, and a second pass spreads the rest of
# the logic into the hub around them
set window_bits [$region getRegionInsts]
foreach inst $window_bits {
    $inst setPlacementStatus FIRM
}
odb::dbRegion_destroy $region
global_placement -skip_initial_place -timing_driven -routability_driven -density $place_density -random_seed $place_seed
foreach inst $window_bits {
    $inst setPlacementStatus PLACED
}

estimate_parasitics -placement
repair_design

global_connect
check_constraints
check_supplies

report_design_area
report_wns
report_tns

save_stage global_place
