# Stabilizer floorplan

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Find the field and strip macros by master and instance name
set field_macros [dict create]
set strip_macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    if {[regexp {^u_field([0-7])\.u_macro$} [$inst getName] -> index]} {
        dict set field_macros $index $inst
    } elseif {[regexp {^u_strip([01])\.u_macro$} [$inst getName] -> index]} {
        dict set strip_macros $index $inst
    } else {
        error "floorplan: $sram_master instance [$inst getName] has no place in the plan"
    }
}
if {[dict size $field_macros] != 8 || [dict size $strip_macros] != 2} {
    error "floorplan: found [dict size $field_macros] field and [dict size $strip_macros] strip macros, expected 8 and 2"
}

set master [[ord::get_db] findMaster $sram_master]
set macro_width [ord::dbu_to_microns [$master getWidth]]
set macro_height [ord::dbu_to_microns [$master getHeight]]
set macro_area [expr {10 * $macro_width * $macro_height}]

foreach library [[ord::get_db] getLibs] {
    if {[$library findSite $site] ne "NULL"} {
        set row_site [$library findSite $site]
    }
}
set site_width [ord::dbu_to_microns [$row_site getWidth]]
set row_height [ord::dbu_to_microns [$row_site getHeight]]

proc snap {value step} {
    expr {round($value / $step) * $step}
}

# Size the die as a 3:2 rectangle whose core, one margin inside it, holds the macros and the frozen
# cell area at the planned utilization: (1.5 h - 2 m) (h - 2 m) = core area
set core_area_goal [expr {$macro_area + $frozen_cell_area / $utilization}]
set margin_sum [expr {2 * $core_margin}]
set linear [expr {-$margin_sum * (1 + $aspect_ratio)}]
set constant [expr {$margin_sum * $margin_sum - $core_area_goal}]
set die_height_goal [expr {(-$linear + sqrt($linear * $linear - 4 * $aspect_ratio * $constant)) / (2 * $aspect_ratio)}]

# Four field macros and three equal channels fill the core's width
set channel [snap [expr {($aspect_ratio * $die_height_goal - $margin_sum - 4 * $macro_width) / 3.0}] $site_width]
set core_width [expr {4 * $macro_width + 3 * $channel}]
set die_width [expr {$core_width + $margin_sum}]
set die_height [snap [expr {$die_width / $aspect_ratio}] 0.005]
set core_height [snap [expr {$die_height - $margin_sum}] $row_height]

# Put the die at the origin and the core on the site and row grid inside it, with about one
# margin on every side
set die_left 0.0
set die_bottom 0.0
set core_left [expr {ceil($core_margin / $site_width) * $site_width}]
set core_bottom [snap [expr {($die_height - $core_height) / 2.0}] $row_height]
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site $site \
    -die_area [list $die_left $die_bottom [expr {$die_left + $die_width}] [expr {$die_bottom + $die_height}]] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
puts [format "floorplan: die %.3f x %.3f um, aspect %.5f, area %.0f um2" $die_width $die_height \
    [expr {$die_width / $die_height}] [expr {$die_width * $die_height}]]

# Lay the tracks half a pitch off the rows' grid, counted from the die corner
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    set x_pitch [ord::dbu_to_microns [$layer getPitchX]]
    set y_pitch [ord::dbu_to_microns [$layer getPitchY]]
    make_tracks [$layer getName] -x_pitch $x_pitch -y_pitch $y_pitch \
        -x_offset [expr {fmod($x_pitch / 2 - $die_left + 100 * $x_pitch, $x_pitch)}] \
        -y_offset [expr {fmod($y_pitch / 2 - $die_bottom + 100 * $y_pitch, $y_pitch)}]
}

set free_area [expr {$core_width * $core_height - $macro_area}]
puts [format "floorplan: core %.2f x %.2f um, channel %.2f um, utilization %.4f of %.0f um2 free" \
    $core_width $core_height $channel [expr {$frozen_cell_area / $free_area}] $free_area]

# Place the field macros flush with the north and south core edges, pins toward the band
set north_row [expr {$core_top - $macro_height}]
set south_row $core_bottom
foreach {index inst} $field_macros {
    set column [expr {$index % 4}]
    set x [expr {$core_left + $column * ($macro_width + $channel)}]
    if {$index < 4} {
        set orientation [expr {$column % 2 ? "R0" : "MY"}]
        set y $north_row
    } else {
        set orientation [expr {$column % 2 ? "MX" : "R180"}]
        set y $south_row
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# Place the strip macros turned at the ends of the central band, flush with the core's west and
# east edges. Cells beside their outer sides would reach the band only through the gaps, so the band
# takes that area. Their outer sides carry only port-1 pins, whose tie wires run in the margin.
set band_bottom [expr {$south_row + $macro_height}]
set band_top $north_row
set gap [expr {($band_top - $band_bottom - $macro_width) / 2.0}]
set strip_bottom [snap [expr {$band_bottom + $gap}] $row_height]
set strip_top [expr {$strip_bottom + $macro_width}]
set strip_west $core_left
set strip_east [expr {floor(($core_right - $macro_height - $core_left) / $site_width) * $site_width + $core_left}]
place_macro -macro_name [[dict get $strip_macros 0] getName] -location [list $strip_west $strip_bottom] -orientation R90 -exact
place_macro -macro_name [[dict get $strip_macros 1] getName] -location [list $strip_east $strip_bottom] -orientation R270 -exact
foreach inst [dict values $strip_macros] {
    $inst setPlacementStatus FIRM
}
puts [format "floorplan: band %.2f um, gaps %.2f and %.2f um beside the strip macros" \
    [expr {$band_top - $band_bottom}] [expr {$strip_bottom - $band_bottom}] [expr {$band_top - $strip_top}]]

# Cut the rows around the macros and place the taps
tapcell -distance $tap_distance -tapcell_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Keep the placer out of the channel mouths, where every channel net turns into the band, and
# out of the gaps beside the strip macros, which carry the dilation bus and the corner macros' port nets.
# Logic that the placer spreads into a channel or gap adds its own nets to those passages.
proc soft_blockage {left bottom right top} {
    set blockage [odb::dbBlockage_create [ord::get_db_block] \
        [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
        [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]]
    $blockage setSoft
}
set mouth_depth [expr {$keep_channels_free ? $macro_height : $channel}]
for {set column 0} {$column < 3} {incr column} {
    set left [expr {$core_left + ($column + 1) * $macro_width + $column * $channel}]
    soft_blockage $left $band_top [expr {$left + $channel}] [expr {$band_top + $mouth_depth}]
    soft_blockage $left [expr {$band_bottom - $mouth_depth}] [expr {$left + $channel}] $band_bottom
}
if {$keep_gaps_free} {
    foreach {left right} [list $core_left [expr {$strip_west + $macro_height}] $strip_east $core_right] {
        soft_blockage $left $band_bottom $right $strip_bottom
        soft_blockage $left $strip_top $right $band_top
    }
}

# Place the pins where release 1.1 put them, so that every release of the die keeps its pins: the
# dilation bus in the gaps beside S0, the upsampler's beside S1, the rest south. Each shape is
# drawn as the plan gives it, since the pin placer lengthens small pins about their centre.
proc frozen_pin {name layer left bottom right top} {
    set term [[ord::get_db_block] findBTerm $name]
    if {$term eq "NULL"} {
        error "floorplan: the pin plan names $name, which is no port"
    }
    foreach pin [$term getBPins] {
        odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $term]
    odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] \
        [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]
    $pin setPlacementStatus FIRM
}
source [file join $flow_root flow $flow_block pins.tcl]
set placed_pins [llength [lmap term [[ord::get_db_block] getBTerms] {
    expr {[[$term getNet] getSigType] in {POWER GROUND} || [$term getFirstPinPlacementStatus] eq "NONE" ? [continue] : $term}
}]]
if {$placed_pins != [llength [get_ports *]]} {
    error "floorplan: the pin plan places $placed_pins of [llength [get_ports *]] ports"
}

# Join every supply pin to the two supply nets
add_global_connection -net $power_net -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net $ground_net -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -power $power_net -ground $ground_net

# Find the supply rings of the macro, which run along its long side on met4
proc ring_offsets {master pin} {
    set offsets {}
    foreach mpin [[$master findMTerm $pin] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "met4"} {
                lappend offsets [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            }
        }
    }
    lsort -real $offsets
}
lassign [ring_offsets $master vssd1] ground_first ground_last
lassign [ring_offsets $master vccd1] power_first power_last

# Space the met5 straps so that a ground strap runs along the outer ground ring of the turned strip
# macros at their south end and a power strap along the inner power ring at their north end. The other
# two rings lie too close to these for a strap of their own, and each ring is closed inside the macro.
set ring_span [expr {$power_last - $ground_first}]
set strap_pitch [expr {round($ring_span / (round($ring_span / 27.2 - 0.5) + 0.5) * 100) / 100.0}]
set ground_base [expr {$strip_bottom + $ground_first - $core_bottom}]

# Lay the grid: met4 straps over the rows, met5 straps across the die to its west and east edges.
# Each met4 strap reaches the rails through a via stack at every row, whose met2 and met3 pads cut
# the horizontal tracks of the band, so the straps of one net stand 108.56 um apart: a rail fed
# from both ends over that span drops well under 0.1 mV, and nearly all of the drop is on met5.
define_pdn_grid -name core
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 108.56 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch $strap_pitch \
    -offset [expr {fmod($ground_base, $strap_pitch)}] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Join the macros' met4 rings to the met5 straps that cross them or run along them
define_pdn_grid -name macros -macro -default -halo $macro_halo -grid_over_boundary
add_pdn_connect -grid macros -layers {met4 met5}

pdngen

# Check that power enters only at the met5 strap ends on the west and east edges
set die [$block getDieArea]
foreach net_name [list $power_net $ground_net] {
    set ends 0
    foreach pin [[$block findBTerm $net_name] getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ne "met5" || ([$box xMin] != [$die xMin] && [$box xMax] != [$die xMax])} {
                error "floorplan: $net_name has a pin away from the west and east strap ends"
            }
            incr ends
        }
    }
    puts "floorplan: $ends met5 strap ends feed $net_name"
}
