# ============================================================================
# setup.tcl                Kit paths, libraries and corners
# ============================================================================

set design       ohp
set build_dir    build/ohp
set report_dir   $build_dir/reports

if {[info exists ::env(FLOW_HOME)]} {
    set platform_dir $::env(FLOW_HOME)/platforms/asap7
} else {
    set platform_dir /opt/orfs/flow/platforms/asap7
}
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# ----------------------------------------------------------------------------
# Threshold voltages
# ----------------------------------------------------------------------------

# LVT gives the flops, the clock gates and most logic. SLVT is for the
# resizer on critical paths. RVT is not read: its FF view lacks some arcs of
# the SS view.
set vt_tags      {L SL}
set vt_names     {LVT SLVT}

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

set tech_lef     $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs    {}
foreach tag $vt_tags {
    lappend cell_lefs $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set macro_names  {fakeram_256x64 fakeram7_256x32}
set macro_lefs   {}
set macro_libs   {}
foreach macro $macro_names {
    lappend macro_lefs $lef_dir/$macro.lef
    lappend macro_libs $lib_dir/$macro.lib
}

# ----------------------------------------------------------------------------
# Liberty by corner
# ----------------------------------------------------------------------------

# Flow corners and the kit's file tags: slow for setup, fast for hold
set corners      {slow fast}
set corner_tag   [dict create slow SS fast FF]

proc corner_libs {corner_name} {
    global lib_dir vt_names corner_tag macro_libs
    set tag [dict get $corner_tag $corner_name]
    set files {}
    foreach vt $vt_names {
        lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    # ABC rejects INVBUF alone (two cell classes), so it never comes first.
    # The macros have a typical view only, so both corners read it.
    return [concat $files $macro_libs]
}

# ----------------------------------------------------------------------------
# Cells kept out of mapping and repair
# ----------------------------------------------------------------------------

# Fractional drives have poor pin access on M1
set dont_use_logic {
    *x1p*_ASAP7_75t_*
    *xp*_ASAP7_75t_*
}

# Every register must become DFFHQNx1 and then its scan twin SDFHx1, so flops
# with no twin of the same footprint, falling-edge flops and latches are out.
# The clock gates are instantiated by the RTL and never sized.
set dont_use_sequential {
    DFFHQx4_ASAP7_75t_*
    DFFHQNx2_ASAP7_75t_*
    DFFHQNx3_ASAP7_75t_*
    DFFLQ*_ASAP7_75t_*
    DFFASRHQNx1_ASAP7_75t_*
    DHLx*_ASAP7_75t_*
    DLLx*_ASAP7_75t_*
    SDFL*_ASAP7_75t_*
    ICG*_ASAP7_75t_*
}

set dont_use_cells [concat $dont_use_logic $dont_use_sequential]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Keep-out around every macro edge without pins: four rows, room for the
# macro grid's vias. Macros, taps and the grid share it.
set macro_halo 1.08

# ----------------------------------------------------------------------------
# OpenROAD session
# ----------------------------------------------------------------------------

proc read_lefs {} {
    global tech_lef cell_lefs macro_lefs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
}

proc read_libraries {} {
    global corners
    define_corners {*}$corners
    foreach corner_name $corners {
        foreach lib [corner_libs $corner_name] {
            read_liberty -corner $corner_name $lib
        }
    }
}

proc set_layer_parasitics {} {
    global platform_dir
    source $platform_dir/setRC.tcl
}


# A Verilog writer joins a net that carries a port's name to that port, so
# such a net must be the port's own before a netlist is written
proc check_port_net_names {} {
    set block [ord::get_db_block]
    set wrong {}
    foreach bterm [$block getBTerms] {
        set net [$block findNet [$bterm getName]]
        if {$net ne "NULL" && [$bterm getNet] ne $net} {
            lappend wrong "net [$bterm getName] (port on [[$bterm getNet] getName])"
        }
    }
    if {[llength $wrong] > 0} {
        error "[llength $wrong] nets carry a port's name without reaching the port: [join $wrong {, }]"
    }
}
