# ============================================================================
# handoff_constraints.tcl : plain hand-off constraints of one mode and corner
# ============================================================================

set mode   $::env(DMX_MODE)
set corner [string tolower $::env(DMX_CORNER)]
set output $::env(DMX_OUTPUT)
file mkdir $output

proc fail {message} {
    puts "handoff: $message"
    exit 1
}

# ============================================================================
# Block at this corner
# ============================================================================

set channel [open $::env(DMX_LIBRARIES)]
foreach library [split [string trim [read $channel]] \n] {
    read_liberty $library
}
close $channel

read_verilog $::env(DMX_NETLIST)
link_design marietta_dmx
read_spef $::env(DMX_SPEF)

# The block's own constraints count each budget from the clock arrival at
# the register nearest the mean, which their procedures find on the routed
# layout. They are read here only to learn those registers and arrivals.
set ::clock_tree_built 1
read_sdc $::env(DMX_BLOCK_SDC)

set channel [open $::env(DMX_BLOCK_SDC)]
set block_text [read $channel]
close $channel

# ============================================================================
# Statements of the block's constraints
# ============================================================================

# Each statement keeps the comment lines right above it.
set statements {}
set comments {}
set buffer ""
foreach line [split $block_text \n] {
    if {$buffer eq ""} {
        if {[regexp {^\s*#} $line] || [string trim $line] eq ""} {
            lappend comments $line
            continue
        }
    }
    append buffer $line \n
    if {[info complete $buffer]} {
        lappend statements [list $comments [string trimright $buffer \n]]
        set comments {}
        set buffer ""
    }
}
if {$buffer ne ""} {
    fail "$::env(DMX_BLOCK_SDC) ends inside a statement"
}
set trailer $comments

# ============================================================================
# Reference arrivals
# ============================================================================

# set NAME [at_mean_arrival CLOCK] becomes the clock and the arrivals of its
# reference register at this corner.
set references {}
foreach statement $statements {
    set text [lindex $statement 1]
    if {![regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $text -> name clock]} continue
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        fail "$clock has no reference register, so the clock tree is not seen"
    }
    set pin [lindex $words $at+1]
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        fail "no clock arrival at [get_full_name $pin]"
    }
    dict set references $name [dict create clock $clock pin [get_full_name $pin] late $late early $early]
    puts [format "handoff: %s %s reference %s late %.1f early %.1f" $mode $corner [get_full_name $pin] $late $early]
}
if {![dict size $references]} {
    fail "$::env(DMX_BLOCK_SDC) names no budget clock"
}
set port_clocks {}
foreach clock [all_clocks] {
    set sources [get_property $clock sources]
    if {[llength $sources] && [llength [get_ports -quiet [get_full_name [lindex $sources 0]]]]} {
        lappend port_clocks [get_name $clock]
    }
}

# ============================================================================
# Functional exceptions of the top
# ============================================================================

# The block bounds the reset's spread with a maximum delay that ignores the
# clock latency, which a timing model cannot carry. The top times no path
# from the reset or the scan inputs in functional mode, and both views read
# the same lines, so the netlist is compared with the model like for like.
set reset_note {
    "# The core reset is asserted asynchronously and released through the reset"
    "# synchronizer. Its spread from the pin to the synchronizer flops is bounded"
    "# to one core period in the block's own sign-off and is not timed again at"
    "# the top, because a timing model cannot hold that bound."
}
set scan_note {
    "# Test mode and scan enable are held at 0, so the scan inputs reach only"
    "# scan-data pins that no flop selects. They are timed in shift mode."
}

proc top_exceptions {statements reset_note scan_note} {
    set result {}
    set found {reset 0 hold 0 outputs 0}
    foreach statement $statements {
        lassign $statement comments text
        switch -regexp -- $text {
            {^set_max_delay\s+(?:[\d.]+|\$core_period)\s+-ignore_clock_latency\s+-from\s+\$core_async_inputs$} {
                dict incr found reset
                set blank [lsearch -exact -all $comments ""]
                set kept [lrange $comments 0 [expr {[llength $blank] ? [lindex $blank end] : -1}]]
                lappend result [list [concat $kept $reset_note] {set_false_path -from $core_async_inputs}]
            }
            {^set_false_path\s+-hold\s+-from\s+\$core_async_inputs$} {
                dict incr found hold
            }
            {^set_false_path\s+-to\s+\$test_outputs$} {
                dict incr found outputs
                lappend result $statement
                lappend result [list [concat {""} $scan_note] {set_false_path -from [get_ports {scan_in[*]}]}]
            }
            default {
                lappend result $statement
            }
        }
    }
    dict for {name count} $found {
        if {$count != 1} {
            fail "$::env(DMX_BLOCK_SDC) holds the $name exception $count times, expected once"
        }
    }
    return $result
}

if {$mode eq "func"} {
    set statements [top_exceptions $statements $reset_note $scan_note]
}

# ============================================================================
# Rewriting
# ============================================================================

# A budget counted from the reference register moves by that register's
# arrival, the late one for -max and the early one for -min, as the timer
# takes a reference pin for inputs and outputs alike.
proc plain_delay {text references} {
    if {![regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(-?[\d.]+)\s+(.*)$} \
              $text -> indent command name side budget rest]} {
        return ""
    }
    if {![dict exists $references $name]} {
        return ""
    }
    set reference [dict get $references $name]
    set arrival [dict get $reference [expr {$side eq "max" ? "late" : "early"}]]
    set delay [expr {$command eq "set_input_delay" ? $budget + $arrival : $budget - $arrival}]
    return [format "%s%-16s -clock %s -%s %9.3f %s" $indent $command [dict get $reference clock] $side $delay [string trim $rest]]
}

proc arrival_note {references name corner} {
    set reference [dict get $references $name]
    return [list \
        [format "# The %s budgets count from the clock at the register nearest the mean," [dict get $reference clock]] \
        "# [dict get $reference pin]," \
        [format "# which it reaches %.3f ps late and %.3f ps early at %s. Each delay" \
             [dict get $reference late] [dict get $reference early] [string toupper $corner]] \
        "# below is the budget moved by that arrival, so that it counts from the" \
        "# clock edge at the block's clock pin."]
}

proc ruled {text} {
    set rule "# [string repeat = 76]"
    return [list $rule "# $text" $rule]
}

# Parts that name cells, pins or divided clocks, which the timing model
# hides, and the derates, which the model already holds.
proc inside_block {text port_clocks} {
    if {[regexp {get_pins|get_cells|get_lib_cells|create_generated_clock|set_timing_derate} $text]} {
        return 1
    }
    foreach clock [regexp -all -inline {\mclk_div[24]\M} $text] {
        if {$clock ni $port_clocks} { return 1 }
    }
    return 0
}

# The model's clocks are the port clocks alone.
proc port_clock_lists {text port_clocks} {
    set result $text
    foreach list [regexp -all -inline {\[get_clocks \{[^\}]*\}\]} $text] {
        regexp {\{([^\}]*)\}} $list -> names
        set kept [lmap name $names { expr {$name in $port_clocks ? $name : [continue]} }]
        if {![llength $kept]} { return "" }
        set result [string map [list $list "\[get_clocks [expr {[llength $kept] == 1 ? $kept : "\{$kept\}"}]\]"] $result]
    }
    return $result
}

# The ruled titles among comment lines, without the prose around them.
proc section_titles {comments} {
    set titles {}
    set count [llength $comments]
    for {set index 0} {$index + 2 < $count} {incr index} {
        set rule [lindex $comments $index]
        if {[regexp {^# =+$} $rule] && [lindex $comments $index+2] eq $rule} {
            lappend titles "" $rule [lindex $comments $index+1] $rule ""
            incr index 2
        }
    }
    return $titles
}

proc write_constraints {path title statements trailer references port_clocks corner model} {
    set lines [ruled "[file tail $path] : $title"]
    lappend lines "" \
        "# Written by flow/handoff_constraints.tcl from the block's constraints and" \
        "# the routed layout. Edit the block's constraints, or the top's exceptions" \
        "# in that script, instead of this file." ""
    set noted {}
    set carried {}
    foreach statement $statements {
        lassign $statement comments text
        set comments [concat $carried $comments]
        set carried {}
        if {[regexp {^\s*source\s} $text] || [regexp {^\s*set\s+\w+\s+\[at_mean_arrival\s+\w+\]\s*$} $text]} {
            set carried $comments
            continue
        }
        if {[regexp {clock_tree_built} $text]} {
            set comments [concat $comments [list "# The views are of the routed block, so every clock is propagated."]]
            set text "set_propagated_clock \[all_clocks\]"
        }
        if {$model} {
            set text [port_clock_lists $text $port_clocks]
            if {$text eq "" || [inside_block $text $port_clocks]} {
                set carried [section_titles $comments]
                continue
            }
        }
        set plain [plain_delay $text $references]
        if {$plain ne ""} {
            regexp {\{\*\}\$(\w+)} $text -> name
            if {$name ni $noted} {
                lappend noted $name
                set comments [concat $comments [arrival_note $references $name $corner]]
            }
            set text $plain
        }
        lappend lines {*}$comments $text
    }
    lappend lines {*}$trailer

    # Drop the block's own banner and any ruled title left without a statement.
    set text [join $lines \n]
    regsub {\n# =+\n# marietta_dmx(?:_\d+)?\.\w+\.sdc : [^\n]*\n(?:# [^=\n][^\n]*\n)*# =+\n} $text "\n" text
    set rule "# [string repeat = 76]"
    while {[regsub -all "\n$rule\n# \[^\n\]*\n$rule\n(\n*)(?=$rule\n|\$)" $text "\n" text]} {}
    regsub -all {\n{3,}} $text "\n\n" text

    foreach forbidden {at_mean_arrival mean_clock_arrival {\{\*\}\$} /opt/ clock_tree_built} {
        if {[regexp -- $forbidden $text]} {
            fail "[file tail $path] still holds '$forbidden'"
        }
    }
    set channel [open $path w]
    puts $channel [string trim $text \n]
    close $channel
    puts "handoff: wrote $path"
}

set stem $output/marietta_dmx_${mode}_$corner
set mode_title [expr {$mode eq "func" ? "functional" : "scan shift"}]
write_constraints $stem.sdc "$mode_title constraints, [string toupper $corner]" \
    $statements $trailer $references $port_clocks $corner 0
write_constraints $stem.model.sdc "$mode_title model constraints, [string toupper $corner]" \
    $statements $trailer $references $port_clocks $corner 1
