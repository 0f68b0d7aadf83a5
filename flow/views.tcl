# ------------------------------------------------------------------
# views.tcl : hand-off views of the routed block, one step a session
# ------------------------------------------------------------------

set out $::env(VIEWS_DIR)
read_db $::env(VIEWS_ODB)

proc read_libraries {} {
    foreach lib $::env(VIEWS_LIBS) {
        read_liberty $lib
    }
}

switch $::env(VIEWS_STEP) {
    parasitics {
        # One extraction for each RC corner of the kit's rules
        foreach rc {min nom max} {
            extract_parasitics -ext_model_file \
                $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
            write_spef $out/mapcache_$rc.spef
        }
    }
    abstract {
        write_abstract_lef -bloat_occupied_layers $out/mapcache.lef
        write_verilog $out/mapcache.v
        write_verilog -include_pwr_gnd $out/mapcache_pg.v
    }
    model {
        # Written with one corner loaded, so that no other corner's delays
        # reach the model. The driving cell is left out, because it would be
        # counted into every input arc.
        read_libraries
        set ::clock_tree_built 1
        set ::timing_model_view 1
        read_sdc $::env(VIEWS_SDC)
        read_spef $out/mapcache_$::env(VIEWS_RC).spef
        write_timing_model -library_name mapcache_$::env(VIEWS_CORNER) \
            $out/mapcache_$::env(VIEWS_CORNER).lib
    }
    constraints {
        # Each mode's constraints written out whole, with the tree built, so
        # that the integrator needs none of the files they are made from
        read_libraries
        set ::clock_tree_built 1
        read_sdc $::env(VIEWS_SDC)
        read_spef $out/mapcache_nom.spef
        write_sdc -no_timestamp $out/mapcache_$::env(VIEWS_MODE).sdc
    }
    readback {
        # The written constraints read alone, at a corner other than the one
        # they were written at
        read_libraries
        read_sdc $out/mapcache_$::env(VIEWS_MODE).sdc
        puts "constraints read: $out/mapcache_$::env(VIEWS_MODE).sdc"
        report_clock_properties
    }
}
