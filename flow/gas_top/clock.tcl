# gas_top clock tree

# The tree is built of LVT buffers, the first Vt, as in the tile.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5

# Space the trunk's buffers 150 um apart and keep each leaf cluster within
# 40 um. With the builder's own spacing of about 46 um on this die, the
# branch from the root to the west end took 10 buffers, and one leaf branch
# reached the whole west column of the pass-through through a single repair
# buffer, about 110 ps after the mean.
set clock_options {-sink_clustering_enable -distance_between_buffers 150 -sink_clustering_max_diameter 40}
set clock_leaf_span_um 40

# Synthesis maps the clock gates to the RVT ICGx1. In the bank units one
# drove 13.8 fF into its gated tree with a 215.7 ps slew and added 135 ps,
# and the gated registers clocked about 300 ps after the tiles' registers
# (runs/flat_timing_annotation.rst).
set clock_gate_cell ICGx3_ASAP7_75t_L

# margins and hold cells as in the tile
set hold_margin 5
set setup_margin 10
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_buffer_percent 40

# Make hold cells smaller where setup misses and hold has room to spare
# (trim_hold_cells in flow/lib/hold_leftovers.tcl).
set hold_trim 1

# The SRAM clock pins are fed this far ahead of the registers of their bank
# unit at the slow corner, for the SRAM inputs' 50 ps of hold. Hung 60 ps
# ahead, they led by 66 to 97 ps on run 5d's global routes, where the bank
# units' address paths into addr_in (17 to 23 gates) set the setup WNS of
# -77.5 ps, while the SRAM outputs kept at least 515 ps of setup and the
# SRAM inputs 25 to 56 ps of hold at the fast corner. The lead at the fast
# corner is about a quarter of the slow one (-2.4 to 30.5 ps after run 5c's
# tree for 60 ps), so 40 ps less at the slow corner costs the inputs about
# 10 to 20 ps of that hold.
set sram_clock_lead_ps 20

# Each tile clock pin is fed by a chain from the clock port, and each SRAM
# clock pin by a chain from a net of the register tree above its bank unit's
# clock gates, so that the SRAM follows the registers' tree at every corner.
# The chains have a buffer every 80 um. The tree is delayed by up to
# clock_root_stage_limit buffers at its root until the farthest tile, fed
# from the port, is no more than clock_tile_tolerance_ps late.
set clock_chain_spacing_um 80
set clock_tile_tolerance_ps 15
set clock_root_stage_limit 8

# Each chain is tuned by delay buffers at its input, added or removed by the
# error measured at its pin, until it is within clock_chain_tolerance_ps of
# its target or the rounds run out.
set clock_pad_buffer BUFx4_ASAP7_75t_L
set clock_chain_tolerance_ps 8
set clock_chain_rounds 8

# An SRAM chain may move its input to any net of its bank's branch whose
# driver stands this close to the chain's start.
set clock_tap_reach_um 50

# A leaf net whose registers arrive more than this before the mean gets one
# more clock buffer in front of its registers.
set clock_early_limit_ps 15

# A leaf net of port registers that arrives more than clock_port_late_ps
# after the mean at either corner is driven from an earlier net of its own
# branch, and one that arrives more than clock_port_early_ps before it at
# the slow corner gets one more clock buffer. Sign-off wants every port
# register within 5% of the period (47 ps) of the mean at each corner.
set clock_port_late_ps 20
set clock_port_early_ps 25
set clock_skip_reach_um 60
set clock_strong_buffer BUFx16f_ASAP7_75t_L

source flow/lib/clock_leaves.tcl

# Return the core clock's arrival at a pin, in ps, at the timing corner or
# the one given, or nothing where the core clock does not reach.
proc clock_arrival_ps {iterm {corner ""}} {
    if {$corner eq ""} { set corner $::timing_corner }
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    sta::worst_slack_cmd max
    set arrival [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise]
    if {![dict exists $arrival clk $corner]} { return "" }
    return [expr {[dict get $arrival clk $corner] * 1e12}]
}

# Return the mean register arrival of each bank unit, by bank index.
proc bank_means {arrivals} {
    set times {}
    dict for {register time} $arrivals {
        if {[regexp {^u_bank\\?\[([0-9]+)\\?\]\.} [[$register getInst] getName] -> bank]} {
            dict lappend times $bank $time
        }
    }
    return [dict map {bank values} $times { mean_of $values }]
}

# Return the input pin of a clock cell that drives a net, or NULL.
proc driver_input {net} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} { return NULL }
    set inst [$driver getInst]
    return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

proc is_clock_gate {iterm} {
    return [string match ICG* [[[$iterm getInst] getMaster] getName]]
}

# List the nets from a net towards the root, above every clock gate, with
# their arrivals. The root net's arrival is taken at the first buffer,
# after the port's driver.
proc tap_candidates {net} {
    set candidates {}
    set root_time 0.0
    while {[set input [driver_input $net]] ne "NULL"} {
        if {[is_clock_gate $input]} {
            set candidates {}
        } else {
            lappend candidates [list $net [clock_arrival_ps [net_driver $net]]]
        }
        set root_time [clock_arrival_ps $input]
        set net [$input getNet]
    }
    lappend candidates [list $net $root_time]
    return $candidates
}

# Return the location of a net's driver, or of the clock port.
proc driver_location {net} {
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
        return [[$driver getInst] getLocation]
    }
    set port [[[ord::get_db_block] findBTerm clk] getBBox]
    return [list [$port xCenter] [$port yCenter]]
}

# Feed a macro clock pin through a chain of clock buffers of its own that
# starts at a point, a buffer every clock_chain_spacing_um, and return the
# first buffer's input, which is left unconnected.
proc clock_chain {pin name start_x start_y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::clock_root_buffer]
    set box [$pin getBBox]
    set pin_x [$box xCenter]
    set pin_y [$box yCenter]
    set run_x [expr {abs($pin_x - $start_x)}]
    set length [expr {$run_x + abs($pin_y - $start_y)}]
    set stages [expr {max(1, int(ceil(double($length) / [ord::microns_to_dbu $::clock_chain_spacing_um])))}]

    # place the buffers along the path, across and then up or down
    set first NULL
    set net NULL
    for {set stage 0} {$stage < $stages} {incr stage} {
        set along [expr {double($stage) * $length / $stages}]
        if {$along <= $run_x} {
            set x [expr {$start_x + ($pin_x > $start_x ? 1 : -1) * $along}]
            set y $start_y
        } else {
            set x $pin_x
            set y [expr {$start_y + ($pin_y > $start_y ? 1 : -1) * ($along - $run_x)}]
        }
        set buffer [odb::dbInst_create $block $master ${name}_$stage]
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        if {$net eq "NULL"} {
            set first [$buffer findITerm A]
        } else {
            [$buffer findITerm A] connect $net
        }
        set net [odb::dbNet_create $block ${name}_${stage}_net]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
    }
    $pin connect $net
    return $first
}

# Start a chain record: the macro pin, the chain's first buffer input, the
# net that feeds it and where its delay buffers go.
proc start_chain {name pin input tap} {
    lassign [[$input getInst] getLocation] x y
    set ::chain_pin($name) $pin
    set ::chain_input($name) $input
    set ::chain_place($name) [list $x $y]
    set ::chain_pads($name) {}
    set ::chain_seen($name) {}
    $input connect $tap
}

# Return the pin that takes the chain's clock from its tap.
proc chain_head {name} {
    if {[llength $::chain_pads($name)]} {
        return [[lindex $::chain_pads($name) 0] findITerm A]
    }
    return $::chain_input($name)
}

# Put one delay buffer between a chain's tap and its head.
proc add_pad {name} {
    set block [ord::get_db_block]
    set head [chain_head $name]
    set tap [$head getNet]
    $head disconnect
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_pad_buffer] ${name}_delay_[incr ::clock_pad_count]]
    $pad setLocation {*}$::chain_place($name)
    $pad setPlacementStatus PLACED
    [$pad findITerm A] connect $tap
    set net [odb::dbNet_create $block [$pad getName]_net]
    $net setSigType CLOCK
    [$pad findITerm Y] connect $net
    $head connect $net
    set ::chain_pads($name) [linsert $::chain_pads($name) 0 $pad]
}

# Take the delay buffer next to a chain's tap out again.
proc remove_pad {name} {
    set pad [lindex $::chain_pads($name) 0]
    set tap [[$pad findITerm A] getNet]
    set net [[$pad findITerm Y] getNet]
    set ::chain_pads($name) [lrange $::chain_pads($name) 1 end]
    set head [chain_head $name]
    $head disconnect
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $net
    $head connect $tap
}

# Return the mean delay of one chain delay buffer, from the chains that
# have them, or a first guess.
proc pad_delay_ps {names} {
    set delays {}
    foreach name $names {
        set count [llength $::chain_pads($name)]
        if {!$count} continue
        set start [clock_arrival_ps [chain_head $name]]
        set end [clock_arrival_ps $::chain_input($name)]
        if {$start ne "" && $end ne ""} { lappend delays [expr {($end - $start) / $count}] }
    }
    if {![llength $delays]} { return 15.0 }
    return [mean_of $delays]
}

# Return a chain's target arrival at its pin: a tile's registers meet the
# mean, and an SRAM leads its bank unit's registers.
proc chain_target {name mean banks} {
    if {[regexp {^clock_tile_} $name]} {
        return [expr {$mean - $::tile_insertion}]
    }
    regexp {^u_bank\\?\[([0-9]+)\\?\]\.} [[$::chain_pin($name) getInst] getName] -> bank
    return [expr {[dict get $banks $bank] - $::sram_clock_lead_ps}]
}

# Return the arrival at a net's driver, in ps, or nothing at the port.
proc net_arrival_ps {net} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} { return "" }
    return [clock_arrival_ps $driver]
}

# Set the number of delay buffers in a chain.
proc set_pads {name count} {
    while {[llength $::chain_pads($name)] < $count} { add_pad $name }
    while {[llength $::chain_pads($name)] > $count} { remove_pad $name }
}

# Return the tap and the number of delay buffers that bring an SRAM chain
# nearest to its target, from the nets of its bank's branch near the
# chain's start. Each delay buffer counts 1 ps against it, so that the
# chain takes the fewest.
proc best_tap {name error pad} {
    set head [chain_head $name]
    set tap [$head getNet]
    set count [llength $::chain_pads($name)]
    set now [net_arrival_ps $tap]
    if {$now eq ""} { return [list $tap [expr {max(0, $count - round($error / $pad))}]] }
    set wanted [expr {$now + $count * $pad - $error}]
    set best [list $tap $count]
    set best_cost [expr {abs($error) + $count}]
    foreach net $::chain_taps($name) {
        set time [net_arrival_ps $net]
        if {$time eq ""} continue
        set pads [expr {max(0, round(($wanted - $time) / $pad))}]
        set cost [expr {abs($time + $pads * $pad - $wanted) + $pads}]
        if {$cost < $best_cost} {
            set best [list $net $pads]
            set best_cost $cost
        }
    }
    return $best
}

# Add or remove delay buffers at each chain's input by the error measured at
# its pin, legalizing and measuring again, until every chain is within the
# tolerance. An SRAM chain may also move its input to another net of its
# bank's branch near its start, which gives steps finer than one delay
# buffer. Return the errors at the end.
proc tune_chains {names} {
    for {set round 0} {1} {incr round} {
        if {$round} {
            legalize_in_fences
        }
        estimate_parasitics -placement
        set arrivals [register_arrivals]
        set mean [mean_of [dict values $arrivals]]
        set banks [bank_means $arrivals]
        set pad [pad_delay_ps $names]
        set errors {}
        set changes {}
        set off 0
        foreach name $names {
            set error [expr {[clock_arrival_ps $::chain_pin($name)] - [chain_target $name $mean $banks]}]
            lappend errors $error
            set tile [regexp {^clock_tile_} $name]
            set state [list [[chain_head $name] getNet] [llength $::chain_pads($name)]]
            dict set ::chain_seen($name) $state $error
            if {abs($error) <= ($tile ? max($::clock_chain_tolerance_ps, 0.55 * $pad) : $::clock_chain_tolerance_ps)} continue
            incr off
            if {$tile} {
                set change [list [lindex $state 0] [expr {max(0, [lindex $state 1] - round($error / $pad))}]]
            } else {
                set change [best_tap $name $error $pad]
            }

            # Go back to the best state seen once a chain would repeat one.
            if {[dict exists $::chain_seen($name) $change]} {
                set least 1e9
                dict for {seen seen_error} $::chain_seen($name) {
                    if {abs($seen_error) < $least} {
                        set least [expr {abs($seen_error)}]
                        set change $seen
                    }
                }
            }
            if {$change ne $state} {
                lappend changes [list $name {*}$change]
            }
        }
        step [format "chain round %d: %d of %d chains off by more than %.1f ps, %d to change, %.1f ps a delay buffer" \
            $round $off [llength $names] $::clock_chain_tolerance_ps [llength $changes] $pad]
        if {$round == $::clock_chain_rounds || ![llength $changes]} break
        foreach change $changes {
            lassign $change name tap count
            set_pads $name $count
            set head [chain_head $name]
            if {[$head getNet] ne $tap} {
                $head disconnect
                $head connect $tap
            }
        }
    }
    return $errors
}

# Put one more buffer between the clock port and the tree, next to the
# tree's first buffer, leaving the pins in skip on the port.
proc delay_root {skip} {
    set block [ord::get_db_block]
    set root [[$block findBTerm clk] getNet]
    set loads {}
    foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal] && $iterm ni $skip} { lappend loads $iterm }
    }
    set name clock_root_delay_[incr ::clock_root_stages]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_root_buffer] $name]
    lassign [[[lindex $loads 0] getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $root
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
}

# Take the SRAM and tile clock pins off the clock net before the tree is
# built. The builder puts macros on a tree of their own together with the
# clock gates, and balances every register against the tile's insertion
# delay from its Liberty view, which kept the top's registers about 270 ps
# later than their own tree needs. Both are hung on the finished tree.
proc before_clock_tree {} {
    set ::sram_clock_pins {}
    set ::tile_clock_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni {fakeram_256x64 gas_tile}} continue
        set pin [$inst findITerm clk]
        lappend [expr {$master eq "gas_tile" ? "::tile_clock_pins" : "::sram_clock_pins"}] $pin
        $pin disconnect
    }
    step "took [llength $::sram_clock_pins] SRAM and [llength $::tile_clock_pins] tile clock pins off the clock net"

    # Give every clock gate the drive of clock_gate_cell before the tree is
    # built, so that the builder balances the gated branches with it.
    set master [[ord::get_db] findMaster $::clock_gate_cell]
    set swapped 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ICGx1_* [[$inst getMaster] getName]]} {
            $inst swapMaster $master
            incr swapped
        }
    }
    step "gave $swapped clock gates the drive of $::clock_gate_cell"

    # Keep where placement put each clock gate, and hold the gates there
    # while the tree is built (FIRM), so that the builder balances each
    # gated branch from its gate's real place. Put back after the builder
    # had moved them, the gates left run 5h's tree at setup -87.9 ps, with
    # bank unit 15's gated slot registers 82 ps ahead of its SRAM at FF and
    # hold cells of 172 ps on the SRAM's address; a probe showed that the
    # builder moves none of the 321 gates when they are FIRM.
    set ::clock_gate_places {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            dict set ::clock_gate_places [$inst getName] [$inst getLocation]
            $inst setPlacementStatus FIRM
        }
    }
}

# Free the clock gates again, and put back any that the builder moved. The
# tree builder moves every one of the 321 gates unless they are FIRM, some
# of them onto SRAMs, and their
# legalization pushed about 350 cells of each of six bank units (5, 7, 8, 9,
# 11, 15) from their fence columns into the fences' mouths: in run 5f's tree
# the mouths' signal pins rose from 4.8 to 7.5 per um2 to 12.6 to 13.2, and
# the same mouths held 10,923 of run 5d's 35,057 detailed-route violations
# after iteration 1. With the gates put back, a probe on the same scan
# database legalized with 11,561 um of displacement against 57,292 um and
# moved no cell out of those columns.
proc restore_clock_gates {} {
    set moved 0
    dict for {name place} $::clock_gate_places {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} continue
        $inst setPlacementStatus PLACED
        if {[$inst getLocation] eq $place} continue
        $inst setLocation {*}$place
        incr moved
    }
    step "put $moved of [dict size $::clock_gate_places] clock gates back where placement left them"
}

# Delay the early leaf nets and balance the port registers' leaves, then
# feed each tile clock pin through a chain from the port and each SRAM clock
# pin through a chain from its bank unit's branch, tuned so that each tile's
# registers meet the top's mean arrival and each SRAM leads its bank unit's
# registers.
# Split a list of {iterm x y} points in two halves across the wider side
# of their spread.
proc halve_points {points} {
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set points [lsort -integer -index $axis $points]
    set half [expr {[llength $points] / 2}]
    return [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]]
}

proc compare_length {a b} {
    return [expr {[llength $a] - [llength $b]}]
}

# Halve a group of points until each part spans at most max_span, width
# and height together, and holds at most largest points.
proc bisect_points {points max_span largest} {
    if {[llength $points] < 2} { return [list $points] }
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span <= $max_span && [llength $points] <= $largest} { return [list $points] }
    set parts {}
    foreach half [halve_points $points] {
        lappend parts {*}[bisect_points $half $max_span $largest]
    }
    return $parts
}

# Deal the registers of sibling leaves out again in groups no wider than
# max_span_um, width and height together, and no larger than the largest
# leaf, and move each leaf's buffer to its registers' centre. Where that
# takes more leaves than the siblings have, the new ones copy the first
# sibling's buffer. The tree builder took 30 stream registers at a time
# from the strip at the top of the band into leaves up to 212 um wide (10 a
# leaf still spanned 144 um), which the global router routes on M2 and M3,
# so they clocked up to 300 ps late on the global routes; dealt out by
# count alone, they still spanned 143 um, and cut into runs along one axis
# (run 4d) the ungated leaves still did, across the other
# (runs/top_fourth_pass.rst).
proc compact_leaves {max_span_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set max_span [expr {$max_span_um * $dbu}]
    set siblings [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set sinks {}
                break
            } else {
                lappend sinks $iterm
            }
        }
        if {$driver eq "" || [llength $sinks] < 2} continue
        set buffer [$driver getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} continue
        set parent [[$buffer findITerm A] getNet]
        if {$parent eq "NULL"} continue
        dict lappend siblings [$parent getName] [list $buffer $net $sinks]
    }
    set regrouped 0
    set moved 0
    set added 0
    set split 0
    set branched 0
    dict for {parent_name leaves} $siblings {
        set points {}
        set wide 0
        set largest 0
        foreach leaf $leaves {
            lassign $leaf buffer net sinks
            set largest [expr {max($largest, [llength $sinks])}]
            set xs {}
            set ys {}
            foreach iterm $sinks {
                set box [[$iterm getInst] getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                lappend xs $x
                lappend ys $y
                lappend points [list $iterm $x $y]
            }
            set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
            if {$span > $max_span} { set wide 1 }
        }
        if {!$wide} continue

        # halve the registers across the wider side of their spread until
        # each group spans at most max_span_um, width and height together,
        # and holds no more registers than the largest leaf; then halve the
        # largest groups until there is one for every leaf
        set runs [bisect_points $points $max_span $largest]
        while {[llength $runs] < [llength $leaves]} {
            set runs [lsort -decreasing -command compare_length $runs]
            set runs [concat [halve_points [lindex $runs 0]] [lrange $runs 1 end]]
        }
        set order [lmap leaf $leaves {
            lassign $leaf buffer net sinks
            list 0 $buffer $net [llength $sinks]
        }]

        # give each run a leaf, adding leaves where the siblings run out
        set parent [[[lindex $order 0 1] findITerm A] getNet]
        set master [[lindex $order 0 1] getMaster]
        set placed {}
        foreach run $runs leaf $order {
            if {$leaf ne ""} {
                lassign $leaf key buffer net count
            } else {
                while {[$block findInst clock_leaf_split_$split] ne "NULL"} { incr split }
                set buffer [odb::dbInst_create $block $master clock_leaf_split_$split]
                set net [odb::dbNet_create $block clock_leaf_split_${split}_net]
                $net setSigType CLOCK
                [$buffer findITerm A] connect $parent
                [$buffer findITerm Y] connect $net
                $buffer setPlacementStatus PLACED
                incr added
            }
            set sum_x 0
            set sum_y 0
            foreach point $run {
                lassign $point iterm x y
                if {[$iterm getNet] ne $net} {
                    $iterm disconnect
                    $iterm connect $net
                    incr moved
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            set count [llength $run]
            $buffer setLocation [expr {$sum_x / $count - [$master getWidth] / 2}] [expr {$sum_y / $count - [$master getHeight] / 2}]
            lappend placed [list $buffer [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }

        # Give the leaves of a group that gained leaves a parent buffer for
        # each four within twice the span, so that they do not hang on one
        # wire along the strip. On run 5a's global routes an added leaf's
        # parent wire took 100 ps.
        if {[llength $runs] > [llength $leaves]} {
            set branch_master [[ord::get_db] findMaster $::clock_root_buffer]
            foreach branch [bisect_points $placed [expr {2 * $max_span}] 4] {
                if {[llength $branch] < 2} continue
                while {[$block findInst clock_leaf_branch_$branched] ne "NULL"} { incr branched }
                set driver [odb::dbInst_create $block $branch_master clock_leaf_branch_$branched]
                set branch_net [odb::dbNet_create $block clock_leaf_branch_${branched}_net]
                $branch_net setSigType CLOCK
                [$driver findITerm A] connect $parent
                [$driver findITerm Y] connect $branch_net
                $driver setPlacementStatus PLACED
                set sum_x 0
                set sum_y 0
                foreach point $branch {
                    lassign $point buffer x y
                    set input [$buffer findITerm A]
                    $input disconnect
                    $input connect $branch_net
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                }
                set count [llength $branch]
                $driver setLocation [expr {$sum_x / $count - [$branch_master getWidth] / 2}] [expr {$sum_y / $count - [$branch_master getHeight] / 2}]
                incr branched
            }
        }
        incr regrouped
    }
    step "dealt out again the registers of $regrouped leaf groups wider than $max_span_um um: $moved registers moved, $added leaves added, $branched parent buffers added"
    global_connect
    legalize_in_fences
}

proc after_clock_tree {} {
    restore_clock_gates
    compact_leaves $::clock_leaf_span_um
    estimate_parasitics -placement
    set ::clock_tree_built 1
    read_constraints
    delay_early_leaves

    # Feed every tile from a buffer at the port first, to find how early
    # the farthest tile can see the clock. The new buffers are legalized
    # before any arrival is read, since the port lies in a narrow channel.
    set block [ord::get_db_block]
    set root [[$block findBTerm clk] getNet]
    lassign [driver_location $root] port_x port_y
    set macro_root [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_root_buffer] clock_macro_root]
    $macro_root setLocation $port_x $port_y
    $macro_root setPlacementStatus PLACED
    [$macro_root findITerm A] connect $root
    set macro_net [odb::dbNet_create $block clock_macro_root_net]
    $macro_net setSigType CLOCK
    [$macro_root findITerm Y] connect $macro_net
    set ::clock_pad_count 0
    set tiles {}
    foreach pin $::tile_clock_pins {
        set name clock_tile_[llength $tiles]
        start_chain $name $pin [clock_chain $pin $name $port_x $port_y] $macro_net
        lappend tiles $name
    }
    legalize_in_fences
    estimate_parasitics -placement

    # Delay the whole tree a stage at a time until the farthest tile can
    # meet the top's mean at its registers.
    set ::tile_insertion [tile_insertion_ps]
    set ::clock_root_stages 0
    while {1} {
        set latest 0.0
        foreach pin $::tile_clock_pins {
            set latest [expr {max($latest, [clock_arrival_ps $pin])}]
        }
        set mean [mean_of [dict values [register_arrivals]]]
        if {$latest + $::tile_insertion <= $mean + $::clock_tile_tolerance_ps || $::clock_root_stages == $::clock_root_stage_limit} break
        delay_root [list [$macro_root findITerm A]]
        estimate_parasitics -placement
    }
    step [format "delayed the tree by %d stages for the farthest tile (%.1f ps through its chain): mean %.1f ps" \
        $::clock_root_stages $latest $mean]

    balance_port_leaves

    # Start each SRAM chain at the latest net above its bank unit's clock
    # gates that leaves room for the chain's own buffers, estimated at
    # 30 ps and 0.45 ps/um.
    set arrivals [register_arrivals]
    set banks [bank_means $arrivals]
    set branches {}
    set seen {}
    dict for {register time} $arrivals {
        set net [$register getNet]
        if {![regexp {^u_bank\\?\[([0-9]+)\\?\]\.} [[$register getInst] getName] -> bank]} continue
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach candidate [tap_candidates $net] {
            dict set branches $bank [lindex $candidate 0] [lindex $candidate 1]
        }
    }
    set srams {}
    foreach pin $::sram_clock_pins {
        regexp {^u_bank\\?\[([0-9]+)\\?\]\.} [[$pin getInst] getName] -> bank
        set target [expr {[dict get $banks $bank] - $::sram_clock_lead_ps}]
        set box [$pin getBBox]
        set best ""
        set best_time -1e9
        set earliest ""
        set earliest_time 1e9
        dict for {net time} [dict get $branches $bank] {
            lassign [driver_location $net] x y
            set distance [ord::dbu_to_microns [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]]
            if {$time + 30.0 + 0.45 * $distance <= $target && $time > $best_time} {
                set best $net
                set best_time $time
            }
            if {$time < $earliest_time} {
                set earliest $net
                set earliest_time $time
            }
        }
        if {$best eq ""} { set best $earliest }
        set name clock_sram_[llength $srams]
        lassign [driver_location $best] x y
        start_chain $name $pin [clock_chain $pin $name $x $y] $best
        lappend srams $name

        # keep the branch's nets that start near the chain as other taps
        set ::chain_taps($name) {}
        dict for {net time} [dict get $branches $bank] {
            lassign [driver_location $net] tap_x tap_y
            if {[ord::dbu_to_microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]] <= $::clock_tap_reach_um} {
                lappend ::chain_taps($name) $net
            }
        }
    }

    # tune both kinds of chain
    set offsets [tune_chains [concat $tiles $srams]]
    set tile_errors [lrange $offsets 0 [expr {[llength $tiles] - 1}]]
    set sram_errors [lrange $offsets [llength $tiles] end]
    set delays 0
    foreach name [concat $tiles $srams] { incr delays [llength $::chain_pads($name)] }
    step [format "hung %d tile clock pins %+.1f to %+.1f ps from %.1f ps ahead of the mean, the tile's insertion delay" \
        [llength $tile_errors] [tcl::mathfunc::min {*}$tile_errors] [tcl::mathfunc::max {*}$tile_errors] $::tile_insertion]
    step [format "hung %d SRAM clock pins %+.1f to %+.1f ps from %.0f ps ahead of their bank units, with %d delay buffers in the chains" \
        [llength $sram_errors] [tcl::mathfunc::min {*}$sram_errors] [tcl::mathfunc::max {*}$sram_errors] $::sram_clock_lead_ps $delays]

    # report the SRAM lead at each corner
    foreach corner $::corners {
        set banks [bank_means [register_arrivals $corner]]
        set leads {}
        foreach name $srams {
            set pin $::chain_pin($name)
            regexp {^u_bank\\?\[([0-9]+)\\?\]\.} [[$pin getInst] getName] -> bank
            lappend leads [expr {[dict get $banks $bank] - [clock_arrival_ps $pin $corner]}]
        }
        step [format "SRAM clock pins lead their bank units by %.1f to %.1f ps at %s" \
            [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] $corner]
    }
}

# Put one clock buffer between the driver of each early leaf net and its
# registers, leaving any other load on the net. The builder balances the
# gated branches against the free ones only to within about 90 ps, and the
# early leaves set the lower edge of the port registers' window.
proc delay_early_leaves {} {
    set arrivals [register_arrivals]
    set mean [mean_of [dict values $arrivals]]
    step [format "top registers: mean clock arrival %.1f ps" $mean]
    set leaves {}
    dict for {pin time} $arrivals {
        dict lappend leaves [$pin getNet] [list $pin $time]
    }

    set count 0
    dict for {net registers} $leaves {
        set times {}
        set loads {}
        foreach register $registers {
            lappend loads [lindex $register 0]
            lappend times [lindex $register 1]
        }
        if {[mean_of $times] - $mean > -$::clock_early_limit_ps} continue
        if {[delay_leaf $net $loads]} { incr count }
    }
    estimate_parasitics -placement

    set arrivals [register_arrivals]
    set times [dict values $arrivals]
    step [format "delayed %d early leaf nets: registers %.1f to %.1f ps, mean %.1f ps" $count \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean_of $times]]
}

# Return the port registers' earliest and latest arrival from the mean, in
# ps, at each corner, as {corner min max ...}.
proc port_window {} {
    set names [port_registers]
    set found {}
    foreach corner $::corners {
        set arrivals [register_arrivals $corner]
        set mean [mean_of [dict values $arrivals]]
        set lowest 1e9
        set highest -1e9
        dict for {pin time} $arrivals {
            if {![dict exists $names [string map {\\ {}} [[$pin getInst] getName]]]} continue
            set lowest [expr {min($lowest, $time - $mean)}]
            set highest [expr {max($highest, $time - $mean)}]
        }
        lappend found $corner $lowest $highest
    }
    return $found
}

# Move the leaf nets of port registers towards the mean at both corners. A
# late leaf's buffer is driven from an earlier net of its own branch whose
# driver stands within clock_skip_reach_um, and never from above a clock
# gate. Where there is none, as at the far ends of the die, the leaf's
# buffer and the one above it are made stronger instead, since an
# unbuffered wire back to the trunk would add more delay at the fast corner
# than it saves. An early leaf gets one more buffer in front of its
# registers.
proc balance_port_leaves {} {
    set names [port_registers]
    set leaves {}
    foreach corner $::corners {
        set arrivals [register_arrivals $corner]
        set mean [mean_of [dict values $arrivals]]
        dict for {pin time} $arrivals {
            if {![dict exists $names [string map {\\ {}} [[$pin getInst] getName]]]} continue
            dict lappend leaves [$pin getNet] $corner [expr {$time - $mean}]
        }
    }

    set advanced 0
    set delayed 0
    set sized 0
    set strong [[ord::get_db] findMaster $::clock_strong_buffer]
    dict for {net offsets} $leaves {
        set slow {}
        set fast {}
        foreach {corner offset} $offsets {
            lappend [expr {$corner eq $::timing_corner ? "slow" : "fast"}] $offset
        }
        set late [expr {max([mean_of $slow], [mean_of $fast])}]
        if {[mean_of $slow] < -$::clock_port_early_ps} {
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
                    lappend loads $iterm
                }
            }
            incr delayed [delay_leaf $net $loads]
            continue
        }
        if {$late <= $::clock_port_late_ps} continue
        set input [driver_input $net]
        if {$input eq "NULL" || [is_clock_gate $input]} continue

        # list the earlier nets of the branch near the leaf's buffer
        lassign [[$input getInst] getLocation] x y
        set wanted [expr {[clock_arrival_ps $input] - $late}]
        set best ""
        set best_gap 1e9
        set above [$input getNet]
        while {[set parent [driver_input $above]] ne "NULL" && ![is_clock_gate $parent]} {
            set above [$parent getNet]
            lassign [driver_location $above] above_x above_y
            if {[ord::dbu_to_microns [expr {abs($above_x - $x) + abs($above_y - $y)}]] > $::clock_skip_reach_um} continue
            set time [net_arrival_ps $above]
            if {$time eq ""} continue
            set gap [expr {abs($time - $wanted)}]
            if {$gap < $best_gap && $gap < $late - 5.0} {
                set best $above
                set best_gap $gap
            }
        }
        if {$best ne ""} {
            $input disconnect
            $input connect $best
            incr advanced
            continue
        }

        # strengthen the leaf's buffer and its parent
        foreach driver [list [net_driver $net] [net_driver [$input getNet]]] {
            if {$driver eq "NULL"} continue
            set inst [$driver getInst]
            if {[regexp {^BUFx([0-9]+)} [[$inst getMaster] getName] -> size] && $size < 16} {
                $inst swapMaster $strong
                incr sized
            }
        }
    }
    estimate_parasitics -placement
    set window [port_window]
    step [format "advanced %d late, strengthened %d buffers and delayed %d early port register leaves: port registers %+.1f to %+.1f ps (%s), %+.1f to %+.1f ps (%s)" \
        $advanced $sized $delayed {*}[lrange $window 1 2] [lindex $window 0] {*}[lrange $window 4 5] [lindex $window 3]]
}

# The tile's mean register arrival from its clock pin, from the tile's own
# report of its final clock tree.
proc tile_insertion_ps {} {
    foreach name {6_final 5_cts} {
        set report build/gas_tile/reports/${name}_clock_arrivals.txt
        if {![file exists $report]} continue
        set handle [open $report]
        set text [read $handle]
        close $handle
        if {[regexp -line {^registers\s+\d+\s+\S+\s+(\S+)} $text -> mean]} {
            return $mean
        }
    }
    error "clock: no clock arrival report of the tile"
}
