# gas_tile placeholder views

# The top stands in for the tile with these views until the tile has a placed
# database. Only the outline, the pin edge and the port budget are modelled:
# the tile keeps 30% of the period between each pin and its register.
yosys -import

set target $::env(TILE_VIEWS)
file mkdir $target
set width $::env(TILE_WIDTH)
set height $::env(TILE_HEIGHT)
set period_ns 0.941
set inside_ns [expr {0.3 * $period_ns}]

# list the tile's ports from its RTL
foreach file [concat [glob rtl/common/*.v] [glob rtl/tile/*.v]] {
    read_verilog -defer -noblackbox $file
}
hierarchy -top gas_tile
tee -q -o $target/ports.txt portlist gas_tile
set ports {}
set handle [open $target/ports.txt]
foreach line [split [read $handle] \n] {
    if {[regexp {^(input|output|inout) \[(\d+):(\d+)\] (\S+)$} $line -> direction msb lsb name]} {
        lappend ports [list $name $direction $msb $lsb]
    }
}
close $handle
puts "placeholder: gas_tile has [llength $ports] ports"

# write the abstract: signal pins on M5 along the north edge in port order,
# power pins as the tile's M6 straps, every layer up to M6 blocked
set bits 0
foreach port $ports {
    lassign $port name direction msb lsb
    incr bits [expr {abs($msb - $lsb) + 1}]
}
set track 0.048
set pitch [expr {floor(($width - 2.0) / $bits / $track) * $track}]
if {$pitch < $track} {
    error "placeholder: $bits pins do not fit along $width um"
}
set lef [open $target/gas_tile.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO gas_tile\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN gas_tile 0 0 ;"
puts $lef "  SIZE $width BY $height ;\n  SYMMETRY X Y ;"
set x [expr {($width - $bits * $pitch) / 2.0}]
set x [expr {round($x / $track) * $track + 0.012}]
foreach port $ports {
    lassign $port name direction msb lsb
    set step [expr {$msb >= $lsb ? -1 : 1}]
    set single [expr {$msb == 0 && $lsb == 0}]
    for {set index $lsb} {1} {incr index [expr {-$step}]} {
        set pin [expr {$single ? $name : "$name\[$index\]"}]
        set use [expr {$name eq "clk" ? "CLOCK" : "SIGNAL"}]
        puts $lef "  PIN $pin\n    DIRECTION [string toupper $direction] ;\n    USE $use ;"
        puts $lef [format "    PORT\n      LAYER M5 ;\n        RECT %.3f %.3f %.3f %.3f ;\n    END\n  END %s" \
            [expr {$x - 0.012}] [expr {$height - 0.192}] [expr {$x + 0.012}] $height $pin]
        set x [expr {$x + $pitch}]
        if {$index == $msb} break
    }
}
foreach {net offset} {VDD 0.513 VSS 0.897} {
    set use [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
    puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
    for {set y $offset} {$y + 0.288 < $height} {set y [expr {$y + 5.4}]} {
        puts $lef [format "        RECT 0.000 %.3f %.3f %.3f ;" $y $width [expr {$y + 0.288}]]
    }
    puts $lef "    END\n  END $net"
}
puts $lef "  OBS"
foreach layer {M1 M2 M3 M4} {
    puts $lef "    LAYER $layer ;\n      RECT 0 0 $width $height ;"
}
# Keep the top's M5 and M6 off the tile except at the pin strip.
foreach layer {M5 M6} {
    puts $lef [format "    LAYER %s ;\n      RECT 0 0 %.3f %.3f ;" $layer $width [expr {$height - 0.4}]]
}
puts $lef "  END\nEND gas_tile\n\nEND LIBRARY"
close $lef

# write one Liberty view a corner: the slow one at the tile's budget, the
# typical and fast ones at 80% and 60% of it, with a small positive hold on
# every input
proc write_view {file corner scale hold_ns ports inside_ns} {
    set out [open $file w]
    puts $out "library (gas_tile_$corner) \{"
    puts $out "  delay_model : table_lookup ;\n  time_unit : \"1ns\" ;\n  voltage_unit : \"1V\" ;"
    puts $out "  current_unit : \"1mA\" ;\n  capacitive_load_unit (1, pf) ;\n  pulling_resistance_unit : \"1kohm\" ;"
    puts $out "  leakage_power_unit : \"1nW\" ;"
    puts $out "  default_max_transition : 0.320 ;\n  default_input_pin_cap : 0.001 ;\n  default_output_pin_cap : 0.0 ;"
    puts $out "  input_threshold_pct_rise : 50 ;\n  input_threshold_pct_fall : 50 ;"
    puts $out "  output_threshold_pct_rise : 50 ;\n  output_threshold_pct_fall : 50 ;"
    puts $out "  slew_lower_threshold_pct_rise : 10 ;\n  slew_lower_threshold_pct_fall : 10 ;"
    puts $out "  slew_upper_threshold_pct_rise : 90 ;\n  slew_upper_threshold_pct_fall : 90 ;"
    puts $out "  nom_process : 1.0 ;\n  nom_voltage : [dict get {slow 0.63 typical 0.70 fast 0.77} $corner] ;"
    puts $out "  nom_temperature : [dict get {slow 100 typical 25 fast 0} $corner] ;"
    set widths {}
    foreach port $ports {
        lassign $port name direction msb lsb
        if {$msb != 0 || $lsb != 0} { dict set widths "$msb $lsb" 1 }
    }
    foreach range [dict keys $widths] {
        lassign $range msb lsb
        puts $out "  type (bus_${msb}_$lsb) \{\n    base_type : array ;\n    data_type : bit ;"
        puts $out "    bit_width : [expr {abs($msb - $lsb) + 1}] ;\n    bit_from : $msb ;\n    bit_to : $lsb ;\n    downto : true ;\n  \}"
    }
    puts $out "  cell (gas_tile) \{\n    area : 5600 ;\n    dont_touch : true ;\n    dont_use : true ;"
    set delay [format %.3f [expr {$scale * $inside_ns}]]
    foreach port $ports {
        lassign $port name direction msb lsb
        if {$msb != 0 || $lsb != 0} {
            puts $out "    bus ($name) \{\n      bus_type : bus_${msb}_$lsb ;"
        } else {
            puts $out "    pin ($name) \{"
        }
        puts $out "      direction : $direction ;"
        if {$name eq "clk"} {
            puts $out "      clock : true ;\n      capacitance : 0.002 ;\n    \}"
            continue
        }
        if {$direction eq "input"} {
            puts $out "      capacitance : 0.0008 ;"
            foreach {type value} [list setup_rising $delay hold_rising $hold_ns] {
                puts $out "      timing () \{\n        related_pin : \"clk\" ;\n        timing_type : $type ;"
                puts $out "        rise_constraint (scalar) \{ values (\"$value\") ; \}"
                puts $out "        fall_constraint (scalar) \{ values (\"$value\") ; \}\n      \}"
            }
        } else {
            puts $out "      max_capacitance : 0.040 ;"
            puts $out "      timing () \{\n        related_pin : \"clk\" ;\n        timing_type : rising_edge ;"
            foreach table {cell_rise cell_fall} {
                puts $out "        $table (scalar) \{ values (\"$delay\") ; \}"
            }
            foreach table {rise_transition fall_transition} {
                puts $out "        $table (scalar) \{ values (\"0.030\") ; \}"
            }
            puts $out "      \}"
        }
        puts $out "    \}"
    }
    puts $out "  \}\n\}"
    close $out
}
write_view $target/gas_tile_slow.lib slow 1.0 0.030 $ports $inside_ns
write_view $target/gas_tile_typical.lib typical 0.8 0.030 $ports $inside_ns
write_view $target/gas_tile_fast.lib fast 0.6 0.030 $ports $inside_ns
puts "placeholder: wrote $target/gas_tile.lef and Liberty views, $width x $height um, pin pitch $pitch um"
