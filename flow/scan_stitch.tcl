# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by placed location
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Chains of each level
# ----------------------------------------------------------------------------

# Chains are cut from the placed flops of one clock domain into bands of
# equal length. Each chain leaves its scan pin's edge, runs out along one
# half of its band and back along the other, so both ends are near the pins.
if {$design eq "lpm_port"} {
    set chain_plan {
        core_clk   {0 1 2 3 4 5 6 7}
    }
    set band_axis y
    set run_axis  x
} else {
    set chain_plan {
        core_clk   {32 33}
        fabric_clk {34}
    }
    set band_axis x
    set run_axis  y
}

# ----------------------------------------------------------------------------
# Netlist tracing
# ----------------------------------------------------------------------------

proc net_driver {net} {
    if {$net eq "NULL"} {
        return {}
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    return {}
}

# Clock root of a flop, through clock gates, buffers and inverters
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [net_driver $net]
        if {[llength $driver] == 0} {
            return {}
        }
        lassign $driver kind object
        if {$kind eq "port"} {
            return $object
        }
        set cell [$object getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            return {}
        }
    }
    return {}
}

# Driver of a flop's D pin, through buffers and inverters
proc data_source {inst} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [net_driver $net]
        if {[llength $driver] == 0} {
            return {}
        }
        lassign $driver kind object
        if {$kind eq "port"} {
            return $driver
        }
        set cell [$object getInst]
        if {[regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
            set net [[$cell findITerm A] getNet]
        } else {
            return [list cell $cell]
        }
    }
    return {}
}

# A first synchronizer stage takes its D from another clock domain or from
# an asynchronous reset pin. A chain must never end on one.
proc first_sync_stage {inst domain} {
    lassign [data_source $inst] kind object
    if {$kind eq "port"} {
        return [string match *rst_n $object]
    }
    if {$kind eq "cell" && [string match SDF* [[$object getMaster] getName]]} {
        return [expr {[clock_root $object] ne $domain}]
    }
    return 0
}

# ----------------------------------------------------------------------------
# Flops by domain
# ----------------------------------------------------------------------------

set scan_tie_net [$block findNet scan_tie]
if {$scan_tie_net eq "NULL"} {
    utl::error FLW 40 "scan_tie net not found, so scan_swap.tcl has not run"
}
foreach {domain chains} $chain_plan {
    set domain_flops($domain) {}
}
set unchained {}
foreach iterm [$scan_tie_net getITerms] {
    if {[[$iterm getMTerm] getName] ne "SI"} {
        continue
    }
    set inst [$iterm getInst]
    set domain [clock_root $inst]
    if {![info exists domain_flops($domain)]} {
        lappend unchained "[$inst getName] ($domain)"
        continue
    }
    lassign [$inst getLocation] x y
    lappend domain_flops($domain) [list $inst $x $y]
}
if {[llength $unchained] > 0} {
    utl::error FLW 41 "scan flops outside every chain's domain: [join [lrange $unchained 0 9] {, }]"
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

set band_index [expr {$band_axis eq "x" ? 1 : 2}]
set run_index  [expr {$run_axis eq "x" ? 1 : 2}]

# The scan pins are on the east edge of the partition and on the north edge
# of the spine, so every chain starts by running away from that edge.
proc out_and_back {flops} {
    set flops [lsort -real -index $::band_index $flops]
    set half  [expr {[llength $flops] / 2}]
    set outward [lsort -real -decreasing -index $::run_index [lrange $flops $half end]]
    set inward  [lsort -real -index $::run_index [lrange $flops 0 [expr {$half - 1}]]]
    return [concat $outward $inward]
}

foreach {domain chains} $chain_plan {
    set flops [lsort -real -index $band_index $domain_flops($domain)]
    set count [llength $flops]
    set bands [llength $chains]
    if {$count < $bands} {
        utl::error FLW 42 "$domain has $count scan flops for $bands chains"
    }
    for {set band 0} {$band < $bands} {incr band} {
        set first [expr {$band * $count / $bands}]
        set last  [expr {($band + 1) * $count / $bands - 1}]
        set order [out_and_back [lrange $flops $first $last]]

        # Move a first synchronizer stage back from the end of the chain
        set end [expr {[llength $order] - 1}]
        while {$end > 0 && [first_sync_stage [lindex $order $end 0] $domain]} {
            set order [lreplace $order [expr {$end - 1}] $end [lindex $order $end] [lindex $order [expr {$end - 1}]]]
            incr end -1
        }
        set chain_order([lindex $chains $band]) [lmap entry $order {lindex $entry 0}]
    }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# Split buses come out of the netlist as escaped names (scan_in\[3\])
proc scan_port {name index} {
    foreach form [list "$name\[$index\]" "$name\\\[$index\\\]"] {
        set bterm [[ord::get_db_block] findBTerm $form]
        if {$bterm ne "NULL"} {
            return $bterm
        }
    }
    utl::error FLW 43 "scan port $name\[$index\] not found"
}

# The RTL ties scan_out low, and synthesis may buffer the tie. The tie and
# those buffers go, and the net keeps only the port.
proc free_from_tie {net} {
    set driver [net_driver $net]
    while {[llength $driver] > 0} {
        lassign $driver kind iterm
        if {$kind ne "pin"} {
            utl::error FLW 44 "[$net getName] is driven by a port"
        }
        set cell [$iterm getInst]
        set master [[$cell getMaster] getName]
        if {[string match TIE* $master]} {
            set input_net NULL
        } elseif {[string match BUF* $master]} {
            set input_net [[$cell findITerm A] getNet]
        } else {
            utl::error FLW 44 "[$net getName] is driven by $master, not a tie"
        }
        odb::dbInst_destroy $cell
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
        if {$input_net eq "NULL" || [llength [$input_net getITerms]] != 1} {
            break
        }
        set net $input_net
        set driver [net_driver $net]
    }
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
foreach chain [lsort -integer [array names chain_order]] {
    set flops $chain_order($chain)

    # Scan input
    set bterm [scan_port scan_in $chain]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$bterm getName]]
        $bterm connect $net
    }
    foreach flop $flops {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $net
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]_scan_qn"]
            [$flop findITerm QN] connect $net
        }
    }

    # Scan output, freed from the RTL's tie and any buffers behind it
    set bterm [scan_port scan_out $chain]
    set out_net [$bterm getNet]
    if {$out_net eq "NULL"} {
        set out_net [odb::dbNet_create $block [$bterm getName]]
        $bterm connect $out_net
    }
    free_from_tie $out_net
    set last [lindex $flops end]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    utl::report "scan chain $chain: [llength $flops] flops"
}

if {[llength [$scan_tie_net getITerms]] != 1} {
    utl::error FLW 45 "[expr {[llength [$scan_tie_net getITerms]] - 1}] scan inputs left on the tie"
}
odb::dbInst_destroy [$block findInst scan_tie]
odb::dbNet_destroy $scan_tie_net
