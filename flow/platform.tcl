# -----------------------------------------------------------------------------
# platform.tcl : ASAP7 kit views, corners and Vt libraries
# -----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set kit_cache    $::env(BUILD_ROOT)/kit

# =============================================================================
# Physical views
# =============================================================================

set tech_lef      $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [dict create \
    fakeregfile_128x64 $platform_dir/lef/fakeregfile_128x64.lef \
    fakeram_256x64     $platform_dir/lef/fakeram_256x64.lef]
set macro_libs [dict create \
    fakeregfile_128x64 $platform_dir/lib/NLDM/fakeregfile_128x64.lib \
    fakeram_256x64     $platform_dir/lib/NLDM/fakeram_256x64.lib]

set site_name     asap7sc7p5t
set site_width    0.054
set row_height    0.270
set tap_cell      TAPCELL_ASAP7_75t_R
set tie_high_cell TIEHIx1_ASAP7_75t_L
set tie_low_cell  TIELOx1_ASAP7_75t_L
set buffer_cell   BUFx2_ASAP7_75t_L

# =============================================================================
# Corners
# =============================================================================

# SS is 0.63 V and 100 C, FF is 0.77 V and 0 C. The SRAM macros have a
# typical view only, which serves both corners under a 10% derate.
set corner_tag   [dict create ss SS ff FF]
set vt_tag       [dict create LVT L RVT R SLVT SL]
set cell_groups  {AO INVBUF OA SEQ SIMPLE}
set group_dates  [dict create AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120]

# Liberty of one group, Vt and corner, unpacked once into the build cache
# because ABC reads no compressed Liberty.
proc kit_liberty {group vt corner} {
    set tag [dict get $::corner_tag $corner]
    set date [dict get $::group_dates $group]
    set name asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib
    set packed $::platform_dir/lib/NLDM/$name
    if {[file exists $packed]} { return $packed }
    set cached $::kit_cache/$name
    if {![file exists $cached]} {
        file mkdir $::kit_cache
        set partial $cached.[pid]
        exec gzip -dc $packed.gz > $partial
        file rename -force $partial $cached
    }
    return $cached
}

proc corner_libraries {corner vts} {
    set files {}
    foreach vt $vts {
        foreach group $::cell_groups { lappend files [kit_liberty $group $vt $corner] }
    }
    return $files
}

# The SRAM views are typical only, and one file loaded for two corners is
# taken once. Each corner gets a copy whose library name carries the corner.
proc macro_liberty {name corner} {
    set source [dict get $::macro_libs $name]
    set cached $::kit_cache/${name}_$corner.lib
    if {![file exists $cached]} {
        file mkdir $::kit_cache
        set handle [open $source]
        set text [read $handle]
        close $handle
        regsub {library\s*\(\s*(\w+)\s*\)} $text "library (\\1_$corner)" text
        set partial $cached.[pid]
        set handle [open $partial w]
        puts -nonewline $handle $text
        close $handle
        file rename -force $partial $cached
    }
    return $cached
}
