read_db $::env(INPUT)

# ROWS AND TAPS
# Rows are cut around each macro, and pieces too short for a tap go with them, as do
# pieces that reach into the hard keep-outs of the gaps.
set halo $::env(MACRO_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width [expr {$::env(TAP_DISTANCE) + 1}]
foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    foreach blockage [[ord::get_db_block] getBlockages] {
        if {[$blockage getMaxDensity] < 100} {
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
# The met5 straps run to the west and east die edges, where the chip grid continues them.
define_pdn_grid -name core -pins $::env(STRAP_LAYER_HORIZONTAL)
add_pdn_stripe -grid core -layer $::env(RAIL_LAYER) -width 0.48 -followpins
add_pdn_stripe -grid core -layer $::env(STRAP_LAYER_VERTICAL) -width $::env(STRAP_WIDTH) \
    -pitch $::env(STRAP_PITCH_VERTICAL) -offset [expr {$::env(STRAP_PITCH_VERTICAL) / 2}]

# RING BANDS OF TURNED MACROS
# A macro turned a quarter turn has its ring's met4 segments along its top and bottom
# edges, parallel to the met5 straps, so no strap of the regular pitch need cross them. A
# met5 strap of each net lies on each of those bands, across the whole core, and takes
# the ring and the met4 straps that it crosses.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_y [[$block getCoreArea] yMin]
set bands {}
foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [expr {[[$iterm getMTerm] getSigType] eq "POWER" ? "VDD" : "VSS"}]
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach shape [$iterm getGeometries] {
            lassign $shape layer box
            if {[$layer getName] eq $::env(STRAP_LAYER_VERTICAL) && [$box dx] > [$box dy]} {
                dict set bands [list $net [$box yMin] [$box yMax]] 1
            }
        }
    }
}
# The bands come in pairs along each edge, one of each net, and each pair takes one
# stripe command: two separate straps so close together are dropped by pdngen.
foreach {low high} [lsort -integer -index 1 [dict keys $bands]] {
    lassign $low low_net low_y0 low_y1
    lassign $high high_net high_y0 high_y1
    add_pdn_stripe -grid core -layer $::env(STRAP_LAYER_HORIZONTAL) -nets [list $low_net $high_net] \
        -width [expr {($low_y1 - $low_y0) / double($dbu)}] -spacing [expr {($high_y0 - $low_y1) / double($dbu)}] \
        -offset [expr {(($low_y0 + $low_y1) / 2 - $core_y) / double($dbu)}] \
        -pitch [expr {[[$block getCoreArea] dy] / double($dbu)}] -number_of_straps 1 -extend_to_boundary
}
puts "met5 straps on turned ring bands: [dict size $bands]"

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
