# ============================================================================
# floorplan.tcl : corr_top outline, tile array, SRAMs, pins and scan flops
# ============================================================================

source flow/corr_top/setup.tcl
open_netlist $build_dir/1_synth.v

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Hard macros by query
# ----------------------------------------------------------------------------
# Tile t is g_tile[t].u_tile, and bank t's register file sits in g_bank[t].
# The database keeps the brackets of these names escaped.
set tiles {}
set bank_rams {}
set servo_rams {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    switch [[$inst getMaster] getName] {
        corr_tile {
            regexp {^g_tile\\?\[([0-9]+)} $name -> index
            dict set tiles $index $inst
        }
        fakeregfile_128x64 {
            regexp {^g_bank\\?\[([0-9]+)} $name -> index
            dict set bank_rams $index $inst
        }
        fakeram7_128x64 {
            lappend servo_rams $inst
        }
    }
}
if {[dict size $tiles] != 16 || [dict size $bank_rams] != 16 || [llength $servo_rams] != 1} {
    error "floorplan: found [dict size $tiles] tiles, [dict size $bank_rams] bank SRAMs\
        and [llength $servo_rams] servo SRAMs, against 16, 16 and 1"
}
set servo_ram [lindex $servo_rams 0]

proc width_um {inst}  { expr {double([[$inst getMaster] getWidth]) / $::dbu} }
proc height_um {inst} { expr {double([[$inst getMaster] getHeight]) / $::dbu} }

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The tile outlines, the SRAMs and the top's own cells cover 54% of the core.
# Each flop counts at the area of its scan twin, since the swap below
# enlarges the flops inside a fixed outline.
set utilization 0.54
set aspect      1.2
set margin      1.08

set macro_area 0.0
foreach inst [concat [dict values $tiles] [dict values $bank_rams] $servo_ram] {
    set macro_area [expr {$macro_area + [width_um $inst] * [height_um $inst]}]
}
set cell_area   [expr {[cell_area] - $macro_area + [scan_swap_growth]}]
set core_needed [expr {($macro_area + $cell_area) / $utilization}]

# Height over width is 1.2 for the die. The height is a whole number of
# 2.16 um steps (8 rows), the width of 0.432 um (8 sites).
set sum    [expr {2 * $margin * (1 + $aspect)}]
set width  [expr {($sum + sqrt($sum * $sum - 4 * $aspect * (4 * $margin * $margin - $core_needed))) / (2 * $aspect)}]
set height [expr {2.16 * ceil($aspect * $width / 2.16)}]
set width  [expr {0.432 * round($height / $aspect / 0.432)}]
set width  [format %.3f $width]
set height [format %.3f $height]
puts [format "floorplan: macros %.0f um2, cells %.0f um2, core %.0f um2 at %.0f%%" \
    $macro_area $cell_area $core_needed [expr {100 * $utilization}]]
puts "floorplan: die $width x $height um"

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $kit/openRoad/make_tracks.tcl

set core_left   $margin
set core_bottom $margin
set core_right  [expr {$width - $margin}]
set core_top    [expr {$height - $margin}]

# ----------------------------------------------------------------------------
# Strips and tile array
# ----------------------------------------------------------------------------
# Array columns A to D run west to east and rows 0 to 3 north to south. Each
# list gives the logical tiles of one column from row 0 down.
set slots {
    A {0 4 1 5}
    B {2 6 7 10}
    C {3 8 9 12}
    D {11 13 14 15}
}
# Macro pins must lie on the routing tracks, which run at 0.048 um from the
# die's origin on M4 and M5, so every macro stands on that grid. The tile
# is a whole number of tracks in both sizes, and the channels are 9.984 um,
# the widest such gap within the plan's 10 um.
set channel [expr {0.048 * floor(10.0 / 0.048)}]

set any_tile    [lindex [dict values $tiles] 0]
set tile_width  [width_um $any_tile]
set tile_height [height_um $any_tile]
set array_width  [expr {4 * $tile_width + 3 * $channel}]
set array_height [expr {4 * $tile_height + 3 * $channel}]

# Each bank's register file stands beside the mouth of the channel east of
# its tile, with room for the read-add-write logic between its pins and the
# mouth. Column D's mouth lies in the east strip, which is sized to hold the
# register file east of it. The west strip takes the rest of the width.
set any_bank_ram [lindex [dict values $bank_rams] 0]
set bank_ram_width  [width_um $any_bank_ram]
set bank_ram_height [height_um $any_bank_ram]
set bank_room  12.0
set halo       2.0

set east_strip  [expr {0.432 * ceil(($channel + $bank_room + $bank_ram_width + $halo) / 0.432)}]
set west_strip  [expr {$core_right - $core_left - $array_width - $east_strip}]
set north_strip [expr {($core_top - $core_bottom - $array_height) / 2}]
if {$west_strip < 20 || $north_strip < $bank_ram_height + 2 * $halo} {
    error "floorplan: strips of $west_strip um (west) and $north_strip um (north and south) are too narrow"
}

# The array's corner sits on the site and row grid and on the tracks,
# which meet every 0.432 um across and every 2.16 um up.
set array_left   [expr {0.432 * round(($core_left + $west_strip) / 0.432)}]
set array_bottom [expr {2.16 * round(($core_bottom + $north_strip) / 2.16)}]
set array_right  [expr {$array_left + $array_width}]
set array_top    [expr {$array_bottom + $array_height}]
puts [format "floorplan: strips west %.1f, east %.1f, north %.1f, south %.1f um" \
    [expr {$array_left - $core_left}] [expr {$core_right - $array_right}] \
    [expr {$core_top - $array_top}] [expr {$array_bottom - $core_bottom}]]

proc tile_left {column} {
    expr {$::array_left + $column * ($::tile_width + $::channel)}
}
proc tile_bottom {row} {
    expr {$::array_bottom + (3 - $row) * ($::tile_height + $::channel)}
}

# Tiles are placed as computed, since the grid above already holds them.
set column 0
foreach {name column_tiles} $slots {
    set row 0
    foreach t $column_tiles {
        set x [format %.3f [tile_left $column]]
        set y [format %.3f [tile_bottom $row]]
        place_macro -macro_name [[dict get $tiles $t] getName] -location [list $x $y] -orientation R0 -exact
        dict set tile_slot $t [list $column $row]
        incr row
    }
    incr column
}

# ----------------------------------------------------------------------------
# Bank register files
# ----------------------------------------------------------------------------
# A mouth serves the two tiles of one column and strip. The nearer row's
# register file stands west of the mouth, mirrored so that its pins face
# east, and the other row's east of it, pins facing west.
#
# An SRAM's signal pins are 0.024 um deep on M4 at its edge, and its supply
# bars start 0.048 um inside it. Where an M5 track crosses a pin, the router
# drops a via onto it whose M4 pad reaches the bars, which left 2,949 spacing
# faults and shorts at the eight SRAMs so placed. Each SRAM therefore stands
# with the middle of its pins halfway between two M5 tracks (which start
# 0.012 um from the origin at a 0.048 um pitch), and its pins are entered on
# M4 from outside.
set north_middle [expr {($array_top + $core_top) / 2}]
set south_middle [expr {($core_bottom + $array_bottom) / 2}]

proc sram_x {x width orientation} {
    set pins [expr {$orientation eq "MY" ? $x + $width - 0.012 : $x + 0.012}]
    set pins [expr {0.048 * round(($pins - 0.036) / 0.048) + 0.036}]
    expr {$orientation eq "MY" ? $pins - $width + 0.012 : $pins - 0.012}
}

dict for {t slot} $tile_slot {
    lassign $slot column row
    set mouth_left  [expr {[tile_left $column] + $tile_width}]
    set mouth_right [expr {$mouth_left + $channel}]
    if {$row == 0 || $row == 3} {
        set x [expr {$mouth_left - $bank_room - $bank_ram_width}]
        set orientation MY
    } else {
        set x [expr {$mouth_right + $bank_room}]
        set orientation R0
    }
    set middle [expr {$row < 2 ? $north_middle : $south_middle}]
    set x [sram_x $x $bank_ram_width $orientation]
    set y [expr {2.16 * round(($middle - $bank_ram_height / 2) / 2.16)}]
    place_macro -macro_name [[dict get $bank_rams $t] getName] \
        -location [list [format %.3f $x] [format %.3f $y]] -orientation $orientation -exact
}

# ----------------------------------------------------------------------------
# Servo SRAM
# ----------------------------------------------------------------------------
# Mid-height in the west strip, its pins facing west to the counters, the
# servo pipeline and the thr_ pins.
set x [sram_x [expr {($core_left + $array_left - [width_um $servo_ram]) / 2}] [width_um $servo_ram] R0]
set y [expr {2.16 * round(($core_top + $core_bottom - [height_um $servo_ram]) / 2 / 2.16)}]
place_macro -macro_name [$servo_ram getName] \
    -location [list [format %.3f $x] [format %.3f $y]] -orientation R0 -exact

foreach inst [concat [dict values $tiles] [dict values $bank_rams] $servo_ram] {
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Halos, channels and taps
# ----------------------------------------------------------------------------
# Rows are cut back by the halo around every macro, which keeps cells off
# the edges where the pins are reached. The channels keep their rows for the
# repeaters of the wires that run through them, under soft blockages that
# the placer keeps clear and the repairs may fill.
tapcell -distance 25 -halo_width_x $halo -halo_width_y $halo \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master  TAPCELL_ASAP7_75t_R

# Where a vertical channel meets a strip, the rows within the halo of the
# array's edge are 6 um stubs fed by a single strap. Clock buffers placed
# there dropped 2.0% of the supply, so these stubs and their taps go.
proc overlaps {box x1 y1 x2 y2} {
    expr {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2}
}
proc remove_rows {x1 y1 x2 y2} {
    lassign [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $::dbu)} }] x1 y1 x2 y2
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_R" && [overlaps [$inst getBBox] $x1 $y1 $x2 $y2]} {
            odb::dbInst_destroy $inst
        }
    }
    foreach row [$::block getRows] {
        if {[overlaps [$row getBBox] $x1 $y1 $x2 $y2]} {
            odb::dbRow_destroy $row
        }
    }
}
for {set column 0} {$column < 3} {incr column} {
    set x1 [expr {[tile_left $column] + $tile_width}]
    set x2 [expr {$x1 + $channel}]
    remove_rows $x1 $array_top $x2 [expr {$array_top + $halo - 0.01}]
    remove_rows $x1 [expr {$array_bottom - $halo + 0.01}] $x2 $array_bottom
}

proc channel_blockage {x1 y1 x2 y2} {
    create_blockage -soft -region [list [format %.3f $x1] [format %.3f $y1] [format %.3f $x2] [format %.3f $y2]]
}
for {set column 0} {$column < 3} {incr column} {
    set x1 [expr {[tile_left $column] + $tile_width}]
    channel_blockage $x1 $array_bottom [expr {$x1 + $channel}] $array_top
}
for {set row 0} {$row < 3} {incr row} {
    set y2 [tile_bottom $row]
    channel_blockage $array_left [expr {$y2 - $channel}] $array_right $y2
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
source flow/corr_top/pdn.tcl

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Every pin stands where the routed top of release 1.1 put it, so that both
# grades share one footprint. There the samples, reset and clock enter on
# the west edge, the thresholds leave beside the servo, the count words
# leave at the middle of the east edge, and each tile's chains enter on the
# south edge and leave on the north edge within its column. The top's own
# 20 chains enter and leave over the west strip, and the scan stitch starts
# and ends each of them at its planned pins.
place_planned_pins flow/corr_top/pin_plan.txt

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
scan_swap scan_en

# ----------------------------------------------------------------------------
# Head regions
# ----------------------------------------------------------------------------
# Each head u_head_<column>_<north|south> is held at its channel mouth, in
# the strip between the array and the bank register files. Column A has no
# channel of its own, so its heads stand in the west strip beside the two
# tiles that each one feeds.
# A region reaches from the array's halo to that of the register files.
set head_depth [expr {($core_top - $array_top - $bank_ram_height) / 2 - 2 * $halo}]
proc unit_region {name x1 y1 x2 y2} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}] \
        [expr {round($x2 * $::dbu)}] [expr {round($y2 * $::dbu)}]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        if {[string match "$name.*" [$inst getName]]} {
            $group addInst $inst
            incr members
        }
    }
    puts "floorplan: $name holds $members cells"
}

set column 0
foreach name {a b c d} {
    if {$column == 0} {
        set x1 [expr {$array_left - $halo - $bank_room}]
        set x2 [expr {$array_left - $halo}]
        unit_region u_head_a_north $x1 [tile_bottom 1] $x2 [expr {[tile_bottom 0] + $tile_height}]
        unit_region u_head_a_south $x1 [tile_bottom 3] $x2 [expr {[tile_bottom 2] + $tile_height}]
    } else {
        set x1 [expr {[tile_left $column] - $channel - $bank_room}]
        set x2 [expr {[tile_left $column] + $bank_room}]
        unit_region u_head_${name}_north $x1 [expr {$array_top + $halo}] $x2 [expr {$array_top + $halo + $head_depth}]
        unit_region u_head_${name}_south $x1 [expr {$array_bottom - $halo - $head_depth}] $x2 [expr {$array_bottom - $halo}]
    }
    incr column
}

# ----------------------------------------------------------------------------
# East output region
# ----------------------------------------------------------------------------
# The count registers stand in the east strip beside their pins. Left free,
# timing-driven placement pulled up to eight of them 50 to 130 um along the
# north and south strips toward the merge, where one took another tap's
# leaf and, in the 1.2 GHz grade, missed the 400 ps output budget by 16.5 ps
# after global routing.
set east_middle [expr {$height / 2}]
unit_region u_east [expr {$array_right + $halo}] [expr {$east_middle - 50}] $core_right [expr {$east_middle + 50}]

save_stage 2_floorplan
