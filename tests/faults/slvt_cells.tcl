# Swap RVT logic cells of the final database to their SLVT twins, in place,
# until SLVT holds 29% of the cells, one point past the specification's limit

source flow/settings.tcl
read_db $build_dir/final.odb

set share 0.29
set logic {}
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    lappend logic $inst
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set wanted [expr {int(ceil($share * [llength $logic]))}]

# The flavours share their footprints and pins, so the routed wires still fit
set swapped 0
foreach inst $logic {
    if {$slvt >= $wanted} break
    if {![regexp {^(.*)_ASAP7_75t_R$} [[$inst getMaster] getName] -> base]} continue
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    incr swapped
    incr slvt
}
if {$slvt < $wanted} { error "slvt_cells: only $slvt of [llength $logic] cells could be SLVT" }

write_db $build_dir/final.odb
puts [format "slvt_cells: %d RVT cells swapped, %d of %d cells SLVT in %s" $swapped $slvt [llength $logic] $build_dir/final.odb]
