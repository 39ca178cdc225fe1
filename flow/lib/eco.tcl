# Timing ECO on the routed database

# Repair the last setup and hold misses on extracted parasitics, then
# route again.
source flow/lib/common.tcl
source flow/lib/fences.tcl
source flow/lib/routed.tcl
set ::clock_tree_built 1
open_routed_stage 5_route $build/5_route.spef
source flow/$level/clock.tcl
source flow/$level/route.tcl
# A Vt ECO round tries the cells on the paths to the worst endpoints of
# each side; a level may give fewer rounds or endpoints in its eco.tcl.
set eco_vt_rounds 10
set eco_vt_endpoints 200
if {[file exists flow/$level/eco.tcl]} {
    source flow/$level/eco.tcl
}
set block [ord::get_db_block]

# Each corner was timed from the routed stage's parasitics, extracted in a
# session of their own.
report_stage_timing 5_eco_before

# Return the same cell in the next faster or slower Vt, or nothing.
proc vt_variant {master direction} {
    set order {R L SL}
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem vt]} { return "" }
    set index [expr {[lsearch $order $vt] + ($direction eq "faster" ? 1 : -1)}]
    if {$index < 0 || $index >= [llength $order]} { return "" }
    set name $stem[lindex $order $index]
    if {[get_lib_cells -quiet */$name] eq ""} { return "" }
    return $name
}

proc worst {side} {
    return [side_worst_slack $side]
}

proc total {side} {
    return [side_total_slack $side]
}

# Swap the cells on each path below the margin to another Vt of the same
# footprint, one at a time, and keep a swap only if it helps that side
# without taking the other below its margin or below where it was. The
# wires stay as they are.
proc swap_vt {side direction margin other_margin} {
    set other [expr {$side eq "max" ? "min" : "max"}]
    set swapped 0
    for {set round 0} {$round < $::eco_vt_rounds && [worst $side] < $margin} {incr round} {
        # Take the cells' names first, since a swap frees the paths found.
        set names {}
        foreach end [find_timing_paths -path_delay $side -scenes [side_corners $side] -slack_max $margin \
                -group_path_count $::eco_vt_endpoints -endpoint_path_count 1] {
            foreach pin [[$end path] pins] {
                set inst [$pin instance]
                set cell [$inst liberty_cell]
                if {$cell eq "NULL" || $cell eq ""} continue
                dict set names [get_full_name $inst] [get_name $cell]
            }
        }
        if {![dict size $names]} break
        set progress 0
        dict for {name master} $names {
            set variant [vt_variant $master $direction]
            if {$variant eq "" || [regexp {^(DFF|SDF|ICG|DLL|DHL|TAP|FILL)} $master]} continue
            set before [list [worst $side] [total $side]]
            set other_before [worst $other]
            replace_cell $name $variant
            set after [list [worst $side] [total $side]]
            set other_after [worst $other]
            set better [expr {[lindex $after 0] > [lindex $before 0] || [lindex $after 1] > [lindex $before 1]}]
            if {$better && ($other_after >= $other_margin || $other_after >= $other_before)} {
                incr swapped
                set progress 1
            } else {
                replace_cell $name $master
            }
        }
        if {!$progress} break
    }
    return $swapped
}

# The Vt ECO swaps cells only, so nothing is routed again.
if {$eco_method eq "vt"} {
    step "swapping Vt on the failing paths"
    set setup_swaps [swap_vt max faster $eco_setup_margin $eco_hold_margin]
    set hold_swaps [swap_vt min slower $eco_hold_margin $eco_setup_margin]
    step "swapped $setup_swaps cells for setup and $hold_swaps for hold"

    # Give each driver of a pin over its slew limit a faster Vt. The tile's
    # scan enable branches have no timed path in either mode, and one RVT
    # BUFx24 left 80 SE pins at 324.5 ps against 320 ps at FF.
    source flow/lib/slew_drivers.tcl
    set slew_swaps 0
    for {set round 0} {$round < 4} {incr round} {
        set drivers [slew_violation_drivers]
        if {![llength $drivers]} break
        foreach name $drivers {
            # A driver at the fastest Vt already gets a faster input edge
            # from its own driver instead.
            for {set depth 0} {$depth < 3 && $name ne ""} {incr depth} {
                set variant [vt_variant [get_name [[get_cells $name] liberty_cell]] faster]
                if {$variant ne ""} {
                    replace_cell $name $variant
                    incr slew_swaps
                    break
                }
                set inputs [get_pins -quiet -of_objects [get_cells $name] -filter "direction == input"]
                set upstream [get_pins -quiet -of_objects [get_nets -of_objects [lindex $inputs 0]] -filter "direction == output"]
                set name [expr {[llength $upstream] ? [get_full_name [get_cells -of_objects $upstream]] : ""}]
            }
        }
    }
    step "swapped $slew_swaps drivers for slew, [llength [slew_violation_drivers]] still over"
    report_stage_timing 5_eco
    report_worst_paths 5_eco 20
    save_stage 5_eco
    exit
}

# Note where every cell stands, and its cell without the Vt, since a Vt
# swap keeps the footprint and its wires.
proc footprint {inst} {
    regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} cell
    return [list $cell [$inst getLocation] [$inst getOrient]]
}
array set before {}
foreach inst [$block getInsts] {
    set before([$inst getName]) [footprint $inst]
}

# Repair setup and hold by the tree's margins. A level may repair setup by
# Vt swaps alone, so that only the hold buffers' nets are routed again.
# Buffer removal stays off, since its slew estimate crashed the tile's ECO
# (signal 11 in Resizer::stitchTrees under UnbufferMove).
if {![info exists eco_setup_method]} { set eco_setup_method repair }
step "repairing setup by $eco_setup_method and hold by buffers"
global_route -start_incremental
if {[info exists eco_repair_slew] && $eco_repair_slew} {
    step "repairing slew and capacitance on the extracted wires"
    repair_design
}
if {$eco_setup_method eq "vt"} {
    step "swapped [swap_vt max faster $eco_setup_margin $eco_hold_margin] cells for setup"
} else {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -skip_buffer_removal
}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
if {[info exists hold_leftover_repair] && $hold_leftover_repair} {
    step "repairing the hold endpoints that repair_timing left"
    source flow/lib/hold_leftovers.tcl
    repair_hold_leftovers $eco_hold_margin $eco_setup_margin $hold_cells
}
if {[info exists hold_trim] && $hold_trim} {
    source flow/lib/hold_leftovers.tcl
    trim_hold_cells $eco_hold_margin $eco_setup_margin $hold_cells
}
if {$eco_setup_method eq "vt"} {
    step "swapped [swap_vt max faster 0 $eco_hold_margin] cells for setup after hold"
} else {
    repair_timing -setup -setup_margin 0 -skip_buffer_removal -skip_last_gasp
}
legalize_in_fences
check_placement -verbose

# Destroy the wires of every net on a new, resized or moved cell, so that
# the global router lays them again. The detailed router, started in a
# session of its own, still routes every net from its first iteration, as
# long as the route stage (26 minutes for the top's iteration 0).
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [footprint $inst]
    if {[info exists before($name)] && $before($name) eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] $net }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
step "rerouting [dict size $touched] nets"
global_route -end_incremental
global_connect
check_supplies
# The router can stop on a pin without an access point on a net that was
# not touched (DRT-1231). Destroy the wires on that pin's cell and route
# again, a few times at most.
# The detailed router takes the signal layers alone, without the global
# router's closed top layer. It stops after the level's last iteration of
# the route stage, as that stage does: left to its default of 64 it could
# go on for hours on the violations that the route stage left, where the
# first full pass stood between 240 and 340 violations at about 3 minutes
# an iteration.
set eco_detail_options {}
if {[file exists flow/$level/detail_route.tcl]} {
    source flow/$level/detail_route.tcl
}
if {[info exists route_detail_end_iteration]} {
    lappend eco_detail_options -droute_end_iter $route_detail_end_iteration
}
for {set attempt 1} {1} {incr attempt} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $build/reports/5_eco_drc.rpt -drc_report_iter_step 1 -verbose 1 {*}$eco_detail_options} message]
    set printed [utl::teeStringEnd]
    if {!$failed} break
    if {$attempt >= 5 || ![regexp {Pin (\S+)/(\S+) does not have access point} $printed -> blocked pin]} {
        error $message
    }
    step "freeing the wires at $blocked for another pass"
    set inst [$block findInst $blocked]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    set_layers
    global_route -start_incremental
    global_route -end_incremental
}
check_antennas -report_file $build/reports/5_eco_antennas.txt
save_stage 5_eco
