# ------------------------------------------------------------------
# macro_views.tcl : run-time LEF and Liberty copies of the SRAMs
# ------------------------------------------------------------------
# [MACRO_PIN_SLEW=NS] tclsh flow/macro_views.tcl OUT_DIR MACRO ...

set out_dir [lindex $argv 0]
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
file mkdir $out_dir

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path.tmp w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.tmp $path
}

foreach macro [lrange $argv 1 end] {

    # LEF with a gate area on every input pin
    # The kit's LEF has no antenna values, so the router would not protect
    # nets into the macro. 0.06 um2 stands for the macro's input gates.
    set lines {}
    set inputs 0
    foreach line [split [read_text $sram_dir/lef/$macro.lef] "\n"] {
        lappend lines $line
        if {[regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
            lappend lines "      ANTENNAGATEAREA 0.06 ;"
            incr inputs
        }
    }
    if {$inputs == 0} {
        error "$macro.lef: no input pins found"
    }
    write_text $out_dir/$macro.lef [join $lines "\n"]

    # Liberty without the 0.04 ns pin transition limit
    # No standard cell drives the address and mask pins that fast, so repair
    # would stop on them. The SDC sets the transition limit that holds there,
    # or, where MACRO_PIN_SLEW gives one, the copy itself.
    set liberty [glob $sram_dir/lib/${macro}_TT_1p8V_25C.lib]
    set text [read_text $liberty]
    set pin_limit [expr {[info exists ::env(MACRO_PIN_SLEW)] && $::env(MACRO_PIN_SLEW) ne "" ? \
        "        max_transition : $::env(MACRO_PIN_SLEW);" : ""}]
    set removed [regsub -all -line {^\s*max_transition\s*:\s*0\.04\s*;\s*$} $text $pin_limit text]
    if {$removed == 0} {
        error "$liberty: no 0.04 ns transition limit found"
    }
    write_text $out_dir/$macro.lib $text

    puts "$macro: $inputs input pins with gate area, $removed transition limits [expr {$pin_limit eq "" ? "removed" : "set to $::env(MACRO_PIN_SLEW) ns"}]"
}
