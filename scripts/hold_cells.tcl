package require json::write
json::write indented 0
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

proc area {master} {
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# HOLD CELLS
# repair_timing -hold names its buffers hold<N>, and the clock tree stage names the delay cells
# ahead of the host_tx data pads dly_<port>_<i>. Both names survive resizing.
set cell_area 0.0
set cells 0
set hold {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    incr cells
    set cell_area [expr {$cell_area + [area $master]}]
    set name [$inst getName]
    if {[regexp {^hold[0-9]+$} $name]} {
        dict set hold $inst repair
    } elseif {[regexp {^dly_} $name]} {
        dict set hold $inst flow
    }
}

# SRAM INPUTS
# A hold cell is on an SRAM input when its output reaches a macro input through hold cells alone.
proc reaches_macro {inst} {
    global hold reached
    if {[dict exists $reached $inst]} {
        return [dict get $reached $inst]
    }
    dict set reached $inst 0
    set found 0
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set next [$load getInst]
            if {[[$next getMaster] isBlock] || ([dict exists $hold $next] && [reaches_macro $next])} {
                set found 1
            }
        }
    }
    dict set reached $inst $found
    return $found
}
set reached {}
set records {}
dict for {inst kind} $hold {
    set master [$inst getMaster]
    lappend records [json::write object name [json::write string [$inst getName]] \
        master [json::write string [$master getName]] kind [json::write string $kind] \
        area [area $master] sram [reaches_macro $inst]]
}

set sram_pins 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL" && [dict exists $hold [$driver getInst]]} {
            incr sram_pins
        }
    }
}

set channel [open $::env(CHECK_JSON) w]
puts $channel [json::write object cells $cells cell_area $cell_area sram_pins $sram_pins \
    hold [json::write array {*}$records]]
close $channel
