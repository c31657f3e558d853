# ============================================================================
# spares.tcl
# Spare-cell clusters on a grid over the core
# ============================================================================

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Cluster
# ----------------------------------------------------------------------------
# Master, name, count and input tie (1 high). The kit has no two-input mux,
# so AO22x1 with one of the cluster's inverters on the select serves as one.
set spare_mix {
    INVx2_ASAP7_75t_R     inv    3  0
    BUFx2_ASAP7_75t_R     buf    1  0
    NAND2x1_ASAP7_75t_R   nand2  2  1
    NOR2x1_ASAP7_75t_R    nor2   2  0
    AOI21x1_ASAP7_75t_R   aoi21  1  1
    OAI21x1_ASAP7_75t_R   oai21  1  0
    AOI22x1_ASAP7_75t_R   aoi22  1  1
    OAI22x1_ASAP7_75t_R   oai22  1  0
    AO22x1_ASAP7_75t_R    mux    2  1
    XOR2x1_ASAP7_75t_R    xor2   1  0
    DFFHQNx1_ASAP7_75t_R  flop   2  0
}
set tie_high TIEHIx1_ASAP7_75t_R
set tie_low  TIELOx1_ASAP7_75t_R

# Grid of clusters over the core, and the clear space kept around each one
if {$level eq "dmp_part"} {
    set spare_grid {6 4}
} else {
    set spare_grid {12 6}
}
set cluster_width 3.0
set cluster_rows  3
set cluster_clearance 3.0

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
set keep_outs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend keep_outs [$inst getBBox]
    }
}
foreach blockage [$block getBlockages] {
    lappend keep_outs [$blockage getBBox]
}

proc clear_of_keep_outs {x_low y_low x_high y_high} {
    global keep_outs
    foreach box $keep_outs {
        if {$x_high > [$box xMin] && $x_low < [$box xMax] && $y_high > [$box yMin] && $y_low < [$box yMax]} {
            return 0
        }
    }
    return 1
}

# ----------------------------------------------------------------------------
# Rows by height
# ----------------------------------------------------------------------------
set rows [lsort -integer -unique -index 0 [lmap row [$block getRows] {
    list [lindex [$row getOrigin] 1] [$row getOrient]
}]]
set core [$block getCoreArea]
set site [expr {int(round($site_width * $dbu))}]
set row_pitch [expr {int(round($row_height * $dbu))}]
set width  [expr {int(round($cluster_width * $dbu))}]
set margin [expr {int(round($cluster_clearance * $dbu))}]

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
lassign $spare_grid columns grid_rows
set record {}
set cluster 0
set skipped 0
for {set row_index 0} {$row_index < $grid_rows} {incr row_index} {
    for {set column 0} {$column < $columns} {incr column} {
        set x_center [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}]
        set y_center [expr {[$core yMin] + ($row_index + 0.5) * [$core dy] / $grid_rows}]
        set first_row [expr {int(($y_center - [$core yMin]) / $row_pitch) - $cluster_rows / 2}]
        set x_origin [expr {[$core xMin] + int(($x_center - $width / 2 - [$core xMin]) / $site) * $site}]
        set y_low  [lindex $rows $first_row 0]
        set y_high [expr {[lindex $rows [expr {$first_row + $cluster_rows - 1}] 0] + $row_pitch}]
        if {![clear_of_keep_outs [expr {$x_origin - $margin}] [expr {$y_low - $margin}] \
                [expr {$x_origin + $width + $margin}] [expr {$y_high + $margin}]]} {
            incr skipped
            continue
        }

        set prefix [format spare_c%02d $cluster]
        set one  [odb::dbNet_create $block ${prefix}_one]
        set zero [odb::dbNet_create $block ${prefix}_zero]
        set cells {}
        set high_cell [odb::dbInst_create $block [$db findMaster $tie_high] ${prefix}_tiehi]
        [$high_cell findITerm H] connect $one
        set low_cell [odb::dbInst_create $block [$db findMaster $tie_low] ${prefix}_tielo]
        [$low_cell findITerm L] connect $zero
        lappend cells $high_cell $low_cell

        # NAND, AOI and the mux cells take the high tie and the rest the low
        # one, so that both nets are loaded and either constant lies within
        # reach of an ECO.
        foreach {master_name kind count high} $spare_mix {
            set master [$db findMaster $master_name]
            for {set index 0} {$index < $count} {incr index} {
                set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
                foreach mterm [$master getMTerms] {
                    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
                        [$inst findITerm [$mterm getName]] connect [expr {$high ? $one : $zero}]
                    }
                }
                lappend cells $inst
            }
        }

        # Cells fill the cluster's rows from the west, on the sites, in each
        # row's own orientation.
        set row_number $first_row
        set x $x_origin
        foreach inst $cells {
            set cell_width [[$inst getMaster] getWidth]
            if {$x + $cell_width > $x_origin + $width && $row_number < $first_row + $cluster_rows - 1} {
                incr row_number
                set x $x_origin
            }
            $inst setOrient [lindex $rows $row_number 1]
            $inst setLocation $x [lindex $rows $row_number 0]
            $inst setPlacementStatus PLACED
            lappend record "[$inst getName] [[$inst getMaster] getName]"
            set x [expr {$x + $cell_width}]
        }
        incr cluster
    }
}

# ----------------------------------------------------------------------------
# Protection and record
# ----------------------------------------------------------------------------
# A dont_touch flip-flop on a clock net stops the tree builder. The spare
# flip-flops have CLK tied low, so the tree never reaches them.
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*]

set spare_file [open $build/spares.txt w]
puts $spare_file [join $record \n]
close $spare_file

set spare_area 0.0
foreach entry $record {
    set master [$db findMaster [lindex $entry 1]]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "spares: %d clusters, %d cells, %.1f um2, %d grid points in keep-outs" \
    $cluster [llength $record] $spare_area $skipped]
