# ------------------------------------------------------------------
# macro_pin_slew.tcl : SRAM address and mask pin transitions
# ------------------------------------------------------------------

foreach lib $::env(SLEW_LIBS) {
    read_liberty $lib
}
foreach input {SLEW_ODB SLEW_SPEF} {
    if {![file exists $::env($input)]} {
        puts "macro_pin_slew: not checked, no file $::env($input)"
        exit 1
    }
}
read_db $::env(SLEW_ODB)
read_spef $::env(SLEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)

# Pins held to the limit
set limit $::env(SLEW_LIMIT)
set pins {}
foreach name {addr0 addr1 wmask0} {
    foreach pin [get_pins -quiet *u_macro/$name*] {
        lappend pins $pin
    }
}
set macros [llength [get_cells -quiet *u_macro]]
if {$macros == 0 || [llength $pins] == 0} {
    puts "macro_pin_slew: not checked, [llength $pins] pins on $macros macros"
    exit 1
}

# Worst transition over both edges
set worst 0.0
set worst_pin ""
set over 0
set unread 0
foreach pin $pins {
    set slew 0.0
    foreach edge {rise fall} {
        set value [get_property $pin slew_max_$edge]
        if {![string is double -strict $value]} {
            incr unread
            continue
        }
        set slew [expr {max($slew, $value)}]
    }
    if {$slew > $limit} {
        incr over
        puts [format "over %.3f ns  %s" $slew [get_full_name $pin]]
    }
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
}

set line [format "%d pins on %d macros, worst %.3f ns at %s, limit %.3f ns" \
    [llength $pins] $macros $worst $worst_pin $limit]
if {$unread > 0} {
    puts "macro_pin_slew: FAIL $unread transitions not read; $line"
    exit 1
}
if {$over == 0} {
    puts "macro_pin_slew: PASS $line"
} else {
    puts "macro_pin_slew: FAIL $over pins over the limit; $line"
    exit 1
}
