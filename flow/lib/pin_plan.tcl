# ============================================================================
# pin_plan.tcl : pins placed from a level's committed plan
# ============================================================================

# The pin's rectangle is drawn in database units as planned. A centre on a
# half unit, as the top's 0.069 um wide M6 pins have, left place_pin one
# unit wider than the plan.
proc place_planned_pin {name layer x y width height} {
    set block [ord::get_db_block]
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "place_planned_pins: no port $name"
    }
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$tech_layer eq "NULL"} {
        error "place_planned_pins: no layer $layer"
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set x2 [expr {round($x * 2 * $dbu)}]
    set y2 [expr {round($y * 2 * $dbu)}]
    set w  [expr {round($width * $dbu)}]
    set h  [expr {round($height * $dbu)}]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $tech_layer [expr {($x2 - $w) / 2}] [expr {($y2 - $h) / 2}] \
        [expr {($x2 + $w) / 2}] [expr {($y2 + $h) / 2}]
    $bpin setPlacementStatus PLACED
}

# Each plan line "pin NAME LAYER EDGE X Y WIDTH HEIGHT" gives one pin's
# rectangle by its centre and size in um (scripts/pin_plan.py writes the
# plan). A plan whose outline differs from the die stops the stage.
proc place_planned_pins {plan} {
    set block [ord::get_db_block]
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set handle [open $plan]
    set placed 0
    foreach line [split [read $handle] \n] {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            outline {
                set wanted [lmap value [lrange $words 1 4] { expr {round($value * $dbu)} }]
                set actual [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
                if {$wanted ne $actual} {
                    error "place_planned_pins: $plan plans the outline $wanted, the die is $actual"
                }
            }
            pin {
                lassign $words - name layer edge x y width height
                place_planned_pin $name $layer $x $y $width $height
                incr placed
            }
        }
    }
    close $handle

    set unplaced {}
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        if {[llength [$bterm getBPins]] == 0} {
            lappend unplaced [$bterm getName]
        }
    }
    if {[llength $unplaced]} {
        error "place_planned_pins: [llength $unplaced] pins are not in $plan: [lrange $unplaced 0 4]"
    }
    puts "place_planned_pins: $placed pins from $plan"
}
