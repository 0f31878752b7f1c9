# Kluang-IFC layout settings, by stage

# Inputs
set design kluang_ifc
set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/synth/kluang_ifc.v"}]
set sdc_file constraints/func.sdc

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set macro_masters {fakeram7_256x256 fakeram_256x64 fakeram7_256x32 fakeram7_64x256}
set macro_lefs [lmap master $macro_masters { string cat $platform/lef/$master.lef }]

set lib_dir $platform/lib/NLDM
set slow_libs [list \
    $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]
set macro_libs [lmap master $macro_masters { string cat $lib_dir/$master.lib }]

# Cells that repair and placement may not add; the RVT library serves only the instantiated
# clock gates and reset synchronizers.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* ICG*_ASAP7_75t_L *_ASAP7_75t_R}

# Floorplan
set site asap7sc7p5t
set utilization 0.46
set narrow_utilization 0.55

# Scan, clock tree and repair add to the netlist's cell area before the layout is finished.
set area_growth 1.10

set halo 1.0
set channel_width 10.0
set die_margin 0.0
set band_minimum 8.0
set tap_distance 20
set tap_cell TAPCELL_ASAP7_75t_L

# Instances of the units that live in each band, by name
set west_units {u_hdr_rx.* u_convert.* u_parse.* u_hash.*}
set east_units {u_miss.* u_flow_table.u_insert.port_*}
set south_units {u_regport.* u_flow_table.u_aging.*}

# Pins
set pin_margin 5.0
set hor_pin_layers {M4 M6}
set ver_pin_layers {M5}

# Power grid
set supply_pitch 10.8

# Placement
set place_density 0.60
set threads 8
