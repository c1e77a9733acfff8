# Spare cell groups and the revision tie pairs: insertion, placement and the checks that
# later stages run on them

# group contents: kind, master, count
set spare_recipe {
    sdfh SDFHx1_ASAP7_75t_R  2
    inv  INVx1_ASAP7_75t_R   3
    buf  BUFx2_ASAP7_75t_R   2
    nand NAND2x1_ASAP7_75t_R 3
    nor  NOR2x1_ASAP7_75t_R  3
    aoi  AOI22x1_ASAP7_75t_R 1
    oai  OAI22x1_ASAP7_75t_R 1
    xor  XOR2x1_ASAP7_75t_R  1
}
# Every flop input takes the low tie, so no clock ever reaches a spare flop. A gate's
# first input (A, A1, A2) takes the low tie and its other inputs (B, B1, B2) the high tie.
set spare_low_pins {CLK D SE SI A A1 A2}
set spare_high_pins {B B1 B2}
set spare_row_width 2.75

proc spare_um {value} {
    expr {round($value * [[ord::get_db_block] getDefUnits])}
}

proc spare_is_spare {inst} {
    string match ${::spare_prefix}* [$inst getName]
}

# Fence group whose region holds the point, or NULL
proc spare_region_group {x y} {
    set block [ord::get_db_block]
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                return [$block findGroup [$region getName]]
            }
        }
    }
    return NULL
}

# orientation of the row at a height, in database units
proc spare_row_orient {y} {
    foreach row [[ord::get_db_block] getRows] {
        if {[lindex [$row getOrigin] 1] == $y} { return [$row getOrient] }
    }
    error "spares: no row at y [expr {double($y) / [[ord::get_db_block] getDefUnits]}] um"
}

# Inserts one group at each site of spare_sites, packed in three rows round the site,
# every cell and tie net under dont_touch.
proc spare_groups_insert {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set core [$block getCoreArea]
    set site_width [spare_um 0.054]
    set row_height [spare_um 0.27]
    set number 0
    foreach site $::spare_sites {
        incr number
        lassign $site site_x site_y
        set group [format "%sg%02d" $::spare_prefix $number]

        # ties and their nets
        set nets [dict create]
        set ties {}
        foreach {kind master pin level} {tiehi TIEHIx1_ASAP7_75t_R H high tielo TIELOx1_ASAP7_75t_R L low} {
            set tie [odb::dbInst_create $block [$db findMaster $master] ${group}_$kind]
            set net [odb::dbNet_create $block ${group}_$level]
            [$tie findITerm $pin] connect $net
            dict set nets $level $net
            lappend ties $tie
        }

        # flops and gates, inputs on the ties and outputs open
        set cells {}
        foreach {kind master count} $::spare_recipe {
            for {set index 1} {$index <= $count} {incr index} {
                set inst [odb::dbInst_create $block [$db findMaster $master] ${group}_$kind$index]
                foreach iterm [$inst getITerms] {
                    set pin [[$iterm getMTerm] getName]
                    if {$pin in $::spare_low_pins} {
                        $iterm connect [dict get $nets low]
                    } elseif {$pin in $::spare_high_pins} {
                        $iterm connect [dict get $nets high]
                    }
                }
                $inst setDoNotTouch 1
                lappend cells $inst
            }
        }
        foreach tie $ties {
            $tie setDoNotTouch 1
            lappend cells $tie
        }
        dict for {level net} $nets { $net setDoNotTouch 1 }

        # three rows round the site, in the site's fence where it lies in one
        set rows {{}}
        set width 0
        foreach inst $cells {
            set cell_width [[$inst getMaster] getWidth]
            if {$width + $cell_width > [spare_um $::spare_row_width] && [llength [lindex $rows end]]} {
                lappend rows {}
                set width 0
            }
            lset rows end [concat [lindex $rows end] [list $inst]]
            incr width $cell_width
        }
        set centre_x [spare_um $site_x]
        set centre_y [spare_um $site_y]
        set first_row [expr {[$core yMin] + round(double($centre_y - [$core yMin]) / $row_height) * $row_height \
                             - ([llength $rows] / 2) * $row_height}]
        set fence [spare_region_group $centre_x $centre_y]
        foreach row $rows {
            set row_width 0
            foreach inst $row { incr row_width [[$inst getMaster] getWidth] }
            set x [expr {[$core xMin] + round(double($centre_x - $row_width / 2 - [$core xMin]) / $site_width) * $site_width}]
            set orient [spare_row_orient $first_row]
            foreach inst $row {
                $inst setOrient $orient
                $inst setLocation $x $first_row
                $inst setPlacementStatus PLACED
                if {$fence ne "NULL"} { $fence addInst $inst }
                incr x [[$inst getMaster] getWidth]
            }
            incr first_row $row_height
        }
    }
    global_connect
    return $number
}

# Sets every spare cell FIRM, so that the legalizations after placement keep the groups
# where placement left them.
proc spare_groups_hold {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[spare_is_spare $inst]} {
            $inst setPlacementStatus FIRM
            incr count
        }
    }
    return $count
}

# The tree builder stops on a flop under dont_touch (ODB-0370), so the clock tree step
# releases the spare flops for the tree alone. A spare flop that the repairs may change
# is a register without a clock to them, and with 76 of those the placement's setup
# repair sized 2,530 cells where it sized 12,600 without them.
proc spare_flops_dont_touch {value} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[spare_is_spare $inst] && [string match SDFH* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch $value
            incr count
        }
    }
    return $count
}

# revision tie pairs: {high low bit_net} for each bit
proc revision_pairs {} {
    set block [ord::get_db_block]
    set pairs {}
    foreach high [$block getInsts] {
        if {![string match *.u_revision.g_bit*.u_high [$high getName]]} continue
        set low [$block findInst [regsub {u_high$} [$high getName] u_low]]
        if {$low eq "NULL"} { error "spares: no tie-low beside [$high getName]" }
        set loaded {}
        foreach inst [list $high $low] {
            set net [[lindex [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0] getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} { lappend loaded $net }
        }
        if {[llength $loaded] != 1} { error "spares: [$high getName] and its tie-low carry [llength $loaded] loaded nets" }
        lappend pairs [list $high $low [lindex $loaded 0]]
    }
    if {[llength $pairs] != 12} { error "spares: [llength $pairs] revision tie pairs, 12 expected" }
    return $pairs
}

# Boxes that a revision pair must keep clear of, by row height: macros, keep-outs,
# fences and fixed or FIRM cells; each entry is a list of {x_min x_max} spans.
proc revision_blocked_rows {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set row_height [spare_um 0.27]
    set boxes {}
    foreach blockage [$block getBlockages] { lappend boxes [$blockage getBBox] }
    foreach region [$block getRegions] { lappend boxes {*}[$region getBoundaries] }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} || [[$inst getMaster] isBlock]} { lappend boxes [$inst getBBox] }
    }
    set blocked [dict create]
    foreach box $boxes {
        set first [expr {max(0, ([$box yMin] - [$core yMin]) / $row_height)}]
        set last [expr {([$box yMax] - 1 - [$core yMin]) / $row_height}]
        for {set row $first} {$row <= $last} {incr row} {
            dict lappend blocked [expr {[$core yMin] + $row * $row_height}] [list [$box xMin] [$box xMax]]
        }
    }
    return $blocked
}

# Free span of the given width nearest a point, on a row and clear of the blocked spans;
# returns {x y orient}.
proc revision_free_span {x y width blocked} {
    set rows [lmap row [[ord::get_db_block] getRows] { list [expr {abs([lindex [$row getOrigin] 1] - $y)}] $row }]
    set best ""
    foreach item [lsort -integer -index 0 $rows] {
        lassign $item distance_y row
        if {$best ne "" && $distance_y >= [lindex $best 0]} break
        lassign [$row getOrigin] row_x row_y
        set step [$row getSpacing]
        set row_end [expr {$row_x + [$row getSiteCount] * $step}]
        set spans [expr {[dict exists $blocked $row_y] ? [dict get $blocked $row_y] : {}}]
        set start [expr {$row_x + round(double($x - $width / 2 - $row_x) / $step) * $step}]
        for {set offset 0} {$offset < 2000} {incr offset} {
            if {$best ne "" && $distance_y + $offset * $step > [lindex $best 0]} break
            foreach candidate [list [expr {$start + $offset * $step}] [expr {$start - $offset * $step}]] {
                if {$candidate < $row_x || $candidate + $width > $row_end} continue
                set clear 1
                foreach span $spans {
                    if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} { set clear 0; break }
                }
                if {!$clear} continue
                set distance [expr {$distance_y + abs($candidate + $width / 2 - $x)}]
                if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $candidate $row_y [$row getOrient]] }
            }
        }
    }
    if {$best eq ""} { error "spares: no free span near ([expr {$x / 1000.0}], [expr {$y / 1000.0}])" }
    lrange $best 1 end
}

# Places each revision bit's tie-high and tie-low side by side at the centre of the cells
# that read the bit, FIRM, with dont_touch on both cells and both output nets.
proc revision_pairs_place {} {
    set blocked [revision_blocked_rows]
    set placed 0
    set worst 0.0
    foreach pair [revision_pairs] {
        lassign $pair high low net
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set box [[$iterm getInst] getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
        if {!$count} { error "spares: [$net getName] has no load" }
        set target_x [expr {$sum_x / $count}]
        set target_y [expr {$sum_y / $count}]
        set width [expr {[[$high getMaster] getWidth] + [[$low getMaster] getWidth]}]
        lassign [revision_free_span $target_x $target_y $width $blocked] x y orient
        dict lappend blocked $y [list $x [expr {$x + $width}]]
        set distance [expr {(abs($x + $width / 2 - $target_x) + abs($y - $target_y)) / double([[ord::get_db_block] getDefUnits])}]
        set worst [expr {max($worst, $distance)}]
        foreach inst [list $high $low] {
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            $inst setDoNotTouch 1
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
            }
            incr x [[$inst getMaster] getWidth]
        }
        incr placed
    }
    return [list $placed $worst]
}

# Fails the stage unless the revision pairs are abutted, FIRM and under dont_touch with
# their nets, and every spare cell is under dont_touch.
proc spares_verify {stage} {
    set problems {}
    foreach pair [revision_pairs] {
        lassign $pair high low net
        set a [$high getBBox]
        set b [$low getBBox]
        if {[$a yMin] != [$b yMin] || ([$a xMax] != [$b xMin] && [$b xMax] != [$a xMin])} {
            lappend problems "[$high getName] and its tie-low are not abutted"
        }
        foreach inst [list $high $low] {
            if {[$inst getPlacementStatus] ne "FIRM"} { lappend problems "[$inst getName] is [$inst getPlacementStatus]" }
            if {![$inst isDoNotTouch]} { lappend problems "[$inst getName] has no dont_touch" }
        }
        if {![$net isDoNotTouch]} { lappend problems "[$net getName] has no dont_touch" }
    }
    set groups [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![spare_is_spare $inst]} continue
        dict incr groups [lindex [split [$inst getName] _] 1]
        if {![$inst isDoNotTouch]} { lappend problems "[$inst getName] has no dont_touch" }
    }
    dict for {group count} $groups {
        if {$count != 18} { lappend problems "spare group $group has $count cells" }
    }
    if {[dict size $groups] != [llength $::spare_sites]} {
        lappend problems "[dict size $groups] spare groups, [llength $::spare_sites] sites"
    }
    foreach problem [lrange $problems 0 9] { puts "$stage: spares: $problem" }
    if {[llength $problems]} { error "$stage: [llength $problems] problems with the spare cells or revision pairs" }
    puts "$stage: [dict size $groups] spare groups and 12 revision tie pairs in place"
}

# table of the spare cells and revision pairs, one cell a line
proc spares_write {file stage} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set out [open $file w]
    puts $out "# spare cells and revision tie pairs of the $stage layout, written by flow/spares.tcl"
    puts $out "group\tinstance\tmaster\tx_um\ty_um\tstatus"
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[spare_is_spare $inst]} {
            set group [join [lrange [split $name _] 0 1] _]
        } elseif {[string match *.u_revision.g_bit* $name]} {
            set group [regsub {\.u_(high|low)$} $name ""]
        } else {
            continue
        }
        lassign [$inst getLocation] x y
        puts $out [format "%s\t%s\t%s\t%.3f\t%.3f\t%s" [string map {\\ {}} $group] [string map {\\ {}} $name] [[$inst getMaster] getName] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getPlacementStatus]]
    }
    close $out
}
