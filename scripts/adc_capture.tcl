package require json::write
json::write indented 0
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pad_of {port} {
    foreach iterm [[$port getNet] getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Walks from an input pin up through single-input buffers and inverters to the first other driver,
# and returns that driver's pin with the cells passed on the way.
proc trace_back {iterm} {
    set passed {}
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return [list "" $passed]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list "" $passed]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            return [list [pin_name $driver] $passed]
        }
        lappend passed [json::write string "[$inst getName] ($master)"]
        set iterm [$inst findITerm A]
        if {$iterm eq "NULL"} {
            return [list "" $passed]
        }
    }
}

proc traced {iterm} {
    lassign [trace_back $iterm] driver passed
    return [json::write object driver [json::write string $driver] passed [json::write array {*}$passed]]
}

# ADC PADS
set bits {}
foreach port [$block getBTerms] {
    if {![string match adc_data* [$port getName]]} continue
    set pad [pad_of $port]
    if {$pad eq ""} {
        lappend bits [json::write object port [json::write string [$port getName]] pad [json::write string ""]]
        continue
    }
    set output [$pad findITerm p2c]
    set loads {}
    set net ""
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set net [[$output getNet] getName]
        foreach load [[$output getNet] getITerms] {
            if {$load eq $output || ![$load isInputSignal]} continue
            set inst [$load getInst]
            set master [$inst getMaster]
            set clock [$inst findITerm CLK]
            set fields [list inst [json::write string [$inst getName]] \
                master [json::write string [$master getName]] \
                pin [json::write string [[$load getMTerm] getName]] \
                sequential [expr {[$master isSequential] ? 1 : 0}]]
            if {$clock ne "NULL"} {
                lappend fields clock [traced $clock]
            }
            lappend loads [json::write object {*}$fields]
        }
    }
    lappend bits [json::write object port [json::write string [$port getName]] \
        pad [json::write string [$pad getName]] master [json::write string [[$pad getMaster] getName]] \
        net [json::write string $net] loads [json::write array {*}$loads]]
}

# CLOCK MUX
# The mux passes A0 while S is low, and the functional constraints hold test_mode low.
set mux_name u_core.u_clkrst.u_adc_clock_mux.u_cell
set mux [$block findInst $mux_name]
set mux_fields [list name [json::write string $mux_name] found [expr {$mux ne "NULL"}]]
if {$mux ne "NULL"} {
    lappend mux_fields master [json::write string [[$mux getMaster] getName]]
    foreach pin {A0 A1 S} {
        lappend mux_fields $pin [traced [$mux findITerm $pin]]
    }
}
set pads {}
foreach port {adc_clk test_mode} {
    set pad [pad_of [$block findBTerm $port]]
    lappend pads $port [json::write string [expr {$pad eq "" ? "" : "[$pad getName]/p2c"}]]
}

set channel [open $::env(CHECK_JSON) w]
puts $channel [json::write object bits [json::write array {*}$bits] \
    mux [json::write object {*}$mux_fields] pads [json::write object {*}$pads]]
close $channel
