# ============================================================================
# synth.tcl
# Yosys synthesis of one level to ASAP7 cells
# ============================================================================

yosys -import

set design  $::env(DESIGN)
set out     $::env(OUT)
set kit_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# ----------------------------------------------------------------------------
# Liberty, SS corner
# ----------------------------------------------------------------------------

# Yosys reads no compressed Liberty, so the kit's .gz views are unpacked into
# the run folder first.
set lib_copy $out/liberty
file mkdir $lib_copy

# Vt plan: flops, ties and port buffers in LVT, logic from all three flavours
set logic_libs {}
set seq_libs   {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        set found [glob $kit_lib/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
        if {[llength $found] != 1} {
            error "synth: expected one $group $vt SS library, found [llength $found]"
        }
        set source [lindex $found 0]
        if {[file extension $source] eq ".gz"} {
            set target $lib_copy/[file rootname [file tail $source]]
            exec gzip -dc $source > $target
        } else {
            set target $source
        }
        if {$group eq "SEQ"} {
            lappend seq_libs $target
        } else {
            lappend logic_libs $target
        }
    }
}
set flop_lib   [lindex $seq_libs 0]
set macro_libs [list $kit_lib/fakeregfile_64x64.lib $kit_lib/fakeregfile_128x64.lib]

# Flops without a scan twin stay out, so the floorplan stage can swap every
# register for an SDFH cell.
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*} {
    lappend dont_use -dont_use $pattern
}

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

foreach lib [concat $logic_libs $seq_libs $macro_libs] {
    read_liberty -lib $lib
}

foreach file $::env(RTL) {
    read_verilog -defer -sv $file
}

# Parameter overrides (PARAMS="NAME=VALUE ...")
if {[info exists ::env(PARAMS)]} {
    foreach setting $::env(PARAMS) {
        lassign [split $setting =] name value
        chparam -set $name $value $design
    }
}

hierarchy -check -top $design

# The partition is hardened on its own and enters the top as a black box.
if {$design eq "lpm_top"} {
    blackbox lpm_port
    hierarchy -check -top $design
}

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

synth -flatten -top $design -noabc
opt -purge

# Registers are named after the bits they drive, so the equivalence proofs
# pair them with the RTL.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

dfflibmap -liberty $flop_lib {*}$dont_use
opt

setundef -zero

set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle

set abc_libs {}
foreach lib $logic_libs {
    lappend abc_libs -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script \
    {*}$abc_libs {*}$dont_use -constr $constraints

splitnets
opt_clean -purge

hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

set liberty_args {}
foreach lib [concat $logic_libs $seq_libs $macro_libs] {
    lappend liberty_args -liberty $lib
}

check -assert -mapped
tee -o $out/1_synth_stat.txt stat {*}$liberty_args

proc count {selection} {
    set text [tee -q -s result.string select -count $selection]
    if {![regexp {(\d+) objects} $text -> number]} {
        error "synth: no count for $selection"
    }
    return $number
}

set cells [count "$design/t:*_ASAP7_75t_*"]
set slvt  [count "$design/t:*_ASAP7_75t_SL"]
set flops [count "$design/t:DFF*_ASAP7_75t_*"]
yosys log [format "synth: %s cells %d flops %d SLVT %d (%.1f%%)" \
    $design $cells $flops $slvt [expr {100.0 * $slvt / $cells}]]

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
