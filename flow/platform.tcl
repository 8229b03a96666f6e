# ============================================================================
# platform.tcl
# ASAP7 kit views, corners and parasitics
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
    $platform_dir/lef/fakeregfile_64x64.lef \
    $platform_dir/lef/fakeregfile_128x64.lef]

set site_name       asap7sc7p5t
set make_tracks_tcl $platform_dir/openRoad/make_tracks.tcl
set tapcell_tcl     $platform_dir/openRoad/tapcell.tcl
set tap_cell        TAPCELL_ASAP7_75t_R
set tie_high_pin    TIEHIx1_ASAP7_75t_R/H
set tie_low_cell    TIELOx1_ASAP7_75t_R
set filler_cells    {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R}

# ----------------------------------------------------------------------------
# Liberty per corner
# ----------------------------------------------------------------------------

# The fakeregfile macros have a typical view only, so it stands in every
# corner and the SDC derates their instances.
set corner_tag(ss) SS
set corner_tag(tt) TT
set corner_tag(ff) FF
set vt_flavours {R L SL}

foreach corner {ss tt ff} {
    set tag $corner_tag($corner)
    set liberty($corner) {}
    foreach vt $vt_flavours {
        lappend liberty($corner) \
            $lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
    }
    lappend liberty($corner) \
        $lib_dir/fakeregfile_64x64.lib \
        $lib_dir/fakeregfile_128x64.lib
}

proc read_corner_liberty {corners {extra {}}} {
    define_corners {*}$corners
    foreach corner $corners {
        set files $::liberty($corner)
        if {[dict exists $extra $corner]} {
            lappend files {*}[dict get $extra $corner]
        }
        foreach file $files {
            read_liberty -corner $corner $file
        }
    }
}

suppress_message STA 1212

# ----------------------------------------------------------------------------
# Cells kept out of sizing and repair
# ----------------------------------------------------------------------------

# DFFHQx4 has no scan twin, and SDF and ICG cells are placed only on
# purpose (scan swap, clock gate wrappers).
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

proc set_kit_parasitics {} {
    source $::platform_dir/setRC.tcl
    # The kit gives M8 and M9 no resistance, which stops power analysis
    # (PSM-0021). Values from the kit's extraction rules.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}
