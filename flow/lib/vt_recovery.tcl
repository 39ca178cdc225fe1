# Vt recovery on the routed database

# The stage moves cells with slack to a slower Vt of the same footprint,
# SLVT to LVT to RVT, and touches no wire. OpenSTA holds one mode to a
# session, so each pass is a session of its own: the swaps are chosen in
# the first mode, every mode then checks them against the routed database
# as it was, and the last pass writes the database. The passes hand the
# swaps on in a list of instance, old master and new master.
source flow/lib/common.tcl
set ::clock_tree_built 1

# Modes in the order of the sign-off configuration. The first one chooses
# the swaps, and every one checks them.
set vt_modes {func shift}

# Flops, clock gates, latches, taps and ties keep their Vt.
set vt_keep_cells {^(DFF|SDF|ICG|DLL|DHL|TAP|FILL|TIE)}

# slack bins in ps, from the largest down
set vt_bins {300 200 150 100 75 50 35 25 15 10}
set vt_rounds 3
set vt_mend_attempts 6
set vt_tolerance 0.01

# Keep the ECO's margins.
source flow/$level/eco.tcl
set swap_list $build/5_vt_swaps.txt

# Run each pass in a session of its own. The modes check the swaps again
# until none gives one back, since a swap given back in one mode has not
# been checked in the others.
proc run_pass {pass} {
    step "pass [join $pass { }]"
    set ::env(FLOW_VT_PASS) $pass
    exec openroad -exit -no_init -threads $::env(FLOW_THREADS) \
        -log $::build/logs/5_vt_[join $pass _].log flow/lib/vt_recovery.tcl >@ stdout 2>@ stderr
}

proc swap_count {} {
    set handle [open $::swap_list]
    set count [llength [split [string trim [read $handle]] \n]]
    close $handle
    return $count
}

if {![info exists ::env(FLOW_VT_PASS)]} {
    file delete -force $swap_list
    set main_mode [lindex $vt_modes 0]
    run_pass [list swap $main_mode]
    for {set sweep 1} {1} {incr sweep} {
        set count [swap_count]
        foreach mode [concat [lrange $vt_modes 1 end] [list $main_mode]] {
            run_pass [list check $mode]
        }
        if {[swap_count] == $count} break
        if {$sweep >= 3} {
            error "Vt recovery: the modes still give back swaps after $sweep checks"
        }
    }
    run_pass write
    step "Vt recovery done, report in $build/reports/5_vt.txt"
    exit
}
lassign $::env(FLOW_VT_PASS) pass mode

# Count cells by Vt, as the Vt-mix report does.
proc vt_shares {} {
    array set count {SL 0 L 0 R 0}
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        incr total
        if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> tag]} { incr count($tag) }
    }
    return [list $total $count(SL) $count(L) $count(R)]
}

proc format_shares {shares} {
    lassign $shares total slvt lvt rvt
    return [format "SLVT %.1f%% LVT %.1f%% RVT %.1f%% of %d cells" \
        [expr {100.0 * $slvt / $total}] [expr {100.0 * $lvt / $total}] [expr {100.0 * $rvt / $total}] $total]
}

# Write the database with the swaps of the list.
if {$pass eq "write"} {
    step "reading 5_eco.odb"
    read_db $build/5_eco.odb
    set db [ord::get_db]
    set block [ord::get_db_block]
    set before [vt_shares]
    array set by_step {}
    array set by_kind {}
    set count 0
    set handle [open $swap_list]
    while {[gets $handle line] >= 0} {
        lassign $line name old new
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
            error "$name is not a $old in 5_eco.odb"
        }
        $inst swapMaster [$db findMaster $new]
        regexp {_ASAP7_75t_(SL|L)$} $old -> from
        regexp {_ASAP7_75t_(L|R)$} $new -> to
        set vt_step [dict get {SL SLVT L LVT R RVT} $from]-[dict get {SL SLVT L LVT R RVT} $to]
        incr by_step($vt_step)
        set kind [expr {[regexp {^(BUF|INV|HB)} $old] ? "buffer" : "logic"}]
        incr by_kind($kind)
        incr count
    }
    close $handle
    set after [vt_shares]
    step "swapped $count cells"
    save_stage 5_vt

    # stage report
    set out [open $build/reports/5_vt.txt w]
    puts $out "$level Vt recovery"
    puts $out "swapped $count cells"
    foreach vt_step {SLVT-LVT SLVT-RVT LVT-RVT} {
        puts $out [format "  %-9s %6d" $vt_step [expr {[info exists by_step($vt_step)] ? $by_step($vt_step) : 0}]]
    }
    foreach kind {logic buffer} {
        puts $out [format "  %-9s %6d" $kind [expr {[info exists by_kind($kind)] ? $by_kind($kind) : 0}]]
    }
    puts $out "before [format_shares $before]"
    puts $out "after  [format_shares $after]"
    foreach mode $vt_modes {
        set handle [open $build/reports/5_vt_$mode.txt]
        puts -nonewline $out [read $handle]
        close $handle
    }
    close $out
    step "before: [format_shares $before]"
    step "after: [format_shares $after]"
    exit
}

# Open the routed ECO database with its parasitics in the pass's mode.
step "reading 5_eco.odb in mode $mode"
read_timing_views
read_db $build/5_eco.odb
source $kit_wire_rc
set_dont_use $kit_dont_use
set_layers
foreach corner $corners {
    read_spef -corner $corner $build/5_eco.spef
}
read_sdc constraints/$level/$mode.sdc
set block [ord::get_db_block]

# Judge setup at the timing corner and hold at every corner.
set sides {}
foreach side {max min} {
    foreach corner [side_corners $side] {
        lappend sides $side $corner [expr {$side eq "max" ? $eco_setup_margin : $eco_hold_margin}]
    }
}

proc figures {} {
    set found {}
    foreach {side corner margin} $::sides {
        lappend found [sta::worst_slack -$side -scene $corner] [sta::total_negative_slack -$side -scene $corner]
    }
    return $found
}

proc format_figures {values} {
    set parts {}
    foreach {side corner margin} $::sides {wns tns} $values {
        lappend parts [format "%s WNS %.1f ps TNS %.1f ps (%s)" [dict get {max setup min hold} $side] $wns $tns $corner]
    }
    return [join $parts ", "]
}

# Return the worst path to every endpoint below the margin.
proc paths_below {side corner margin} {
    if {[sta::worst_slack -$side -scene $corner] >= $margin} { return {} }
    return [find_timing_paths -path_delay $side -scenes $corner -slack_max $margin \
        -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
}

# Note the endpoints that are below their margin already. Those may stay
# where they are, and every other one must stay at its margin.
proc note_floors {} {
    array unset ::floor
    foreach {side corner margin} $::sides {
        foreach path_end [paths_below $side $corner $margin] {
            set ::floor($side,$corner,[get_full_name [get_property $path_end endpoint]]) [get_property $path_end slack]
        }
    }
}

# Return the instances on a path and those that load its nets, since a
# swap changes the input capacitance that a net's driver sees.
proc path_neighbours {path_end} {
    set names {}
    foreach pin [[$path_end path] pins] {
        lappend names [get_full_name [$pin instance]]
        set net [$pin net]
        if {$net eq "NULL" || ![$pin is_driver]} continue
        set loads [$net pin_iterator]
        while {[$loads has_next]} {
            set load [$loads next]
            if {![$load is_top_level_port]} { lappend names [get_full_name [$load instance]] }
        }
        $loads finish
    }
    return $names
}

# Return each endpoint below its floor, with its slack and the instances
# on its worst path. The names are taken at once, since the next search
# frees the paths found.
proc broken_paths {} {
    set broken {}
    foreach {side corner margin} $::sides {
        foreach path_end [paths_below $side $corner $margin] {
            set endpoint [get_full_name [get_property $path_end endpoint]]
            set slack [get_property $path_end slack]
            set key $side,$corner,$endpoint
            set floor [expr {[info exists ::floor($key)] ? min($margin, $::floor($key)) : $margin}]
            if {$slack >= $floor - $::vt_tolerance} continue
            lappend broken [list $side/$corner $endpoint $slack $floor [path_neighbours $path_end]]
        }
    }
    return $broken
}

# Return the instances on the broken paths.
proc path_instances {broken} {
    set names {}
    foreach item $broken {
        foreach name [lindex $item 4] { dict set names $name 1 }
    }
    return $names
}

proc leakage {corner} {
    set file [file tempfile name]
    close $file
    report_power -scene $corner -format json -digits 4 > $name
    set handle [open $name]
    set text [read $handle]
    close $handle
    file delete $name
    if {![regexp {"Total"[^\}]*"leakage":\s*([-0-9.eE+]+)} $text -> watts]} {
        error "no total leakage in the power report"
    }
    return [expr {$watts * 1e6}]
}

proc swap {name master} {
    replace_cell $name $master
    set ::current($name) $master
}

set before [figures]
set leakage_before [lmap corner $corners { leakage $corner }]
step "before: [format_figures $before]"
note_floors
source flow/lib/slew_drivers.tcl
set slew_floor [llength [slew_violation_drivers]]

# Choose the swaps in the first mode.
if {$pass eq "swap"} {
    # Take data cells only. Flops, clock gates, latches, taps and ties keep
    # their Vt, and so does every cell with a pin in a clock network, so
    # that the tree and the port budgets that count from it stay as they
    # are.
    array set original {}
    array set current {}
    foreach inst [get_cells *] {
        set cell [$inst liberty_cell]
        if {$cell eq "NULL"} continue
        set master [get_name $cell]
        if {![regexp {_ASAP7_75t_(SL|L)$} $master]} continue
        if {[regexp $vt_keep_cells $master]} continue
        set clock 0
        set pins [$inst pin_iterator]
        while {[$pins has_next]} {
            if {[sta::is_clock [$pins next]]} { set clock 1 }
        }
        $pins finish
        if {$clock} continue
        set name [get_full_name $inst]
        set instance($name) $inst
        set original($name) $master
        set current($name) $master
    }
    step "[array size original] cells may be swapped"

    # Swap one Vt step a round, by bins of slack from the largest down. A
    # bin that breaks a floor gives back the cells that it swapped on the
    # broken paths, and the whole bin if that does not mend them. A cell
    # given back waits for the next round, which times it afresh.
    for {set round 1} {$round <= $vt_rounds} {incr round} {
        set slack {}
        foreach name [array names current] {
            if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $current($name) -> stem vt]} continue
            set worst 1e9
            set pins [$instance($name) pin_iterator]
            while {[$pins has_next]} {
                set pin [$pins next]
                if {[$pin is_driver]} { set worst [expr {min($worst, [get_property $pin slack_max])}] }
            }
            $pins finish
            lappend slack [list $name $worst $stem[dict get {SL L L R} $vt]]
        }
        set slack [lsort -real -decreasing -index 1 $slack]
        set swapped 0
        set returned 0
        set upper 1e30
        foreach lower $vt_bins {
            set batch {}
            foreach entry $slack {
                lassign $entry name worst target
                if {$worst >= $lower && $worst < $upper} { dict set batch $name $target }
            }
            set upper $lower
            if {![dict size $batch]} continue
            set masters {}
            dict for {name target} $batch {
                dict set masters $name $current($name)
                swap $name $target
            }
            for {set attempt 1} {$attempt <= $vt_mend_attempts} {incr attempt} {
                set broken [broken_paths]
                if {![llength $broken]} break
                step [format "  %d paths below their floor, the worst %s %s at %.2f ps against %.2f ps" \
                    [llength $broken] {*}[lrange [lindex [lsort -real -index 2 $broken] 0] 0 3]]
                set culprits {}
                dict for {name unused} [path_instances $broken] {
                    if {[dict exists $masters $name] && $current($name) ne [dict get $masters $name]} {
                        lappend culprits $name
                    }
                }
                if {![llength $culprits] || $attempt == $vt_mend_attempts} {
                    set culprits [dict keys $masters]
                }
                foreach name $culprits {
                    if {$current($name) ne [dict get $masters $name]} {
                        swap $name [dict get $masters $name]
                        incr returned
                    }
                }
            }
            if {[llength [broken_paths]]} {
                error "Vt recovery: round $round bin $lower ps could not be mended"
            }

            # Give back the swapped drivers of pins that went over their
            # slew limit, since untimed nets such as scan enables have no
            # slack to stop a swap.
            foreach name [slew_violation_drivers] {
                if {[dict exists $masters $name] && $current($name) ne [dict get $masters $name]} {
                    swap $name [dict get $masters $name]
                    incr returned
                }
            }
            if {[llength [slew_violation_drivers]] > $slew_floor} {
                error "Vt recovery: round $round bin $lower ps leaves pins over their slew limit"
            }
            set kept 0
            dict for {name master} $masters {
                if {$current($name) ne $master} { incr kept }
            }
            incr swapped $kept
            step [format "round %d, slack from %s ps: kept %d of %d swaps, %s" \
                $round $lower $kept [dict size $batch] [format_figures [figures]]]
        }
        step "round $round: $swapped swaps kept, $returned given back"
        if {!$swapped} break
    }

    set handle [open $swap_list w]
    foreach name [lsort [array names original]] {
        if {$current($name) ne $original($name)} {
            puts $handle [list $name $original($name) $current($name)]
        }
    }
    close $handle
    step "[llength [array names current]] cells considered, swaps in $swap_list"
}

# Check the swaps in every mode against the database as it was, and give
# back those on any path that they took below its floor.
if {$pass eq "check"} {
    set swaps {}
    set handle [open $swap_list]
    while {[gets $handle line] >= 0} {
        lassign $line name old new
        dict set swaps $name [list $old $new]
        swap $name $new
    }
    close $handle
    step "applied [dict size $swaps] swaps"
    set returned 0
    for {set attempt 1} {1} {incr attempt} {
        set broken [broken_paths]
        if {![llength $broken]} break
        if {$attempt > $vt_mend_attempts} {
            error "Vt recovery: mode $mode still breaks [llength $broken] paths"
        }
        dict for {name unused} [path_instances $broken] {
            if {[dict exists $swaps $name]} {
                swap $name [lindex [dict get $swaps $name] 0]
                dict unset swaps $name
                incr returned
            }
        }
    }
    foreach name [slew_violation_drivers] {
        if {[dict exists $swaps $name]} {
            swap $name [lindex [dict get $swaps $name] 0]
            dict unset swaps $name
            incr returned
        }
    }
    if {$returned} {
        step "gave back $returned swaps in mode $mode"
        set handle [open $swap_list w]
        dict for {name masters} $swaps {
            puts $handle [list $name {*}$masters]
        }
        close $handle
    }
    set after [figures]
    set leakage_after [lmap corner $corners { leakage $corner }]
    step "after: [format_figures $after]"
    set out [open $build/reports/5_vt_$mode.txt w]
    puts $out "mode $mode"
    puts $out "  before [format_figures $before]"
    puts $out "  after  [format_figures $after]"
    foreach corner $corners watts_before $leakage_before watts_after $leakage_after {
        puts $out [format "  leakage at %s %.2f uW before, %.2f uW after" $corner $watts_before $watts_after]
    }
    if {$returned} {
        puts $out "  $returned swaps given back in this mode"
    }
    close $out
}
