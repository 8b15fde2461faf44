# ============================================================================
# spares.tcl : spare cell clusters and revision cells
# ============================================================================

# ----------------------------------------------------------------------------
# Cluster contents
# ----------------------------------------------------------------------------
# Kind, master and count of a standard cluster. Every input is tied: the
# NAND2 and AOI22 inputs high, the rest low, flop clocks and data included,
# so that both tie cells of a cluster drive loads.
set spare_mix {
    inv   INVx2_ASAP7_75t_R    2
    nand2 NAND2x1_ASAP7_75t_R  2
    nor2  NOR2x1_ASAP7_75t_R   2
    aoi22 AOI22x1_ASAP7_75t_R  1
    oai22 OAI22x1_ASAP7_75t_R  1
    xor2  XOR2x1_ASAP7_75t_R   1
    buf   BUFx4_ASAP7_75t_R    1
    dff   DFFHQNx1_ASAP7_75t_R 2
}
set spare_tied_high {nand2 aoi22}

# ----------------------------------------------------------------------------
# Standard-cell area
# ----------------------------------------------------------------------------
# Core boxes in DBU and the macros' boxes grown by their halo
proc spare_core {} {
    set core [[ord::get_db_block] getCoreArea]
    list [$core xMin] [$core yMin] [$core xMax] [$core yMax]
}

proc spare_keepouts {halo} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set grow [expr {round($halo * $dbu)}]
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
            [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
    }
    return $boxes
}

proc spare_free {x y core keepouts} {
    lassign $core x1 y1 x2 y2
    if {$x < $x1 || $x > $x2 || $y < $y1 || $y > $y2} {
        return 0
    }
    foreach box $keepouts {
        lassign $box bx1 by1 bx2 by2
        if {$x > $bx1 && $x < $bx2 && $y > $by1 && $y < $by2} {
            return 0
        }
    }
    return 1
}

# A point inside a keep-out moves to the nearest free point just outside
# one of its edges.
proc spare_snap {x y core keepouts step} {
    if {[spare_free $x $y $core $keepouts]} {
        return [list $x $y]
    }
    for {set radius $step} {$radius < 100 * $step} {incr radius $step} {
        foreach {dx dy} {1 0 -1 0 0 1 0 -1 1 1 -1 1 1 -1 -1 -1} {
            set px [expr {$x + $dx * $radius}]
            set py [expr {$y + $dy * $radius}]
            if {[spare_free $px $py $core $keepouts]} {
                return [list $px $py]
            }
        }
    }
    return {}
}

# ----------------------------------------------------------------------------
# Cluster sites
# ----------------------------------------------------------------------------
# The sites stand on a grid over the core whose cells have a half diagonal
# within the reach less the spread of a legalized cluster. A grid cell
# without free area gets no cluster, and one whose centre lies in a
# keep-out gets it at the nearest free point. Free points still out of
# reach then get a cluster of their own, so that no hole remains.
proc spare_sites {reach spread halo} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [spare_core]
    set keepouts [spare_keepouts $halo]
    lassign $core x1 y1 x2 y2
    set width  [expr {$x2 - $x1}]
    set height [expr {$y2 - $y1}]
    set limit  [expr {2.0 * ($reach - $spread) * $dbu}]

    set best {}
    for {set columns 1} {$columns <= 100} {incr columns} {
        set cell_width [expr {double($width) / $columns}]
        if {$cell_width > $limit} continue
        set rows [expr {int(ceil($height / sqrt($limit * $limit - $cell_width * $cell_width)))}]
        if {$best eq "" || $columns * $rows < [lindex $best 0] * [lindex $best 1]} {
            set best [list $columns $rows]
        }
    }
    lassign $best columns rows
    set cell_width  [expr {double($width) / $columns}]
    set cell_height [expr {double($height) / $rows}]

    set step [expr {round(2.0 * $dbu)}]
    set sites {}
    for {set i 0} {$i < $columns} {incr i} {
        for {set j 0} {$j < $rows} {incr j} {
            set left   [expr {$x1 + $i * $cell_width}]
            set bottom [expr {$y1 + $j * $cell_height}]
            set free 0
            for {set x [expr {$left + $step / 2}]} {$x < $left + $cell_width && !$free} {set x [expr {$x + $step}]} {
                for {set y [expr {$bottom + $step / 2}]} {$y < $bottom + $cell_height} {set y [expr {$y + $step}]} {
                    if {[spare_free $x $y $core $keepouts]} {
                        set free 1
                        break
                    }
                }
            }
            if {!$free} continue
            set site [spare_snap [expr {round($left + $cell_width / 2)}] [expr {round($bottom + $cell_height / 2)}] \
                $core $keepouts $step]
            if {$site ne ""} {
                lappend sites $site
            }
        }
    }
    set from_grid [llength $sites]

    set covered [expr {($reach - $spread) * $dbu}]
    for {set x [expr {$x1 + $step / 2}]} {$x < $x2} {set x [expr {$x + $step}]} {
        for {set y [expr {$y1 + $step / 2}]} {$y < $y2} {set y [expr {$y + $step}]} {
            if {![spare_free $x $y $core $keepouts]} continue
            set near 0
            foreach site $sites {
                if {hypot($x - [lindex $site 0], $y - [lindex $site 1]) <= $covered} {
                    set near 1
                    break
                }
            }
            if {!$near} {
                lappend sites [list [expr {round($x)}] [expr {round($y)}]]
            }
        }
    }
    puts "spare_sites: grid of $columns by $rows, $from_grid sites on it and [expr {[llength $sites] - $from_grid}] added"
    return $sites
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# Cells of one cluster or group go side by side along the row, centred on
# the site, and the legalizer settles them with the rest.
proc spare_cell {name master x y} {
    set block [ord::get_db_block]
    set lib_master [[ord::get_db] findMaster $master]
    if {$lib_master eq "NULL"} {
        error "spares: no master $master"
    }
    set inst [odb::dbInst_create $block $lib_master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc spare_cluster {index x y mix} {
    global spare_tied_high
    set block [ord::get_db_block]
    set width 0
    foreach {kind master count} $mix {
        set width [expr {$width + $count * [[[ord::get_db] findMaster $master] getWidth]}]
    }
    set x [expr {$x - $width / 2}]
    set high [spare_cell spare_${index}_tiehi TIEHIx1_ASAP7_75t_R $x $y]
    set low  [spare_cell spare_${index}_tielo TIELOx1_ASAP7_75t_R $x $y]
    set high_net [odb::dbNet_create $block spare_${index}_high]
    set low_net  [odb::dbNet_create $block spare_${index}_low]
    [$high findITerm H] connect $high_net
    [$low findITerm L] connect $low_net
    set kept [list $high $low]

    set offset 0
    foreach {kind master count} $mix {
        for {set i 0} {$i < $count} {incr i} {
            set inst [spare_cell spare_${index}_${kind}_$i $master [expr {$x + $offset}] $y]
            set offset [expr {$offset + [[$inst getMaster] getWidth]}]
            set net [expr {$kind in $spare_tied_high ? $high_net : $low_net}]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                    $iterm connect $net
                }
            }
            if {$kind ne "dff"} {
                lappend kept $inst
            }
        }
    }

    # The gates and tie cells are kept from removal, resizing and buffering.
    # The flops are left free, since a kept flop stops the tree builder.
    foreach inst $kept {
        $inst setDoNotTouch 1
    }
    $high_net setDoNotTouch 1
    $low_net setDoNotTouch 1
}

# insert_spares REACH HALO EXTRA places standard clusters over the level's
# own standard-cell area, and then the clusters of EXTRA, a list of
# {x_um y_um mix} with a mix in the form of spare_mix.
proc insert_spares {reach halo {extra {}}} {
    global spare_mix
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set index 0
    foreach site [spare_sites $reach 2.5 $halo] {
        spare_cluster $index {*}$site $spare_mix
        incr index
    }
    set standard $index
    foreach cluster $extra {
        lassign $cluster x y mix
        spare_cluster $index [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $mix
        incr index
    }
    global_connect
    puts "insert_spares: $standard standard clusters and [expr {$index - $standard}] others"
}

# insert_revision_cells COUNT X Y places COUNT pairs of a TIEHI and a TIELO
# in rows of eight pairs from (X, Y) in um, both outputs open.
proc insert_revision_cells {count x y} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set left [expr {round($x * $dbu)}]
    set row  [expr {round(0.27 * $dbu)}]
    set offset 0
    for {set bit 0} {$bit < $count} {incr bit} {
        set cell_y [expr {round($y * $dbu) + ($bit / 8) * $row}]
        if {$bit % 8 == 0} {
            set offset 0
        }
        foreach {suffix master} {hi TIEHIx1_ASAP7_75t_R lo TIELOx1_ASAP7_75t_R} {
            set inst [spare_cell revision_${bit}_$suffix $master [expr {$left + $offset}] $cell_y]
            set offset [expr {$offset + [[$inst getMaster] getWidth]}]
            $inst setDoNotTouch 1
        }
    }
    global_connect
    puts "insert_revision_cells: $count pairs from ($x, $y) um"
}

# Centre in um of the cells whose names start with one of the prefixes
proc unit_centre {prefixes} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        foreach prefix $prefixes {
            if {[string first $prefix $name] == 0} {
                set box [$inst getBBox]
                set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
                set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
                incr count
                break
            }
        }
    }
    if {$count == 0} {
        error "unit_centre: no cell starts with $prefixes"
    }
    list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]
}

# The spares and revision cells are legalized once, while the channels are
# still free of repair buffers, and then kept in place. Left movable, the
# clusters in the channels spread over up to 60 um among the repeaters.
proc fix_spares {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^(spare|revision)_[0-9]+_} [$inst getName]]} {
            $inst setPlacementStatus FIRM
            incr count
        }
    }
    puts "fix_spares: $count cells kept in place"
}
