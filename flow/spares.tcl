# ============================================================================
# spares.tcl : spare cell clusters for metal-only ECOs
# ============================================================================

set spare_block [ord::get_db_block]
set spare_dbu   [$spare_block getDbUnitsPerMicron]

# ============================================================================
# Plan
# ============================================================================

# Every cluster holds this mix and one tie cell, all of the logic Vt. An
# AO22 with a spare inverter on its select serves as the 2:1 multiplexer,
# since the library has none.
set spare_kinds {
    inv   INVx2_ASAP7_75t_R      3
    buf   BUFx2_ASAP7_75t_R      2
    nand  NAND2x1_ASAP7_75t_R    2
    nor   NOR2x1_ASAP7_75t_R     2
    aoi   AOI22x1_ASAP7_75t_R    1
    oai   OAI22x1_ASAP7_75t_R    1
    mux   AO22x1_ASAP7_75t_R     1
    xor   XOR2x1_ASAP7_75t_R     1
    xnor  XNOR2x1_ASAP7_75t_R    1
    flop  DFFHQNx1_ASAP7_75t_R   2
}
set spare_tie TIELOx1_ASAP7_75t_R

# A region of the grid gets a cluster when at least a third of it lies
# outside the macros and their halos.
set spare_grid_columns 10
set spare_grid_rows    6
set spare_open_share   0.333

# Each control area, found by the registers whose names match, gets one
# cluster more beside its register nearest their median.
set spare_control_areas {
    band0     {^u_buffer_bank\.g_band\[0\]\.u_buffer\.}
    band1     {^u_buffer_bank\.g_band\[1\]\.u_buffer\.}
    band2     {^u_buffer_bank\.g_band\[2\]\.u_buffer\.}
    band3     {^u_buffer_bank\.g_band\[3\]\.u_buffer\.}
    playback  {^u_buffer_bank\.u_control\.}
    ahb       {^u_ahb_regs\.}
    coreport  {^u_core_port\.}
    loop      {^u_back_end\.u_loop\.}
    reset     {^u_reset_control\.}
}

# The first flop of a cluster hangs on the root net that clocks most of the
# registers within this reach, and the second on the runner-up where there
# is one. Spare sinks far from a root's own registers would stretch its tree
# and move the macro clock balance, and registers behind functional clock
# gates do not count.
set spare_clock_reach 15.0
set spare_clocks      {clk_core clk_div2 clk_div4}

# Cells of a cluster are set out in rows of about this width, around the
# anchor, and legalized with the rest.
set spare_row_width 3.0

# ============================================================================
# Macros and registers
# ============================================================================

proc spare_plain_name {name} {
    string map {\\ {}} $name
}

set spare_keepouts {}
foreach inst [$spare_block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box  [$inst getBBox]
    set halo [$inst getHalo]
    set grow [expr {$halo eq "NULL" ? 0 : [$halo xMin]}]
    lappend spare_keepouts [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                                 [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}

# A register of a divided clock is also reached by clk_core through the
# divider gates, so the divided clock wins.
set spare_clock_of [dict create]
foreach clock $spare_clocks {
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set name [get_full_name $pin]
        set inst_name [string range $name 0 [expr {[string last / $name] - 1}]]
        if {[dict exists $spare_clock_of $inst_name] && $clock eq "clk_core"} continue
        dict set spare_clock_of $inst_name $clock
    }
}

# Root net of each clock. The divided clocks start at the divider gates,
# where the constraints define them. Most of their registers sit behind
# functional clock gates (the IFFT's holds most of clk_div2), whose nets
# would clock a spare only while the gate is open. The core clock's root is
# the net that carries most of its own registers, the core multiplexer's.
set spare_root_net [dict create]
foreach clock $spare_clocks {
    set name [get_full_name [get_property [get_clocks $clock] sources]]
    if {[string first / $name] >= 0} {
        set inst [$spare_block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
        set net [[$inst findITerm [file tail $name]] getNet]
    } else {
        set counts [dict create]
        dict for {inst_name clock_name} $spare_clock_of {
            if {$clock_name ne $clock} continue
            set inst [$spare_block findInst $inst_name]
            if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
            set iterm [$inst findITerm CLK]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            dict incr counts [[$iterm getNet] getName]
        }
        if {![dict size $counts]} { error "spares: no register of $clock to find its root" }
        set net_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
        set net [$spare_block findNet $net_name]
    }
    if {$net eq "NULL"} { error "spares: no root net for $clock" }
    dict set spare_root_net $clock $net
    set driver ?
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    }
    puts "spares: $clock root net [$net getName] from $driver, [llength [$net getITerms]] pins"
}

set spare_root_clock [dict create]
dict for {clock net} $spare_root_net {
    dict set spare_root_clock [$net getName] $clock
}

set spare_registers {}
foreach inst [$spare_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(DFF|SDF)} [$master getName]]} continue
    lassign [$inst getLocation] x y
    set clock ""
    set iterm [$inst findITerm CLK]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [dict exists $spare_root_clock [[$iterm getNet] getName]]} {
        set clock [dict get $spare_root_clock [[$iterm getNet] getName]]
    }
    lappend spare_registers [list [spare_plain_name [$inst getName]] $x $y $clock]
}

# ============================================================================
# Anchors
# ============================================================================

# Area of a region that no macro keep-out covers, from the keep-outs
# clipped to the region on a grid of their own edges
proc spare_open_area {x0 y0 x1 y1} {
    global spare_keepouts
    set clipped {}
    set xs [list $x0 $x1]
    set ys [list $y0 $y1]
    foreach box $spare_keepouts {
        lassign $box bx0 by0 bx1 by1
        set cx0 [expr {max($bx0, $x0)}]
        set cy0 [expr {max($by0, $y0)}]
        set cx1 [expr {min($bx1, $x1)}]
        set cy1 [expr {min($by1, $y1)}]
        if {$cx0 >= $cx1 || $cy0 >= $cy1} continue
        lappend clipped [list $cx0 $cy0 $cx1 $cy1]
        lappend xs $cx0 $cx1
        lappend ys $cy0 $cy1
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set covered 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set mx [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set my [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
            foreach box $clipped {
                lassign $box cx0 cy0 cx1 cy1
                if {$mx > $cx0 && $mx < $cx1 && $my > $cy0 && $my < $cy1} {
                    set covered [expr {$covered + double([lindex $xs $i+1] - [lindex $xs $i]) * ([lindex $ys $j+1] - [lindex $ys $j])}]
                    break
                }
            }
        }
    }
    expr {double($x1 - $x0) * ($y1 - $y0) - $covered}
}

set spare_core [$spare_block getCoreArea]
set spare_region_width  [expr {[$spare_core dx] / double($spare_grid_columns)}]
set spare_region_height [expr {[$spare_core dy] / double($spare_grid_rows)}]

# Open regions
set spare_regions [dict create]
for {set column 0} {$column < $spare_grid_columns} {incr column} {
    for {set row 0} {$row < $spare_grid_rows} {incr row} {
        set x0 [expr {[$spare_core xMin] + int($column * $spare_region_width)}]
        set y0 [expr {[$spare_core yMin] + int($row * $spare_region_height)}]
        set x1 [expr {[$spare_core xMin] + int(($column + 1) * $spare_region_width)}]
        set y1 [expr {[$spare_core yMin] + int(($row + 1) * $spare_region_height)}]
        set share [expr {[spare_open_area $x0 $y0 $x1 $y1] / (double($x1 - $x0) * ($y1 - $y0))}]
        if {$share < $spare_open_share} continue
        dict set spare_regions "g${column}_${row}" [list $x0 $y0 $x1 $y1]
    }
}

# The anchor of a region is the point nearest its centre, on a micron grid,
# that lies outside every macro keep-out, so a cluster never starts on a
# macro or in a halo. Pair channels are avoided as well unless the region
# holds nothing else, as beside the payload FIFO.
set spare_channels {}
foreach blockage [$spare_block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend spare_channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc spare_region_anchor {x0 y0 x1 y1 avoid} {
    global spare_dbu
    set centre_x [expr {($x0 + $x1) / 2}]
    set centre_y [expr {($y0 + $y1) / 2}]
    set best {}
    for {set x [expr {$x0 + $spare_dbu / 2}]} {$x < $x1} {incr x $spare_dbu} {
        for {set y [expr {$y0 + $spare_dbu / 2}]} {$y < $y1} {incr y $spare_dbu} {
            set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
            if {$best ne "" && $distance >= [lindex $best 0]} continue
            set free 1
            foreach box $avoid {
                lassign $box bx0 by0 bx1 by1
                if {$x >= $bx0 && $x < $bx1 && $y >= $by0 && $y < $by1} { set free 0; break }
            }
            if {$free} { set best [list $distance $x $y] }
        }
    }
    return $best
}

set spare_anchors {}
foreach region [lsort -dictionary [dict keys $spare_regions]] {
    set best [spare_region_anchor {*}[dict get $spare_regions $region] [concat $spare_keepouts $spare_channels]]
    if {$best eq ""} { set best [spare_region_anchor {*}[dict get $spare_regions $region] $spare_keepouts] }
    if {$best eq ""} { error "spares: no free point in open region $region" }
    lappend spare_anchors [list $region {*}[lrange $best 1 2]]
}

proc spare_median {values} {
    set sorted [lsort -integer $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}

foreach {area pattern} $spare_control_areas {
    set members [lsearch -all -inline -regexp -index 0 $spare_registers $pattern]
    if {![llength $members]} { error "spares: no register of control area $area ($pattern)" }
    set median_x [spare_median [lmap member $members { lindex $member 1 }]]
    set median_y [spare_median [lmap member $members { lindex $member 2 }]]
    set best {}
    foreach member $members {
        lassign $member name x y
        set distance [expr {abs($x - $median_x) + abs($y - $median_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $x $y] }
    }
    lappend spare_anchors [list $area {*}[lrange $best 1 2]]
    puts "spares: control area $area, [llength $members] registers, anchor at [expr {[lindex $best 1] / double($spare_dbu)}] [expr {[lindex $best 2] / double($spare_dbu)}] um"
}

# ============================================================================
# Clusters
# ============================================================================

proc spare_flop_clocks {x y} {
    global spare_registers spare_clock_reach spare_dbu
    set reach [expr {$spare_clock_reach * $spare_dbu}]
    set votes [dict create]
    set nearest {}
    foreach register $spare_registers {
        lassign $register name register_x register_y clock
        if {$clock eq ""} continue
        set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
        if {$distance <= $reach} { dict incr votes $clock }
        if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $clock] }
    }
    if {![dict size $votes]} { return [list [lindex $nearest 1] [lindex $nearest 1]] }
    set ranked [lsort -stride 2 -index 1 -integer -decreasing $votes]
    list [lindex $ranked 0] [lindex $ranked [expr {[llength $ranked] > 2 ? 2 : 0}]]
}

set spare_tie_master [[ord::get_db] findMaster $spare_tie]
set spare_listing {}
set spare_cells 0
set spare_area  0.0

foreach anchor $spare_anchors {
    lassign $anchor cluster anchor_x anchor_y
    set prefix "spare_${cluster}"

    # Tie cell and its net
    set low [odb::dbNet_create $spare_block "${prefix}_low"]
    $low setSigType SIGNAL
    set tie [odb::dbInst_create $spare_block $spare_tie_master "${prefix}_tie"]
    [$tie findITerm L] connect $low
    set members [list [list $tie tie $spare_tie]]

    # Cells of the mix
    set flop_clocks [spare_flop_clocks $anchor_x $anchor_y]
    set flop_index 0
    foreach {kind master_name count} $spare_kinds {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} { error "spares: no master $master_name" }
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $spare_block $master "${prefix}_${kind}${index}"]
            foreach mterm [$master getMTerms] {
                if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
                if {[$mterm getName] eq "CLK"} {
                    set clock [lindex $flop_clocks [expr {min($flop_index, 1)}]]
                    set root [dict get $spare_root_net $clock]
                    [$inst findITerm CLK] connect $root
                    odb::dbStringProperty_create $inst spare_clock $clock
                    odb::dbStringProperty_create $inst spare_root [$root getName]
                    incr flop_index
                } else {
                    [$inst findITerm [$mterm getName]] connect $low
                }
            }
            lappend members [list $inst $kind $master_name]
        }
    }

    # Rows of cells around the anchor
    set width_limit [expr {int($spare_row_width * $spare_dbu)}]
    set row_height  [[[lindex $members 0 0] getMaster] getHeight]
    set x_offset 0
    set row 0
    foreach member $members {
        set inst [lindex $member 0]
        set width [[$inst getMaster] getWidth]
        if {$x_offset > 0 && $x_offset + $width > $width_limit} {
            set x_offset 0
            incr row
        }
        $inst setLocation [expr {$anchor_x - $width_limit / 2 + $x_offset}] [expr {$anchor_y + $row * $row_height}]
        $inst setPlacementStatus PLACED
        set x_offset [expr {$x_offset + $width}]
        set spare_area [expr {$spare_area + $width * double([[$inst getMaster] getHeight]) / $spare_dbu / $spare_dbu}]
        lappend spare_listing [list [$inst getName] $cluster [lindex $member 1] [lindex $member 2]]
        incr spare_cells
    }
}
global_connect

# ============================================================================
# Hold
# ============================================================================

# Gates, ties and tie nets are held here. The flops stay free until their
# trees are built, because the tree builder cannot move a held flop onto a
# new clock net.
foreach entry $spare_listing {
    lassign $entry name cluster kind master
    if {$kind ne "flop"} { [$spare_block findInst $name] setDoNotTouch 1 }
}
foreach anchor $spare_anchors {
    [$spare_block findNet "spare_[lindex $anchor 0]_low"] setDoNotTouch 1
}

# ============================================================================
# Listing
# ============================================================================

set spare_file [open $reports/spares.rpt w]
puts $spare_file [format "%-28s %-10s %-5s %-22s %-4s %s" name cluster kind master held clock]
foreach entry $spare_listing {
    lassign $entry name cluster kind master
    set inst [$spare_block findInst $name]
    set clock -
    set property [odb::dbStringProperty_find $inst spare_clock]
    if {$property ne "NULL"} { set clock [$property getValue] }
    puts $spare_file [format "%-28s %-10s %-5s %-22s %-4d %s" $name $cluster $kind $master [$inst isDoNotTouch] $clock]
}
close $spare_file

set spare_flops [llength [lsearch -all -index 2 $spare_listing flop]]
puts [format "spares: %d clusters (%d regions, %d control areas), %d cells with %d flops and %d ties, %.1f um2" \
    [llength $spare_anchors] [dict size $spare_regions] [expr {[llength $spare_control_areas] / 2}] \
    $spare_cells $spare_flops [llength $spare_anchors] $spare_area]
