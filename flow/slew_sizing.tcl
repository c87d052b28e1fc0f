# Slew repair by sizing alone, for a routed database whose nets are all routed again afterwards.
# repair_design would buffer, and buffering on the ECO's routes stopped OpenROAD (RSZ-0074).

# The pins over their max slew in the loaded corners, from report_check_types.
proc slew_violator_pins {} {
    sta::with_output_to_variable text {report_check_types -max_slew -violators -digits 4}
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        } elseif {[string match "*VIOLATED*" $line]} {
            utl::error FLW 95 "Unparsed slew report line: $line"
        }
    }
    return $pins
}

# The net of a pin from the slew report, or NULL for a port or a pad's pin, which are the board's
# side.
proc violator_net {name} {
    if {[string first / $name] < 0} {
        return NULL
    }
    set slash [string last / $name]
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$slash + 1}] end]]}]
    if {$iterm eq "NULL"} {
        utl::error FLW 96 "No pin $name in the database."
    }
    if {[[[$iterm getInst] getMaster] isPad]} {
        return NULL
    }
    return [$iterm getNet]
}

# The next stronger master of the same cell family (sg13g2_NAME_N with a larger N), or "".
proc stronger_master {master} {
    if {![regexp {^(sg13g2_.+)_(\d+)$} [$master getName] -> family drive]} {
        return ""
    }
    set best ""
    set best_drive 0
    foreach lib [[ord::get_db] getLibs] {
        foreach other [$lib getMasters] {
            if {[regexp {^(sg13g2_.+)_(\d+)$} [$other getName] -> other_family other_drive]
                && $other_family eq $family && $other_drive > $drive
                && ($best eq "" || $other_drive < $best_drive)} {
                set best $other
                set best_drive $other_drive
            }
        }
    }
    return $best
}

# Each pass upsizes, one step, the driver of every signal net that has a pin over its limit. Pad
# pins and ports are the board's side and are left alone, as are drivers that are pads, macros,
# fixed cells or without a stronger twin. Returns the number of swaps.
proc repair_slew_by_sizing {max_passes report} {
    set block [ord::get_db_block]
    set swaps 0
    for {set pass 0} {$pass < $max_passes} {incr pass} {
        set pins [slew_violator_pins]
        set drivers {}
        set unsized 0
        foreach name $pins {
            set net [violator_net $name]
            # Clock nets are the tree's: a stronger clock buffer loads the level above it and moves
            # the arrivals (trying it left an SRAM clock pin of run F4 over its limit).
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set inst [$driver getInst]
            set master [$inst getMaster]
            if {[$master isPad] || [$master isBlock] || [$inst isDoNotTouch]
                || [$inst getPlacementStatus] in {FIRM LOCKED}} {
                incr unsized
                continue
            }
            dict set drivers [$inst getName] $inst
        }
        set swapped 0
        dict for {name inst} $drivers {
            set stronger [stronger_master [$inst getMaster]]
            if {$stronger eq ""} {
                incr unsized
                continue
            }
            $inst swapMaster $stronger
            incr swapped
        }
        incr swaps $swapped
        tee -file $report -append [list puts "slew sizing pass $pass: [llength $pins] pins over, $swapped drivers upsized, $unsized left"]
        if {!$swapped} break
    }
    return $swaps
}

# After sizing, each signal net whose driver has no stronger twin and still has a pin over the
# limit gets a buffer beside the driver. Returns the number of buffers.
proc buffer_unsized_slew_drivers {buffer_cell report} {
    set block [ord::get_db_block]
    set drivers {}
    foreach name [slew_violator_pins] {
        set net [violator_net $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isPad] || [$master isBlock] || [$inst isDoNotTouch]
            || [$inst getPlacementStatus] in {FIRM LOCKED} || [stronger_master $master] ne ""} continue
        dict set drivers [$inst getName] [list $inst $driver]
    }
    set added 0
    dict for {name item} $drivers {
        lassign $item inst driver
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell $buffer_cell -net [get_nets [[$driver getNet] getName]] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name slew_buffer -net_name slew_buffer_net
        tee -file $report -append [list puts "slew buffer beside $name ([[$inst getMaster] getName])"]
        incr added
    }
    return $added
}
