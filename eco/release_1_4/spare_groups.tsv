# Written by flow/spare_cells.tcl
group	x	y	domains	cells
spare_g00	119.16	3.16	core_clk	16
spare_g01	35.16	7.16	core_clk,rf_clk	19
spare_g02	31.16	9.16	core_clk,rf_clk	19
spare_g03	65.16	9.16	core_clk,rf_clk	19
spare_g04	187.16	11.16	core_clk	16
spare_g05	119.16	13.16	core_clk	16
spare_g06	69.16	15.16	core_clk	16
spare_g07	91.16	15.16	core_clk	16
spare_g08	147.16	15.16	core_clk	16
spare_g09	167.16	15.16	core_clk	16
spare_g10	9.16	17.16	core_clk,rf_clk	19
spare_g11	19.16	19.16	core_clk,rf_clk	19
spare_g12	53.16	19.16	core_clk,rf_clk	19
spare_g13	181.16	31.16	core_clk	16
spare_g14	119.16	35.16	core_clk	16
spare_g15	17.16	37.16	core_clk,rf_clk	19
spare_g16	43.16	37.16	core_clk,rf_clk	19
spare_g17	147.16	41.16	core_clk	16
spare_g18	61.16	45.16	core_clk,rf_clk	19
spare_g19	93.16	47.16	core_clk	16
spare_g20	95.16	47.16	core_clk	16
spare_g21	15.16	49.16	core_clk	16
spare_g22	185.16	49.16	core_clk	16
spare_g23	147.16	55.16	core_clk	16
spare_g24	15.16	59.16	core_clk	16
spare_g25	95.16	61.16	core_clk	16
spare_g26	119.16	61.16	core_clk	16
spare_g27	63.16	63.16	core_clk	16
spare_g28	181.16	63.16	core_clk	16
spare_g29	91.16	75.16	core_clk	16
spare_g30	159.16	77.16	core_clk	16
spare_g31	185.16	79.16	core_clk	16
spare_g32	13.16	81.16	core_clk	16
spare_g33	129.16	81.16	core_clk	16
spare_g34	101.16	87.16	core_clk	16
spare_g35	75.16	89.16	core_clk	16
spare_g36	9.16	91.16	core_clk	16
spare_g37	181.16	95.16	core_clk	16
spare_g38	105.16	99.16	core_clk	16
spare_g39	135.16	99.16	core_clk	16
spare_g40	151.16	107.16	core_clk	16
spare_g41	185.16	109.16	core_clk	16
spare_g42	13.16	111.16	core_clk	16
spare_g43	69.16	113.16	core_clk	16
spare_g44	119.16	113.16	core_clk	16
spare_g45	91.16	115.16	core_clk	16
spare_g46	151.16	115.16	core_clk	16
spare_g47	181.16	129.16	core_clk	16
spare_g48	13.16	137.16	core_clk	16
spare_g49	9.16	141.16	core_clk,hclk	19
spare_g50	17.16	141.16	core_clk,hclk	19
spare_g51	189.16	141.16	core_clk,hclk	19
spare_g52	63.16	143.16	core_clk,hclk	19
spare_g53	121.16	143.16	core_clk,hclk	19
spare_g54	95.16	145.16	core_clk,hclk	19
spare_g55	147.16	145.16	core_clk,hclk	19
spare_g56	37.16	149.16	core_clk,hclk	19
spare_g57	71.16	149.16	core_clk,hclk	19
spare_g58	175.16	151.16	core_clk,hclk	19
spare_g59	117.16	155.16	core_clk,hclk	19
