# ============================================================================
# eco1.tcl : functional ECO of the routed block from a new netlist
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_db $::env(DMX_INPUT)/marietta_dmx.odb
source [file dirname [info script]]/scenes.tcl

set database [ord::get_db]
set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set output   $::env(DMX_OUTPUT)
set reports  $::env(DMX_REPORTS)
set prefix   eco1_
file mkdir $output $reports

# ============================================================================
# Cell kinds
# ============================================================================

# Sizes and threshold flavours are dropped, so a resized or swapped cell
# keeps its function name. Inputs of the symmetric functions are sorted as
# one group, the others by letter (A1 and A2 form group A).
proc function_of {master_name} {
    if {[regexp {^(.*?)x[0-9p]+[a-z]*_ASAP7_75t_[A-Z]+$} $master_name -> function]} {
        return $function
    }
    return $master_name
}

# The database escapes the brackets of some names and not of others. Both
# sides are compared by the plain name, and db_inst and db_net give back the
# database's own.
proc plain {name} { string map {\\ ""} $name }

proc kind_of {master_name} {
    global kinds database pins_of
    if {[info exists kinds($master_name)]} { return $kinds($master_name) }
    set master [$database findMaster $master_name]
    if {$master eq "NULL"} { error "eco1: no master $master_name" }
    set function [function_of $master_name]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[$master isSequential]} {
        set kind register
    } elseif {[regexp {^TIEHI} $function]} {
        set kind high
    } elseif {[regexp {^TIELO} $function]} {
        set kind low
    } elseif {[regexp {^(BUF|HB[0-9])} $function]} {
        set kind buffer
    } elseif {$function eq "INV"} {
        set kind inverter
    } elseif {[regexp {^(FILLER|TAPCELL|DECAP)} $master_name]} {
        set kind physical
    } else {
        set kind gate
    }
    set inputs {}
    set outputs {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "OUTPUT"} {
            lappend outputs [plain [$mterm getName]]
        } else {
            lappend inputs [plain [$mterm getName]]
        }
    }
    set pins_of($master_name) [list $inputs $outputs]
    set kinds($master_name) $kind
}

proc symmetric {function} {
    regexp {^(AND|OR|NAND|NOR|XOR|XNOR)[0-9]$|^(MAJ|FA|HA)$} $function
}

# ============================================================================
# Both netlists as tables
# ============================================================================

# Each side (old: the database, new: the synthesized netlist) fills
#   SIDE_master(inst)  master name
#   SIDE_inputs(inst)  pin net pairs of the inputs
#   SIDE_outputs(inst) pin net pairs of the outputs
#   SIDE_driver(net)   {inst pin}
#   SIDE_ports         input ports

set old_ports {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[kind_of $master_name] eq "physical"} continue
    set name [plain [$inst getName]]
    set db_inst($name) [$inst getName]
    set old_master($name) $master_name
    set old_inputs($name) {}
    set old_outputs($name) {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set pin [plain [[$iterm getMTerm] getName]]
        set net_name [plain [$net getName]]
        set db_net($net_name) [$net getName]
        if {[$iterm getIoType] eq "OUTPUT"} {
            lappend old_outputs($name) $pin $net_name
            set old_driver($net_name) [list $name $pin]
        } else {
            lappend old_inputs($name) $pin $net_name
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
        set port [plain [$bterm getName]]
        lappend old_ports $port
        set db_net($port) [[$bterm getNet] getName]
    }
}

proc read_netlist {side file} {
    upvar #0 ${side}_master master ${side}_inputs inputs ${side}_outputs outputs \
        ${side}_driver driver ${side}_ports ports
    global pins_of
    set channel [open $file]
    set text [read $channel]
    close $channel
    set ports {}
    foreach {- range names} [regexp -all -inline -line {^\s*input\s+(\[\d+:\d+\])?\s*([^;]+);} $text] {
        foreach port [split [string map {, " "} $names]] {
            if {$port eq ""} continue
            if {$range eq ""} {
                lappend ports $port
            } else {
                regexp {\[(\d+):(\d+)\]} $range -> high low
                for {set bit $low} {$bit <= $high} {incr bit} { lappend ports "$port\[$bit\]" }
            }
        }
    }
    set pattern {(?w)^\s+([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(([^;]*)\);}
    foreach {- master_name name body} [regexp -all -inline $pattern $text] {
        if {[string index $name 0] eq "\\"} { set name [string range $name 1 end] }
        kind_of $master_name
        lassign $pins_of($master_name) - output_pins
        set master($name) $master_name
        set inputs($name) {}
        set outputs($name) {}
        set connections {}
        foreach {- pin nets} [regexp -all -inline {\.([A-Za-z0-9_]+)\(\s*(\{[^\}]*\}|[^()\s]*)\s*\)} $body] {
            if {[string index $nets 0] eq "\{"} {
                set bits [lmap bit [split [string trim $nets "{}"] ,] { string trim $bit }]
                set index [llength $bits]
                foreach bit $bits { lappend connections "$pin\[[incr index -1]\]" $bit }
            } elseif {$nets ne ""} {
                lappend connections $pin $nets
            }
        }
        foreach {pin net} $connections {
            if {[string index $net 0] eq "\\"} { set net [string range $net 1 end] }
            if {$pin in $output_pins} {
                lappend outputs($name) $pin $net
                set driver($net) [list $name $pin]
            } else {
                lappend inputs($name) $pin $net
            }
        }
    }
}
read_netlist new  $::env(DMX_NETLIST)
read_netlist base $::env(DMX_BASE_NETLIST)
puts "eco1: database [array size old_master] cells, netlist [array size new_master] cells,\
 1.0 netlist [array size base_master] cells"

# ============================================================================
# Structural signatures
# ============================================================================

# A net's signature is a number that stands for the function that drives it
# in terms of register and macro outputs, input ports and constants. Buffers
# and inverter pairs are passed through, so hold buffers, repair buffers and
# resized cells leave it unchanged. Equal numbers on the two sides mean the
# same structure.
set next_id 0
proc intern {key} {
    global id_of key_of next_id
    if {![info exists id_of($key)]} {
        set id_of($key) [incr next_id]
        set key_of($next_id) $key
    }
    return $id_of($key)
}

proc signature {side net} {
    upvar #0 ${side}_signature signature ${side}_driver driver ${side}_master master \
        ${side}_inputs inputs ${side}_ports ports
    global kinds key_of
    if {[info exists signature($net)]} { return $signature($net) }
    set stack [list $net]
    while {[llength $stack]} {
        if {[llength $stack] > 1000000} { error "eco1: loop behind $net" }
        set current [lindex $stack end]
        if {[info exists signature($current)]} {
            set stack [lreplace $stack end end]
            continue
        }
        if {![info exists driver($current)]} {
            if {$current in $ports} {
                set signature($current) [intern "port $current"]
            } else {
                set signature($current) [intern "open"]
            }
            set stack [lreplace $stack end end]
            continue
        }
        lassign $driver($current) inst pin
        set kind $kinds($master($inst))
        switch -- $kind {
            register - macro {
                set signature($current) [intern "$kind $inst $pin"]
                set stack [lreplace $stack end end]
                continue
            }
            high - low {
                set signature($current) [intern $kind]
                set stack [lreplace $stack end end]
                continue
            }
        }
        set waiting 0
        foreach {input input_net} $inputs($inst) {
            if {![info exists signature($input_net)]} {
                lappend stack $input_net
                set waiting 1
            }
        }
        if {$waiting} continue
        set stack [lreplace $stack end end]
        if {$kind eq "buffer"} {
            set signature($current) $signature([lindex $inputs($inst) 1])
        } elseif {$kind eq "inverter"} {
            set child $signature([lindex $inputs($inst) 1])
            if {[regexp {^INV\((\d+)\)$} $key_of($child) -> grandchild]} {
                set signature($current) $grandchild
            } else {
                set signature($current) [intern "INV($child)"]
            }
        } else {
            set function [function_of $master($inst)]
            set groups [dict create]
            foreach {input input_net} $inputs($inst) {
                set group [expr {[symmetric $function] ? "*" : [regsub {[0-9]+$} $input ""]}]
                dict lappend groups $group $signature($input_net)
            }
            set key "$function.$pin"
            foreach group [lsort [dict keys $groups]] {
                append key " $group:[join [lsort -integer [dict get $groups $group]] ,]"
            }
            set signature($current) [intern $key]
        }
    }
    return $signature($net)
}

# ============================================================================
# Changed registers
# ============================================================================

# The comparison covers the registers of every instance of the modules that
# the patch changes. The instances are found in the patched RTL.
set changed_modules {}
foreach file $::env(DMX_PATCHED_RTL) {
    set channel [open $file]
    foreach {- module} [regexp -all -inline -line {^\s*module\s+([A-Za-z_][A-Za-z0-9_]*)} [read $channel]] {
        lappend changed_modules $module
    }
    close $channel
}
set instance_names {}
foreach file $::env(DMX_RTL) {
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach module $changed_modules {
        set pattern "\\m$module\\s*(?:#\\s*\\((?:\[^;\]*?)\\))?\\s*(\[A-Za-z_\]\[A-Za-z0-9_\]*)\\s*\\("
        foreach {- instance} [regexp -all -inline $pattern $text] { lappend instance_names $instance }
    }
}
set instance_names [lsort -unique $instance_names]
if {![llength $instance_names]} { error "eco1: no instance of $changed_modules found" }
proc in_changed_instance {name} {
    foreach instance $::instance_names {
        if {[string match "$instance.*" $name] || [string match "*.$instance.*" $name]} { return 1 }
    }
    return 0
}
puts "eco1: modules $changed_modules, instances named $instance_names"

# Data inputs of a register or macro: the clock and the scan pins are no
# part of its next state.
proc data_inputs {side inst} {
    upvar #0 ${side}_inputs inputs
    set pairs {}
    foreach {pin net} $inputs($inst) {
        if {[string tolower $pin] ni {clk se si}} { lappend pairs $pin $net }
    }
    return $pairs
}

# A register whose cone differs from the database's but equals the one of the
# 1.0 netlist is left alone. The 1.0 layout was proved equal to that netlist,
# so such a difference is only the restructuring done by timing repair.
set compared 0
set changed {}
set added_registers {}
set outside 0
foreach name [lsort [array names new_master]] {
    if {$kinds($new_master($name)) ni {register macro}} continue
    if {![info exists old_master($name)]} {
        if {$kinds($new_master($name)) eq "macro"} { error "eco1: new macro $name" }
        lappend added_registers $name
        continue
    }
    set differs 0
    foreach {pin net} [data_inputs new $name] {
        set id [signature new $net]
        if {$id == [signature old [dict get $old_inputs($name) $pin]]} continue
        if {[info exists base_inputs($name)] && $id == [signature base [dict get $base_inputs($name) $pin]]} continue
        set differs 1
    }
    if {![in_changed_instance $name]} {
        incr outside $differs
        continue
    }
    incr compared
    if {$differs} { lappend changed $name }
}
set removed_registers {}
foreach name [array names old_master] {
    if {$kinds($old_master($name)) eq "register" && ![info exists new_master($name)]} {
        if {![in_changed_instance $name]} { error "eco1: register $name is gone outside the changed modules" }
        lappend removed_registers $name
    }
}
puts "eco1: $compared registers compared, [llength $changed] changed, [llength $added_registers] new,\
 [llength $removed_registers] gone, $outside differ outside the changed modules"

# ============================================================================
# Database nets by signature
# ============================================================================

# Where several nets share a signature, the one that no buffer drives is
# taken, so that new loads hang on the original net and not on a hold or
# repair buffer.
foreach net [array names old_driver] {
    set id [signature old $net]
    set driver_kind $kinds($old_master([lindex $old_driver($net) 0]))
    if {$driver_kind in {high low}} continue
    if {![info exists net_of_signature($id)] || ($net_driver_kind($id) eq "buffer" && $driver_kind ne "buffer")} {
        set net_of_signature($id) $net
        set net_driver_kind($id) $driver_kind
    }
}
foreach port $old_ports {
    set net_of_signature([signature old $port]) $port
    set net_driver_kind([signature old $port]) port
}

# ============================================================================
# Edits
# ============================================================================

proc cell_state {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend pins [[$iterm getMTerm] getName] [$net getName]
        }
    }
    list [[$inst getMaster] getName] [$inst getLocation] $pins
}

foreach inst [$block getInsts] {
    if {[kind_of [[$inst getMaster] getName]] eq "physical"} continue
    set before([$inst getName]) [cell_state $inst]
}

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.35
set_global_routing_layer_adjustment M4-M7 0.25

remove_fillers
global_route -start_incremental

set added_cells {}
set removed_cells {}
set touched_nets [dict create]
set net_count 0

proc touch {net_name} { dict set ::touched_nets $net_name 1 }

proc new_net {} {
    global block prefix net_count
    set name ${prefix}n[incr net_count]
    while {[$block findNet $name] ne "NULL"} { set name ${prefix}n[incr net_count] }
    touch $name
    odb::dbNet_create $block $name
}

proc new_cell {master_name name} {
    global block database added_cells
    set inst [odb::dbInst_create $block [$database findMaster $master_name] $name]
    if {$inst eq "NULL"} { error "eco1: cannot create $name" }
    lappend added_cells $name
    return $inst
}

proc find_inst {name} {
    global block db_inst
    if {[info exists db_inst($name)]} { return [$block findInst $db_inst($name)] }
    $block findInst $name
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm [string map {[ \\[ ] \\]} $pin]] }
    if {$iterm eq "NULL"} { error "eco1: no pin $pin on [$inst getName]" }
    return $iterm
}

proc connect {inst pin net} {
    set iterm [find_iterm $inst $pin]
    if {[$iterm getNet] ne "NULL"} {
        touch [[$iterm getNet] getName]
        $iterm disconnect
    }
    $iterm connect $net
    touch [$net getName]
}

# New registers take the scan flop of their drive strength, as the 1.0
# flops do. Their outputs get new nets before any cone is copied. Their
# names escape the brackets as the database's registers do, since a DEF
# reader takes a bare bracket for a bus bit and loses the pins' wires.
set new_flops {}
foreach name $added_registers {
    set master_name $new_master($name)
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_R$} $master_name -> drive]} {
        set master_name SDFHx${drive}_ASAP7_75t_R
    }
    set db_inst($name) [string map {[ \\[ ] \\]} $name]
    set inst [new_cell $master_name $db_inst($name)]
    foreach {pin net} $new_outputs($name) {
        set created [new_net]
        [$inst findITerm $pin] connect $created
        set net_map($net) $created
    }
    lappend new_flops $inst
}

# Copies the cone of a netlist net into the database and returns the
# database net. Nets whose signature the database already has are reused.
proc copy_cone {net} {
    global net_map net_of_signature db_net new_driver new_master new_inputs new_outputs kinds block prefix
    set stack [list $net]
    while {[llength $stack]} {
        set current [lindex $stack end]
        if {[info exists net_map($current)]} {
            set stack [lreplace $stack end end]
            continue
        }
        set id [signature new $current]
        if {[info exists net_of_signature($id)]} {
            set net_map($current) [$block findNet $db_net($net_of_signature($id))]
            set stack [lreplace $stack end end]
            continue
        }
        if {![info exists new_driver($current)]} { error "eco1: netlist net $current has no driver and no match" }
        set inst [lindex $new_driver($current) 0]
        if {$kinds($new_master($inst)) in {register macro}} { error "eco1: register output $current has no match" }
        set waiting 0
        foreach {pin input_net} $new_inputs($inst) {
            if {![info exists net_map($input_net)]} {
                lappend stack $input_net
                set waiting 1
            }
        }
        if {$waiting} continue
        set stack [lreplace $stack end end]
        set cell [new_cell $new_master($inst) ${prefix}[string trim $inst _]]
        foreach {pin input_net} $new_inputs($inst) { connect $cell $pin $net_map($input_net) }
        foreach {pin output_net} $new_outputs($inst) {
            set created [new_net]
            [$cell findITerm $pin] connect $created
            set net_map($output_net) $created
        }
    }
    return $net_map($net)
}

set detached {}
foreach name [concat $changed $added_registers] {
    set inst [find_inst $name]
    foreach {pin net} [data_inputs new $name] {
        set iterm [find_iterm $inst $pin]
        if {[$iterm getNet] ne "NULL"} { lappend detached [[$iterm getNet] getName] }
        connect $inst $pin [copy_cone $net]
    }
}

# ============================================================================
# Scan chains and clock of the new flops
# ============================================================================

proc x_of {inst} { lindex [$inst getLocation] 0 }
proc y_of {inst} { lindex [$inst getLocation] 1 }

# A gone register hands its scan input on to the flop it fed.
foreach name $removed_registers {
    set inst [find_inst $name]
    set scan_in [[$inst findITerm SI] getNet]
    foreach {pin net} $old_outputs($name) {
        foreach iterm [[$block findNet $db_net($net)] getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} { connect [$iterm getInst] SI $scan_in }
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend detached [[$iterm getNet] getName]
        }
    }
}

# ============================================================================
# Dead cells
# ============================================================================

proc has_loads {net} {
    if {[$net getBTermCount]} { return 1 }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { return 1 }
    }
    return 0
}

foreach name $removed_registers {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] { if {[$iterm getNet] ne "NULL"} { touch [[$iterm getNet] getName] } }
    odb::dbInst_destroy $inst
    lappend removed_cells $name
}

set worklist $detached
while {[llength $worklist]} {
    set net [$block findNet [lindex $worklist end]]
    set worklist [lreplace $worklist end end]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [has_loads $net]} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver ne ""} {
        set kind [kind_of [[$driver getMaster] getName]]
        if {$kind ni {gate buffer inverter high low} || [$driver isDoNotTouch]} continue
        set outputs_used 0
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} { set outputs_used 1 }
        }
        if {$outputs_used} continue
        set inputs {}
        foreach iterm [$driver getITerms] {
            set input_net [$iterm getNet]
            if {$input_net ne "NULL" && [$input_net getSigType] ni {POWER GROUND}} {
                touch [$input_net getName]
                if {![$iterm isOutputSignal]} { lappend inputs [$input_net getName] }
            }
        }
        lappend removed_cells [$driver getName]
        odb::dbInst_destroy $driver
        lappend worklist {*}$inputs
    }
    set net [$block findNet [$net getName]]
    if {$net ne "NULL" && [$net getITermCount] == 0 && [$net getBTermCount] == 0} {
        odb::dbNet_destroy $net
    }
}
puts "eco1: [llength $added_cells] cells added, [llength $removed_cells] removed"

# ============================================================================
# Placement
# ============================================================================

# A new cell starts at the centroid of the placed cells that share a net
# with it. Clock and scan enable nets are left out of the centroid, and cells
# with no placed neighbour yet wait for a later pass.
set wide_net 40
set waiting $added_cells
for {set pass 0} {$pass < 20 && [llength $waiting]} {incr pass} {
    set still {}
    foreach name $waiting {
        set inst [$block findInst $name]
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
            if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
            if {[$net getITermCount] > $wide_net} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
                incr sum_x [x_of $neighbour]
                incr sum_y [y_of $neighbour]
                incr count
            }
        }
        if {$count} {
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $inst setPlacementStatus PLACED
        } else {
            lappend still $name
        }
    }
    set waiting $still
}
if {[llength $waiting]} { error "eco1: [llength $waiting] new cells with no placed neighbour" }

# Each new flop takes the leaf clock net of the nearest flop of its own
# instance with the same netlist clock, and enters that flop's chain just
# ahead of it. A leaf takes new flops only up to the sink count of the
# largest leaf of the 1.0 trees, and a flop whose instance has no such leaf
# left takes the nearest one of its clock elsewhere. The sign-off's clock
# slew limit of 60 ps at TT was broken where the nearest leaves took all.
set enable_groups [dict create]
set neighbours {}
set leaf_limit 0
foreach name [array names new_master] {
    if {[info exists old_master($name)] && [string match SDFH* $old_master($name)]} {
        lappend neighbours $name
        set leaf [[[find_inst $name] findITerm CLK] getNet]
        set leaf_limit [expr {max($leaf_limit, [$leaf getITermCount] - 1)}]
    }
}
puts "eco1: leaves take up to $leaf_limit sinks"
set outside_leaf 0
foreach inst $new_flops {
    set name [plain [$inst getName]]
    set instance [string range $name 0 [string last . [regsub {\$.*$} $name ""]]]
    set clock [dict get $new_inputs($name) CLK]
    set best ""
    foreach scope [list $instance ""] {
        set best_distance 0
        foreach candidate $neighbours {
            if {$scope ne "" && [string first $scope $candidate] != 0} continue
            if {[dict get $new_inputs($candidate) CLK] ne $clock} continue
            set other [find_inst $candidate]
            if {[[[$other findITerm CLK] getNet] getITermCount] - 1 >= $leaf_limit} continue
            set distance [expr {abs([x_of $other] - [x_of $inst]) + abs([y_of $other] - [y_of $inst])}]
            if {$best eq "" || $distance < $best_distance} {
                set best $other
                set best_distance $distance
            }
        }
        if {$best ne ""} break
        incr outside_leaf
    }
    if {$best eq ""} { error "eco1: no clocked neighbour for $name" }
    connect $inst CLK [[$best findITerm CLK] getNet]
    connect $inst SI  [[$best findITerm SI] getNet]
    connect $best SI  [[$inst findITerm QN] getNet]
    dict lappend enable_groups [[[$best findITerm SE] getNet] getName] $inst
}

puts "eco1: $outside_leaf new flops on leaves of other instances"

# Scan enable is held constant in both modes, so repair never buffers it.
# The new flops of each scan enable net get a buffer of their own, of the
# master that drives that net, placed at their centroid.
set buffer_count 0
dict for {net_name flops} $enable_groups {
    set net [$block findNet $net_name]
    set driver_master BUFx4_ASAP7_75t_R
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver_master [[[$iterm getInst] getMaster] getName] }
    }
    set buffer [new_cell $driver_master ${prefix}scan_enable_[incr buffer_count]]
    set sum_x 0
    set sum_y 0
    foreach flop $flops {
        incr sum_x [x_of $flop]
        incr sum_y [y_of $flop]
    }
    $buffer setLocation [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]
    $buffer setPlacementStatus PLACED
    connect $buffer A $net
    set enable [new_net]
    connect $buffer Y $enable
    foreach flop $flops { connect $flop SE $enable }
}

# Repair buffers the nets that the new loads overload. Every cell that it
# neither added nor resized is locked while the rest are legalized, and gets
# its own status back afterwards.
estimate_parasitics -placement
repair_design -slew_margin 25 -cap_margin 20

set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)] || ![$inst isPlaced]} continue
    if {[lindex $before($name) 0] ne [[$inst getMaster] getName]} continue
    lappend held $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach {inst status} $held { $inst setPlacementStatus $status }
check_placement

# ============================================================================
# Routing of the touched nets
# ============================================================================

# Every net on a cell that was added, removed, resized, moved or rewired
# loses its old wire, so that the router builds it afresh.
set counts {added 0 removed 0 resized 0 moved 0}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[kind_of [[$inst getMaster] getName]] eq "physical"} continue
    set state [cell_state $inst]
    if {[info exists before($name)]} {
        set old_state $before($name)
        unset before($name)
        if {$old_state eq $state} continue
        if {[lindex $old_state 0] ne [lindex $state 0]} { dict incr counts resized }
        if {[lindex $old_state 1] ne [lindex $state 1]} { dict incr counts moved }
        foreach {pin net} [lindex $old_state 2] { touch $net }
    } else {
        dict incr counts added
    }
    foreach {pin net} [lindex $state 2] { touch $net }
}
foreach name [array names before] {
    dict incr counts removed
    foreach {pin net} [lindex $before($name) 2] { touch $net }
}

set destroyed 0
set rerouted 0
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getITermCount] + [$net getBTermCount] > 1} { incr rerouted }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco1: [dict size $touched_nets] nets touched, $destroyed wires taken off"
global_route -end_incremental
write_db $output/placed.odb

detailed_route \
    -output_drc $reports/eco1_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1

write_db  $output/marietta_dmx.odb
write_def $output/marietta_dmx.def

# ============================================================================
# Report
# ============================================================================

set report [open $reports/eco1.rpt w]
puts $report [format "%-28s %8d" "registers compared" $compared]
puts $report [format "%-28s %8d" "registers changed" [llength $changed]]
puts $report [format "%-28s %8d" "registers added" [llength $added_registers]]
puts $report [format "%-28s %8d" "registers removed" [llength $removed_registers]]
puts $report [format "%-28s %8d" "cone cells copied" [llength $added_cells]]
puts $report [format "%-28s %8d" "cells added" [dict get $counts added]]
puts $report [format "%-28s %8d" "cells removed" [dict get $counts removed]]
puts $report [format "%-28s %8d" "cells resized" [dict get $counts resized]]
puts $report [format "%-28s %8d" "cells moved" [dict get $counts moved]]
puts $report [format "%-28s %8d" "nets wired afresh" $rerouted]
puts $report ""
puts $report "changed registers:"
foreach name $changed { puts $report "  $name" }
puts $report "removed cells:"
foreach name [lsort $removed_cells] { puts $report "  $name" }
close $report
puts "eco1: [llength $changed] changed registers, [llength $added_registers] new"
