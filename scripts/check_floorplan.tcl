# =============================================================================
# check_floorplan.tcl: layout held to floorplan and scan targets
# =============================================================================

# Targets of the specification, kept here so that the flow's settings are
# checked against them rather than taken as given
set target_aspect           1.6
set target_util             63.0
array set util_window {
    placed                  {55.0 63.0}
    routed                  {62.5 63.5}
}
set target_keepout_size     25.0
set target_keepout_x        0.35
set target_keepout_y        0.50
set target_keepout_layers   {M1 M2 M3 M4 M5}
set target_min_channel      10.0
set target_chain_count      16
set target_signal_layers    {M1 M2 M3 M4 M5 M6 M7}
set target_pin_edges {
    west  {M4 M6} {in_*}
    east  {M4 M6} {out_*}
    north {M5 M7} {reg_* scan_* clk rst_n test_mode}
}

set failures 0
set checks 0

proc report {name ok detail} {
    incr ::checks
    if {$ok} {
        puts [format "PASS  %-22s %s" $name $detail]
    } else {
        incr ::failures
        puts [format "FAIL  %-22s %s" $name $detail]
    }
}

proc need_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "environment variable $name is not set"
    }
    return $::env($name)
}

proc need_file {path} {
    if {![file readable $path] || [file size $path] == 0} {
        error "missing or empty file $path"
    }
    return $path
}

proc need_setting {name} {
    if {![info exists ::$name]} {
        error "flow settings have no $name"
    }
    return [set ::$name]
}

proc layer_number {name} {
    if {![regexp {^M([0-9]+)$} $name -> number]} {
        error "not a metal layer: $name"
    }
    return $number
}

# Repair may buffer a scan connection, so the net of a scan input is traced
# back through buffers and pairs of inverters to the output before it
proc stitched {net source} {
    set inversions 0
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        if {$net eq $source} {
            return [expr {$inversions % 2 == 0}]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(CK)?INV} $master]} {
            incr inversions
        } elseif {![regexp {^((CK)?BUF|HB)} $master]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}

# Layers and extents of the routed segments and vias of signal nets, read
# from the DEF's NETS section: {layer xmin ymin xmax ymax} each
proc routed_segments {path} {
    set segments {}
    set handle [open $path]
    set in_nets 0
    while {[gets $handle line] >= 0} {
        if {!$in_nets} {
            if {[regexp {^NETS [0-9]+ ;} $line]} {
                set in_nets 1
            }
            continue
        }
        if {[string match "END NETS*" $line]} {
            break
        }
        if {![regexp {(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|NEW) (M[0-9]+)(.*)$} $line -> layer rest]} {
            continue
        }
        set x ""
        set y ""
        set xs {}
        set ys {}
        foreach {all px py} [regexp -all -inline {\( (\S+) (\S+)(?: \S+)? \)} $rest] {
            if {$px ne "*"} {
                set x $px
            }
            if {$py ne "*"} {
                set y $py
            }
            lappend xs $x
            lappend ys $y
        }
        if {[llength $xs] == 0} {
            continue
        }
        lappend segments [list $layer [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                              [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    }
    close $handle
    if {!$in_nets} {
        error "$path has no NETS section"
    }
    return $segments
}

# =============================================================================
# Spare cells
# =============================================================================

# The plan is generated Tcl, read in a safe interpreter so that it can set
# nothing in this one
proc read_spare_plan {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    set reader [interp create -safe]
    if {[catch {$reader eval $text} message]} {
        interp delete $reader
        error "$path cannot be read: $message"
    }
    set plan [dict create]
    foreach name {prefix tie_master tie_group window control_units reach_control reach_all clusters} {
        if {![$reader eval [list info exists spare_$name]]} {
            interp delete $reader
            error "$path sets no spare_$name"
        }
        dict set plan $name [$reader eval [list set spare_$name]]
    }
    dict set plan mix [$reader eval {array get spare_mix}]

    # Spare flops have their clock tied unless the plan puts them on the
    # clock nets of their functional neighbours
    dict set plan flop_clock tie
    if {[$reader eval {info exists spare_flop_clock}]} {
        dict set plan flop_clock [$reader eval {set spare_flop_clock}]
    }
    interp delete $reader

    set clusters [dict get $plan clusters]
    if {[dict get $plan prefix] eq "" || [llength [dict get $plan window]] != 2 ||
        ![string is integer -strict [dict get $plan tie_group]] || [dict get $plan tie_group] < 1 ||
        [llength $clusters] == 0 || [llength $clusters] % 6 != 0} {
        error "$path has an empty prefix, a bad window or tie group, or a bad cluster list"
    }
    if {[dict get $plan flop_clock] ni {tie clock_net}} {
        error "$path: spare_flop_clock must be tie or clock_net, not [dict get $plan flop_clock]"
    }
    foreach {cluster kind x y column row} $clusters {
        if {![dict exists [dict get $plan mix] $kind] || ![string is double -strict $x] ||
            ![string is double -strict $y]} {
            error "$path: cluster $cluster has kind $kind or centre $x $y, which the plan does not define"
        }
    }
    dict for {kind mix} [dict get $plan mix] {
        if {[llength $mix] == 0 || [llength $mix] % 3 != 0} {
            error "$path: the mix of $kind is not a list of name, master and count"
        }
    }
    return $plan
}

# Spares that a metal-only fix took, by the instances of its pin edits
proc read_used_spares {path prefix} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    set reader [interp create -safe]
    if {[catch {$reader eval $text} message] || ![$reader eval {info exists fix_edits}]} {
        interp delete $reader
        error "$path cannot be read or sets no fix_edits"
    }
    set used [dict create]
    foreach edit [$reader eval {set fix_edits}] {
        set name [lindex $edit 0]
        if {[string first $prefix $name] == 0} {
            dict set used $name 1
        }
    }
    interp delete $reader
    if {[dict size $used] == 0} {
        error "$path uses no spare"
    }
    return $used
}

proc is_flop_master {name} {
    return [regexp {^(SDF|DFF|ASYNC_DFF)} $name]
}

proc is_spare_name {name prefix} {
    return [expr {$prefix ne "" && [string first $prefix $name] == 0}]
}

# Planned cells by name: {cluster kind master role tie}, where role is
# spare or tie and tie is the index of the tie cell that a spare is on
proc planned_spares {plan} {
    set prefix [dict get $plan prefix]
    set group [dict get $plan tie_group]
    set cells [dict create]
    foreach {cluster kind x y column row} [dict get $plan clusters] {
        # Gates fill groups of one tie cell in mix order, and a flop takes
        # a tie cell of its own and closes the group before it
        set tie -1
        set in_group $group
        foreach {name master count} [dict get $plan mix $kind] {
            for {set index 0} {$index < $count} {incr index} {
                if {[is_flop_master $master]} {
                    incr tie
                    set in_group $group
                } else {
                    if {$in_group == $group} {
                        incr tie
                        set in_group 0
                    }
                    incr in_group
                }
                dict set cells $prefix${cluster}_${name}_$index [list $cluster $kind $master spare $tie]
            }
        }
        for {set index 0} {$index <= $tie} {incr index} {
            dict set cells $prefix${cluster}_tie$index [list $cluster $kind [dict get $plan tie_master] tie $index]
        }
    }
    return $cells
}

# A clock net of the function has one driver and clocks a flop that is no
# spare
proc functional_clock_net {net prefix} {
    set drivers 0
    set sinks 0
    foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] in {OUTPUT INOUT} && [$mterm getSigType] ni {POWER GROUND}} {
            incr drivers
        } elseif {[$mterm getSigType] eq "CLOCK" && [is_flop_master [[[$iterm getInst] getMaster] getName]] &&
                  ![is_spare_name [[$iterm getInst] getName] $prefix]} {
            incr sinks
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} {
            incr drivers
        }
    }
    return [expr {$drivers == 1 && $sinks > 0}]
}

proc first_few {items} {
    return [expr {[llength $items] ? " [lrange $items 0 2]" : ""}]
}

proc spare_checks {block plan keepout {used {}}} {
    set dbu [$block getDbUnitsPerMicron]
    set prefix [dict get $plan prefix]
    set planned [planned_spares $plan]
    set centres [dict create]
    foreach {cluster kind x y column row} [dict get $plan clusters] {
        dict set centres $cluster [list $kind $x $y]
    }

    # Cells and masters
    set found [dict create]
    set extra {}
    set wrong_master {}
    set flops {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![is_spare_name $name $prefix]} {
            if {[is_flop_master $master]} {
                lappend flops $inst
            }
            continue
        }
        if {![dict exists $planned $name]} {
            lappend extra $name
            continue
        }
        if {$master ne [lindex [dict get $planned $name] 2]} {
            lappend wrong_master "$name ($master)"
        }
        dict set found $name $inst
    }
    set missing {}
    dict for {name cell} $planned {
        if {![dict exists $found $name]} {
            lappend missing $name
        }
    }

    set counts {}
    foreach kind [lsort [dict keys [dict get $plan mix]]] {
        set clusters 0
        foreach {cluster cluster_kind x y column row} [dict get $plan clusters] {
            if {$cluster_kind eq $kind} {
                incr clusters
            }
        }
        foreach role {spare tie} {
            set planned_count($role) 0
            set found_count($role) 0
        }
        dict for {name cell} $planned {
            lassign $cell cluster cell_kind master role
            if {$cell_kind eq $kind} {
                incr planned_count($role)
                if {[dict exists $found $name]} {
                    incr found_count($role)
                }
            }
        }
        lappend counts "$kind $clusters clusters $found_count(spare) of $planned_count(spare) spares\
            $found_count(tie) of $planned_count(tie) ties"
    }
    report spare_cells [expr {[llength $missing] == 0 && [llength $extra] == 0 && [llength $wrong_master] == 0}] \
        "[join $counts {, }], [llength $missing] missing[first_few $missing],\
         [llength $extra] not planned[first_few $extra], [llength $wrong_master] wrong master[first_few $wrong_master]"

    # Windows, keep-out and blockages
    lassign [dict get $plan window] window_width window_height
    lassign $keepout kx1 ky1 kx2 ky2
    set blockages {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set unplaced {}
    set outside {}
    set in_keepout {}
    set blocked {}
    dict for {name inst} $found {
        if {![$inst isPlaced]} {
            lappend unplaced $name
            continue
        }
        lassign [dict get $centres [lindex [dict get $planned $name] 0]] kind cx cy
        set wx1 [expr {round(($cx - $window_width / 2.0) * $dbu)}]
        set wy1 [expr {round(($cy - $window_height / 2.0) * $dbu)}]
        set wx2 [expr {round(($cx + $window_width / 2.0) * $dbu)}]
        set wy2 [expr {round(($cy + $window_height / 2.0) * $dbu)}]
        set box [$inst getBBox]
        if {[$box xMin] < $wx1 || [$box yMin] < $wy1 || [$box xMax] > $wx2 || [$box yMax] > $wy2} {
            lappend outside $name
        }
        if {[$box xMax] > $kx1 && [$box xMin] < $kx2 && [$box yMax] > $ky1 && [$box yMin] < $ky2} {
            lappend in_keepout $name
            continue
        }
        foreach blockage $blockages {
            lassign $blockage bx1 by1 bx2 by2
            if {[$box xMax] > $bx1 && [$box xMin] < $bx2 && [$box yMax] > $by1 && [$box yMin] < $by2} {
                lappend blocked $name
                break
            }
        }
    }
    report spare_clusters [expr {[dict size $found] > 0 && [llength $missing] == 0 && [llength $unplaced] == 0 &&
                                 [llength $outside] == 0 && [llength $in_keepout] == 0 && [llength $blocked] == 0}] \
        "[dict size $found] cells in [format %.2f $window_width] x [format %.2f $window_height] um windows,\
         [llength $missing] missing, [llength $unplaced] unplaced[first_few $unplaced],\
         [llength $outside] outside their window[first_few $outside],\
         [llength $in_keepout] in the keep-out[first_few $in_keepout],\
         [llength $blocked] under a blockage[first_few $blocked]"

    # Ties
    set tie_master [dict get $plan tie_master]
    set clock_rule [dict get $plan flop_clock]
    set tied 0
    set clocked 0
    set floating {}
    set mistied {}
    set driven_outputs {}
    set foreign_loads {}
    set wired 0
    set unwired {}
    dict for {name inst} $found {
        lassign [dict get $planned $name] cluster kind master role tie
        if {$role ne "spare"} {
            continue
        }

        # A used spare has every input driven by the function and its
        # output loaded
        if {[dict exists $used $name]} {
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} {
                    continue
                }
                set pin "$name/[$mterm getName]"
                set net [$iterm getNet]
                if {$net eq "NULL"} {
                    lappend unwired "$pin (unconnected)"
                    continue
                }
                set drivers 0
                set loads 0
                set on_tie 0
                foreach other [$net getITerms] {
                    set other_mterm [$other getMTerm]
                    if {[$other_mterm getIoType] in {OUTPUT INOUT} && [$other_mterm getSigType] ni {POWER GROUND}} {
                        incr drivers
                        if {[dict exists $planned [[$other getInst] getName]] &&
                            [lindex [dict get $planned [[$other getInst] getName]] 3] eq "tie"} {
                            set on_tie 1
                        }
                    } else {
                        incr loads
                    }
                }
                foreach bterm [$net getBTerms] {
                    if {[$bterm getIoType] in {INPUT INOUT}} {
                        incr drivers
                    } else {
                        incr loads
                    }
                }
                if {[$mterm getIoType] eq "INPUT"} {
                    if {$drivers != 1 || $on_tie} {
                        lappend unwired "$pin ([$net getName], $drivers drivers[expr {$on_tie ? ", a tie" : ""}])"
                    } elseif {[$mterm getSigType] eq "CLOCK" && ![functional_clock_net $net $prefix]} {
                        lappend unwired "$pin ([$net getName] clocks no functional flop)"
                    } else {
                        incr wired
                    }
                } elseif {$loads == 0} {
                    lappend unwired "$pin ([$net getName] has no load)"
                }
            }
            continue
        }
        set tie_name $prefix${cluster}_tie$tie
        set net_name $prefix${cluster}_lo$tie
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set pin "$name/[$mterm getName]"
            set net [$iterm getNet]
            if {[$mterm getIoType] ne "INPUT"} {
                if {$net ne "NULL"} {
                    lappend driven_outputs "$pin ([$net getName])"
                }
                continue
            }
            if {$net eq "NULL"} {
                lappend floating "$pin (unconnected)"
                continue
            }
            if {$clock_rule eq "clock_net" && [is_flop_master $master] && [$mterm getSigType] eq "CLOCK"} {
                if {[functional_clock_net $net $prefix]} {
                    incr clocked
                } else {
                    lappend mistied "$pin ([$net getName] clocks no functional flop)"
                }
                continue
            }
            set drivers {}
            foreach other [$net getITerms] {
                if {[[$other getMTerm] getIoType] in {OUTPUT INOUT} &&
                    [[$other getMTerm] getSigType] ni {POWER GROUND}} {
                    lappend drivers [[$other getInst] getName]
                }
            }
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] in {INPUT INOUT}} {
                    lappend drivers [$bterm getName]
                }
            }
            if {[llength $drivers] == 0} {
                lappend floating "$pin ([$net getName] undriven)"
            } elseif {$drivers ne [list $tie_name] || [$net getName] ne $net_name} {
                lappend mistied "$pin ([$net getName] from $drivers)"
            } else {
                incr tied
            }
        }
    }

    # A tie net carries its tie cell and spare inputs of its own cluster
    # alone
    set idle_ties {}
    dict for {name inst} $found {
        lassign [dict get $planned $name] cluster kind master role tie
        if {$role ne "tie"} {
            continue
        }
        set loads 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            if {[$net getName] ne "$prefix${cluster}_lo$tie"} {
                lappend mistied "$name ([$net getName])"
            }
            foreach other [$net getITerms] {
                set other_name [[$other getInst] getName]
                if {$other_name eq $name} {
                    continue
                }
                if {![dict exists $planned $other_name] || [lindex [dict get $planned $other_name] 0] ne $cluster ||
                    [lindex [dict get $planned $other_name] 3] ne "spare" ||
                    [[$other getMTerm] getIoType] ne "INPUT"} {
                    lappend foreign_loads "$other_name/[[$other getMTerm] getName] on [$net getName]"
                } else {
                    incr loads
                }
            }
            foreach bterm [$net getBTerms] {
                lappend foreign_loads "port [$bterm getName] on [$net getName]"
            }
        }
        if {$loads == 0} {
            # a tie whose spares were all taken is left without load
            set free 0
            dict for {other entry} $planned {
                lassign $entry other_cluster other_kind other_master other_role other_tie
                if {$other_cluster eq $cluster && $other_role eq "spare" && $other_tie == $tie &&
                    ![dict exists $used $other]} {
                    incr free
                }
            }
            if {$free > 0} {
                lappend idle_ties $name
            }
        }
    }
    set clock_detail [expr {$clock_rule eq "clock_net" ? ", $clocked flop clocks on functional clock nets" : ""}]
    report spare_ties [expr {[dict size $found] > 0 && [llength $missing] == 0 && [llength $floating] == 0 &&
                             [llength $mistied] == 0 && [llength $driven_outputs] == 0 &&
                             [llength $foreign_loads] == 0 && [llength $idle_ties] == 0}] \
        "$tied inputs on their ties$clock_detail, [llength $missing] cells missing,\
         [llength $floating] floating[first_few $floating],\
         [llength $mistied] on other nets[first_few $mistied],\
         [llength $driven_outputs] outputs connected[first_few $driven_outputs],\
         [llength $foreign_loads] other loads on tie nets[first_few $foreign_loads],\
         [llength $idle_ties] ties without load[first_few $idle_ties]"
    if {[dict size $used] > 0} {
        report spare_used [expr {[llength $unwired] == 0 && $wired > 0}] \
            "[dict size $used] spares used, $wired inputs driven by the function,\
             [llength $unwired] faults[first_few $unwired]"
    }

    # Reach from flops to the centroid of each cluster's placed cells
    foreach cluster [dict keys $centres] {
        set sum_x($cluster) 0.0
        set sum_y($cluster) 0.0
        set placed($cluster) 0
    }
    dict for {name inst} $found {
        if {![$inst isPlaced]} {
            continue
        }
        set cluster [lindex [dict get $planned $name] 0]
        set box [$inst getBBox]
        set sum_x($cluster) [expr {$sum_x($cluster) + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y($cluster) [expr {$sum_y($cluster) + ([$box yMin] + [$box yMax]) / 2.0}]
        incr placed($cluster)
    }
    set centroids {}
    set empty {}
    foreach cluster [dict keys $centres] {
        if {$placed($cluster) == 0} {
            lappend empty $cluster
            continue
        }
        lappend centroids [list $cluster [expr {$sum_x($cluster) / $placed($cluster)}] \
                               [expr {$sum_y($cluster) / $placed($cluster)}]]
    }

    # Distances run from a flop's origin, which is where the plan measured
    # its bounds from
    set units [dict get $plan control_units]
    foreach scope {control all} {
        set worst -1.0
        set worst_flop ""
        set worst_cluster ""
        set count 0
        foreach inst $flops {
            set name [$inst getName]
            if {$scope eq "control"} {
                set inside 0
                foreach unit $units {
                    if {[string first $unit. $name] == 0} {
                        set inside 1
                        break
                    }
                }
                if {!$inside} {
                    continue
                }
            }
            incr count
            if {[llength $centroids] == 0} {
                continue
            }
            lassign [$inst getLocation] fx fy
            set nearest ""
            foreach centroid $centroids {
                lassign $centroid cluster gx gy
                set distance [expr {abs($fx - $gx) + abs($fy - $gy)}]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                    set nearest_cluster $cluster
                }
            }
            if {$nearest > $worst} {
                set worst $nearest
                set worst_flop $name
                set worst_cluster $nearest_cluster
            }
        }
        set bound [dict get $plan reach_$scope]
        set figure [expr {$worst / $dbu}]
        set ok [expr {$count > 0 && [llength $empty] == 0 && $worst >= 0 && $figure <= $bound}]
        if {$worst < 0} {
            set detail "no cluster has a placed cell, $count flops"
        } else {
            set detail [format "%.2f um from %s to %s, bound %s um, %d flops" \
                            $figure $worst_flop $worst_cluster $bound $count]
        }
        report spare_reach_$scope $ok "$detail, [llength $empty] clusters empty[first_few $empty]"
    }

    # Summary
    set by_master [dict create]
    set area 0.0
    dict for {name inst} $found {
        set master [$inst getMaster]
        dict incr by_master [$master getName]
        set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    }
    set masters {}
    foreach master [lsort [dict keys $by_master]] {
        lappend masters "$master [dict get $by_master $master]"
    }
    puts [format "NOTE  %-22s %d cells, %.3f um2: %s" spare_summary [dict size $found] $area \
              [expr {[llength $masters] ? [join $masters {, }] : "none"}]]
}

proc run_checks {} {
    set settings_file [need_file [need_env CHECK_SETTINGS]]
    set def_file [need_file [need_env CHECK_DEF]]
    set chains_file [need_file [need_env CHECK_CHAINS]]
    set stage [need_env CHECK_STAGE]
    if {![info exists ::util_window($stage)]} {
        error "CHECK_STAGE must be one of [array names ::util_window], not $stage"
    }

    # Spare plan, when one is given
    set spare_plan {}
    set spare_prefix ""
    if {[info exists ::env(CHECK_SPARES)] && $::env(CHECK_SPARES) ne ""} {
        set spare_plan [read_spare_plan [need_file $::env(CHECK_SPARES)]]
        set spare_prefix [dict get $spare_plan prefix]
    }
    set spare_used [dict create]
    if {$spare_plan ne "" && [info exists ::env(CHECK_SPARES_USED)] && $::env(CHECK_SPARES_USED) ne ""} {
        set spare_used [read_used_spares [need_file $::env(CHECK_SPARES_USED)] $spare_prefix]
    }

    # Flow settings, as globals
    uplevel #0 [list source $settings_file]
    foreach name {tech_lef cell_lefs macro_lefs macro_master die_aspect util_target
                  keepout_size keepout_x_fraction keepout_y_fraction keepout_layers
                  signal_layers clock_layers scan_chain_count} {
        need_setting $name
    }

    # =========================================================================
    # Settings
    # =========================================================================

    report settings_targets [expr {abs($::die_aspect - $::target_aspect) < 1e-9 &&
                                   abs(100.0 * $::util_target - $::target_util) < 1e-9 &&
                                   $::keepout_size == $::target_keepout_size &&
                                   $::keepout_x_fraction == $::target_keepout_x &&
                                   $::keepout_y_fraction == $::target_keepout_y &&
                                   $::keepout_layers eq $::target_keepout_layers &&
                                   $::scan_chain_count == $::target_chain_count}] \
        "aspect $::die_aspect, utilization $::util_target, keep-out $::keepout_size at\
         $::keepout_x_fraction/$::keepout_y_fraction on $::keepout_layers, $::scan_chain_count chains"

    foreach {kind range} [list signal $::signal_layers clock $::clock_layers] {
        if {![regexp {^(M[0-9]+)-(M[0-9]+)$} $range -> low high]} {
            report routing_layers_$kind 0 "cannot read layer range '$range'"
            continue
        }
        set ok [expr {[lsearch -exact $::target_signal_layers $low] >= 0 &&
                      [lsearch -exact $::target_signal_layers $high] >= 0 &&
                      [layer_number $low] <= [layer_number $high]}]
        report routing_layers_$kind $ok "$range, allowed [lindex $::target_signal_layers 0]\
            to [lindex $::target_signal_layers end]"
    }

    # =========================================================================
    # Design
    # =========================================================================

    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] {
        read_lef [need_file $lef]
    }
    read_def $def_file

    set block [ord::get_db_block]
    set tech [$block getTech]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set die_w [expr {[$die dx] / double($dbu)}]
    set die_h [expr {[$die dy] / double($dbu)}]
    set insts [$block getInsts]
    if {[llength $insts] == 0} {
        error "the DEF has no components"
    }

    # A DEF keeps no core box, so it is taken as the span of the rows and
    # the macros, which lie flush with the core's north and south edges
    set core_box {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend core_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach inst $insts {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend core_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[llength $core_box] == 0} {
        error "the DEF has no rows"
    }
    set core [odb::Rect]
    $core init [tcl::mathfunc::min {*}[lmap box $core_box {lindex $box 0}]] \
        [tcl::mathfunc::min {*}[lmap box $core_box {lindex $box 1}]] \
        [tcl::mathfunc::max {*}[lmap box $core_box {lindex $box 2}]] \
        [tcl::mathfunc::max {*}[lmap box $core_box {lindex $box 3}]]

    report outline_aspect [expr {abs($die_w / $die_h - $::target_aspect) < 0.001}] \
        [format "%.3f x %.3f um, %.4f" $die_w $die_h [expr {$die_w / $die_h}]]

    # Keep-out
    set keepout_cx [expr {round($::target_keepout_x * [$die dx])}]
    set keepout_cy [expr {round($::target_keepout_y * [$die dy])}]
    set half_size [expr {round($::target_keepout_size * $dbu / 2.0)}]
    set tolerance [expr {max(1, round([$tech getManufacturingGrid]))}]
    set keepout {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {abs([$box getDX] - 2 * $half_size) <= $tolerance && abs([$box getDY] - 2 * $half_size) <= $tolerance} {
            set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {$keepout eq ""} {
        report keepout_position 0 "no placement blockage of $::target_keepout_size um square"
        return
    }
    lassign $keepout kx1 ky1 kx2 ky2
    set offset_x [expr {abs(($kx1 + $kx2) / 2.0 - $keepout_cx) / $dbu}]
    set offset_y [expr {abs(($ky1 + $ky2) / 2.0 - $keepout_cy) / $dbu}]
    report keepout_position [expr {$offset_x <= 0.01 && $offset_y <= 0.01}] \
        [format "centre %.3f %.3f um, %.3f and %.3f um off its place" \
             [expr {($kx1 + $kx2) / 2.0 / $dbu}] [expr {($ky1 + $ky2) / 2.0 / $dbu}] $offset_x $offset_y]

    set blocked {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMin] <= $kx1 && [$box yMin] <= $ky1 && [$box xMax] >= $kx2 && [$box yMax] >= $ky2} {
            lappend blocked [[$box getTechLayer] getName]
        }
    }
    set missing {}
    foreach layer $::target_keepout_layers {
        if {[lsearch -exact $blocked $layer] < 0} {
            lappend missing $layer
        }
    }
    report keepout_routing [expr {[llength $missing] == 0}] \
        "blocked on [lsort -unique $blocked], missing [expr {[llength $missing] ? $missing : {none}}]"

    set intruders {}
    foreach inst $insts {
        set box [$inst getBBox]
        if {[$box xMax] > $kx1 && [$box xMin] < $kx2 && [$box yMax] > $ky1 && [$box yMin] < $ky2} {
            lappend intruders [$inst getName]
        }
    }
    set wires 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    continue
                }
                set layer [[$box getTechLayer] getName]
                if {[lsearch -exact $::target_keepout_layers $layer] >= 0 &&
                    [$box xMax] > $kx1 && [$box xMin] < $kx2 && [$box yMax] > $ky1 && [$box yMin] < $ky2} {
                    incr wires
                }
            }
        }
    }
    report keepout_free [expr {[llength $intruders] == 0 && $wires == 0}] \
        "[llength $intruders] cells [lrange $intruders 0 2], $wires supply wires on M1-M5"

    # Routed signal wires: none above the top signal layer, none on a
    # blocked layer inside the keep-out
    if {$stage eq "routed"} {
        set segments [routed_segments $def_file]
        set top_number [layer_number [lindex $::target_signal_layers end]]
        set above {}
        set inside 0
        foreach segment $segments {
            lassign $segment layer lx ly ux uy
            if {[layer_number $layer] > $top_number} {
                lappend above $layer
            }
            if {[lsearch -exact $::target_keepout_layers $layer] >= 0 &&
                $ux > $kx1 && $lx < $kx2 && $uy > $ky1 && $ly < $ky2} {
                incr inside
            }
        }
        set used [lsort -unique [lmap segment $segments {lindex $segment 0}]]
        report routing_layers_wires [expr {[llength $segments] > 0 && [llength $above] == 0}] \
            "[llength $segments] signal segments on [join $used {, }], [llength $above] above\
             [lindex $::target_signal_layers end]"
        report keepout_wires [expr {$inside == 0}] "$inside signal segments on M1-M5 inside the keep-out"
    }

    # Utilization of cells, taps and macros over the core less the keep-out
    set area 0.0
    set macros {}
    foreach inst $insts {
        set master [$inst getMaster]
        if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
            continue
        }
        set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
        if {[$master getName] eq $::macro_master} {
            lappend macros $inst
        }
    }
    set free [expr {[$core dx] * double([$core dy]) - ($kx2 - $kx1) * double($ky2 - $ky1)}]
    set util [expr {100.0 * $area / $free}]
    lassign $::util_window($stage) low high
    report utilization [expr {$util >= $low && $util <= $high}] \
        [format "%.2f%% at %s, window %.1f to %.1f%% for %.0f%% routed" $util $stage $low $high $::target_util]

    # Pins
    set wrong {}
    set placed_pins 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set edge ""
        foreach {side layers patterns} $::target_pin_edges {
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    set edge $side
                    set allowed $layers
                    break
                }
            }
            if {$edge ne ""} {
                break
            }
        }
        set pins [$bterm getBPins]
        if {$edge eq "" || [llength $pins] == 0} {
            lappend wrong "$name (no edge or not placed)"
            continue
        }
        foreach pin $pins {
            foreach box [$pin getBoxes] {
                set layer [[$box getTechLayer] getName]
                switch $edge {
                    west  {set on_edge [expr {[$box xMin] == [$die xMin]}]}
                    east  {set on_edge [expr {[$box xMax] == [$die xMax]}]}
                    north {set on_edge [expr {[$box yMax] == [$die yMax]}]}
                }
                if {!$on_edge || [lsearch -exact $allowed $layer] < 0} {
                    lappend wrong "$name ($layer, not on the $edge edge on $allowed)"
                }
            }
        }
        incr placed_pins
    }
    report pin_edges [expr {[llength $wrong] == 0}] \
        "$placed_pins signal pins, [llength $wrong] wrong [lrange $wrong 0 2]"

    # Macros in pairs facing a channel, in rows on the north and south edges
    set grid [$tech getManufacturingGrid]
    set m4_grid [$block findTrackGrid [$tech findLayer M4]]
    lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_step
    set faults {}
    set rows [dict create]
    foreach inst $macros {
        set name [$inst getName]
        set orient [$inst getOrient]
        set box [$inst getBBox]
        lassign [$inst getOrigin] x y
        if {$orient ni {R0 MY}} {
            lappend faults "$name turned $orient"
            continue
        }
        if {$x % $grid != 0 || $y % $grid != 0} {
            lappend faults "$name off the manufacturing grid"
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
                continue
            }
            set pin_box [$iterm getBBox]
            set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
            if {($centre - $m4_origin) % $m4_step != 0} {
                lappend faults "$name pin [[$iterm getMTerm] getName] off the M4 tracks"
                break
            }
        }
        set row_key [expr {[$box yMax] == [$core yMax] || [$core yMax] - [$box yMax] < $m4_step ? "north" :
                           [$box yMin] - [$core yMin] < $m4_step ? "south" : "inner"}]
        if {$row_key eq "inner"} {
            lappend faults "$name is on neither core edge"
            continue
        }
        dict lappend rows $row_key [list [$box xMin] [$box xMax] $orient $name]
    }
    foreach row_key [dict keys $rows] {
        set row [lsort -integer -index 0 [dict get $rows $row_key]]
        for {set index 0} {$index < [llength $row]} {incr index} {
            lassign [lindex $row $index] lx ux orient name
            if {$index + 1 < [llength $row]} {
                set next_lx [lindex $row [expr {$index + 1}] 0]
                if {$next_lx < $ux} {
                    lappend faults "$name overlaps its neighbour"
                }
            }
            # MY has its pins on the east side and pairs with an R0 east of it
            if {$index % 2 == 0} {
                lassign [lindex $row [expr {$index + 1}]] partner_lx partner_ux partner_orient partner
                if {$orient ne "MY" || $partner_orient ne "R0"} {
                    lappend faults "$name ($orient) and $partner ($partner_orient) do not face each other"
                } elseif {($partner_lx - $ux) / double($dbu) < $::target_min_channel} {
                    lappend faults [format "%s channel %.2f um" $name [expr {($partner_lx - $ux) / double($dbu)}]]
                }
            }
        }
    }
    report macros [expr {[llength $macros] == 20 && [llength $faults] == 0 &&
                         [dict exists $rows north] && [dict exists $rows south] &&
                         [llength [dict get $rows north]] == 10}] \
        "[llength $macros] of $::macro_master, [llength $faults] faults [lrange $faults 0 2]"

    # =========================================================================
    # Scan chains
    # =========================================================================

    set chains {}
    set current ""
    set ended 0
    set handle [open $chains_file]
    set line_number 0
    while {[gets $handle line] >= 0} {
        incr line_number
        if {[regexp {^\s*(#.*)?$} $line]} {
            continue
        }
        if {[regexp {^chain ([0-9]+) (\S+) (\S+) ([0-9]+)$} $line -> index scan_in scan_out length]} {
            set current $index
            dict set chains $index [dict create scan_in $scan_in scan_out $scan_out length $length cells {}]
        } elseif {[regexp {^(flop|lockup) (\S+) (\S+)$} $line -> kind name clock] && $current ne ""} {
            dict with chains $current {
                lappend cells [list $kind $name $clock]
            }
        } elseif {$line eq "end"} {
            set ended 1
        } else {
            close $handle
            error "$chains_file line $line_number cannot be read: $line"
        }
    }
    close $handle
    if {!$ended} {
        error "$chains_file has no end line"
    }

    set lengths {}
    set chain_faults {}
    set chain_flops 0
    dict for {index chain} $chains {
        set flops {}
        foreach cell [dict get $chain cells] {
            if {[lindex $cell 0] eq "flop"} {
                lappend flops [lindex $cell 1]
            }
        }
        if {[llength $flops] != [dict get $chain length]} {
            lappend chain_faults "chain $index lists [llength $flops] flops, not [dict get $chain length]"
        }
        lappend lengths [llength $flops]
        incr chain_flops [llength $flops]

        # Each cell's scan input must come from the cell before it
        set net [[$block findBTerm [dict get $chain scan_in]] getNet]
        set last_clock ""
        set crossings 0
        foreach cell [dict get $chain cells] {
            lassign $cell kind name clock
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                lappend chain_faults "chain $index: no instance $name"
                break
            }
            set input [expr {$kind eq "flop" ? "SI" : "D"}]
            set output [expr {$kind eq "flop" ? "QN" : "Q"}]
            if {![stitched [[$inst findITerm $input] getNet] $net]} {
                lappend chain_faults "chain $index: $name/$input is not stitched"
                break
            }
            if {$kind eq "flop" && $last_clock ne "" && $clock ne $last_clock} {
                incr crossings
            }
            if {$kind eq "flop"} {
                set last_clock $clock
            }
            set net [[$inst findITerm $output] getNet]
        }
        set out_bterm [$block findBTerm [dict get $chain scan_out]]
        if {$out_bterm eq "NULL" || ![stitched [$out_bterm getNet] $net]} {
            lappend chain_faults "chain $index: [dict get $chain scan_out] is not on the last flop"
        }
        if {$crossings > 1} {
            lappend chain_faults "chain $index changes clock $crossings times"
        }
    }
    # Spare flops join no chain
    set scan_flops 0
    foreach inst $insts {
        if {[string match SDFH* [[$inst getMaster] getName]] &&
            (![is_spare_name [$inst getName] $spare_prefix] || [dict exists $spare_used [$inst getName]])} {
            incr scan_flops
        }
    }
    if {$scan_flops != $chain_flops} {
        lappend chain_faults "$scan_flops scan flops in the design, $chain_flops in the chains"
    }
    set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : -1}]
    report scan_chains [expr {[dict size $chains] == $::target_chain_count && $spread >= 0 && $spread <= 1 &&
                              [llength $chain_faults] == 0}] \
        "[dict size $chains] chains of [expr {[llength $lengths] ? [tcl::mathfunc::min {*}$lengths] : 0}]\
         to [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}] flops,\
         [llength $chain_faults] faults [lrange $chain_faults 0 2]"

    # =========================================================================
    # Spare cells
    # =========================================================================

    if {$spare_plan ne ""} {
        spare_checks $block $spare_plan $keepout $spare_used
    }
}

if {[catch {run_checks} message]} {
    puts "FAIL  check could not run: $message"
    exit 1
}
if {$checks == 0} {
    puts "FAIL  no check ran"
    exit 1
}
puts "$checks checks, $failures failed"
exit [expr {$failures > 0 ? 1 : 0}]
