# ============================================================================
# utilization.tcl : core utilization at the first placement
# ============================================================================

proc fail {message} {
    puts "utilization: $message"
    exit 1
}

# ============================================================================
# Target band
# ============================================================================

# Release 1.6 sizes the core for 64% at the first placement.
set target    64.0
set tolerance  2.0

# ============================================================================
# Layout
# ============================================================================

# A DEF named by DMX_DEF is read in place of the database, so that damaged
# copies can be checked without the layout database.
set platform $::env(FLOW_HOME)/platforms/asap7
if {[catch {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
        read_lef $platform/lef/$macro.lef
    }
    if {[info exists ::env(DMX_DEF)]} {
        read_def $::env(DMX_DEF)
    } else {
        read_db $::env(DMX_INPUT)/marietta_dmx.odb
    }
} message]} {
    fail "cannot read the placement ($message)"
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]

# ============================================================================
# Areas
# ============================================================================

array set area {cells 0.0 taps 0.0 macros 0.0}
array set count {cells 0 taps 0 macros 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
        set kind macros
    } elseif {[string match TAPCELL* [$master getName]]} {
        set kind taps
    } elseif {[string match FILLER* [$master getName]]} {
        continue
    } else {
        set kind cells
    }
    set area($kind) [expr {$area($kind) + $size}]
    incr count($kind)
}
if {!$count(cells)} { fail "no placed cells" }

set used [expr {$area(cells) + $area(taps) + $area(macros)}]
set utilization [expr {100.0 * $used / $core_area}]

puts [format "%-8s %8s %12s" kind count "area um2"]
foreach kind {cells taps macros} {
    puts [format "%-8s %8d %12.1f" $kind $count($kind) $area($kind)]
}
puts [format "%-8s %8s %12.1f" core "" $core_area]
puts [format "utilization %.1f%%, target %.0f%% within %.0f points" $utilization $target $tolerance]

if {abs($utilization - $target) > $tolerance} {
    fail "FAIL, outside the target band"
}
puts "utilization: pass"
exit 0
