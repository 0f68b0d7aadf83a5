# ------------------------------------------------------------------
# repair_groups.tcl : repair buffers by net group and flow step
# ------------------------------------------------------------------

# The stage lists of scripts/cell_classes.tcl give the step that added
# each cell, and its rules give the class, so both scripts class alike.

set stages     {place cts grt route final}
set step_names {place placement cts tree grt {global route} route {detailed route} final final}

proc fail {message} {
    puts "repair_groups: FAIL $message"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        fail "no $name given"
    }
    return $default
}

set database    [setting REPAIR_DB]
set dir         [setting REPAIR_DIR]
set lists_dir   [setting REPAIR_STAGE_LISTS]
set stage       [setting REPAIR_STAGE final]
set fanout_min  [setting REPAIR_FANOUT 32]
set class_rules [setting REPAIR_CLASS_RULES [file join [file dirname [info script]] cell_classes.tcl]]
set design      [setting REPAIR_DESIGN mapcache]

if {$stage ni $stages} {
    fail "unknown stage $stage, not one of $stages"
}

# The power table is that of the routed layout, so earlier stages may go
# without it.
set power_path ""
if {$stage eq "final" || ([info exists ::env(REPAIR_POWER)] && $::env(REPAIR_POWER) ne "")} {
    set power_path [setting REPAIR_POWER]
}
if {![string is integer -strict $fanout_min] || $fanout_min < 2} {
    fail "fan-out threshold $fanout_min is not a count of loads"
}
foreach path [concat $database $power_path $class_rules] {
    if {![file isfile $path] || ![file readable $path]} {
        fail "missing input $path"
    }
}
file mkdir $dir

# ------------------------------------------------------------------
# Class rules
# ------------------------------------------------------------------

# Only the patterns, the class list and the procs below are taken from
# the class script; its own settings and run are left out.
set wanted {buffer_pattern inverter_pattern class_order is_buffer is_repeater is_diode cell_class}
set file [open $class_rules]
set command ""
set found {}
foreach line [split [read $file] \n] {
    append command $line \n
    if {![info complete $command]} {
        continue
    }
    if {[regexp {^\s*(proc|set)\s+(\w+)} $command -> kind name] && $name in $wanted} {
        uplevel #0 $command
        lappend found $name
    }
    set command ""
}
close $file
foreach name $wanted {
    if {$name ni $found} {
        fail "no $name in $class_rules"
    }
}

set repair_classes {port slew setup hold_shift hold_func antenna routed}

# ------------------------------------------------------------------
# Group rules
# ------------------------------------------------------------------

# Each rule sees the cell's original driver, the fan-out of the original
# net and the loads below the cell. The first rule that holds gives the
# group; a cell that no rule takes stays unassigned.
set group_order {
    scan      "scan enable"
    passthru  "pass-through bus"
    sram_dout "SRAM data-out (capture)"
    sram_addr "SRAM address and control"
    sram_din  "SRAM data-in"
    fanout    "high fan-out enables and selects"
    port      "port nets"
    others    "others"
}
set all_groups [dict keys $group_order]
set rules [setting REPAIR_GROUPS $all_groups]
foreach rule $rules {
    if {$rule ni $all_groups} {
        fail "unknown group rule $rule, not one of $all_groups"
    }
}

set scan_ports {scan_en scan_mode}

proc rule_scan {cell} {
    return [expr {[dict get $cell origin_kind] eq "port" && [dict get $cell origin_name] in $::scan_ports}]
}

proc rule_passthru {cell} {
    set name [dict get $cell origin_name]
    if {[dict get $cell origin_kind] eq "port" && [string match pt_in_* $name]} {
        return 1
    }
    if {[dict get $cell origin_kind] eq "pin" && [string match u_passthru.* $name]} {
        return 1
    }
    return [dict get $cell to_passthru]
}

proc rule_sram_dout {cell} {
    return [expr {[dict get $cell origin_kind] eq "pin" && [dict get $cell origin_macro]
                  && [string match dout* [dict get $cell origin_pin]]}]
}

proc rule_sram_addr {cell} {
    return [dict get $cell to_sram_addr]
}

proc rule_sram_din {cell} {
    return [dict get $cell to_sram_din]
}

proc rule_fanout {cell} {
    return [expr {[dict get $cell fanout] >= $::fanout_min}]
}

# Scan inputs and outputs are no port nets
proc rule_port {cell} {
    return [expr {([dict get $cell origin_kind] eq "port" && ![string match scan_* [dict get $cell origin_name]])
                  || [dict get $cell to_port]}]
}

proc rule_others {cell} {
    return [expr {[dict get $cell origin_kind] in {port pin}}]
}

# ------------------------------------------------------------------
# Stage lists
# ------------------------------------------------------------------

# The first list that holds a name gives the step that added the cell,
# and its record the class, as in the class script.
set first [dict create]
set stage_master [dict create]
set final_names 0
foreach list_stage [lrange $stages 0 [lsearch $stages $stage]] {
    set path [file join $lists_dir $list_stage.cells]
    if {![file isfile $path]} {
        fail "missing input $path"
    }
    set file [open $path]
    set count 0
    set ended 0
    while {[gets $file line] >= 0} {
        if {[lindex $line 0] eq "end"} {
            set ended [expr {[lindex $line 2] == $count}]
            break
        }
        lassign $line name master area type mode
        if {![dict exists $first $name]} {
            dict set first $name [list $list_stage $master $type $mode]
        }
        if {$list_stage eq $stage} {
            dict set stage_master $name $master
        }
        incr count
    }
    close $file
    if {!$ended} {
        fail "cell list $path is cut short"
    }
    set final_names $count
}

# The class script's own counts of the stage, to check the totals against
set class_counts [dict create]
set csv_path [file join $lists_dir cell_classes.csv]
if {![file isfile $csv_path]} {
    fail "missing input $csv_path"
}
set file [open $csv_path]
gets $file
while {[gets $file line] >= 0} {
    lassign [split $line ,] class row_stage count area
    if {$row_stage eq $stage} {
        dict set class_counts $class [list $count $area]
    }
}
close $file

# ------------------------------------------------------------------
# Database
# ------------------------------------------------------------------

# Timing is optional: with REPAIR_LIBS and REPAIR_SDC the clock gates
# and the tree step's setup repair are timed as well.
set timed [expr {[info exists ::env(REPAIR_LIBS)] && $::env(REPAIR_LIBS) ne ""}]
if {$timed} {
    foreach lib $::env(REPAIR_LIBS) {
        if {![file isfile $lib]} {
            fail "missing input $lib"
        }
        read_liberty $lib
    }
}
if {[catch {read_db $database} message]} {
    fail "$database is not a readable database ($message)"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $design} {
    fail "$database holds no $design block"
}
set dbu [$block getDbUnitsPerMicron]

# The stage list must be that of this database
set insts [$block getInsts]
if {[llength $insts] != $final_names} {
    fail "$database has [llength $insts] cells, the $stage list $final_names: the lists are of another database"
}
foreach inst $insts {
    set name [$inst getName]
    if {![dict exists $stage_master $name] || [dict get $stage_master $name] ne [[$inst getMaster] getName]} {
        fail "$name of $database is not in the $stage list as it is: the lists are of another database"
    }
}
unset stage_master

# ------------------------------------------------------------------
# Repair cells
# ------------------------------------------------------------------

proc area_um2 {master} {
    return [expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}]
}

set repair_cells {}
set logic_cells {}
foreach inst $insts {
    set name [$inst getName]
    lassign [dict get $first $name] first_stage master type mode
    set class [cell_class $name $master $type $first_stage $mode]
    if {$class ni $repair_classes} {
        continue
    }
    set ::class_of($name) $class
    set ::step_of($name) $first_stage
    if {[is_repeater [$inst getMaster]]} {
        set ::through($name) 1
        lappend repair_cells $inst
    } elseif {[is_diode [$inst getMaster]]} {
        lappend repair_cells $inst
    } else {
        lappend logic_cells $inst
    }
}

# ------------------------------------------------------------------
# Walks
# ------------------------------------------------------------------

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Upstream through repair buffers to the driver that the netlist or an
# input port gives: {port name net}, {pin inst pin net} or {none}.
proc origin {net} {
    set key [$net getName]
    if {[info exists ::origin_of($key)]} {
        return $::origin_of($key)
    }
    set seen {}
    set result {none}
    while {$net ne ""} {
        if {[$net getName] in $seen} {
            break
        }
        lappend seen [$net getName]
        set driver ""
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set driver $bterm
            }
        }
        if {$driver ne ""} {
            set result [list port [$driver getName] $net]
            break
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        if {[info exists ::through([$inst getName])]} {
            set net [input_net $inst]
            continue
        }
        set result [list pin $inst [[$driver getMTerm] getName] $net]
        break
    }
    set ::origin_of($key) $result
    return $result
}

# Downstream through repair buffers to the pins and ports that end the
# net, diodes left out: {port name} or {pin iterm}.
proc terminal_loads {net} {
    set key [$net getName]
    if {[info exists ::loads_of($key)]} {
        return $::loads_of($key)
    }
    set loads {}
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets] > 0} {
        set nets [lassign $nets next]
        if {[dict exists $seen [$next getName]]} {
            continue
        }
        dict set seen [$next getName] 1
        foreach bterm [$next getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend loads [list port [$bterm getName]]
            }
        }
        foreach iterm [$next getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_diode [$inst getMaster]]} {
                continue
            }
            if {[info exists ::through([$inst getName])]} {
                lappend nets {*}[output_nets $inst]
            } else {
                lappend loads [list pin $iterm]
            }
        }
    }
    set ::loads_of($key) $loads
    return $loads
}

set sram_control {addr0 addr1 wmask0 csb0 web0 csb1}

proc load_flags {loads} {
    set flags [dict create to_passthru 0 to_sram_addr 0 to_sram_din 0 to_port 0 to_gate 0]
    foreach load $loads {
        lassign $load kind object
        if {$kind eq "port"} {
            if {[string match pt_out_* $object]} {
                dict set flags to_passthru 1
            } elseif {![string match scan_* $object]} {
                dict set flags to_port 1
            }
            continue
        }
        set inst [$object getInst]
        set master [$inst getMaster]
        set pin [[$object getMTerm] getName]
        if {[string match u_passthru.* [$inst getName]]} {
            dict set flags to_passthru 1
        }
        if {[$master isBlock]} {
            regexp {^(\w+)} $pin -> bus
            if {$bus in $::sram_control} {
                dict set flags to_sram_addr 1
            } elseif {$bus eq "din0"} {
                dict set flags to_sram_din 1
            }
        }
        if {$pin eq "GATE" && [$master findMTerm GCLK] ne "NULL"} {
            dict set flags to_gate 1
        }
    }
    return $flags
}

# ------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------

set unassigned {}
set records {}
foreach inst $repair_cells {
    set name [$inst getName]
    set in_net [input_net $inst]
    set cell [dict create origin_kind none origin_name "" origin_pin "" origin_macro 0 fanout 0 net ""]
    if {$in_net ne ""} {
        set source [origin $in_net]
        switch [lindex $source 0] {
            port {
                lassign $source - port net
                dict set cell origin_kind port
                dict set cell origin_name $port
            }
            pin {
                lassign $source - driver pin net
                dict set cell origin_kind pin
                dict set cell origin_name [$driver getName]
                dict set cell origin_pin $pin
                dict set cell origin_macro [[$driver getMaster] isBlock]
            }
        }
        if {[lindex $source 0] ne "none"} {
            dict set cell net [$net getName]
            dict set cell fanout [llength [terminal_loads $net]]
        }
    }

    # A diode, or a buffer that drives nothing, serves the net it sits on
    set loads {}
    foreach out [output_nets $inst] {
        lappend loads {*}[terminal_loads $out]
    }
    if {[llength $loads] == 0 && $in_net ne ""} {
        set loads [terminal_loads $in_net]
    }
    set cell [dict merge $cell [load_flags $loads]]

    set group ""
    foreach rule $rules {
        if {[rule_$rule $cell]} {
            set group $rule
            break
        }
    }
    if {$group eq ""} {
        lappend unassigned $name
        continue
    }
    lappend records [list $name $::class_of($name) $group $::step_of($name) [area_um2 [$inst getMaster]] \
        [dict get $cell net] [expr {[dict get $cell origin_kind] eq "port" ? [dict get $cell origin_name] : \
        "[dict get $cell origin_name]/[dict get $cell origin_pin]"}] [dict get $cell fanout] [dict get $cell to_gate]]
}
foreach inst $logic_cells {
    set name [$inst getName]
    lappend records [list $name $::class_of($name) logic $::step_of($name) [area_um2 [$inst getMaster]] "" "" 0 0]
}

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

# The power table writes names without the escapes of the database
set wanted_power [dict create]
foreach record $records {
    dict set wanted_power [string map {\\ {}} [lindex $record 0]] 1
}
set power_of [dict create]
set power_rows 0
if {$power_path ne ""} {
    set file [open $power_path]
    gets $file header
    if {[split $header \t] ne {instance cell internal_w switching_w leakage_w total_w}} {
        fail "$power_path is no per-instance power table (header: $header)"
    }
    while {[gets $file line] >= 0} {
        set fields [split $line \t]
        incr power_rows
        set name [lindex $fields 0]
        if {[dict exists $wanted_power $name]} {
            dict set power_of $name [lindex $fields 5]
        }
    }
    close $file
}

# ------------------------------------------------------------------
# Tally
# ------------------------------------------------------------------

set groups [concat $all_groups logic]
set steps [lrange $stages 0 [lsearch $stages $stage]]
foreach class $repair_classes {
    foreach group $groups {
        foreach step $steps {
            foreach key {count area power missing} {
                set figure($class,$group,$step,$key) 0
            }
        }
    }
}
set missing 0
set net_cells [dict create]
foreach record $records {
    lassign $record name class group step area net driver fanout to_gate
    set key [string map {\\ {}} $name]
    incr figure($class,$group,$step,count)
    set figure($class,$group,$step,area) [expr {$figure($class,$group,$step,area) + $area}]
    if {[dict exists $power_of $key]} {
        set figure($class,$group,$step,power) [expr {$figure($class,$group,$step,power) + [dict get $power_of $key] * 1e3}]
    } else {
        incr figure($class,$group,$step,missing)
        incr missing
    }
    if {$net ne ""} {
        dict lappend net_cells "$driver $net $fanout" [list $group $class]
    }
}

proc sum {key args} {
    lassign $args classes groups steps
    set total 0
    foreach class $classes {
        foreach group $groups {
            foreach step $steps {
                set total [expr {$total + $::figure($class,$group,$step,$key)}]
            }
        }
    }
    return $total
}

# ------------------------------------------------------------------
# Balance: groups and steps give each class's count and area
# ------------------------------------------------------------------

set failures {}
foreach class $repair_classes {
    set count [sum count $class $groups $steps]
    set area [sum area $class $groups $steps]
    if {![dict exists $class_counts $class]} {
        lappend failures "$class: no $stage count in $csv_path"
        continue
    }
    lassign [dict get $class_counts $class] present present_area
    if {$count != $present || abs($area - $present_area) > 0.01} {
        lappend failures [format "%s: %d cells of %.1f um2 against %d of %.1f um2 in %s" \
            $class $count $area $present $present_area $csv_path]
    }
}
set counted [sum count $repair_classes $groups $steps]
set walked [expr {[llength $repair_cells] + [llength $logic_cells] - [llength $unassigned]}]
if {$counted != $walked} {
    lappend failures "$counted cells tallied of $walked"
}

# ------------------------------------------------------------------
# Clock gate enables
# ------------------------------------------------------------------

# The enable cone of each clock gate: the logic between its GATE pin and
# the registers, macros and ports that start its paths
set gate_pins {}
set cone [dict create]
set cone_starts [dict create]
foreach inst $insts {
    if {[[$inst getMaster] findMTerm GCLK] eq "NULL"} {
        continue
    }
    set gate [$inst findITerm GATE]
    if {$gate ne "NULL" && [$gate getNet] ne "NULL"} {
        lappend gate_pins $gate
    }
}
set nets [lmap gate $gate_pins {$gate getNet}]
set seen [dict create]
while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock] || [$master findMTerm GCLK] ne "NULL"} {
            dict set cone_starts [$inst getName] $inst
            continue
        }
        dict set cone [$inst getName] 1
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend nets [$input getNet]
            }
        }
    }
}
set logic_total 0
set logic_in_cone 0
foreach inst $insts {
    set name [$inst getName]
    lassign [dict get $first $name] first_stage master type mode
    if {[cell_class $name $master $type $first_stage $mode] eq "logic" && ![[$inst getMaster] isSequential]} {
        incr logic_total
        if {[dict exists $cone $name]} {
            incr logic_in_cone
        }
    }
}

# Clock gate places: each gate and the driver of its enable, written for
# the runs of later stages to compare with
set gate_move_um 50.0

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Repair cells between a net and its original driver
proc chain_cells {net} {
    set cells {}
    while {$net ne ""} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![info exists ::through([$driver getName])] || [$driver getName] in $cells} {
            break
        }
        lappend cells [$driver getName]
        set net [input_net $driver]
    }
    return $cells
}

set gate_places [dict create]
set part [file join $dir clock_gates_$stage.txt.part]
set file [open $part w]
foreach gate_pin $gate_pins {
    set gate [$gate_pin getInst]
    lassign [center $gate] x y
    set source [origin [$gate_pin getNet]]
    set driver -
    set reach -
    if {[lindex $source 0] eq "pin"} {
        set driver [[lindex $source 1] getName]
        lassign [center [lindex $source 1]] driver_x driver_y
        set reach [format %.1f [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
    }
    set tree_setup_chain 0
    foreach name [chain_cells [$gate_pin getNet]] {
        if {$::class_of($name) eq "setup" && $::step_of($name) eq "cts"} {
            incr tree_setup_chain
        }
    }
    dict set gate_places [$gate getName] [list $x $y $reach $tree_setup_chain]
    puts $file [list [$gate getName] [[$gate getMaster] getName] [format %.2f $x] [format %.2f $y] $driver $reach \
        $tree_setup_chain]
}
close $file
file rename -force $part [file join $dir clock_gates_$stage.txt]

# Moves since placement, from the placed run's list in the same folder
set gate_lines {}
set placed_gates [file join $dir clock_gates_place.txt]
if {$stage ne "place" && [file isfile $placed_gates]} {
    set file [open $placed_gates]
    set moves {}
    set reach_before {}
    set reach_after {}
    set moved 0
    set chain_moved 0
    set chain_kept 0
    while {[gets $file line] >= 0} {
        lassign $line name master x0 y0 driver reach0
        if {![dict exists $gate_places $name]} {
            fail "clock gate $name of $placed_gates is not in $database"
        }
        lassign [dict get $gate_places $name] x y reach chain
        set move [expr {abs($x - $x0) + abs($y - $y0)}]
        lappend moves $move
        if {$reach0 ne "-"} {
            lappend reach_before $reach0
        }
        if {$reach ne "-"} {
            lappend reach_after $reach
        }
        if {$move > $gate_move_um} {
            incr moved
            incr chain_moved $chain
        } else {
            incr chain_kept $chain
        }
    }
    close $file
    set long_before [llength [lmap value $reach_before {if {$value <= 200} continue; set value}]]
    set long_after [llength [lmap value $reach_after {if {$value <= 200} continue; set value}]]
    set sorted [lsort -real $moves]
    set before [lsort -real $reach_before]
    set after [lsort -real $reach_after]
    lappend gate_lines [format "  %d of %d gates moved more than %g um since placement (median %.1f um, most %.1f um)" \
        $moved [llength $moves] $gate_move_um [lindex $sorted [expr {[llength $sorted] / 2}]] [lindex $sorted end]]
    lappend gate_lines [format "  enable driver to gate: median %.1f um at placement, %.1f um now; over 200 um %d and %d gates" \
        [lindex $before [expr {[llength $before] / 2}]] [lindex $after [expr {[llength $after] / 2}]] \
        $long_before $long_after]
    lappend gate_lines [format "  tree step setup repair cells between enable driver and gate: %d at moved gates, %d at the others" \
        $chain_moved $chain_kept]
}

# Setup repair of the tree step: on an enable net, in an enable cone, or
# elsewhere
set tree_setup [dict create direct 0 cone 0 elsewhere 0 direct_area 0.0 cone_area 0.0 elsewhere_area 0.0]
set tree_setup_cells {}
foreach record $records {
    lassign $record name class group step area net driver fanout to_gate
    if {$class ne "setup" || $step ne "cts"} {
        continue
    }
    if {$to_gate} {
        set place direct
    } elseif {[dict exists $cone $name]} {
        set place cone
    } else {
        set place elsewhere
    }
    dict incr tree_setup $place
    dict set tree_setup ${place}_area [expr {[dict get $tree_setup ${place}_area] + $area}]
    lappend tree_setup_cells [list $name $place]
}

# ------------------------------------------------------------------
# Timing of the gates and of the tree step's setup repair
# ------------------------------------------------------------------

proc sta_pin {inst pin} {
    return [get_pins -quiet "[string map {\\ {}} [$inst getName]]/$pin"]
}

proc stats {values} {
    if {[llength $values] == 0} {
        return {0 - - -}
    }
    set sorted [lsort -real $values]
    return [list [llength $sorted] [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}] \
        [lindex $sorted end]]
}

# The clock a cell hangs on: up the tree to a clock port
proc clock_root {inst} {
    for {set depth 0} {$depth < 100} {incr depth} {
        set clock_pin ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {CLK A CLK_N GATE_N clk0 clk1}} {
                set clock_pin $iterm
                break
            }
        }
        if {$clock_pin eq ""} {
            return ""
        }
        set net [$clock_pin getNet]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst $driver
    }
    return ""
}

# Registers below a gate, through the tree cells that its output drives
proc gated_registers {gate} {
    set registers {}
    set nets [output_nets $gate]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock]} {
                lappend registers $iterm
            } elseif {[is_repeater $master]} {
                lappend nets {*}[output_nets $inst]
            }
        }
    }
    return $registers
}

set timing_lines {}
if {$timed} {
    set sdc [setting REPAIR_SDC]
    if {![file isfile $sdc]} {
        fail "missing input $sdc"
    }
    read_sdc $sdc
    if {[info exists ::env(REPAIR_SPEF)] && $::env(REPAIR_SPEF) ne ""} {
        if {![file isfile $::env(REPAIR_SPEF)]} {
            fail "missing input $::env(REPAIR_SPEF)"
        }
        read_spef $::env(REPAIR_SPEF)
        set parasitics "extracted ([file tail $::env(REPAIR_SPEF)])"
    } else {
        if {[info exists ::env(REPAIR_RC)] && $::env(REPAIR_RC) ne ""} {
            source $::env(REPAIR_RC)
        }
        estimate_parasitics -placement
        set parasitics "estimated from placement"
    }

    # Gate clock pins against the registers they gate, those that start
    # their enable paths, and every register of the clock
    set gate_rows [dict create]
    set enable_slacks {}
    foreach gate_pin $gate_pins {
        set gate [$gate_pin getInst]
        set clock [clock_root $gate]
        set arrival [get_property [sta_pin $gate CLK] arrival_max_rise]
        set below {}
        foreach iterm [gated_registers $gate] {
            set pin [sta_pin [$iterm getInst] [[$iterm getMTerm] getName]]
            if {[llength $pin]} {
                set value [get_property $pin arrival_max_rise]
                if {[string is double -strict $value]} {
                    lappend below $value
                }
            }
        }
        set slack [get_property [sta_pin $gate GATE] slack_max]
        if {[string is double -strict $slack]} {
            lappend enable_slacks $slack
        }
        if {[string is double -strict $arrival]} {
            dict lappend gate_rows $clock [list $arrival [lindex [stats $below] 2]]
        }
    }
    set start_arrivals [dict create]
    dict for {name inst} $cone_starts {
        set clock_pin [sta_pin $inst CLK]
        if {[llength $clock_pin] == 0} {
            continue
        }
        set value [get_property $clock_pin arrival_max_rise]
        if {[string is double -strict $value]} {
            dict lappend start_arrivals [clock_root $inst] $value
        }
    }

    lappend timing_lines "Clock arrival at the slow corner in ns, parasitics $parasitics"
    lappend timing_lines [format "%-6s %6s %9s %9s %9s %11s %11s %9s %9s %10s" clock gates gate_min gate_mean \
        gate_max gated_mean starts_mean regs_mean regs_max last-first]
    foreach clock [lsort [dict keys $gate_rows]] {
        set rows [dict get $gate_rows $clock]
        set arrivals {}
        set gated {}
        foreach row $rows {
            lappend arrivals [lindex $row 0]
            if {[lindex $row 1] ne "-"} {
                lappend gated [lindex $row 1]
            }
        }
        lassign [stats $arrivals] count gate_min gate_mean gate_max
        lassign [stats $gated] - - gated_mean
        set starts [expr {[dict exists $start_arrivals $clock] ? [dict get $start_arrivals $clock] : {}}]
        lassign [stats $starts] - - starts_mean
        set registers {}
        if {$clock ne ""} {
            foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
                set value [get_property $pin arrival_max_rise]
                if {[string is double -strict $value]} {
                    lappend registers $value
                }
            }
        }
        lassign [stats $registers] - - regs_mean regs_max
        set spread [expr {$regs_max eq "-" ? "-" : $regs_max - $gate_min}]
        set values {}
        foreach value [list $gate_min $gate_mean $gate_max $gated_mean $starts_mean $regs_mean $regs_max $spread] {
            if {$value ne "-"} {
                set value [format %.3f $value]
            }
            lappend values $value
        }
        lappend timing_lines [format "%-6s %6d %9s %9s %9s %11s %11s %9s %9s %10s" $clock $count {*}$values]
    }
    set under 0
    foreach slack $enable_slacks {
        if {$slack < 1.0} {
            incr under
        }
    }
    lassign [stats $enable_slacks] count worst
    if {$count > 0} {
        lappend timing_lines [format "Setup slack at the %d enable pins: worst %.3f ns, %d under 1 ns" $count $worst $under]
    }

    # Worst setup slack through the tree step's setup repair cells
    set bins {0.5 1 2 5}
    lappend timing_lines "\nWorst setup slack through the tree step's setup repair cells, by place"
    lappend timing_lines [format "%-22s %7s %7s %7s %7s %7s %7s" place cells <0.5 0.5-1 1-2 2-5 >=5]
    set place_labels {direct "on an enable net" cone "in an enable cone" elsewhere "elsewhere"}
    foreach {place label} $place_labels {
        set counts {0 0 0 0 0}
        set cells 0
        foreach item $tree_setup_cells {
            lassign $item name cell_place
            if {$cell_place ne $place} {
                continue
            }
            set inst [$block findInst $name]
            set pin ""
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    set pin [sta_pin $inst [[$iterm getMTerm] getName]]
                }
            }
            if {$pin eq "" || [llength $pin] == 0} {
                continue
            }
            set slack [get_property $pin slack_max]
            if {![string is double -strict $slack]} {
                continue
            }
            incr cells
            set bin 0
            foreach limit $bins {
                if {$slack >= $limit} {
                    incr bin
                }
            }
            lset counts $bin [expr {[lindex $counts $bin] + 1}]
        }
        lappend timing_lines [format "%-22s %7d %7d %7d %7d %7d %7d" $label $cells {*}$counts]
    }
}

# ------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------

set csv [open [file join $dir repair_groups_$stage.csv] w]
puts $csv "class,group,step,count,area_um2,power_mw,no_power_row"
foreach class $repair_classes {
    foreach group $groups {
        foreach step $steps {
            if {$figure($class,$group,$step,count) == 0} {
                continue
            }
            puts $csv [join [list $class $group $step $figure($class,$group,$step,count) \
                [format %.4f $figure($class,$group,$step,area)] [format %.6f $figure($class,$group,$step,power)] \
                $figure($class,$group,$step,missing)] ,]
        }
    }
}
close $csv

set text [open [file join $dir repair_groups_$stage.txt] w]
puts $text "Database      $database ($stage)"
puts $text "Stage lists   $lists_dir"
puts $text "Power         [expr {$power_path eq "" ? "none given" : "$power_path ($power_rows rows)"}]"
puts $text "Group rules   [join $rules { }]; high fan-out from $fanout_min loads of the original net"

set short {scan scan passthru pass sram_dout dout sram_addr addr sram_din din fanout fanout port port others others logic logic}
set classes_total [concat $repair_classes total]
proc row_figure {key class group steps} {
    set classes [expr {$class eq "total" ? $::repair_classes : $class}]
    set groups [expr {$group eq "total" ? $::groups : $group}]
    return [sum $key $classes $groups $steps]
}

foreach {key title form} {
    count "Repair cells by class and net group: count" %9d
    area  "Repair cells by class and net group: area in um2" %9.1f
    power "Repair cells by class and net group: power in mW (typical corner, workload activity)" %9.3f
} {
    puts $text "\n$title"
    set header [format "%-34s" class]
    foreach group [concat $groups total] {
        append header [format " %9s" [expr {$group eq "total" ? "total" : [dict get $short $group]}]]
    }
    puts $text $header
    foreach class $classes_total {
        set line [format "%-34s" [expr {$class eq "total" ? "total" : [dict get $class_order $class]}]]
        foreach group [concat $groups total] {
            append line [format " $form" [row_figure $key $class $group $steps]]
        }
        puts $text $line
    }
}
puts $text "\nGroups: [join [lmap {key name} $group_order {string cat [dict get $short $key] " = " $name}] {, }];\
    logic = cells of the class that are no buffer, inverter or diode"

puts $text "\nRepair cells by class and step that added them: count, um2, mW"
set header [format "%-34s" class]
foreach step [concat $steps total] {
    append header [format " %24s" [expr {$step eq "total" ? "total" : [dict get $step_names $step]}]]
}
puts $text $header
foreach class $classes_total {
    set line [format "%-34s" [expr {$class eq "total" ? "total" : [dict get $class_order $class]}]]
    foreach step [concat $steps total] {
        set step_list [expr {$step eq "total" ? $steps : $step}]
        append line [format " %24s" [format "%d %.1f %.3f" [row_figure count $class total $step_list] \
            [row_figure area $class total $step_list] [row_figure power $class total $step_list]]]
    }
    puts $text $line
}

puts $text "\nRepair cells by net group and step that added them: count"
set header [format "%-34s" group]
foreach step [concat $steps total] {
    append header [format " %15s" [expr {$step eq "total" ? "total" : [dict get $step_names $step]}]]
}
puts $text $header
foreach group [concat $groups total] {
    set line [format "%-34s" [expr {$group eq "total" ? "total" : ($group eq "logic" ? "logic (no buffer)" : [dict get $group_order $group])}]]
    foreach step [concat $steps total] {
        set step_list [expr {$step eq "total" ? $steps : $step}]
        append line [format " %15d" [row_figure count total $group $step_list]]
    }
    puts $text $line
}

# Original nets with the most repair cells
set ranking {}
dict for {key cells} $net_cells {
    lappend ranking [list [llength $cells] {*}$key $cells]
}
set ranking [lsort -integer -decreasing -index 0 $ranking]
puts $text "\nOriginal nets with the most repair cells"
puts $text [format "%-50s %7s %6s  %s" "driver (net)" fanout cells "groups; classes"]
foreach item [lrange $ranking 0 9] {
    lassign $item cells driver net fanout members
    set group_counts [dict create]
    set class_counts_net [dict create]
    foreach member $members {
        dict incr group_counts [lindex $member 0]
        dict incr class_counts_net [lindex $member 1]
    }
    puts $text [format "%-50s %7d %6d  %s; %s" "$driver ($net)" $fanout $cells \
        [join [lmap {group count} $group_counts {string cat $group " " $count}] {, }] \
        [join [lmap {class count} $class_counts_net {string cat $class " " $count}] {, }]]
}

puts $text "\nSetup repair cells added by the tree step, against the clock gate enables"
puts $text [format "  %d clock gates; their enable cones hold %d of %d placed logic cells and start at %d registers, latches and macros" \
    [llength $gate_pins] $logic_in_cone $logic_total [dict size $cone_starts]]
foreach {place label} {direct "on an enable net (load is a GATE pin)" cone "in an enable cone, not on its net" \
        elsewhere "elsewhere"} {
    puts $text [format "  %-42s %6d cells %10.1f um2" $label [dict get $tree_setup $place] [dict get $tree_setup ${place}_area]]
}

foreach line $gate_lines {
    puts $text $line
}

if {$timed} {
    puts $text ""
    foreach line $timing_lines {
        puts $text $line
    }
}

if {$power_path ne ""} {
    puts $text [format "\nPower rows: %d of %d repair cells have none in %s" $missing [llength $records] $power_path]
}
if {[llength $unassigned] > 0} {
    puts $text "\nUnassigned cells: [llength $unassigned]"
    foreach name [lrange [lsort $unassigned] 0 19] {
        puts $text "  $name"
    }
}
close $text

set text [open [file join $dir repair_groups_$stage.txt]]
puts [read $text]
close $text

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

if {[llength $unassigned] > 0} {
    fail "group rules {[string trim $rules]} leave [llength $unassigned] repair cells unassigned"
}
if {[llength $failures] > 0} {
    fail "totals do not add up: [join $failures {; }]"
}
set power_note "no power table"
if {$power_path ne ""} {
    set power_note [format "%.3f mW, %d without a power row" [sum power $repair_classes $groups $steps] $missing]
}
puts [format "repair_groups: PASS %s: %d repair cells in %d classes and %d groups, %.1f um2, %s" $stage $counted \
    [llength $repair_classes] [llength $all_groups] [sum area $repair_classes $groups $steps] $power_note]
