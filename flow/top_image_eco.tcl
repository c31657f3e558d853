# ============================================================================
# top_image_eco.tcl
# Close-up of the spares and nets of the top's ECO
# ============================================================================
# Run in openroad with QT_QPA_PLATFORM=offscreen; the layout comes as DEF.

set build $::env(FLOW_BUILD)
set platform $::env(FLOW_PLATFORM)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach memory {fakeram_256x128 fakeram_256x64} {
    read_lef $platform/lef/$memory.lef
}
read_lef $::env(FLOW_PARTITION_LEF)
read_def $build/eco.def

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------
proc read_record {path} {
    if {![file exists $path]} {
        error "top_image_eco: no record $path"
    }
    set channel [open $path]
    set rows {}
    foreach line [split [read $channel] \n] {
        set line [string trim $line]
        if {$line ne "" && [string index $line 0] ne "#"} {
            lappend rows $line
        }
    }
    close $channel
    if {[llength $rows] == 0} {
        error "top_image_eco: record $path lists nothing"
    }
    return $rows
}

# Spares: instance, master, cluster
set spares [dict create]
set clusters [dict create]
foreach row [read_record $build/eco_spares.txt] {
    if {[llength $row] != 3} {
        error "top_image_eco: unparsed spare row '$row'"
    }
    lassign $row name master cluster
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "top_image_eco: spare $name is not in the design"
    }
    if {[[$inst getMaster] getName] ne $master} {
        error "top_image_eco: spare $name is a [[$inst getMaster] getName], not a $master"
    }
    dict lappend clusters $cluster $inst
    dict set spares $name $inst
}

# Nets, each sorted by its driver into new, rewired and spare tie nets. The
# GUI draws highlight groups 0, 2, 3 and 4 in green, cyan, magenta and red,
# which the legend repeats.
set group_spare   0
set group_rewired 2
set group_new     3
set group_tie     4
set net_groups [dict create]
foreach row [read_record $build/eco_nets.txt] {
    if {[llength $row] != 1} {
        error "top_image_eco: unparsed net row '$row'"
    }
    set net [$block findNet $row]
    if {$net eq "NULL"} {
        error "top_image_eco: net $row is not in the design"
    }
    set group $group_rewired
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        if {[dict exists $spares [$driver getName]]} {
            set group $group_new
        } elseif {[string match TIE* [[$driver getMaster] getName]]} {
            set group $group_tie
        }
    }
    dict set net_groups $row $group
}

# ----------------------------------------------------------------------------
# Frame
# ----------------------------------------------------------------------------
# The frame holds every spare and every pin of the listed nets, so both
# clusters and the whole route of each net are in one picture. A margin of
# 12 um at the sides leaves room for the spares' names, and 4 um above and
# below for wires that run past a pin.
set boxes {}
dict for {name inst} $spares {
    lappend boxes [$inst getBBox]
}
dict for {name group} $net_groups {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
        lappend boxes [[$iterm getInst] getBBox]
    }
    foreach bterm [$net getBTerms] {
        lappend boxes [$bterm getBBox]
    }
}
set left   [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
set bottom [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
set right  [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
set top    [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
set area [list [expr {[ord::dbu_to_microns $left] - 12}] [expr {[ord::dbu_to_microns $bottom] - 4}] \
              [expr {[ord::dbu_to_microns $right] + 12}] [expr {[ord::dbu_to_microns $top] + 4}]]
lassign $area x0 y0 x1 y1
set middle [expr {($x0 + $x1) / 2.0}]

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# Highlights and labels need the window, so the picture is drawn inside
# gui::show, which runs offscreen here and returns when the script ends.
set picture doc/images/dmp_top_eco_detail.png
file delete $picture

gui::show {
    foreach control {Nets/* Instances/StdCells/* Instances/Physical/*} {
        gui::set_display_controls $control visible false
    }
    gui::set_display_controls "Misc/Scale bar" visible true

    dict for {name inst} $spares {
        gui::highlight_inst $name $group_spare
    }
    dict for {name group} $net_groups {
        gui::highlight_net $name $group
    }

    # Spare names, west of a cluster in the west half and east of it in the
    # east half, one line each
    dict for {cluster members} $clusters {
        set xs {}
        set ys {}
        foreach inst $members {
            set box [$inst getBBox]
            lappend xs [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
            lappend ys [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]
        }
        set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 \
                     + ([llength $members] - 1) * 0.6}]
        if {[tcl::mathfunc::min {*}$xs] < $middle} {
            set x [expr {[tcl::mathfunc::min {*}$xs] - 0.8}]
            set anchor "right center"
        } else {
            set x [expr {[tcl::mathfunc::max {*}$xs] + 0.8}]
            set anchor "left center"
        }
        foreach inst $members {
            gui::add_label $x $y [$inst getName] $anchor #00ff00 24
            set y [expr {$y - 1.2}]
        }
    }

    # Legend
    set y [expr {$y0 + 7.0}]
    foreach {text color} {"used spares" #00ff00 "new nets, spare outputs" #ff00ff
                          "rewired nets" #00ffff "spare tie nets" #ff0000} {
        gui::add_label [expr {$x0 + 1.0}] $y $text "left center" $color 24
        set y [expr {$y - 1.4}]
    }

    # At 0.02 um a pixel an AO22 spare is 24 pixels wide. The background is
    # mostly empty, so the file stays small although the picture is large.
    save_image -area $area -resolution 0.02 $picture
} false

if {![file exists $picture]} {
    error "top_image_eco: no picture written"
}
puts "top_image_eco: $picture, [dict size $spares] spares, [dict size $net_groups] nets, area $area um"
