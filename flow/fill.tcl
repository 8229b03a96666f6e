# ============================================================================
# fill.tcl
# Filler cells and supply connection of a routed level
# ============================================================================

# Every gap gets a filler of its neighbours' Vt, because the placer keeps
# the implant layers of the three flavours apart (DPL-0050).
set fillers {}
foreach vt $vt_flavours {
    foreach cell {FILLERxp5 FILLER} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
check_placement -verbose

# Repair, tree and filler cells join the supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
