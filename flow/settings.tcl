# Kluang-IFC layout settings, by stage

# Inputs
set design kluang_ifc
set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/synth/kluang_ifc.v"}]
set sdc_file constraints/layout.sdc
set signoff_sdc constraints/func.sdc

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

# The fast corner, where hold is judged; the macros have one typical view for both corners.
set fast_libs [list \
    $lib_dir/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib]

# Synthesis
# A load enable shared by at least this many register bits gets a clock gate.
set gate_min_bits 16
set gate_max_bits 64

# An LVT gate of twice the smallest drive, so that a bank of 16 registers needs no buffer below
# its gate and the tree above it stays as deep as release 1.0's.
set gate_cell ICGx2_ASAP7_75t_L

# Registers on the free-running clock: the west capture registers and hdr_ready, which load every
# cycle, the synchronizers and reset synchronizers, and the register-port handshake. The registers
# on which release 1.0 closed timing, in either outline, are listed in the files below.
set free_running_registers {u_hdr_rx.cap_* u_hdr_rx.hdr_ready* u_core_reset.* u_regp_reset.*
    u_regport.u_ack_sync.* u_regport.u_req_sync.* u_regport.xreq* u_regport.xack*
    u_regport.core_up* u_regport.armed*}
set free_running_lists {flow/free_running_registers.txt flow/free_running_registers_narrow.txt}

# Cells that repair and placement may not add; the RVT library serves only the instantiated
# clock gates.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* *_ASAP7_75t_R}

# Floorplan
set site asap7sc7p5t
set utilization 0.46
set narrow_utilization 0.55

# Outline: base, or narrow once the top has taken the east strip. The narrow floorplan takes its
# pins from the base layout's DEF.
set outline [expr {[info exists ::env(OUTLINE)] ? $::env(OUTLINE) : "base"}]
set base_def [expr {[info exists ::env(BASE_DEF)] ? $::env(BASE_DEF) : "build/flow/final.def"}]

# Outline and bands, fixed at RTL freeze from run 12's routed cell area (specification, Outline),
# in um. Pins and macros stand west of the kept edge in both outlines.
set base_core_width 314.010
set narrow_core_width 294.516
set core_height 209.250
set kept_edge 293.461
set west_band 46.123
set south_band 11.654

# Height of the east edge over which the narrow outline spreads the east pins, in um
set east_pin_span 100.0

# Clock tree, repair and taps add to the scan netlist's cell area before the layout is finished. Run 7
# routed 11,984 um2 of cells and taps from 10,141 um2 of scan netlist, and 11,169 um2 stood after
# global placement. The floorplan prints what they give in the fixed outline.
set area_growth 1.18

# Growth from global placement to routing, which the floorplan check's placed ceiling allows for.
# The gated clock trees of release 1.1 grew it to 1.23 in the base (9,708 to 11,906 um2, run 48)
# and 1.25 in the narrow outline (9,666 to 12,069 um2, run 55); the larger serves both.
set route_growth 1.25

set halo 1.0
set channel_width 10.0
set die_margin 0.0
set band_minimum 8.0
set tap_distance 20
set tap_cell TAPCELL_ASAP7_75t_L

# Reset inputs and the first stages of their synchronizers, which stand within this many um of the
# pin
set reset_first_stages {rst_n u_core_reset.stage1* reg_rst_n u_regp_reset.stage1*}
set reset_stage_reach 5.0

# Pins
# Release 1.0's pins, name, layer and shape, which the base outline keeps exactly and the hand-off
# check holds both abstracts to
set release_pins tests/cases/pins_release_1_0_base.txt
set pin_margin 5.0

# Power grid
set supply_pitch 10.8
set m5_offset 0.3
set m5_width 0.12
set m5_spacing 0.072

# Pins keep this far from the via stacks under the M5 straps.
set strap_clearance 0.15

# Placement
set place_density 0.60

# Slew kept in hand by repair, in percent of the limit; the routed wires at the slow corner took
# two pins 3% over the 320 ps limit in run 7.
set slew_margin 10
set threads 8

# Clock tree
# Skew among the registers of one clock, in ps; the port registers must stay within 5% of the
# period of the mean arrival.
set clock_skew_limit 30

# Levels of the clock tree whose wires take the double-spacing rule: half of them in the base
# outline, as the tree builder does by default, and none in the narrow one. The gated tree has 52 to
# 54 mm of wire against release 1.0's 20 mm, and in the narrow outline's channels its ruled upper
# levels left the router 3,645 violations (run 49); with no rule, the same placement routed clean
# and global routing met the clock by 23 ps where it had missed by 6 (run 51).
set clock_ndr [expr {$outline eq "narrow" ? "none" : "half"}]

# Buffers only, no inverters, so that a macro clock gate can be moved up its branch by whole levels.
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# The macros' clocks lead the registers' mean arrival by this much at the fast corner, in ps, so
# that the macros' 50 ps hold is met with few hold cells. What the lead comes to at the slow
# corner is taken from the arbiter cycle.
set macro_lead 30

set macro_branch_buffer BUFx4f_ASAP7_75t_L
set macro_hold_cell BUFx2_ASAP7_75t_L

# Hold slack kept in hand at the fast corner, in ps, for what routing takes
set hold_margin 5

# Routing
# Signals start at M2. Router wires on M1 joined cell pins beside their V0 cuts, which breaks the
# rule that a V0 is exactly as wide as its M1.
set signal_layers M2-M7
set clock_layers M2-M7
set route_calls 3

# Setup slack kept in hand on the global routes, in ps; detailed routing took about 25 ps of it
# from the SEC-DED paths at the slow corner.
set route_setup_margin 25

# Finishing
# Both threshold flavours, since a gap beside the RVT clock gates needs RVT fill.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
