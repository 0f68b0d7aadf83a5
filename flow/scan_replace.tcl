# ------------------------------------------------------------------
# scan_replace.tcl : swap every flop for its scan twin
# ------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable == "NULL"} {
    utl::error FLW 921 "scan_en drives no net"
}

# The scan twin has two more pins, which swapMaster refuses, so the
# instance is made anew under its own name and reconnected.
proc replace_master {block inst master} {
    set name   [$inst getName]
    set origin [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] != "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation {*}$origin
    $inst setPlacementStatus $status
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    return $inst
}

set swapped 0
set missing {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master findMTerm SCE] != "NULL"} {
        continue
    }
    # Flops only (sky130 names: df*, edf*); latches and clock gates stay.
    if {![regexp {^(.*__)(e?df[a-z]+_[0-9]+)$} [$master getName] -> prefix base]} {
        continue
    }
    set scan_master [$db findMaster ${prefix}s$base]
    if {$scan_master == "NULL"} {
        lappend missing [$master getName]
        continue
    }
    set inst [replace_master $block $inst $scan_master]
    [$inst findITerm SCE] connect $scan_enable
    incr swapped
}

if {[llength $missing] > 0} {
    utl::error FLW 923 "no scan twin for: [lsort -unique $missing]"
}
utl::info FLW 924 "$swapped flops replaced by scan flops"
