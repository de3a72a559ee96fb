# ============================================================================
# utilization.tcl : core utilization at the first placement
# ============================================================================

# Run in the layout tool on the placement database:
#   DMX_INPUT=build/place layout-tool utilization.tcl
# Counts cells, taps and macros over the core area and exits with 1 when
# the result leaves the target band or the database cannot be read.

set target    52.0
set tolerance  2.0

proc fail {message} {
    puts "utilization: $message"
    exit 1
}

set platform $::env(FLOW_HOME)/platforms/asap7
if {[catch {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
        read_lef $platform/lef/$macro.lef
    }
    read_db $::env(DMX_INPUT)/marietta_dmx.odb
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
