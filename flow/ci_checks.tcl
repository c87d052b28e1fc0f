source flow/open.tcl
read_libraries
read_db $result_dir/$::env(CHECK_STAGE).odb

set block [ord::get_db_block]
set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL: $message"
}

# CONSTRAINTS
# Any STA warning while the SDC is read means that a name in it matched nothing.
tee -variable sdc_messages [list read_sdc $::env(SDC_FILE)]
foreach line [split $sdc_messages "\n"] {
    if {[regexp {WARNING STA} $line]} {
        fail "SDC: $line"
    }
}

# A port that is the source of a forwarded clock is no data endpoint.
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
    }
}
tee -variable setup_messages {check_setup -verbose -unconstrained_endpoints -no_clock}
set endpoints {}
set listing 0
foreach line [split $setup_messages "\n"] {
    if {[regexp {unconstrained endpoint} $line]} {
        set listing 1
    } elseif {$listing && [regexp {^\s+(\S+)$} $line -> endpoint]} {
        if {[lsearch -exact $clock_sources $endpoint] < 0} {
            lappend endpoints $endpoint
        }
    } else {
        set listing 0
    }
}
if {[llength $endpoints] > 0} {
    fail "[llength $endpoints] unconstrained endpoints: [join [lrange $endpoints 0 9] {, }]"
}
if {[regexp {There (?:is|are) ([0-9]+) unclocked register} $setup_messages -> count]} {
    fail "$count unclocked registers"
}

# MACROS
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
        fail "macro $name is not fixed"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
}
foreach first $macros {
    set a [$first getBBox]
    foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [$first getName] and [$second getName] overlap"
        }
    }
}

# SUPPLY PINS
set supply_nets {POWER {VDD IOVDD} GROUND {VSS IOVSS}}
set supply_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type != "POWER" && $type != "GROUND"} {
            continue
        }
        incr supply_pins
        set net [$iterm getNet]
        if {$net == "NULL"} {
            fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        } elseif {[lsearch -exact [dict get $supply_nets $type] [$net getName]] < 0} {
            fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        fail "grid $net: $message"
    }
}

# VERDICT
puts "checked [llength $macros] macros and $supply_pins supply pins"
if {[llength $failures] > 0} {
    puts "ci checks: [llength $failures] failed"
    exit 1
}
puts "ci checks: passed"
