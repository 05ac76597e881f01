.. written by scripts/ir_hotspots.py --before build/signoff-ir-before/ir --after build/signoff/ir (make check-hotspots on the build of release 1.1, run signoff-18)

VDD: worst pin 7.79 mV before and 6.48 mV after, 68 hot spots at or above 7.01 mV, 68 cleared, 0 other tiles at or above that bound.

VSS: worst pin 6.01 mV before and 4.98 mV after, 63 hot spots at or above 5.41 mV, 63 cleared, 0 other tiles at or above that bound.

====  ================  ===========  ==========  =======================================================  ==========  =========  =======================================================  =======
Rail  Tile centre (um)  Before (mV)  Before (%)  Worst pin before                                         After (mV)  After (%)  Worst pin after                                          Cleared
====  ================  ===========  ==========  =======================================================  ==========  =========  =======================================================  =======
VDD   1650, 950         7.79         0.649       ``clkbuf_5_17_0_clk_trunk_6_regs``                       6.36        0.530      ``clkbuf_leaf_877_clk_trunk_6_regs``                     yes
VDD   1350, 850         7.62         0.635       ``clkload34``                                            6.46        0.538      ``clkload34``                                            yes
VDD   1750, 950         7.62         0.635       ``clkbuf_3_4_0_clk_trunk_6_regs``                        6.28        0.523      ``_60012_``                                              yes
VDD   1550, 1150        7.62         0.635       ``clkbuf_leaf_595_clk_trunk_6_regs``                     6.48        0.540      ``clkbuf_leaf_595_clk_trunk_6_regs``                     yes
VDD   1250, 850         7.62         0.635       ``_74496_``                                              6.46        0.538      ``_74496_``                                              yes
VDD   1650, 1150        7.61         0.634       ``_78157_``                                              6.45        0.538      ``clkload111``                                           yes
VDD   1450, 850         7.60         0.633       ``place18557``                                           6.44        0.537      ``place18557``                                           yes
VDD   1250, 950         7.59         0.633       ``clkbuf_leaf_950_clk_trunk_6_regs``                     6.37        0.531      ``_55840_``                                              yes
VDD   1350, 950         7.59         0.633       ``clkbuf_8_60__f_clk_trunk_6_regs``                      6.39        0.532      ``clkbuf_8_60__f_clk_trunk_6_regs``                      yes
VDD   1550, 1250        7.58         0.632       ``post_route_delay_139``                                 6.47        0.539      ``post_route_delay_139``                                 yes
VDD   1450, 950         7.58         0.632       ``clkbuf_8_62__f_clk_trunk_6_regs``                      6.35        0.529      ``clkbuf_8_62__f_clk_trunk_6_regs``                      yes
VDD   1150, 950         7.57         0.631       ``_52512_``                                              6.36        0.530      ``clkbuf_8_52__f_clk_trunk_6_regs``                      yes
VDD   1650, 1250        7.57         0.631       ``u_core.u_ghost.wait_hit_q\[176\]$_DFFE_PN0P_``         6.46        0.538      ``u_core.u_ghost.wait_hit_q\[176\]$_DFFE_PN0P_``         yes
VDD   1750, 1150        7.57         0.630       ``_88723_``                                              6.45        0.537      ``_88723_``                                              yes
VDD   1250, 750         7.55         0.630       ``clkbuf_leaf_988_clk_trunk_6_regs``                     6.36        0.530      ``clkbuf_5_4_0_clk_trunk_6_regs``                        yes
VDD   1050, 950         7.53         0.628       ``clkload46``                                            6.36        0.530      ``clkload46``                                            yes
VDD   1350, 750         7.51         0.626       ``clkbuf_leaf_990_clk_trunk_6_regs``                     6.37        0.531      ``clkbuf_leaf_801_clk_trunk_6_regs``                     yes
VDD   1250, 1150        7.51         0.626       ``clkload91``                                            6.25        0.521      ``clkbuf_leaf_909_clk_trunk_6_regs``                     yes
VDD   1150, 1150        7.51         0.626       ``clkbuf_leaf_914_clk_trunk_6_regs``                     6.25        0.521      ``clkbuf_leaf_192_clk_trunk_6_regs``                     yes
VDD   1150, 850         7.50         0.625       ``clkbuf_8_49__f_clk_trunk_6_regs``                      6.33        0.528      ``clkbuf_8_48__f_clk_trunk_6_regs``                      yes
VDD   1550, 750         7.50         0.625       ``clkbuf_leaf_818_clk_trunk_6_regs``                     6.33        0.527      ``clkbuf_leaf_812_clk_trunk_6_regs``                     yes
VDD   1450, 1150        7.49         0.624       ``hold24435``                                            6.33        0.527      ``hold24433``                                            yes
VDD   1450, 750         7.48         0.623       ``clkload37``                                            6.37        0.531      ``clkbuf_8_41__f_clk_trunk_6_regs``                      yes
VDD   1150, 750         7.48         0.623       ``clkbuf_leaf_983_clk_trunk_6_regs``                     6.28        0.523      ``u_core.u_cfg.row_mask_addr\[47\]$_DFFE_PN0P_``         yes
VDD   1350, 1150        7.46         0.622       ``place21736``                                           6.30        0.525      ``_91729_``                                              yes
VDD   1550, 950         7.46         0.621       ``_54915_``                                              6.31        0.526      ``place18871``                                           yes
VDD   1450, 1250        7.43         0.619       ``clkbuf_leaf_574_clk_trunk_6_regs``                     6.32        0.527      ``clkbuf_leaf_573_clk_trunk_6_regs``                     yes
VDD   1550, 850         7.43         0.619       ``_55273_``                                              6.27        0.522      ``place17941``                                           yes
VDD   1650, 750         7.40         0.617       ``clkbuf_leaf_855_clk_trunk_6_regs``                     6.24        0.520      ``clkbuf_leaf_855_clk_trunk_6_regs``                     yes
VDD   1050, 1150        7.38         0.615       ``place22466``                                           6.25        0.521      ``place21803``                                           yes
VDD   1750, 1250        7.38         0.615       ``place20660``                                           6.30        0.525      ``clkbuf_5_19_0_clk_trunk_6_regs``                       yes
VDD   1550, 1350        7.37         0.614       ``clkbuf_leaf_578_clk_trunk_6_regs``                     6.31        0.526      ``clkbuf_leaf_578_clk_trunk_6_regs``                     yes
VDD   1650, 1350        7.36         0.613       ``u_core.u_ghost.wait_hit_q\[150\]$_DFFE_PN0P_``         6.30        0.525      ``_90065_``                                              yes
VDD   950, 1150         7.35         0.612       ``u_core.u_mbist.col_capture_q\[29\]$_DFFE_PN0P_``       6.23        0.520      ``u_core.u_mbist.col_capture_q\[29\]$_DFFE_PN0P_``       yes
VDD   950, 950          7.34         0.612       ``clkbuf_3_1_0_u_core.row_clk``                          6.18        0.515      ``clkload203``                                           yes
VDD   1350, 650         7.33         0.611       ``clkload29``                                            6.24        0.520      ``clkload29``                                            yes
VDD   1450, 650         7.33         0.611       ``hold24168``                                            6.24        0.520      ``hold24168``                                            yes
VDD   1550, 650         7.32         0.610       ``_50785_``                                              6.24        0.520      ``_50785_``                                              yes
VDD   1650, 850         7.31         0.609       ``clkbuf_leaf_862_clk_trunk_6_regs``                     6.14        0.511      ``clkload104``                                           yes
VDD   1750, 1350        7.30         0.609       ``u_core.u_ghost.wait_hit_q\[194\]$_DFFE_PN0P_``         6.28        0.523      ``u_core.u_ghost.wait_hit_q\[194\]$_DFFE_PN0P_``         yes
VDD   1450, 1350        7.28         0.607       ``place23017``                                           6.22        0.518      ``clkload149``                                           yes
VDD   1050, 1250        7.27         0.606       ``clkbuf_leaf_188_clk_trunk_6_regs``                     6.19        0.516      ``clkbuf_5_12_0_clk_trunk_6_regs``                       yes
VDD   1350, 1250        7.26         0.605       ``wire23370``                                            6.16        0.514      ``wire23370``                                            yes
VDD   1250, 650         7.25         0.604       ``clkbuf_leaf_993_clk_trunk_6_regs``                     6.15        0.513      ``u_core.u_cfg.col_mask_addr\[65\]$_DFFE_PN0P_``         yes
VDD   1050, 850         7.25         0.604       ``place16320``                                           6.18        0.515      ``place18510``                                           yes
VDD   950, 850          7.24         0.603       ``clkload22``                                            6.21        0.518      ``clkload22``                                            yes
VDD   1150, 1250        7.23         0.603       ``clkbuf_5_13_0_clk_trunk_6_regs``                       6.14        0.511      ``clkbuf_5_13_0_clk_trunk_6_regs``                       yes
VDD   1250, 1250        7.23         0.603       ``_92153_``                                              6.14        0.511      ``_92153_``                                              yes
VDD   1850, 1250        7.23         0.602       ``_88456_``                                              6.23        0.519      ``clkbuf_leaf_630_clk_trunk_6_regs``                     yes
VDD   1850, 1350        7.23         0.602       ``u_core.u_packer.entry_col_addr_q\[382\]$_DFFE_PN0P_``  6.23        0.519      ``u_core.u_packer.entry_col_addr_q\[382\]$_DFFE_PN0P_``  yes
VDD   1850, 1150        7.21         0.601       ``clkbuf_leaf_638_clk_trunk_6_regs``                     6.17        0.514      ``place18963``                                           yes
VDD   950, 750          7.16         0.596       ``clkload12``                                            6.23        0.519      ``clkload12``                                            yes
VDD   1350, 1350        7.15         0.596       ``clkbuf_regs_0_``                                       6.04        0.503      ``clkbuf_regs_0_``                                       yes
VDD   950, 1250         7.15         0.596       ``u_core.u_cand_row.count_q\[19\]$_DFFE_PN0P_``          6.08        0.507      ``u_core.u_cand_row.count_q\[19\]$_DFFE_PN0P_``          yes
VDD   1550, 1450        7.14         0.595       ``clkbuf_8_195__f_clk_trunk_6_regs``                     6.22        0.518      ``clkbuf_8_195__f_clk_trunk_6_regs``                     yes
VDD   1450, 1450        7.11         0.593       ``u_core.u_ghost.wait_hit_q\[23\]$_DFFE_PN0P_``          6.10        0.508      ``u_core.u_ghost.wait_hit_q\[23\]$_DFFE_PN0P_``          yes
VDD   1050, 1350        7.10         0.592       ``_50133_``                                              6.10        0.508      ``_50133_``                                              yes
VDD   1850, 950         7.09         0.591       ``clkload108``                                           6.14        0.511      ``clkload108``                                           yes
VDD   1350, 1050        7.09         0.591       ``u_core.u_cand_col.g_slot\[3\].u_sram.u_macro``         5.87        0.489      ``u_core.u_cand_col.g_slot\[3\].u_sram.u_macro``         yes
VDD   1350, 550         7.06         0.588       ``hold24793``                                            6.05        0.504      ``hold24793``                                            yes
VDD   1750, 850         7.06         0.588       ``_54894_``                                              5.92        0.494      ``_54894_``                                              yes
VDD   1150, 650         7.04         0.587       ``_91688_``                                              5.97        0.497      ``_91688_``                                              yes
VDD   1350, 1450        7.04         0.587       ``u_core.u_coinc.pair_hit\[42\]$_DFFE_PN0P_``            6.06        0.505      ``u_core.u_coinc.pair_hit\[42\]$_DFFE_PN0P_``            yes
VDD   1950, 1150        7.04         0.586       ``u_core.u_cand_col.g_slot\[5\].u_sram.u_macro_232``     6.08        0.507      ``clkbuf_leaf_670_clk_trunk_6_regs``                     yes
VDD   1250, 550         7.02         0.585       ``_64399_``                                              6.00        0.500      ``_64399_``                                              yes
VDD   850, 850          7.02         0.585       ``place19605``                                           6.08        0.507      ``place20613``                                           yes
VDD   1950, 1250        7.02         0.585       ``_88748_``                                              6.07        0.506      ``_88748_``                                              yes
VDD   1050, 750         7.01         0.584       ``_64310_``                                              5.92        0.493      ``_64350_``                                              yes
VSS   1350, 950         6.01         0.501       ``clkbuf_8_60__f_clk_trunk_6_regs``                      4.98        0.415      ``clkbuf_leaf_960_clk_trunk_6_regs``                     yes
VSS   1250, 950         5.99         0.499       ``hold24540``                                            4.92        0.410      ``_55840_``                                              yes
VSS   1150, 950         5.98         0.499       ``_50773_``                                              4.89        0.408      ``_50773_``                                              yes
VSS   1550, 1250        5.95         0.496       ``clkbuf_8_144__f_clk_trunk_6_regs``                     4.93        0.411      ``clkbuf_8_144__f_clk_trunk_6_regs``                     yes
VSS   1050, 950         5.95         0.496       ``clkload46``                                            4.87        0.406      ``clkload46``                                            yes
VSS   1450, 1250        5.94         0.495       ``clkbuf_8_145__f_clk_trunk_6_regs``                     4.92        0.410      ``u_core.u_coinc.pair_hit\[128\]$_DFFE_PN0P_``           yes
VSS   1450, 950         5.88         0.490       ``clkbuf_leaf_884_clk_trunk_6_regs``                     4.82        0.402      ``_91947_``                                              yes
VSS   1250, 1150        5.88         0.490       ``clkbuf_8_111__f_clk_trunk_6_regs``                     4.85        0.405      ``clkbuf_leaf_912_clk_trunk_6_regs``                     yes
VSS   1150, 1150        5.88         0.490       ``u_core.u_coinc.pair_row_hits\[0\]$_DFFE_PN0P_``        4.87        0.405      ``clkbuf_leaf_193_clk_trunk_6_regs``                     yes
VSS   1650, 1250        5.86         0.488       ``place18980``                                           4.91        0.409      ``clkbuf_8_156__f_clk_trunk_6_regs``                     yes
VSS   1450, 1150        5.85         0.488       ``clkbuf_leaf_899_clk_trunk_6_regs``                     4.86        0.405      ``clkbuf_leaf_899_clk_trunk_6_regs``                     yes
VSS   1050, 1150        5.84         0.487       ``place22466``                                           4.83        0.403      ``place21803``                                           yes
VSS   1550, 1150        5.82         0.485       ``wire24200``                                            4.85        0.405      ``hold24442``                                            yes
VSS   1350, 850         5.81         0.484       ``clkbuf_leaf_968_clk_trunk_6_regs``                     4.83        0.402      ``clkbuf_leaf_968_clk_trunk_6_regs``                     yes
VSS   1050, 1250        5.80         0.483       ``clkbuf_leaf_188_clk_trunk_6_regs``                     4.82        0.402      ``clkbuf_leaf_187_clk_trunk_6_regs``                     yes
VSS   1350, 1150        5.79         0.483       ``u_core.u_coinc.window_hi_q\[0\]$_DFFE_PN0P_``          4.76        0.397      ``u_core.u_coinc.window_hi_q\[0\]$_DFFE_PN0P_``          yes
VSS   1550, 1350        5.79         0.482       ``clkbuf_8_151__f_clk_trunk_6_regs``                     4.83        0.403      ``clkbuf_8_151__f_clk_trunk_6_regs``                     yes
VSS   1250, 850         5.77         0.481       ``_55616_``                                              4.79        0.399      ``_55616_``                                              yes
VSS   1650, 950         5.77         0.481       ``wire23538``                                            4.82        0.402      ``_54706_``                                              yes
VSS   1650, 1350        5.77         0.481       ``_53601_``                                              4.77        0.398      ``clkbuf_leaf_612_clk_trunk_6_regs``                     yes
VSS   1550, 950         5.76         0.480       ``post_route_delay_26``                                  4.83        0.402      ``clkbuf_leaf_846_clk_trunk_6_regs``                     yes
VSS   1750, 950         5.76         0.480       ``u_core.u_out_fifo.fifo_level\[7\]$_DFF_PN0_``          4.61        0.384      ``place21778``                                           yes
VSS   1750, 1250        5.76         0.480       ``clkbuf_8_158__f_clk_trunk_6_regs``                     4.86        0.405      ``clkbuf_8_158__f_clk_trunk_6_regs``                     yes
VSS   1450, 1350        5.76         0.480       ``place18384``                                           4.77        0.398      ``place20027``                                           yes
VSS   1750, 1350        5.75         0.479       ``clkload156``                                           4.75        0.395      ``place19325``                                           yes
VSS   1650, 1150        5.74         0.478       ``_90770_``                                              4.77        0.397      ``clkbuf_leaf_650_clk_trunk_6_regs``                     yes
VSS   950, 950          5.73         0.478       ``hold24437``                                            4.57        0.381      ``clkbuf_leaf_936_clk_trunk_6_regs``                     yes
VSS   1450, 850         5.73         0.477       ``place18557``                                           4.77        0.398      ``place18557``                                           yes
VSS   950, 1150         5.70         0.475       ``place22283``                                           4.71        0.393      ``place18280``                                           yes
VSS   1750, 1150        5.69         0.475       ``clkbuf_leaf_648_clk_trunk_6_regs``                     4.75        0.396      ``u_core.u_packer.entry_col_addr_q\[290\]$_DFFE_PN0P_``  yes
VSS   1450, 750         5.68         0.473       ``clkbuf_8_44__f_clk_trunk_6_regs``                      4.72        0.393      ``clkload37``                                            yes
VSS   1350, 750         5.68         0.473       ``_56020_``                                              4.87        0.406      ``clkload30``                                            yes
VSS   1150, 850         5.68         0.473       ``ANTENNA_93``                                           4.69        0.391      ``clkbuf_8_48__f_clk_trunk_6_regs``                      yes
VSS   1350, 1250        5.67         0.472       ``clkload85``                                            4.68        0.390      ``clkload85``                                            yes
VSS   1350, 1350        5.66         0.472       ``clkbuf_regs_0_``                                       4.63        0.386      ``clkbuf_0_clk_trunk_6_regs``                            yes
VSS   1550, 1450        5.64         0.470       ``place19989``                                           4.73        0.394      ``place19989``                                           yes
VSS   1250, 750         5.64         0.470       ``clkbuf_5_4_0_clk_trunk_6_regs``                        4.84        0.403      ``clkbuf_5_4_0_clk_trunk_6_regs``                        yes
VSS   1450, 1450        5.62         0.469       ``clkbuf_leaf_316_clk_trunk_6_regs``                     4.71        0.392      ``clkbuf_leaf_314_clk_trunk_6_regs``                     yes
VSS   1550, 750         5.62         0.468       ``place22625``                                           4.72        0.393      ``place22625``                                           yes
VSS   1550, 850         5.62         0.468       ``_74293_``                                              4.64        0.387      ``_74293_``                                              yes
VSS   1150, 1250        5.61         0.467       ``clkbuf_5_13_0_clk_trunk_6_regs``                       4.67        0.389      ``clkload88``                                            yes
VSS   1250, 1250        5.61         0.467       ``_97132_``                                              4.63        0.386      ``_97132_``                                              yes
VSS   1350, 1450        5.61         0.467       ``_96190_``                                              4.71        0.392      ``_96190_``                                              yes
VSS   1650, 1450        5.58         0.465       ``_53258_``                                              4.68        0.390      ``_53258_``                                              yes
VSS   1150, 750         5.57         0.464       ``ANTENNA_92``                                           4.66        0.388      ``u_core.u_cfg.row_mask_addr\[47\]$_DFFE_PN0P_``         yes
VSS   1850, 1350        5.56         0.464       ``place20665``                                           4.68        0.390      ``place20665``                                           yes
VSS   1650, 750         5.52         0.460       ``_50441_``                                              4.57        0.381      ``_50441_``                                              yes
VSS   1350, 650         5.52         0.460       ``clkbuf_leaf_801_clk_trunk_6_regs``                     4.54        0.378      ``clkload29``                                            yes
VSS   1850, 1250        5.50         0.458       ``hold24721``                                            4.61        0.384      ``place21782``                                           yes
VSS   1450, 650         5.49         0.458       ``clkbuf_leaf_799_clk_trunk_6_regs``                     4.54        0.379      ``clkbuf_8_40__f_clk_trunk_6_regs``                      yes
VSS   1550, 1550        5.48         0.457       ``clkbuf_5_24_0_clk_trunk_6_regs``                       4.67        0.389      ``clkbuf_5_24_0_clk_trunk_6_regs``                       yes
VSS   950, 1350         5.48         0.457       ``clkbuf_3_3_0_clk_trunk_6_regs``                        4.64        0.387      ``clkload93``                                            yes
VSS   1750, 1450        5.47         0.456       ``place19348``                                           4.66        0.388      ``place19348``                                           yes
VSS   950, 1250         5.46         0.455       ``u_core.u_cand_row.count_q\[727\]$_DFFE_PN0P_``         4.59        0.382      ``u_core.u_cand_row.count_q\[727\]$_DFFE_PN0P_``         yes
VSS   1650, 1550        5.46         0.455       ``clkbuf_leaf_518_clk_trunk_6_regs``                     4.70        0.392      ``clkbuf_leaf_518_clk_trunk_6_regs``                     yes
VSS   1250, 1350        5.46         0.455       ``_93187_``                                              4.51        0.376      ``_93187_``                                              yes
VSS   1050, 850         5.46         0.455       ``place16319``                                           4.49        0.374      ``_63455_``                                              yes
VSS   1050, 1350        5.45         0.454       ``clkload82``                                            4.59        0.382      ``clkload82``                                            yes
VSS   1650, 850         5.44         0.453       ``_54684_``                                              4.49        0.374      ``_54684_``                                              yes
VSS   1550, 650         5.44         0.453       ``_50786_``                                              4.52        0.377      ``post_route_delay_233``                                 yes
VSS   1850, 1150        5.44         0.453       ``clkbuf_leaf_640_clk_trunk_6_regs``                     4.56        0.380      ``u_core.u_packer.entry_col_addr_q\[416\]$_DFFE_PN0P_``  yes
VSS   1950, 1350        5.42         0.452       ``u_core.u_ghost.resolved_ambiguous\[47\]$_DFF_PN0_``    4.65        0.388      ``u_core.u_ghost.resolved_ambiguous\[47\]$_DFF_PN0_``    yes
VSS   1450, 1550        5.41         0.451       ``clkbuf_8_198__f_clk_trunk_6_regs``                     4.55        0.379      ``clkbuf_leaf_325_clk_trunk_6_regs``                     yes
====  ================  ===========  ==========  =======================================================  ==========  =========  =======================================================  =======
