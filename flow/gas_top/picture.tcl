# gas_top layout picture

# The GUI's save_image writes no file on this machine (GUI-0078), so the
# picture is drawn from the database into an indexed PNG here.
set build $::env(FLOW_BUILD)
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "4_place"}]
set target [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "runs/pictures/gas_top_placed.png"}]
read_db $build/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# palette: background, core, tile, SRAM, fence, bank-unit cell, pass-through
# cell, other cell, pin, supply strap
set palette {
    16 18 24   30 34 44   92 96 110   52 92 160   210 210 120
    240 150 40   80 200 110   170 175 190   250 80 80   60 60 72
}
set width 1200
set scale [expr {double($width) * $dbu / [$die dx]}]
set height [expr {int(ceil([$die dy] * $scale / $dbu))}]
set row [lrepeat $width 0]
set image [lrepeat $height $row]

proc fill {x0 y0 x1 y1 colour} {
    set c0 [expr {max(0, int(floor($x0 * $::scale)))}]
    set c1 [expr {min($::width - 1, max($c0, int(ceil($x1 * $::scale)) - 1))}]
    set r0 [expr {max(0, int(floor($y0 * $::scale)))}]
    set r1 [expr {min($::height - 1, max($r0, int(ceil($y1 * $::scale)) - 1))}]
    for {set r $r0} {$r <= $r1} {incr r} {
        set line [expr {$::height - 1 - $r}]
        for {set c $c0} {$c <= $c1} {incr c} {
            lset ::image $line $c $colour
        }
    }
}

proc outline {x0 y0 x1 y1 colour} {
    set thin [expr {1.0 / $::scale}]
    fill $x0 $y0 $x1 [expr {$y0 + $thin}] $colour
    fill $x0 [expr {$y1 - $thin}] $x1 $y1 $colour
    fill $x0 $y0 [expr {$x0 + $thin}] $y1 $colour
    fill [expr {$x1 - $thin}] $y0 $x1 $y1 $colour
}

proc box_of {box} {
    return [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}] \
        [expr {[$box xMax] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]]
}

# draw the core, the M9 straps and the macros
fill {*}[box_of [$block getCoreArea]] 1
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            if {[[$wire getTechLayer] getName] eq "M9"} {
                fill {*}[box_of $wire] 9
            }
        }
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set colour [expr {[[$inst getMaster] getName] eq "gas_tile" ? 2 : 3}]
    fill {*}[box_of [$inst getBBox]] $colour
    outline {*}[box_of [$inst getBBox]] 0
}

# draw the standard cells by their fence
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    if {[string match TAPCELL* [$master getName]]} continue
    set colour 7
    set group [$inst getGroup]
    if {$group ne "NULL"} {
        set colour [expr {[string match pass_through* [$group getName]] ? 6 : 5}]
    }
    fill {*}[box_of [$inst getBBox]] $colour
}

# draw the fences and the pins
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        outline {*}[box_of $box] 4
    }
}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    foreach pin [$term getBPins] {
        lassign [box_of [$pin getBBox]] x0 y0 x1 y1
        set grow [expr {1.0 / $scale}]
        fill [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}] 8
    }
}

# write the PNG
proc chunk {type data} {
    set crc [zlib crc32 $type$data]
    return [binary format I [string length $data]]$type$data[binary format I $crc]
}
set raw ""
foreach line $image {
    append raw [binary format cc* 0 $line]
}
set rgb [binary format c* $palette]
set png [binary format c8 {137 80 78 71 13 10 26 10}]
append png [chunk IHDR [binary format IIccccc $width $height 8 3 0 0 0]]
append png [chunk PLTE $rgb]
append png [chunk IDAT [zlib compress $raw 9]]
append png [chunk IEND ""]
file mkdir [file dirname $target]
set out [open $target wb]
puts -nonewline $out $png
close $out
puts "picture: wrote $target, $width x $height, [file size $target] bytes"
