# ============================================================================
# scan_swap.tcl
# Replace plain flops with their scan twins
# ============================================================================

# scan_replace crashes on ASAP7, so the swap is done in the database. SDFH
# keeps the DFFHQN function with SE low, and QN stays the only output.

set block     [ord::get_db_block]
set db        [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    utl::error FLW 10 "scan_en drives nothing, so the scan flops have no enable"
}

# ----------------------------------------------------------------------------
# Shared scan-in tie
# ----------------------------------------------------------------------------

# Every SI sits on one tie-low net until scan_stitch.tcl replaces it.
set tie_master [$db findMaster $tie_low_cell]
set scan_tie_inst [odb::dbInst_create $block $tie_master scan_tie]
set scan_tie_net  [odb::dbNet_create $block scan_tie]
[$scan_tie_inst findITerm L] connect $scan_tie_net

# ----------------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------------

# Flops with an asynchronous set or reset have no scan twin, and the design
# has none, so any flop left unswapped stops the flow.
set swapped  0
set kept     {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> edge drive vt]} {
        if {[regexp {^DFF} $master_name]} {
            lappend kept "[$inst getName] ($master_name)"
        }
        continue
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${vt}]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    [$scan_inst findITerm SI] connect $scan_tie_net
    incr swapped
}

if {[llength $kept] > 0} {
    utl::error FLW 11 "flops without a scan twin: [join [lrange $kept 0 9] {, }]"
}
utl::report "scan swap: $swapped flops replaced"
