# ============================================================================
# path_crossings.tcl : functional crossing classes of the path record
# ============================================================================

# Sourced by path_record.tcl in a functional session.

# ============================================================================
# Crossing classes
# ============================================================================

foreach class $classes {
    set key [dict get $class key]
    set selection {}
    foreach side {start end either} {
        if {[dict get $class $side] ne ""} { lappend selection "$side [dict get $class $side]" }
    }
    set flags [expr {[dict get $class none] ? "none" : [dict get $class no_hold] ? "no_hold" : "-"}]
    emit class $key [dict get $class label] [dict get $class launch] [dict get $class capture] \
        [join $selection ", "] $flags
}

foreach {check delay} $checks {
    foreach class $classes {
        set key [dict get $class key]
        set paths [class_paths $class $delay]
        if {[dict get $class none]} {
            if {[llength $paths]} {
                puts "path_record: class $key expects no $check path, found [llength $paths],\
                      worst to [lindex $paths 0 2]"
                incr misses
            }
            emit empty $key $check "none expected"
        } elseif {$check eq "hold" && [dict get $class no_hold]} {
            if {[llength $paths]} {
                puts "path_record: class $key expects no hold check, found [llength $paths]"
                incr misses
            }
            emit empty $key $check "no hold check"
        } elseif {![llength $paths]} {
            puts "path_record: class $key finds no $check path"
            incr misses
        } else {
            emit_paths $key $paths
        }
    }
}

# ============================================================================
# Crossings outside the classes
# ============================================================================

# Each crossing endpoint is judged by its worst path alone.
proc in_class {class launch capture start_instance end_instance} {
    if {$launch ni [dict get $class launch] || $capture ni [dict get $class capture]} { return 0 }
    set either [dict get $class either]
    if {$either ne ""} {
        return [expr {[string match $either $start_instance] || [string match $either $end_instance]}]
    }
    if {[dict get $class start] ne "" && ![string match [dict get $class start] $start_instance]} { return 0 }
    if {[dict get $class end] ne "" && ![string match [dict get $class end] $end_instance]} { return 0 }
    return 1
}

foreach {check delay} $checks {
    foreach launch $clocks {
        foreach capture $clocks {
            if {$launch eq $capture} continue
            set outside {}
            foreach path_end [find_timing_paths -path_delay $delay -from [get_clocks $launch] \
                                  -to [get_clocks $capture] -group_path_count 100000 -endpoint_path_count 1] {
                if {[$path_end check_role] in {recovery removal}} continue
                set start_instance [instance_of [get_full_name [get_property $path_end startpoint]]]
                set end_instance   [instance_of [get_full_name [get_property $path_end endpoint]]]
                if {$start_instance eq "" || $end_instance eq ""} continue
                set known 0
                foreach class $classes {
                    if {[in_class $class $launch $capture $start_instance $end_instance]} { set known 1; break }
                }
                if {!$known} {
                    lappend outside [list [get_property $path_end slack] $start_instance $end_instance]
                }
            }
            if {[llength $outside]} {
                lassign [lindex [lsort -real -index 0 $outside] 0] slack start_instance end_instance
                emit outside $check $launch $capture [llength $outside] [format %.1f $slack] \
                    $start_instance $end_instance
            }
        }
    }
}
