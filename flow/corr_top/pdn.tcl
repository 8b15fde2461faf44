# ============================================================================
# pdn.tcl : corr_top power grid from rails to M9 pins
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# M1 and M2 rails and M5 and M6 straps as in the tile, in the strips and
# channels. M7 to M9 run over the whole die, and the supply pins are the M9
# straps. M8 and M9 carry no signals and cover two thirds of their layers.
# Straps 2.0 um wide at 1.0 um spacing took the static drop with bumps
# 50 um apart from 5.0% to 2.1%. A bump feeds the M9 straps under its pad,
# and much of the drop that remained lay where the current of a bump's area
# crowds into those straps: where no M8 strap of the rail ran under the
# feed point, it had to run along the M9 strap to the next one, 6 um on.
# M8 straps of 0.96 um at 0.5 um spacing (under the 1.0 um width that calls
# for 1.0 um of spacing) cover the same share and leave no gap of a rail
# wider than 2 um, so every feed point has an M8 strap of its rail beneath.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe  -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe  -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe  -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe  -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
set m8_width 0.96
add_pdn_stripe  -grid core -layer M8 -width $m8_width -spacing 0.5 -pitch 2.92 -offset 4.0

# The 1.2 GHz grade widens the M9 straps to 4.0 um at a 10 um pitch (80% of
# the layer against 67%), which took the grade's worst VSS drop at the
# nominal bump alignment from 1.58% to 1.35%, with the tiles taken at
# 11.2 mW. M8 stays, since at its 2.0 um limit of width the 1.0 um spacing
# gives no more cover than now.
lassign $m9_straps m9_width m9_spacing m9_pitch
add_pdn_stripe  -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset 4.0

# Vias above M6 take wider cut pitches than pdngen's own, which break the
# V6 spacing rule and the GDS check of V8.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
# The tile's supply pins are its M6 straps, which the M7 straps cross. The
# core grid keeps 1 um off the tiles, since an M5 strap that began 0.1 um
# above a tile's edge shut in the M5 pin beneath it.
define_pdn_grid -name tile -macro -cells corr_tile -voltage_domains CORE -halo 1.0
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# The SRAMs' supply pins are M4 bars across the macro, which M5 straps of
# their own cross and join to the core's M6. Each SRAM draws 3 mW through
# an area of 8.4 x 33.6 um, so it also gets M7 straps of its own down to
# M6 and up to M8, and M5 straps twice as dense and nearly twice as wide.
define_pdn_grid -name sram -macro -cells {fakeregfile_128x64 fakeram7_128x64} -voltage_domains CORE
add_pdn_stripe  -grid sram -layer M5 -width 0.216 -spacing 0.096 -pitch 1.35 -offset 0.5
add_pdn_stripe  -grid sram -layer M7 -width 0.544 -spacing 0.544 -pitch 2.72 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8}

pdngen

# ----------------------------------------------------------------------------
# Strips
# ----------------------------------------------------------------------------
# The north and south strips hold the banks' register files and logic and
# draw the most current per area. With a bump row of a rail half a pitch
# from the die's edge, that current runs up to 50 um along the strip to
# its bumps, on the M9 straps (a third of the width for each rail) and the
# sparse M7 straps. Across each strip, M7 straps of both rails are added
# between the core's (a pair every 2.7 um in place of every 10.8 um), with
# vias to the M6 and M8 straps that they cross, as pdngen makes them for the
# core's own M7 straps. M7 carries about 2% of its tracks in signals there.
proc strip_straps {y1 y2 x1 x2 pitch offset} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set width [expr {round(0.544 * $dbu)}]
    set gap   [expr {round(1.088 * $dbu)}]
    set y1 [expr {round($y1 * $dbu)}]
    set y2 [expr {round($y2 * $dbu)}]

    # Each rail's straps on M6 and M8, its M7 shapes, and the vias that
    # pdngen drew from M7 to M6 and to M8 on a core strap.
    set taken {}
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        set wire($name) [lindex [$net getSWires] 0]
        set bars($name) {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getBlockVia]
                    if {$via eq "NULL"} { continue }
                    set pair "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
                    set height [expr {$pair eq "M6-M7" ? round(0.288 * $dbu) : round($::m8_width * $dbu)}]
                    if {[$box getDX] == $width && [$box getDY] == $height
                        && ![info exists template($pair)]} {
                        set template($pair) $via
                    }
                    continue
                }
                set layer [[$box getTechLayer] getName]
                if {$layer eq "M6" || $layer eq "M8"} {
                    lappend bars($name) [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                } elseif {$layer eq "M7"} {
                    lappend taken [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
                }
            }
        }
    }
    foreach pair {M6-M7 M7-M8} {
        if {![info exists template($pair)]} {
            error "pdn: no $pair via on a core M7 strap to copy"
        }
    }

    # Macros keep their own grids: no strap over one or within 1 um of it.
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set bbox [$inst getBBox]
            lappend taken [list [expr {[$bbox xMin] - $dbu}] [expr {[$bbox xMax] + $dbu}] \
                [expr {[$bbox yMin] - $dbu}] [expr {[$bbox yMax] + $dbu}]]
        }
    }

    set straps 0
    set vias 0
    set step [expr {round($pitch * $dbu)}]
    for {set x [expr {round(($x1 + $offset) * $dbu)}]} \
        {$x + $gap + $width <= round($x2 * $dbu)} {incr x $step} {
        set lo [expr {$x - round(0.544 * $dbu)}]
        set hi [expr {$x + $gap + $width + round(0.544 * $dbu)}]
        set clear 1
        foreach span $taken {
            lassign $span a b c d
            if {$b < $lo || $a > $hi} { continue }
            if {$d < $y1 || $c > $y2} { continue }
            set clear 0
            break
        }
        if {!$clear} { continue }
        foreach name {VDD VSS} left [list $x [expr {$x + $gap}]] {
            set right [expr {$left + $width}]
            odb::dbSBox_create $wire($name) [[ord::get_db_tech] findLayer M7] \
                $left $y1 $right $y2 STRIPE
            incr straps
            set centre [expr {($left + $right) / 2}]
            foreach bar $bars($name) {
                lassign $bar layer bx1 by1 bx2 by2
                if {$bx1 > $left || $bx2 < $right || $by1 < $y1 || $by2 > $y2} { continue }
                set pair [expr {$layer eq "M6" ? "M6-M7" : "M7-M8"}]
                odb::dbSBox_create $wire($name) $template($pair) $centre \
                    [expr {($by1 + $by2) / 2}] STRIPE
                incr vias
            }
        }
    }
    puts [format "pdn: %d M7 straps and %d vias added between %.2f and %.2f um" \
        $straps $vias [expr {$y1 / double($dbu)}] [expr {$y2 / double($dbu)}]]
    if {$straps == 0} {
        error "pdn: no strip strap could be placed"
    }
}

strip_straps $core_bottom [expr {$array_bottom - $halo}] $core_left $core_right 2.7 2.0
strip_straps [expr {$array_top + $halo}] $core_top $core_left $core_right 2.7 2.0
