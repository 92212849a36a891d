# Release 1.3, first stage: spare cell groups on release 1.1's routed
# database. Groups go onto sites that fill held, on a diagonal lattice with
# more groups where macros and the keep-out cut it; each group's inputs are
# tied low by its own tie cell and the tie nets are routed. No released cell
# moves.
#
# ECO_START_DIR holds release 1.1's final database, ECO_BUILD the spares' folder.

source flow/corners.tcl
source flow/settings/eco_spare.tcl
source $::env(LAYOUT_ECO_HOOKS)
set ::clock_tree_built 1
set eco_dir $::env(ECO_BUILD)

set ::build_dir $::env(ECO_START_DIR)
load_scenes final
set ::build_dir $eco_dir
set_extraction_rules_file $platform_dir/rcx_patterns.rules

set block [ord::get_db_block]
set db [ord::get_db]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc center {inst} {
    set box [$inst getBBox]
    list [$box xCenter] [$box yCenter]
}
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc plain_name {inst} {
    string map {\\ ""} [$inst getName]
}
proc unit_of {inst} {
    lindex [split [plain_name $inst] .] 0
}

# Every released instance as it stands, to compare after the edits
set released {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict set released [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
}

# The router's session opens before the edits
eco_session_begin

# Where spares may not go: the keep-out, and the macros with their halo
set keepout [[lindex [$block getBlockages] 0] getBBox]
set barred [list [list [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]]]
set halo [um $macro_halo]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macros $inst
    lappend barred [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc barred {x1 y1 x2 y2} {
    foreach box $::barred {
        lassign $box bx1 by1 bx2 by2
        if {$bx1 < $x2 && $bx2 > $x1 && $by1 < $y2 && $by2 > $y1} { return 1 }
    }
    return 0
}

# Free sites: each row's runs of sites that fill holds, and its fillers
set row_orient {}
foreach row [$block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set fillers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} continue
    set box [$inst getBBox]
    dict lappend fillers [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set free {}
dict for {y list} $fillers {
    set list [lsort -integer -index 0 $list]
    dict set fillers $y $list
    set runs {}
    foreach entry $list {
        lassign $entry x1 x2
        if {[llength $runs] && [lindex $runs end 1] == $x1} {
            lset runs end 1 $x2
        } else {
            lappend runs [list $x1 $x2]
        }
    }
    dict set free $y $runs
}

# The free place nearest to a point for a cell of this width: {gap x y}.
# Rows are searched outward from the point, and a row no nearer than the best
# place so far ends the search.
set row_ys [lsort -integer [dict keys $free]]
set search_rows 40
proc nearest_site {width tx ty} {
    set best ""
    set rows [lmap y $::row_ys {
        set dy [expr {abs($y + $::row_height / 2 - $ty)}]
        expr {$dy > $::search_rows * $::row_height ? [continue] : [list $dy $y]}
    }]
    foreach entry [lsort -integer -index 0 $rows] {
        lassign $entry dy y
        if {$best ne "" && $dy >= [lindex $best 0]} break
        foreach run [dict get $::free $y] {
            lassign $run x1 x2
            if {$x2 - $x1 < $width} continue
            set x [expr {$tx - $width / 2}]
            set x [expr {$x1 + (($x - $x1) / $::site_width) * $::site_width}]
            if {$x < $x1} { set x $x1 }
            if {$x + $width > $x2} { set x [expr {$x2 - $width}] }
            if {[barred $x $y [expr {$x + $width}] [expr {$y + $::row_height}]]} continue
            set gap [expr {abs($x + $width / 2 - $tx) + $dy}]
            if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $x $y] }
        }
    }
    return $best
}

# A cell onto free sites: the fillers under it go, and the rest of their
# sites stay free for fill
set removed_fill {}
proc take_sites {inst x y} {
    set width [[$inst getMaster] getWidth]
    set runs {}
    foreach run [dict get $::free $y] {
        lassign $run x1 x2
        if {$x2 <= $x || $x1 >= $x + $width} {
            lappend runs $run
            continue
        }
        if {$x1 < $x} { lappend runs [list $x1 $x] }
        if {$x + $width < $x2} { lappend runs [list [expr {$x + $width}] $x2] }
    }
    dict set ::free $y $runs
    set kept {}
    foreach entry [dict get $::fillers $y] {
        lassign $entry x1 x2 filler
        if {$x2 <= $x || $x1 >= $x + $width} {
            lappend kept $entry
            continue
        }
        lappend ::removed_fill [$filler getName]
        odb::dbInst_destroy $filler
    }
    dict set ::fillers $y $kept
    $inst setOrient [dict get $::row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Registers and logic cells of the released design
set registers {}
set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
    lappend logic [center $inst]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend registers [list {*}[center $inst] [unit_of $inst] $inst]
    }
}

# Clock leaves. A leaf is the net on a register's clock pin; it is traced up
# through the tree's buffers and inverters to the clock multiplexer. A leaf
# behind a clock gate is gated, and one whose path feeds a macro's clock pin
# carries a scheduled offset.
set clock_roots {u_core_clk_mux.u_mux clk_core u_apb_clk_mux.u_mux clk_apb u_fe_clk_mux.u_mux clk_fe}
set leaf_kind {}
proc leaf_kind {net} {
    if {[dict exists $::leaf_kind [$net getName]]} { return [dict get $::leaf_kind [$net getName]] }
    set path {}
    set clock ""
    set gated 0
    set at $net
    while {$clock eq ""} {
        lappend path $at
        set driver ""
        foreach term [$at getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq ""} { error "spare_insert: clock net [$at getName] has no driving cell" }
        set name [plain_name $driver]
        set master [[$driver getMaster] getName]
        if {[dict exists $::clock_roots $name]} {
            set clock [dict get $::clock_roots $name]
        } elseif {[string match ICG* $master]} {
            set gated 1
            set at [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set at [[$driver findITerm A] getNet]
        } else {
            error "spare_insert: clock net [$at getName] is driven by $name ($master)"
        }
    }
    set scheduled 0
    foreach step $path {
        foreach term [$step getITerms] {
            if {[[[$term getInst] getMaster] isBlock]} { set scheduled 1 }
        }
    }
    set kind [list $clock $gated $scheduled]
    dict set ::leaf_kind [$net getName] $kind
    return $kind
}

# Sinks of ungated, unscheduled leaves that clock a unit's registers on one
# of its clocks, by unit
set unit_sinks {}
set unit_leaves {}
foreach entry $registers {
    lassign $entry x y unit inst
    if {![dict exists $spare_clock_units $unit]} continue
    set net [[$inst findITerm CLK] getNet]
    lassign [leaf_kind $net] clock gated scheduled
    if {$gated || $scheduled || $clock ni [dict get $spare_clock_units $unit]} continue
    dict set unit_leaves $unit [$net getName] $net
}
dict for {unit leaves} $unit_leaves {
    set sinks {}
    dict for {name net} $leaves {
        foreach term [$net getITerms] {
            if {[$term isInputSignal]} { lappend sinks [center [$term getInst]] }
        }
    }
    dict set unit_sinks $unit $sinks
    puts "spare_insert: $unit has [dict size $leaves] ungated, unscheduled leaves with [llength $sinks] sinks"
}

# A point's unit: the one that holds most of its nearest registers
proc unit_at {point} {
    set reach [um $::spare_reach]
    set ranked [lsort -integer -index 0 [lmap entry $::registers {
        set gap [distance $point [lrange $entry 0 1]]
        expr {$gap > $reach ? [continue] : [list $gap [lindex $entry 2]]}
    }]]
    set votes {}
    set order {}
    foreach entry [lrange $ranked 0 [expr {$::spare_unit_registers - 1}]] {
        dict incr votes [lindex $entry 1]
        if {[lindex $entry 1] ni $order} { lappend order [lindex $entry 1] }
    }
    set best ""
    foreach unit $order {
        if {$best eq "" || [dict get $votes $unit] > [dict get $votes $best]} { set best $unit }
    }
    return $best
}

# A point of one of the four units goes to within reach of a sink: on the
# straight line to its nearest sink, or, for a group that must cover given
# cells, onto the sink within reach of the point that covers most of them.
# The margin leaves room for the group's spread.
set clock_margin [um 1.5]
set reach [um $spare_reach]
proc clock_point {point {cells {}}} {
    set unit [unit_at $point]
    if {![dict exists $::unit_sinks $unit]} { return [list $point $unit ""] }
    set ranked [lsort -integer -index 0 [lmap sink [dict get $::unit_sinks $unit] { list [distance $point $sink] $sink }]]
    if {![llength $ranked]} { error "spare_insert: $unit has no ungated, unscheduled sink" }
    lassign [lindex $ranked 0] gap sink
    set reach [expr {[um $::spare_clock_reach] - $::clock_margin}]
    if {$gap <= $reach} { return [list $point $unit $gap] }
    if {[llength $cells]} {
        set best ""
        foreach entry $ranked {
            lassign $entry gap sink
            set covered [llength [lmap cell $cells { expr {[distance $cell $sink] <= $::reach - $::clock_margin ? 1 : [continue]} }]]
            if {$best eq "" || $covered > [lindex $best 0]} { set best [list $covered $sink] }
        }
        if {[lindex $best 0] > 0} { return [list [lindex $best 1] $unit 0] }
        return [query_point $point $cells]
    }
    set share [expr {1.0 - double($reach) / $gap}]
    lassign $point x y
    lassign $sink sx sy
    set moved [list [expr {round($x + ($sx - $x) * $share)}] [expr {round($y + ($sy - $y) * $share)}]]
    return [list $moved $unit [distance $moved $sink]]
}

# No sink of the unit lies within reach of the cells: of the points on a 2 um
# grid around the point, the one that covers most of them and whose own unit
# is not held to a sink, or has one within reach
proc query_point {point cells} {
    lassign $point x y
    set step [um 2.0]
    set best ""
    for {set dx -10} {$dx <= 10} {incr dx} {
        for {set dy -10} {$dy <= 10} {incr dy} {
            set candidate [list [expr {$x + $dx * $step}] [expr {$y + $dy * $step}]]
            lassign $candidate cx cy
            if {[barred [expr {$cx - $step}] [expr {$cy - $step}] [expr {$cx + $step}] [expr {$cy + $step}]]} continue
            set covered [llength [lmap cell $cells { expr {[distance $cell $candidate] <= $::reach - $::clock_margin ? 1 : [continue]} }]]
            if {!$covered || ($best ne "" && $covered < [lindex $best 0])} continue
            set unit [unit_at $candidate]
            set gap ""
            if {[dict exists $::unit_sinks $unit]} {
                set gap [tcl::mathfunc::min {*}[lmap sink [dict get $::unit_sinks $unit] { distance $candidate $sink }]]
                if {$gap > [um $::spare_clock_reach] - $::clock_margin} continue
            }
            set away [distance $candidate $point]
            if {$best eq "" || $covered > [lindex $best 0] || $away < [lindex $best 1]} {
                set best [list $covered $away $candidate $unit $gap]
            }
        }
    }
    if {$best eq ""} { error "spare_insert: no point near [to_um $x] [to_um $y] covers its cells and keeps the clock reach" }
    lrange $best 2 4
}

# A group: its cells placed around a point, the widest first, each aimed so
# that the mean of the cell centres stays on the point; the tie cell drives
# every input
set groups {}
set group_count 0
proc place_group {point origin} {
    set id [format g%02d $::group_count]
    incr ::group_count
    lassign $point tx ty
    set members {}
    foreach {role cell} $::spare_group {
        set master [$::db findMaster $cell]
        if {$master eq "NULL"} { error "spare_insert: no cell $cell" }
        lappend members [list [$master getWidth] $role $master]
    }
    set sum_x 0
    set sum_y 0
    set placed 0
    set insts {}
    foreach member [lsort -integer -decreasing -index 0 $members] {
        lassign $member width role master
        set aim_x [expr {$tx * ($placed + 1) - $sum_x}]
        set aim_y [expr {$ty * ($placed + 1) - $sum_y}]
        set spot [nearest_site $width $aim_x $aim_y]
        if {$spot eq ""} { error "spare_insert: no free sites near [to_um $tx] [to_um $ty] for $id $role" }
        lassign $spot gap x y
        set inst [odb::dbInst_create $::block $master $::spare_prefix${id}_$role]
        take_sites $inst $x $y
        lassign [center $inst] cx cy
        incr sum_x $cx
        incr sum_y $cy
        incr placed
        dict set insts $role $inst
    }
    set tie [odb::dbNet_create $::block $::spare_prefix${id}_tie]
    [[dict get $insts tielo] findITerm L] connect $tie
    dict for {role inst} $insts {
        foreach term [$inst getITerms] {
            if {[$term isInputSignal]} { $term connect $tie }
        }
    }
    set centre [list [expr {$sum_x / $placed}] [expr {$sum_y / $placed}]]
    dict set ::groups $id [list $centre $origin [dict values $insts]]
    return $centre
}

# Lattice over the core in whole sites and rows: rows apart by the row pitch
# and groups along a row by the group pitch, rounded down to the grid, every
# other row shifted by half a group pitch. Of ten phases in each direction,
# the one that puts most points on free core area is taken.
set core [$block getCoreArea]
set row_step [expr {int([um $spare_row_pitch] / $row_height) * $row_height}]
set group_step [expr {int([um $spare_group_pitch] / (2 * $site_width)) * 2 * $site_width}]
proc lattice_points {phase_x phase_y} {
    set core $::core
    set points {}
    set base_y [expr {[$core yMin] + (($phase_y * $::row_step / 10) / $::row_height) * $::row_height + $::row_height / 2}]
    set base_x [expr {[$core xMin] + (($phase_x * $::group_step / 10) / $::site_width) * $::site_width}]
    for {set k 0} {$base_y + $k * $::row_step <= [$core yMax]} {incr k} {
        set y [expr {$base_y + $k * $::row_step}]
        set x [expr {$base_x + ($k % 2 ? $::group_step / 2 : 0) - $::group_step}]
        for {} {$x <= [$core xMax]} {incr x $::group_step} {
            if {$x < [$core xMin] || [barred $x $y $x $y]} continue
            lappend points [list $x $y]
        }
    }
    return $points
}
set lattice {}
foreach phase_x {0 1 2 3 4 5 6 7 8 9} {
    foreach phase_y {0 1 2 3 4 5 6 7 8 9} {
        set points [lattice_points $phase_x $phase_y]
        if {[llength $points] > [llength $lattice]} {
            set lattice $points
            set phase [list $phase_x $phase_y]
        }
    }
}
puts "spare_insert: lattice phase [lindex $phase 0]/10 of a group pitch and [lindex $phase 1]/10 of a row pitch"
puts "spare_insert: lattice of [to_um $row_step] um rows and [to_um $group_step] um along a row, [llength $lattice] points on free core area"
foreach point $lattice {
    lassign [clock_point $point] target unit gap
    place_group $target lattice
}

# Groups by query: while a logic cell is beyond reach of every group, a group
# goes to the mean of the uncovered cells within reach of the bin that has
# most of them (bins of a fifth of the reach)
set bin [expr {$reach / 5}]
set uncovered $logic
proc uncovered_after {cells centre} {
    lmap cell $cells { expr {[distance $cell $centre] > $::reach ? $cell : [continue]} }
}
dict for {id group} $groups {
    set uncovered [uncovered_after $uncovered [lindex $group 0]]
}
puts "spare_insert: [llength $uncovered] logic cells beyond [to_um $reach] um of the lattice's groups"
set added 0
while {[llength $uncovered]} {
    if {$added >= 40} { error "spare_insert: [llength $uncovered] logic cells still uncovered after 40 groups by query" }
    set bins {}
    foreach cell $uncovered {
        dict incr bins [list [expr {[lindex $cell 0] / $bin}] [expr {[lindex $cell 1] / $bin}]]
    }
    set best ""
    dict for {key count} $bins {
        lassign $key bx by
        set near 0
        for {set dx -5} {$dx <= 5} {incr dx} {
            for {set dy [expr {abs($dx) - 5}]} {$dy <= 5 - abs($dx)} {incr dy} {
                set other [list [expr {$bx + $dx}] [expr {$by + $dy}]]
                if {[dict exists $bins $other]} { incr near [dict get $bins $other] }
            }
        }
        if {$best eq "" || $near > [lindex $best 0]} { set best [list $near $bx $by] }
    }
    lassign $best count bx by
    set middle [list [expr {$bx * $bin + $bin / 2}] [expr {$by * $bin + $bin / 2}]]
    set near [lmap cell $uncovered { expr {[distance $cell $middle] <= $reach ? $cell : [continue]} }]
    set xs [lmap point $near { lindex $point 0 }]
    set ys [lmap point $near { lindex $point 1 }]
    set point [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    lassign [clock_point $point $near] target unit gap
    set centre [place_group $target query]
    set before [llength $uncovered]
    set uncovered [uncovered_after $uncovered $centre]
    if {[llength $uncovered] == $before} { error "spare_insert: the group by query at [to_um [lindex $centre 0]] [to_um [lindex $centre 1]] covers no cell" }
    puts [format "spare_insert: group by query at %.2f %.2f (%s) covers %d of %d cells left" \
        [to_um [lindex $centre 0]] [to_um [lindex $centre 1]] $unit [expr {$before - [llength $uncovered]}] $before]
    incr added
}

# Groups by unit: a unit of the four that no group belongs to yet gets one on
# the sink of its own leaves that lies nearest the mean of its registers and
# whose nearest registers are mostly the unit's, so that each of the four has
# a group within clock reach
set served {}
dict for {id group} $groups {
    dict set served [unit_at [lindex $group 0]] 1
}
set by_unit 0
dict for {unit clocks} $spare_clock_units {
    if {[dict exists $served $unit]} continue
    if {![dict exists $unit_sinks $unit]} { error "spare_insert: $unit has no ungated, unscheduled sink for its group" }
    set own [lmap entry $registers { expr {[lindex $entry 2] eq $unit ? [lrange $entry 0 1] : [continue]} }]
    set mean [list [expr {[tcl::mathop::+ {*}[lmap point $own { lindex $point 0 }]] / [llength $own]}] \
                   [expr {[tcl::mathop::+ {*}[lmap point $own { lindex $point 1 }]] / [llength $own]}]]
    set target ""
    foreach entry [lsort -integer -index 0 [lmap sink [dict get $unit_sinks $unit] { list [distance $mean $sink] $sink }]] {
        set sink [lindex $entry 1]
        if {[unit_at $sink] eq $unit && ![barred {*}$sink {*}$sink]} {
            set target $sink
            break
        }
    }
    if {$target eq ""} { error "spare_insert: no sink of $unit lies among mostly its own registers" }
    set centre [place_group $target unit]
    if {[unit_at $centre] ne $unit} { error "spare_insert: the group for $unit lands among another unit's registers" }
    puts [format "spare_insert: group by unit at %.2f %.2f (%s)" [to_um [lindex $centre 0]] [to_um [lindex $centre 1]] $unit]
    incr by_unit
}

# Plan as built
set handle [open $eco_dir/spare_groups.tsv w]
puts $handle "group\tx_um\ty_um\tfrom\tunit\tclock_sink_um"
dict for {id group} $groups {
    lassign $group centre origin insts
    set unit [unit_at $centre]
    if {$unit eq ""} { set unit - }
    set gap "-"
    if {[dict exists $unit_sinks $unit]} {
        set gap [format %.2f [to_um [tcl::mathfunc::min {*}[lmap sink [dict get $unit_sinks $unit] { distance $centre $sink }]]]]
    }
    puts $handle [format "%s\t%.3f\t%.3f\t%s\t%s\t%s" $id [to_um [lindex $centre 0]] [to_um [lindex $centre 1]] $origin $unit $gap]
}
close $handle
set handle [open $eco_dir/removed_fill.txt w]
puts $handle [join $removed_fill \n]
close $handle
puts "spare_insert: [dict size $groups] groups ([llength $lattice] on the lattice, $added by query[expr {$by_unit ? ", $by_unit by unit" : ""}]), [expr {[dict size $groups] * [llength $spare_group] / 2}] cells, [llength $removed_fill] fillers taken out"

# Supplies, then the tie nets routed with every cell held in place
global_connect
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
set result [eco_session_place_and_route [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer]]
puts "spare_insert: placed and routed: $result"
foreach inst $locked { $inst setPlacementStatus PLACED }
puts "spare_insert: [wiring_faults] wiring faults"

# No repair may size, move or remove a spare
foreach inst [$block getInsts] {
    if {[string match $spare_prefix* [$inst getName]]} { $inst setDoNotTouch 1 }
}

# Every released cell where it was, fill aside from the fillers taken out
set moved 0
set gone 0
set taken [dict create {*}[concat {*}[lmap name $removed_fill { list $name 1 }]]]
dict for {name fields} $released {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        if {![dict exists $taken $name]} { incr gone }
        continue
    }
    set box [$inst getBBox]
    if {[list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]] ne $fields} { incr moved }
}
puts "spare_insert: $moved released cells changed, $gone removed"
if {$moved || $gone} { error "spare_insert: released cells changed" }

save_stage spare_insert
extract_parasitics -for_timing
report_stage_timing spare_insert
