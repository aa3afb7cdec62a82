# ASAP7 kit views

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_site asap7sc7p5t
set kit_tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set kit_rc_script $kit_dir/setRC.tcl
set kit_tracks_script $kit_dir/openRoad/make_tracks.tcl

# Threshold flavours by tag (R, L, SL) and corners by tag (SS, TT, FF)
proc kit_cell_lef {vt} {
    return $::kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

proc kit_cell_libs {corner vt} {
    set dir $::kit_dir/lib/NLDM
    return [list \
        $dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz \
        $dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
        $dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz \
        $dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
        $dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib]
}

# The fakeram views are typical only, so every corner reads the same file.
proc kit_macro_lef {name} {
    return $::kit_dir/lef/$name.lef
}

proc kit_macro_lib {name} {
    return $::kit_dir/lib/NLDM/$name.lib
}

# Cells kept out of every level
# The small drives (x1p*, xp*) have poor pin access and are barred as in the
# kit's own flow. DFFHQx4 has no scan twin, and the falling-edge and
# asynchronous-reset flops have no use here.
set kit_dont_use {
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
    DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
    SDF*_ASAP7_75t_* ICG*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_*
}
