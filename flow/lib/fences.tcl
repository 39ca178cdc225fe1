# Fence membership of new cells

# The legalizer places no cell outside a fence's group inside the fence, so
# a cell that placement, the tree builder or a repair leaves in a fence is
# pushed out of it. After the top's hold repair in run 5k's tree stage the
# legalizer moved 38,681 um in all and at most 31.9 um, and 914 hold cells
# ended within 3 um of a fence's edge; the two HB4 cells of forward_in[260]
# stood just south of the pass-through's west fence, 30 um from their
# register (runs/top_eighth_pass.rst). Every placed cell without a group
# that stands in a fence joins the fence's group ahead of each
# legalization. Return how many joined.
proc join_fences {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach region [$block getRegions] {
        set group [lindex [$region getGroups] 0]
        foreach box [$region getBoundaries] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
        }
    }
    if {![llength $boxes]} {
        return 0
    }
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        lassign [$inst getLocation] x y
        foreach box $boxes {
            lassign $box x0 y0 x1 y1 group
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                $group addInst $inst
                incr joined
                break
            }
        }
    }
    return $joined
}

# Legalize with the level's options after new cells have joined their fences.
proc legalize_in_fences {} {
    set joined [join_fences]
    if {$joined} {
        step "added $joined placed cells to the fences that hold them"
    }
    detailed_placement {*}$::legalize_options
}
