# Clock targets of the routed block and the skew schedule, one database and corner a session

source flow/corners.tcl
set_thread_count 4

set insertion_limit 350.0
set skew_limit 80.0
set offset_limit 120.0
set plan_tolerance 15.0
set port_limit 30.0
set report_dir $build_dir/reports
set session_dir $report_dir/clock
set session [expr {[info exists ::env(CLOCK_REPORT_SESSION)] ? $::env(CLOCK_REPORT_SESSION) : ""}]
set faults 0

proc verdict {pass name text} {
    puts "[expr {$pass ? "PASS" : "FAIL"}] $name: $text"
    if {!$pass} { incr ::faults }
}

# Data pins of a macro that a clock pin times: on a two-clock macro the
# read pins start with r and the write pins with w
proc macro_data_pins {path direction} {
    set inst [get_cells [[find_macro [file dirname $path]] getName]]
    set clock_pin [file tail $path]
    set pins {}
    foreach pin [get_pins -of_objects $inst -filter "direction == $direction"] {
        set name [get_property $pin lib_pin_name]
        if {[string match *clk $name]} continue
        if {$clock_pin ne "clk" && [string index $name 0] ne [string index $clock_pin 0]} continue
        lappend pins $pin
    }
    return $pins
}

proc scheduled_pin {path} {
    get_pins [[find_macro [file dirname $path]] getName]/[file tail $path]
}

proc session_file {name} {
    return $::session_dir/$name.tsv
}

# Placed database, ideal clocks and no offset: the worst path that each
# offset mends. Clocking a macro early gives its read data more setup and
# the paths into it more hold.
if {[string match placed_* $session]} {
    set corner [string range $session 7 end]
    set timing_modes [list func $sdc_func]
    set timing_corners [list $corner $corner]
    load_scenes detail_place
    estimate_parasitics -placement
    set scene func_$corner

    set rows {}
    foreach {path clock offset} $macro_clock_offsets {
        if {$offset == 0} continue
        if {$corner eq "SS"} {
            set found [find_timing_paths -from [scheduled_pin $path] -scenes $scene -path_delay max -group_path_count 1 -endpoint_path_count 1]
            set check setup
        } else {
            set found [find_timing_paths -to [macro_data_pins $path input] -scenes $scene -path_delay min -group_path_count 1 -endpoint_path_count 1]
            set check hold
        }
        # The write clock of a two-clock macro launches nothing
        if {![llength $found]} continue
        set end [lindex $found 0]
        set start [[[$end path] start_path] pin]
        foreach pin [get_pins -of_objects [get_property $start instance]] {
            if {[get_property $pin is_register_clock]} { set start $pin }
        }
        if {$check eq "setup"} { set start [scheduled_pin $path] }
        set start [get_full_name $start]
        set slack [format %.1f [expr {1e12 * [$end slack]}]]
        puts [format "clock_report: placed %-36s %s at %s %6.1f ps, %s to %s" $path $check $corner $slack $start [get_full_name [$end pin]]]
        lappend rows [join [list path $path $check $corner $start [get_full_name [$end pin]] $slack] \t]
    }
    lappend rows "faults\t$faults"
    set file [open [session_file $session].new w]
    puts $file [join $rows \n]
    close $file
    file rename -force [session_file $session].new [session_file $session]
    exit
}

# Routed database at one corner: with several loaded, a macro clock's
# latency can mix them
if {[string match final_* $session]} {
    set corner [string range $session 6 end]
    set ::clock_tree_built 1
    set timing_modes [list func $sdc_func]
    set timing_corners [list $corner $corner]
    load_scenes final
    set_extraction_rules_file $platform_dir/rcx_patterns.rules
    extract_parasitics -for_timing
    set scene func_$corner
    set rows {}

    # Scheduled pins, their clock and planned offset
    set scheduled {}
    foreach {path clock offset} $macro_clock_offsets {
        dict set scheduled $path [list $clock $offset]
    }

    # Register clock pins of each clock: rising-edge registers, neither macros
    # nor the clock gates, as the port budgets count them. The timer here calls
    # no kit SRAM a macro, so the database tells them.
    proc register_pins {clock} {
        set pins {}
        foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
            set cell [get_property $pin instance]
            if {[[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock]} continue
            if {[string match ICG* [get_property [get_property $cell liberty_cell] name]]} continue
            lappend pins $pin
        }
        return $pins
    }

    # Registers at either end of a port's path, by clock
    proc port_registers {clock scene} {
        set found {}
        foreach path [find_timing_paths -from [all_inputs] -scenes $scene -group_path_count 100000 -endpoint_path_count 1] {
            set end [$path pin]
            if {[$path endpoint_clock] ne "NULL" && [get_name [$path endpoint_clock]] eq $clock && ![get_property $end is_port]} {
                dict set found [get_full_name [get_pins [get_full_name [get_property $end instance]]/CLK]] 1
            }
        }
        foreach path [find_timing_paths -to [all_outputs] -scenes $scene -group_path_count 100000 -endpoint_path_count 1] {
            set start [[$path path] start_path]
            set pin [$start pin]
            if {![get_property $pin is_port] && [get_property $pin is_register_clock]} {
                dict set found [get_full_name $pin] 1
            }
        }
        dict keys $found
    }

    foreach clock {clk_core clk_fe clk_apb} {
        set pins [register_pins $clock]
        # every clock's port registers, each counted on its own clock
        set ports [lsearch -all -inline -not -regexp [port_registers $clock $scene] {^$}]
        set own {}
        foreach pin $pins { dict set own [get_full_name $pin] 1 }
        set ports [lmap pin $ports { expr {[dict exists $own $pin] ? $pin : [continue]} }]
        puts [format "clock_report: %s, %d registers, %d on port paths" $clock [llength $pins] [llength $ports]]
        set arrivals {}
        foreach pin $pins {
            set arrival [clock_arrival $pin $clock $scene]
            if {$arrival ne ""} { dict set arrivals [get_full_name $pin] $arrival }
        }
        set values [dict values $arrivals]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set early [tcl::mathfunc::min {*}$values]
        set late [tcl::mathfunc::max {*}$values]
        lappend rows [join [list mean $clock [format %.1f $mean]] \t]

        # Scheduled pins of this clock
        set latest $late
        set unscheduled_arrivals {}
        dict for {path entry} $scheduled {
            lassign $entry pin_clock plan
            if {$pin_clock ne $clock} continue
            set arrival [clock_arrival [scheduled_pin $path] $clock $scene]
            if {$arrival eq ""} {
                verdict 0 "offset $path $corner" "no arrival of $clock"
                continue
            }
            set latest [expr {max($latest, $arrival)}]
            set offset [expr {$mean - $arrival}]
            lappend rows [join [list arrival $path [format %.1f $arrival]] \t]
            puts [format "clock_report: %-8s %s %-36s arrival %6.1f ps, %6.1f ps before the mean (plan %.0f at SS)" \
                $clock $corner $path $arrival $offset $plan]
            # A pin held at the mean has no offset of its own and counts as
            # one more sink of its clock, against the skew limit
            if {$plan == 0} {
                lappend unscheduled_arrivals $arrival
                continue
            }
            verdict [expr {abs($offset) <= $offset_limit}] "offset $path $corner" [format "%.1f ps, limit %.0f" $offset $offset_limit]
            if {$corner eq "SS"} {
                verdict [expr {abs($offset - $plan) <= $plan_tolerance}] "plan $path" \
                    [format "%.1f ps against %.0f, within %.0f" $offset $plan $plan_tolerance]
            }
        }

        puts [format "clock_report: %-8s %s mean %6.1f ps, registers %6.1f to %6.1f ps, skew %5.1f ps, insertion %6.1f ps" \
            $clock $corner $mean $early $late [expr {$late - $early}] $latest]
        verdict [expr {$late - $early <= $skew_limit}] "skew $clock $corner" [format "%.1f ps, limit %.0f" [expr {$late - $early}] $skew_limit]
        if {[llength $unscheduled_arrivals]} {
            set spread [expr {max($late, [tcl::mathfunc::max {*}$unscheduled_arrivals]) - min($early, [tcl::mathfunc::min {*}$unscheduled_arrivals])}]
            verdict [expr {$spread <= $skew_limit}] "skew $clock $corner with unscheduled macro pins" [format "%.1f ps, limit %.0f" $spread $skew_limit]
        }
        if {$clock eq "clk_core" && $corner eq "SS"} {
            verdict [expr {$latest <= $insertion_limit}] "insertion $clock $corner" [format "%.1f ps, limit %.0f" $latest $insertion_limit]
        }

        # Port registers against the mean
        if {[llength $ports]} {
            set worst 0.0
            set worst_pin ""
            foreach pin $ports {
                if {![dict exists $arrivals $pin]} continue
                set gap [expr {abs([dict get $arrivals $pin] - $mean)}]
                if {$gap > $worst} { set worst $gap; set worst_pin $pin }
            }
            verdict [expr {$worst <= $port_limit}] "port registers $clock $corner" \
                [format "%.1f ps from the mean at %s, limit %.0f" $worst $worst_pin $port_limit]
        }
    }

    # The placed database's paths at this corner, on the routed one
    foreach placed {placed_SS placed_FF} {
        set file [open [session_file $placed]]
        foreach line [split [read -nonewline $file] \n] {
            lassign [split $line \t] kind path check path_corner start end
            if {$kind ne "path" || $path_corner ne $corner} continue
            set found [find_timing_paths -from [get_pins $start] -to [get_pins $end] -scenes $scene \
                -path_delay [dict get {setup max hold min} $check] -group_path_count 1 -endpoint_path_count 1]
            if {![llength $found]} {
                verdict 0 "path $path $corner" "no $check path from $start to $end on the routed database"
                continue
            }
            set slack [format %.1f [expr {1e12 * [[lindex $found 0] slack]}]]
            puts [format "clock_report: routed %-36s %s at %s %6.1f ps, %s to %s" $path $check $corner $slack $start $end]
            lappend rows [join [list slack $path $slack] \t]
        }
        close $file
    }

    lappend rows "faults\t$faults"
    set file [open [session_file $session].new w]
    puts $file [join $rows \n]
    close $file
    file rename -force [session_file $session].new [session_file $session]
    exit
}

if {$session ne ""} {
    puts "clock_report: no session $session"
    exit 1
}

# The schedule, from the sessions' files
set run [expr {[info exists ::env(CLOCK_REPORT_RUN)] ? $::env(CLOCK_REPORT_RUN) : "unrecorded"}]
set data {}
foreach name {placed_SS placed_FF final_SS final_TT final_FF} {
    if {![file exists [session_file $name]]} {
        verdict 0 "session $name" "[session_file $name] is missing"
        continue
    }
    set file [open [session_file $name]]
    foreach line [split [read -nonewline $file] \n] {
        set fields [split $line \t]
        switch [lindex $fields 0] {
            path {
                # The worse of the read setup and the hold into the macro sets the offset
                set path [lindex $fields 1]
                if {![dict exists $data path $path] || [lindex $fields end] < [lindex [dict get $data path $path] end]} {
                    dict set data path $path [lrange $fields 2 end]
                }
            }
            mean    { dict set data $name mean [lindex $fields 1] [lindex $fields 2] }
            arrival { dict set data $name arrival [lindex $fields 1] [lindex $fields 2] }
            slack   { dict set data $name slack [lindex $fields 1] [lindex $fields 2] }
            faults  { if {[lindex $fields 1] > 0} { verdict 0 "session $name" "[lindex $fields 1] faults, see its log" } }
            default { verdict 0 "session $name" "unread line: $line" }
        }
    }
    close $file
}
if {$faults} {
    puts "clock_report: $faults faults"
    exit 1
}

# A row's name, from the macro's instance and, on a two-clock macro, its port
proc row_name {path} {
    foreach part [split [file dirname $path] /] {
        if {$part ni {u_macro u_mem}} { set name [string range $part 2 end] }
    }
    switch [file tail $path] {
        rclk { append name _read }
        wclk { append name _write }
    }
    return $name
}

# Achieved and planned arrival at a corner. The plan is an offset at SS,
# and at FF it scales with the clock's mean arrival, as the tree's delay does.
proc arrivals {path clock offset corner} {
    set mean [dict get $::data final_$corner mean $clock]
    set arrival [dict get $::data final_$corner arrival $path]
    set scale [expr {$mean / [dict get $::data final_SS mean $clock]}]
    set plan [expr {$mean - $scale * $offset}]
    list [format %.1f $plan] [format %.1f $arrival] [format %.1f [expr {$mean - $arrival}]] [format %.1f [expr {$mean - $arrival - $scale * $offset}]]
}

set output [open $report_dir/skew_schedule.csv w]
puts $output "# Written by scripts/clock_report.tcl (make skew-schedule) from the placed and routed databases of run $run; arrivals in ps at the mean of each clock's registers, the FF plan scaled from SS"
puts $output "row,pin,clock,check,corner,start,end,placed_slack_ps,routed_slack_ps,planned_offset_ps,planned_arrival_ss_ps,achieved_arrival_ss_ps,achieved_offset_ss_ps,offset_from_plan_ss_ps,planned_arrival_ff_ps,achieved_arrival_ff_ps,achieved_offset_ff_ps,offset_from_plan_ff_ps,run"
set unscheduled {}
foreach {path clock offset} $macro_clock_offsets {
    lassign [arrivals $path $clock $offset SS] plan_ss arrival_ss offset_ss miss_ss
    lassign [arrivals $path $clock $offset FF] plan_ff arrival_ff offset_ff miss_ff
    if {$offset == 0} {
        lappend unscheduled [join [list [row_name $path] $path $clock unscheduled {} {} {} {} {} 0 $plan_ss $arrival_ss $offset_ss $miss_ss $plan_ff $arrival_ff $offset_ff $miss_ff $run] ,]
        continue
    }
    if {![dict exists $data path $path]} {
        verdict 0 "schedule $path" "offset of $offset ps without a path"
        continue
    }
    lassign [dict get $data path $path] check corner start end placed_slack
    if {![dict exists $data final_$corner slack $path]} {
        verdict 0 "schedule $path" "no routed slack of its $check path"
        continue
    }
    set routed_slack [dict get $data final_$corner slack $path]
    puts $output [join [list [row_name $path] $path $clock $check $corner $start $end $placed_slack $routed_slack \
        $offset $plan_ss $arrival_ss $offset_ss $miss_ss $plan_ff $arrival_ff $offset_ff $miss_ff $run] ,]
    puts [format "clock_report: %-36s %s at %s, %6.1f ps placed, %6.1f ps routed; %5.1f ps before the mean at SS (plan %d)" \
        $path $check $corner $placed_slack $routed_slack $offset_ss $offset]
}
puts $output [join $unscheduled \n]
close $output

puts "clock_report: schedule in $report_dir/skew_schedule.csv"
puts "clock_report: $faults faults"
if {$faults} { exit 1 }
