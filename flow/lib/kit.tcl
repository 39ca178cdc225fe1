# ASAP7 kit files

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_copy build/kit

# site and rows
set kit_site asap7sc7p5t
set kit_row_height 0.270
set kit_site_width 0.054

# liberty corners, by flow corner name
array set kit_corner_tag {slow SS typical TT fast FF}

# Vt flavours and their cell suffix letters
array set kit_vt_tag {RVT R LVT L SLVT SL}

proc kit_cell {name vt} {
    return ${name}_ASAP7_75t_$::kit_vt_tag($vt)
}

# Return the Liberty files of one corner for the given Vt flavours. The gzipped
# views are unpacked once under build/kit, because ABC reads only plain text.
proc kit_liberty {corner vt_list} {
    set tag $::kit_corner_tag($corner)
    set files {}
    foreach vt $vt_list {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            set pattern $::kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*
            set found [lsort [glob -nocomplain $pattern]]
            if {![llength $found]} {
                error "kit: no Liberty view matches $pattern"
            }
            # The oldest dated view is the one the platform uses.
            lappend files [kit_unpacked [lindex $found 0]]
        }
    }
    return $files
}

proc kit_unpacked {path} {
    if {[file extension $path] ne ".gz"} {
        return $path
    }
    set target $::kit_copy/lib/[file rootname [file tail $path]]
    if {![file exists $target]} {
        file mkdir [file dirname $target]
        set partial $target.[pid]
        exec gzip -dc $path > $partial
        file rename -force $partial $target
    }
    return $target
}

proc kit_sequential_liberty {corner vt} {
    return [lindex [kit_liberty $corner [list $vt]] end]
}

# layout views
set kit_tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
proc kit_cell_lefs {vt_list} {
    set files {}
    foreach vt $vt_list {
        lappend files $::kit_dir/lef/asap7sc7p5t_28_$::kit_vt_tag($vt)_1x_220121a.lef
    }
    return $files
}

# Cells that synthesis and repair must not pick. DFFHQx4, the negative-edge
# flops and the set/reset flop have no scan twin, so they would block the swap
# to SDFH scan flops.
set kit_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
    DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFLQNx*_ASAP7* DFFASRHQNx1_ASAP7*
}

# well taps, from the platform's tapcell settings
set kit_tap_distance 25
set kit_tap_halo {2 2}

# routing tracks and wire parasitics
set kit_tracks $kit_dir/openRoad/make_tracks.tcl
set kit_wire_rc $kit_dir/setRC.tcl

# corner supplies and temperatures
array set kit_voltage {slow 0.63 typical 0.70 fast 0.77}

# extraction rules, one set for every corner
set kit_extraction_rules $kit_dir/rcx_patterns.rules

# Fill cells without decap, since decap placed after routing can break
# spacing to the wires.
set kit_fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
