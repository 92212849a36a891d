# Metal-only ECO on release 1.3's routed database: spare cells wired in by a
# list of edits, every cell left as it is (METAL_START_DIR, METAL_EDITS, METAL_BUILD)

source flow/corners.tcl
source flow/settings/eco_spare.tcl
source $::env(LAYOUT_ECO_HOOKS)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : $thread_count}]
set ::clock_tree_built 1
set metal_dir $::env(METAL_BUILD)
set start_dir $::env(METAL_START_DIR)
set edits_file $::env(METAL_EDITS)

proc refuse {message} {
    error "eco_metal: refused, $message"
}

# Edit list
set edits {}
set handle [open $edits_file]
set line_number 0
while {[gets $handle line] >= 0} {
    incr line_number
    set line [string trimright $line \r]
    if {[string trim $line] eq "" || [string index [string trimleft $line] 0] eq "#"} continue
    set fields [split $line \t]
    if {[lindex $fields 0] ni {new_net join move} || [llength $fields] != 4 || "" in $fields} {
        refuse "$edits_file line $line_number is not a tab-separated edit: $line"
    }
    lappend edits [list $line_number {*}$fields]
}
close $handle
if {![llength $edits]} { refuse "$edits_file holds no edit" }
puts "eco_metal: [llength $edits] edits read from $edits_file"

set ::build_dir $start_dir
load_scenes final
set ::build_dir $metal_dir
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set block [ord::get_db_block]

# Lookups by the database's names, or with a bus index escaped as it holds them
proc odb_name {name} {
    string map [list "\\\[" "\\\[" "\\\]" "\\\]" "\[" "\\\[" "\]" "\\\]"] $name
}
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { set inst [$::block findInst [odb_name $name]] }
    return $inst
}
proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [$::block findNet [odb_name $name]] }
    return $net
}

# Group and role of a spare, or "" for any other cell. A name in the spares'
# form on the wrong cell is refused, so that no released cell passes as one.
proc spare_of {inst} {
    set name [$inst getName]
    if {![string match $::spare_prefix* $name]} { return "" }
    if {![regexp "^${::spare_prefix}(g\[0-9\]+)_(\[a-z0-9\]+)\$" $name -> group role]
        || ![dict exists $::spare_group $role]
        || [dict get $::spare_group $role] ne [[$inst getMaster] getName]} {
        refuse "$name has a spare's name but is not a cell of a spare group"
    }
    list $group $role
}
proc tie_net_name {group} {
    return $::spare_prefix${group}_tie
}
proc is_tie_net {name} {
    regexp "^${::spare_prefix}g\[0-9\]+_tie\$" $name
}

# Checks, all before the first change: every name known, a new driver only on
# a spare's open output, a joined pin only off its own tie net, a moved pin
# only an input, and every pin edited once
set new_nets {}
set new_net_loads {}
set edited_pins {}
set spares {}
set resolved {}
foreach edit $edits {
    lassign $edit line_number kind
    set where "line $line_number ($kind)"
    if {$kind eq "new_net"} {
        lassign [lrange $edit 2 end] net_name inst_name pin_name
    } else {
        lassign [lrange $edit 2 end] inst_name pin_name net_name
    }
    set inst [find_inst $inst_name]
    if {$inst eq "NULL"} { refuse "$where: no instance $inst_name" }
    set term [$inst findITerm $pin_name]
    if {$term eq "NULL"} { refuse "$where: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin_name" }
    set pin [$inst getName]/$pin_name
    if {[dict exists $edited_pins $pin]} { refuse "$where: $pin is edited on line [dict get $edited_pins $pin] already" }
    dict set edited_pins $pin $line_number
    set direction [[$term getMTerm] getIoType]
    set spare [spare_of $inst]
    set current [$term getNet]

    # A used flop would need its clock leaf and scan stitching checked, which
    # this stage does not do yet
    if {[string match flop* [lindex $spare 1]]} {
        refuse "$where: [$inst getName] is a spare flop, and no flop pin may be edited"
    }

    if {$kind eq "new_net"} {
        if {$spare eq ""} { refuse "$where: [$inst getName] is not a spare, so it may not drive the new net $net_name" }
        if {[lindex $spare 1] eq "tielo"} { refuse "$where: [$inst getName] is a tie cell, not a spare, so it may not drive the new net $net_name" }
        if {$direction ne "OUTPUT"} { refuse "$where: $pin is not an output" }
        if {$current ne "NULL"} { refuse "$where: $pin already drives [$current getName]" }
        if {[find_net $net_name] ne "NULL" || [dict exists $new_nets $net_name]} { refuse "$where: net $net_name exists already" }
        dict set new_nets $net_name $line_number
        dict set new_net_loads $net_name 0
        dict set spares [$inst getName] $inst
        lappend resolved [list $kind $term $net_name]
        continue
    }

    # join and move: an input onto a net that exists, or that an earlier line makes
    if {$direction ne "INPUT" && $spare eq ""} {
        refuse "$where: $pin is not an input, and a cell that is not a spare may not become a new driver"
    }
    if {$direction ne "INPUT"} { refuse "$where: $pin is not an input; a spare's output drives a new_net" }
    if {[dict exists $new_nets $net_name]} {
        dict incr new_net_loads $net_name
    } else {
        set net [find_net $net_name]
        if {$net eq "NULL"} { refuse "$where: no net $net_name" }
        if {[$net getSigType] ni {SIGNAL CLOCK}} { refuse "$where: [$net getName] is a [$net getSigType] net" }
        if {[$net isDoNotTouch]} { refuse "$where: [$net getName] is dont_touch" }
        set net_name [$net getName]
    }
    if {[is_tie_net $net_name]} { refuse "$where: $net_name is a spare group's tie net" }
    if {$current eq "NULL"} { refuse "$where: $pin is on no net" }
    if {[$current isDoNotTouch]} { refuse "$where: [$current getName], the net of $pin, is dont_touch" }
    if {[$current getName] eq $net_name} { refuse "$where: $pin is on $net_name already" }

    if {$kind eq "join"} {
        if {$spare eq "" || [lindex $spare 1] eq "tielo"} { refuse "$where: [$inst getName] is not a spare, and a released pin is moved, not joined" }
        set tie [tie_net_name [lindex $spare 0]]
        if {[$current getName] ne $tie} { refuse "$where: $pin is on [$current getName], not on its tie net $tie" }
        dict set spares [$inst getName] $inst
    } else {
        if {$spare ne ""} {
            if {[lindex $spare 1] eq "tielo"} { refuse "$where: [$inst getName] is a tie cell" }
            if {[$current getName] eq [tie_net_name [lindex $spare 0]]} { refuse "$where: $pin is still tied; a tied spare pin is joined, not moved" }
            dict set spares [$inst getName] $inst
        } elseif {[$inst isDoNotTouch]} {
            refuse "$where: [$inst getName] is dont_touch"
        }
    }
    lappend resolved [list $kind $term $net_name]
}
dict for {net_name loads} $new_net_loads {
    if {!$loads} { refuse "new net $net_name (line [dict get $new_nets $net_name]) gets no load" }
}
puts "eco_metal: list accepted, [dict size $new_nets] new nets, [dict size $spares] spares named"

# Worst slack through a pin in every scene
set scenes [lmap scene [sta::scenes] { $scene name }]
proc sta_pin {name} {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]] }
    if {![llength $pin]} { error "eco_metal: the timer has no pin $name" }
    return $pin
}
proc pin_slack {pin} {
    set lines {}
    foreach side {max min} {
        set figures {}
        foreach scene $::scenes {
            set paths [find_timing_paths -through [sta_pin $pin] -scenes $scene -path_delay $side -group_path_count 1 -endpoint_path_count 1]
            lappend figures [expr {[llength $paths] ? [format %.1f [expr {1e12 * [[lindex $paths 0] slack]}]] : "untimed"}]
        }
        lappend lines "[dict get {max setup min hold} $side] through $pin ([join $::scenes {, }]): [join $figures {, }] ps"
    }
    return $lines
}
# Dry run (METAL_DRY=1): every edit made without routing, each tapped net's
# driver priced on placement estimates before and after, and the edited
# netlist written for equivalence; nothing is saved
if {[info exists ::env(METAL_DRY)] && $::env(METAL_DRY)} {
    proc term_name {term} { return [[$term getInst] getName]/[[$term getMTerm] getName] }
    proc driver_of {net} {
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { return $term }
        }
        return ""
    }
    proc setup_slacks {pin} {
        lmap scene $::scenes {
            set paths [find_timing_paths -through [sta_pin $pin] -scenes $scene -path_delay max -group_path_count 1 -endpoint_path_count 1]
            expr {[llength $paths] ? 1e12 * [[lindex $paths 0] slack] : "untimed"}
        }
    }
    proc branch_um {driver term} {
        lassign [$driver getAvgXY] found x0 y0
        lassign [$term getAvgXY] found x1 y1
        expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([$::block getDbUnitsPerMicron])}
    }

    # Tapped nets: those that gain a pin, by their drivers as they stand
    set tapped {}
    foreach entry $resolved {
        lassign $entry kind term net_name
        if {$kind eq "new_net" || [dict exists $new_nets $net_name]} continue
        set driver [driver_of [find_net $net_name]]
        if {$driver eq ""} { refuse "$net_name has no driving cell to price" }
        dict lappend tapped [term_name $driver] [list $driver $term]
    }
    extract_parasitics -for_timing
    set extracted [dict map {pin branches} $tapped { setup_slacks $pin }]
    estimate_parasitics -placement
    set estimated [dict map {pin branches} $tapped { setup_slacks $pin }]

    foreach inst [dict values $spares] { $inst setDoNotTouch 0 }
    foreach entry $resolved {
        lassign $entry kind term net_name
        if {$kind ne "new_net"} { $term disconnect }
        set net [find_net $net_name]
        if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
        $term connect $net
    }
    estimate_parasitics -placement
    puts "eco_metal: price of each tapped driver, setup at [join $scenes {, }] (ps): routed before, placement estimate before and after, routed foreseen"
    dict for {pin branches} $tapped {
        set after [setup_slacks $pin]
        set lengths [lmap branch $branches { format %.1f [branch_um {*}$branch] }]
        set foreseen [lmap routed [dict get $extracted $pin] before [dict get $estimated $pin] now $after {
            expr {[string is double $routed] && [string is double $now] ? $routed + $now - $before : "untimed"}
        }]
        set show {{values} { join [lmap value $values { expr {[string is double $value] ? [format %.1f $value] : $value} }] " " }}
        puts [format "eco_metal: price %-40s %2d branches (%s um): %s | %s | %s | %s" $pin [llength $branches] [join $lengths ", "] \
            [apply $show [dict get $extracted $pin]] [apply $show [dict get $estimated $pin]] [apply $show $after] [apply $show $foreseen]]
    }
    dict for {net_name line} $new_nets {
        set driver [driver_of [find_net $net_name]]
        puts [format "eco_metal: new net %-28s setup through %s on placement estimates: %s ps" $net_name [term_name $driver] \
            [join [lmap value [setup_slacks [term_name $driver]] { expr {[string is double $value] ? [format %.1f $value] : $value} }] " "]]
    }
    # the worst new path in full, with loads and slopes
    set worst ""
    dict for {net_name line} $new_nets {
        set pin [term_name [driver_of [find_net $net_name]]]
        set slack [lindex [setup_slacks $pin] 0]
        if {[string is double $slack] && ($worst eq "" || $slack < [lindex $worst 0])} { set worst [list $slack $pin] }
    }
    if {$worst ne ""} {
        puts "eco_metal: worst new path at [lindex $scenes 0], through [lindex $worst 1]"
        report_checks -through [sta_pin [lindex $worst 1]] -scenes [lindex $scenes 0] -path_delay max -fields {cap slew} -digits 1
    }
    file mkdir $metal_dir
    write_verilog -remove_cells $filler_cells $metal_dir/edited_cells.v
    puts "eco_metal: dry run, edited netlist in $metal_dir/edited_cells.v, nothing routed or saved"
    exit
}

extract_parasitics -for_timing
foreach entry $resolved {
    lassign $entry kind term
    if {$kind ne "move"} continue
    foreach line [pin_slack [[$term getInst] getName]/[[$term getMTerm] getName]] { puts "eco_metal: before, $line" }
}

# Every cell as it stands, to be compared after routing
proc cell_table {} {
    set table {}
    foreach inst [$::block getInsts] {
        dict set table [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $table
}
set cells_before [cell_table]

# Wiring of every net, by length, shape count and extent
proc wire_table {} {
    set table {}
    foreach net [$::block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            dict set table [$net getName] ""
            continue
        }
        set box [$wire getBBox]
        dict set table [$net getName] [list [$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $table
}
set wires_before [wire_table]

# Edits
eco_session_begin
foreach inst [dict values $spares] { $inst setDoNotTouch 0 }
set touched {}
foreach entry $resolved {
    lassign $entry kind term net_name
    set pin [[$term getInst] getName]/[[$term getMTerm] getName]
    if {$kind eq "new_net"} {
        set net [odb::dbNet_create $block $net_name]
        $term connect $net
        puts "eco_metal: new net $net_name driven by $pin"
    } else {
        set old [[$term getNet] getName]
        dict set touched $old 1
        $term disconnect
        set net [find_net $net_name]
        $term connect $net
        puts "eco_metal: $kind $pin from $old to [$net getName]"
    }
    dict set touched [$net getName] 1
}
foreach inst [dict values $spares] { $inst setDoNotTouch 1 }
puts "eco_metal: dont_touch cleared and set again on [join [lsort [dict keys $spares]] {, }]"

# Routing of the touched nets alone: their wires go, and every cell is locked
# so that the session moves nothing
foreach name [dict keys $touched] {
    set wire [[find_net $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
set result [eco_session_place_and_route [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer]]
foreach inst $locked { $inst setPlacementStatus PLACED }
puts "eco_metal: routed: $result"

# Cells unchanged
set cells_after [cell_table]
set differences {}
dict for {name before} $cells_before {
    if {![dict exists $cells_after $name]} {
        lappend differences "$name removed"
    } elseif {[dict get $cells_after $name] ne $before} {
        lappend differences "$name was {$before}, is {[dict get $cells_after $name]}"
    }
}
dict for {name after} $cells_after {
    if {![dict exists $cells_before $name]} { lappend differences "$name added" }
}
if {[llength $differences]} {
    puts [join [lrange $differences 0 19] \n]
    error "eco_metal: [llength $differences] cells differ from the start (name, master, place, orientation or status)"
}
puts "eco_metal: [dict size $cells_after] cells, every one as it was (name, master, place, orientation, status)"

# Nets rerouted, those of the edits and any other
set wires_after [wire_table]
set rerouted {}
set others {}
dict for {name after} $wires_after {
    if {[dict exists $wires_before $name] && [dict get $wires_before $name] eq $after} continue
    if {[dict exists $touched $name]} {
        lappend rerouted $name
    } else {
        lappend others $name
    }
}
# a tie net left with its tie cell alone has nothing to route
set unrouted {}
foreach name [dict keys $touched] {
    set net [find_net $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [dict get $wires_after $name] eq ""} { lappend unrouted $name }
}
puts "eco_metal: [llength $rerouted] of [dict size $touched] nets of the edits rerouted ([join [lsort $rerouted] {, }])"
set nets_file [open $metal_dir/rerouted_nets.tsv w]
foreach name [lsort $rerouted] { puts $nets_file "edited\t$name" }
foreach name [lsort $others] { puts $nets_file "neighbour\t$name" }
close $nets_file
puts "eco_metal: [llength $others] other nets rerouted[expr {[llength $others] ? " ([join [lsort $others] {, }])" : ""}]"
set faults [wiring_faults]
puts "eco_metal: $faults wiring faults, [dict get $result violations] routing violations"
if {[llength $unrouted] || $faults || [dict get $result violations]} {
    error "eco_metal: the edits did not route clean (unrouted: [join $unrouted {, }])"
}

save_stage final
write_verilog $build_dir/final.v
write_verilog -remove_cells $filler_cells $build_dir/final_cells.v

# Timing after the edits
extract_parasitics -for_timing
report_stage_timing eco_metal
foreach entry $resolved {
    lassign $entry kind term
    if {$kind eq "new_net"} continue
    foreach line [pin_slack [[$term getInst] getName]/[[$term getMTerm] getName]] { puts "eco_metal: after, $line" }
}
