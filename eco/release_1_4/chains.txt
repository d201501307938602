chain	domain	length	first	last
0	hclk	566	u_ahb_regs/settings_written[163]$_DFFE_PP_	spare_g51_flop_hclk_1
1	core_clk	708	u_tracking/u_correlator/reference[17][38]$_DFFE_PP_	spare_g59_flop_core_0
2	core_clk	708	u_rotator/y[6][11]$_DFF_P_	spare_g01_flop_core_0
3	core_clk	708	u_rotator/x[6][13]$_DFF_P_	spare_g18_flop_core_0
4	core_clk	708	u_demapper/skid_data[0][48]$_DFFE_PP_	spare_g58_flop_core_0
5	core_clk	708	u_core_regs/settings[91]$_SDFFE_PP0P_	spare_g21_flop_core_0
6	core_clk	708	u_core_regs/settings[95]$_SDFFE_PP0P_	spare_g52_flop_core_1
7	core_clk	709	u_tracking/in_data[21]$_DFF_P_	spare_g57_flop_core_0
8	core_clk	708	u_fft/g_bfu[0].u_bfu/part_re[1][21]$_DFF_P_	spare_g56_flop_core_0
9	core_clk	708	u_fft/g_bfu[2].u_bfu/x_3[22]$_DFF_P_	spare_g51_flop_core_0
10	core_clk	708	u_fft/g_bfu[1].u_bfu/part_re[1][1]$_DFF_P_	spare_g16_flop_core_1
11	core_clk	709	u_fft/ram_write_data[223]$_DFF_P_	spare_g34_flop_core_0
12	core_clk	708	u_fft/g_bfu[3].u_bfu/part_im[3][17]$_DFF_P_	spare_g14_flop_core_0
13	core_clk	709	u_fft/g_bfu[3].u_bfu/part_im[3][13]$_DFF_P_	spare_g31_flop_core_0
14	dfab_clk	576	u_passthru/u_stage1_data[43]$_SDFF_PP0_	u_passthru/u_stage2_data[29]$_SDFF_PP0_
15	rf_clk	615	u_rf_if/memory[0][29]$_DFFE_PP_	spare_g10_flop_rf_1
