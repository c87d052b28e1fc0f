# The tree builder balances each gated branch on its own, so the branches of one clock end up far
# apart. Delay buffers are added where a whole branch is early, as high in the tree as the latest
# sink below allows, until every sink lies within the window below the latest one.

proc clock_tree_children {net} {
    set children {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        switch -glob -- $master {
            sg13g2_buf_* {
                lappend children net [[$inst findITerm X] getNet]
            }
            sg13g2_inv_* {
                lappend children net [[$inst findITerm Y] getNet]
            }
            sg13g2_lgcp_* - sg13g2_slgcp_* {
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    lappend children net [[$inst findITerm GCLK] getNet]
                }
            }
            default {
                lappend children sink [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    return $children
}

# Earliest and latest sink latency below a net, from the latency table (pin name to ns).
proc clock_tree_span {net latency} {
    set low ""
    set high ""
    foreach {kind item} [clock_tree_children $net] {
        if {$kind eq "net"} {
            if {$item eq "NULL"} continue
            lassign [clock_tree_span $item $latency] child_low child_high
            if {$child_low eq ""} continue
            set values [list $child_low $child_high]
        } elseif {[dict exists $latency $item]} {
            set value [dict get $latency $item]
            set values [list $value $value]
        } else {
            continue
        }
        foreach value $values {
            if {$low eq "" || $value < $low} { set low $value }
            if {$high eq "" || $value > $high} { set high $value }
        }
    }
    return [list $low $high]
}

proc clock_latency_table {clock corner} {
    set table {}
    set all [::clock_arrival::latencies {}]
    if {![dict exists $all $clock]} {
        utl::error FLW 90 "No latencies found for $clock."
    }
    dict for {pin corners} [dict get $all $clock] {
        if {[dict exists $corners $corner]} {
            dict set table [string map {\\ {}} [get_full_name $pin]] [sta::time_sta_ui [dict get $corners $corner]]
        }
    }
    return $table
}

# Walks the tree from root_net; a net whose whole branch is early and whose latest sink leaves room
# gets a chain of buffers, its branch is then skipped until the next pass.
proc balance_clock_tree {clock corner root_net window step buffer_cell max_passes {parasitics -placement}} {
    set block [ord::get_db_block]
    set added 0
    set target_high ""
    for {set pass 0} {$pass < $max_passes} {incr pass} {
        estimate_parasitics $parasitics
        set latency [clock_latency_table $clock $corner]
        lassign [clock_tree_span $root_net $latency] low high
        if {$target_high eq ""} {
            set target_high $high
            set target_low [expr {$high - $window}]
        }
        puts [format "clock balance pass %d: %s %.3f to %.3f ns" $pass $clock $low $high]
        if {$low >= $target_low} break

        set queue [list $root_net]
        set chains {}
        set pin_chains {}
        while {[llength $queue]} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            lassign [clock_tree_span $net $latency] branch_low branch_high
            if {$branch_low eq "" || $branch_low >= $target_low} continue
            set room [expr {int(floor(($target_high - $branch_high) / $step))}]
            set need [expr {int(ceil(($target_low - $branch_low) / $step))}]
            if {$room >= 1 && $net ne $root_net} {
                lappend chains $net [expr {min($room, $need)}]
                continue
            }
            foreach {kind item} [clock_tree_children $net] {
                if {$kind eq "net" && $item ne "NULL"} {
                    lappend queue $item
                } elseif {$kind eq "sink" && [dict exists $latency $item]} {
                    set value [dict get $latency $item]
                    set room [expr {int(floor(($target_high - $value) / $step))}]
                    set need [expr {int(ceil(($target_low - $value) / $step))}]
                    if {$need >= 1 && $room >= 1} {
                        lappend pin_chains $item [expr {min($room, $need)}]
                    }
                }
            }
        }
        if {![llength $chains] && ![llength $pin_chains]} break

        # A sink that shares its net with later branches gets a chain of its own.
        foreach {pin count} $pin_chains {
            set sta_pin [get_pins [string map {[ \\[ ] \\]} $pin]]
            for {set i 0} {$i < $count} {incr i} {
                insert_buffer -buffer_cell $buffer_cell -load_pins $sta_pin \
                    -buffer_name clkdelay -net_name clkdelay_net
                incr added
            }
        }

        foreach {net count} $chains {
            set driver [[$net getFirstOutput] getInst]
            set location [$driver getLocation]
            set x [ord::dbu_to_microns [lindex $location 0]]
            set y [ord::dbu_to_microns [lindex $location 1]]
            for {set i 0} {$i < $count} {incr i} {
                insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] \
                    -location [list $x $y] -buffer_name clkdelay -net_name clkdelay_net
                incr added
            }
        }
        puts "clock balance pass $pass: [expr {[llength $chains] / 2}] branches, [expr {[llength $pin_chains] / 2}] sinks, $added buffers so far"
    }
    return $added
}
