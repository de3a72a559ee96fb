# ============================================================================
# macros.tcl : two macro rows with facing pairs and channels
# ============================================================================

# The 64% core leaves 239.49 um for each row. Channels of 10 um put ten
# 256x64 macros and the AHB gap in the north row, and twelve macros in the
# south row: the payload FIFO, three IFFT line memories and the eight macros
# of bands 2 and 3, with the 20 um channel between the FIFO and the first
# IFFT line.
set channel      10.0
set fifo_channel 20.0
set halo         2.0

set core   [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Macros of one unit, found by a pattern on the instance name, in name order
proc find_macros {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {![llength $found]} { error "no macro matches $pattern" }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

proc macro_width {inst}  { expr {[[$inst getMaster] getWidth]  / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc macro_height {inst} { expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# Every pin sits on the macro's west edge. A pair is placed as MY, channel,
# R0, so both pin edges face the channel between them. The pair's soft
# blockage keeps the placer out of the channel mouth, and the legalizer can
# still put repair buffers there.
proc place_pair {left right x row} {
    global channel core_y0 core_y1
    set height [expr {max([macro_height $left], [macro_height $right])}]
    if {$row eq "north"} {
        set y_left  [expr {$core_y1 - [macro_height $left]}]
        set y_right [expr {$core_y1 - [macro_height $right]}]
        set y_channel [expr {$core_y1 - $height}]
    } else {
        set y_left  $core_y0
        set y_right $core_y0
        set y_channel $core_y0
    }
    place_macro -macro_name [$left getName] -location [list $x $y_left] -orientation MY -exact
    set x_channel [expr {$x + [macro_width $left]}]
    set x_right   [expr {$x_channel + $channel}]
    place_macro -macro_name [$right getName] -location [list $x_right $y_right] -orientation R0 -exact
    create_blockage -soft -region [list $x_channel $y_channel $x_right [expr {$y_channel + $height}]]
    expr {$x_right + [macro_width $right]}
}

proc pair_width {left right} {
    global channel
    expr {[macro_width $left] + $channel + [macro_width $right]}
}

# ============================================================================
# North row
# ============================================================================

# From the west: the mapper tables and band 0. Band 1 is flush with the east
# edge, and the AHB port lies in the gap between band 0 and band 1.
set tables [find_macros {^u_front_end\..*u_table.*u_macro$}]
set x [place_pair {*}$tables $core_x0 north]
foreach band {0 1} {
    set band_macros($band) [find_macros "^u_buffer_bank\\.g_band\\\\?\\\[$band\\\\?\\\]\\."]
}
foreach {left right} $band_macros(0) {
    set x [place_pair $left $right $x north]
}
set north_gap_x0 $x

set x [expr {$core_x1 - [pair_width {*}[lrange $band_macros(1) 0 1]] - [pair_width {*}[lrange $band_macros(1) 2 3]]}]
set north_gap_x1 $x
foreach {left right} $band_macros(1) {
    set x [place_pair $left $right $x north]
}

# ============================================================================
# South row
# ============================================================================

# From the west: the payload FIFO (pins east, into its channel with the
# first IFFT line), the IFFT lines, then bands 2 and 3 flush with the east edge.
set fifo  [find_macros {^u_front_end\.u_fifo\.}]
set ifft  [find_macros {^u_ifft\.}]
set first_line [lindex [lmap inst $ifft { expr {[string match *stage1* [$inst getName]] ? $inst : [continue]} }] 0]
set second_lines [lmap inst $ifft { expr {[string match *stage2* [$inst getName]] ? $inst : [continue]} }]

# The FIFO and the first IFFT line share a wider channel, because both
# macros bring all their pins into it and 12 um left the router markers.
set band_channel $channel
set channel $fifo_channel
set x [place_pair {*}$fifo $first_line $core_x0 south]
set channel $band_channel
set x [place_pair {*}$second_lines $x south]
set south_gap_x0 $x

foreach band {2 3} {
    set band_macros($band) [find_macros "^u_buffer_bank\\.g_band\\\\?\\\[$band\\\\?\\\]\\."]
}
set x [expr {$core_x1 - 4 * [pair_width {*}[lrange $band_macros(2) 0 1]]}]
set south_gap_x1 $x
foreach band {2 3} {
    foreach {left right} $band_macros($band) {
        set x [place_pair $left $right $x south]
    }
}

# ============================================================================
# Halos
# ============================================================================

# Every macro gets a keep-out of one halo on all four sides, as an instance
# halo and as a hard blockage, because the global placer reads only the
# blockage. Rows are cut there as well, so no cell stands in a row too short
# for a tap.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst setPlacementStatus FIRM
    set width [expr {int($halo * $dbu)}]
    odb::dbBox_create $inst $width $width $width $width
    set box [$inst getBBox]
    create_blockage -region [list \
        [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
        [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
}
