# KIT
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
set sram_lef $kit_dir/sg13g2_sram/lef/$sram_master.lef
set rc_script $platform_dir/setRC.tcl

# The cells are timed with the flow platform's Liberty, the revision that
# the sign-off reads; the kit's newer one is about 0.14 ns slower on a long
# top path.
set cell_lib_dir $platform_dir/lib

# CORNERS
set corners {slow fast}
set corner_suffix(slow) slow_1p08V_125C
set corner_suffix(typ) typ_1p20V_25C
set corner_suffix(fast) fast_1p32V_m40C
set sram_corner_suffix(slow) slow_1p08V_125C
set sram_corner_suffix(typ) typ_1p20V_25C
set sram_corner_suffix(fast) fast_1p32V_m55C

# WIRE PARASITICS
# The sign-off extracts once with the kit's rules and scales the wire
# capacitance by corner, so estimates and extraction here do the same. Cut
# resistances are the technology file's.
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set capacitance_scale(slow) 1.12
set capacitance_scale(typ) 1.0
set capacitance_scale(fast) 0.88

# SITES AND TRACKS
# Metal1 to Metal5 take the cells' own grid, 0.48 um across and 0.42 um up,
# because the layer pitches in the technology file miss the cell pins.
set site CoreSite
set row_height 3.78
set site_width 0.48
set track_pitch_x 0.48
set track_pitch_y 0.42
set top_track(TopMetal1) {1.64 3.28}
set top_track(TopMetal2) {2.0 4.0}

# CELL USE
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set port_buffer sg13g2_buf_4
set antenna_diode {sg13g2_antennanp A}
set port_diodes 0
set shift_pin_skew {}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# SCAN
set scan_twin(sg13g2_dfrbp_1) sg13g2_sdfrbp_1
set scan_twin(sg13g2_dfrbp_2) sg13g2_sdfrbp_2
set scan_twin(sg13g2_dfrbpq_1) sg13g2_sdfrbpq_1
set scan_twin(sg13g2_dfrbpq_2) sg13g2_sdfrbpq_2
set lockup_master(rising) sg13g2_dllrq_1
set lockup_master(falling) sg13g2_dlhrq_1
set lockup_gate {GATE_N GATE}
set scan_enable_port scan_en
