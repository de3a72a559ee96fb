# ============================================================================
# scan_swap.tcl : plain flops to scan flops of the same drive
# ============================================================================

# Every DFFHQN becomes the SDFH of its drive strength, with SE on scan_en
# and SI left open for the stitch. The flops of the core reset synchronizer
# have an asynchronous reset, which no ASAP7 scan flop has, so they stay.
# A fresh instance under the old name is used, because the two masters have
# different pin sets.
set database    [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_R$} [[$inst getMaster] getName] -> drive]} continue

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set connections [[$iterm getMTerm] getName] $net
        }
    }

    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$database findMaster SDFHx${drive}_ASAP7_75t_R] $name]
    dict for {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

global_connect
puts "scan: $swapped flops swapped"
