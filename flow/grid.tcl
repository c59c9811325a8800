read_db $::env(INPUT)

# ROWS AND TAPS
# Rows are cut around each macro, and pieces too short for a tap go with them, as do
# pieces that reach into the hard keep-outs of the gaps. With FLOORPLAN_FROM the rows are
# that database's, cut already.
set halo $::env(MACRO_HALO)
if {$::env(FLOORPLAN_FROM) eq ""} {
    cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width [expr {$::env(TAP_DISTANCE) + 1}]
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        foreach blockage [[ord::get_db_block] getBlockages] {
            if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
                continue
            }
            set keep_out [$blockage getBBox]
            if {[$box xMin] < [$keep_out xMax] && [$box xMax] > [$keep_out xMin]
                    && [$box yMin] < [$keep_out yMax] && [$box yMax] > [$keep_out yMin]} {
                odb::dbRow_destroy $row
                break
            }
        }
    }
}
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL)

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -pins $::env(STRAP_LAYER_HORIZONTAL)
add_pdn_stripe -grid core -layer $::env(RAIL_LAYER) -width 0.48 -followpins
add_pdn_stripe -grid core -layer $::env(STRAP_LAYER_VERTICAL) -width $::env(STRAP_WIDTH) \
    -pitch $::env(STRAP_PITCH_VERTICAL) -offset [expr {$::env(STRAP_PITCH_VERTICAL) / 2}]

# TURNED SRAM RING PAIRS
# A turned macro has the met4 sides of its rings along its top and bottom edges, parallel to
# the met5 straps, so every such edge gets a met5 pair laid on its vssd1 and vccd1 bands, read
# from the placed pin shapes. Each pair is one stripe with its own spacing, and the pairs go
# in ahead of the regular met5 straps, because pdngen drops a strap that comes within two
# spacings of a strap of the other net that is already in place.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_bottom [[$block getCoreArea] yMin]
set strap_width [expr {round($::env(STRAP_WIDTH) * $dbu)}]
set bands {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_NAME) || [$inst getOrient] ni {R90 R270 MXR90 MYR90}} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer box
            if {[$layer getName] eq $::env(STRAP_LAYER_VERTICAL) && [$box dx] > [$box dy]} {
                dict set bands [list [$box yMin] [$box yMax]] [[$iterm getNet] getName]
            }
        }
    }
}
set previous_top {}
foreach {lower upper} [lsort -integer -index 0 [dict keys $bands]] {
    lassign $lower lower_bottom lower_top
    lassign $upper upper_bottom upper_top
    if {$upper eq "" || [dict get $bands $lower] eq [dict get $bands $upper]
            || $upper_bottom - $lower_top > 2 * $strap_width} {
        error "turned SRAM ring bands at [expr {$lower_bottom / double($dbu)}] um do not form a vssd1 and vccd1 pair"
    }
    set lower_net [dict get $bands $lower]
    set upper_net [dict get $bands $upper]
    set lower_centre [expr {($lower_bottom + $lower_top) / 2}]
    set upper_centre [expr {($upper_bottom + $upper_top) / 2}]
    if {$previous_top ne "" && $lower_centre - $strap_width / 2 - $previous_top <= 2 * $strap_width} {
        error "turned SRAM ring pairs at [expr {$lower_bottom / double($dbu)}] um are too close to the pair below"
    }
    set previous_top [expr {$upper_centre + $strap_width / 2}]
    puts [format "ring pair %s %.3f um, %s %.3f um" $lower_net [expr {$lower_centre / double($dbu)}] \
        $upper_net [expr {$upper_centre / double($dbu)}]]
    add_pdn_stripe -grid core -layer $::env(STRAP_LAYER_HORIZONTAL) -width $::env(STRAP_WIDTH) \
        -spacing [expr {($upper_centre - $lower_centre - $strap_width) / double($dbu)}] \
        -offset [expr {($lower_centre - $core_bottom) / double($dbu)}] -pitch $::env(STRAP_PITCH_HORIZONTAL) \
        -number_of_straps 1 -starts_with [expr {$lower_net eq "VDD" ? "POWER" : "GROUND"}] -extend_to_boundary
}

# CORE MET5 STRAPS
# The met5 straps run to the west and east die edges, where the chip grid continues them.
add_pdn_stripe -grid core -layer $::env(STRAP_LAYER_HORIZONTAL) -width $::env(STRAP_WIDTH) \
    -pitch $::env(STRAP_PITCH_HORIZONTAL) -offset [expr {$::env(STRAP_PITCH_HORIZONTAL) / 2}] -extend_to_boundary

add_pdn_connect -grid core -layers [list $::env(RAIL_LAYER) $::env(STRAP_LAYER_VERTICAL)]
add_pdn_connect -grid core -layers [list $::env(STRAP_LAYER_VERTICAL) $::env(STRAP_LAYER_HORIZONTAL)]

# SRAM RINGS
# Each macro's vccd1 and vssd1 ring columns on met4 take the met5 straps that cross them.
define_pdn_grid -name sram -macro -cells $::env(SRAM_NAME) -halo [list $halo $halo $halo $halo] -grid_over_boundary
add_pdn_connect -grid sram -layers [list $::env(STRAP_LAYER_VERTICAL) $::env(STRAP_LAYER_HORIZONTAL)]

pdngen

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
if {$unconnected > 0} {
    error "$unconnected supply pins are not connected"
}

write_db $::env(OUTPUT)
