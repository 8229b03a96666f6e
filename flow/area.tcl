# ============================================================================
# area.tcl
# Cell, fill, macro and core areas of a level
# ============================================================================

# Sourced with $block, $dbu and $fillers set. Hardened blocks and SRAMs
# count as macros.
set cell_area 0.0
set cells 0
set fill_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master getName] in $fillers} {
        set fill_area [expr {$fill_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getName] ne $tap_cell} {
        incr cells
    }
}
set macro_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set macro_area [expr {$macro_area + [$box getDX] * [$box getDY] / double($dbu) / $dbu}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
