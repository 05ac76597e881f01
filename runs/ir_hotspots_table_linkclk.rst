.. written by scripts/ir_hotspots.py --before build/signoff-ir-before/ir --after build/signoff/ir (make check-hotspots on the chip of 663ccfb, run views-10)

VDD: worst pin 7.81 mV before and 6.70 mV after, 74 hot spots at or above 7.03 mV, 74 cleared, 0 other tiles at or above that bound.

VSS: worst pin 6.38 mV before and 5.37 mV after, 29 hot spots at or above 5.74 mV, 29 cleared, 0 other tiles at or above that bound.

====  ================  ===========  ==========  ===========================================================  ==========  =========  ===========================================================  =======
Rail  Tile centre (um)  Before (mV)  Before (%)  Worst pin before                                             After (mV)  After (%)  Worst pin after                                              Cleared
====  ================  ===========  ==========  ===========================================================  ==========  =========  ===========================================================  =======
VDD   1250, 950         7.81         0.651       ``clkload43``                                                6.62        0.551      ``clkload45``                                                yes
VDD   1150, 950         7.81         0.651       ``hold24396``                                                6.69        0.557      ``clkbuf_split_8``                                           yes
VDD   1450, 950         7.78         0.648       ``clkbuf_split_4``                                           6.64        0.553      ``clkbuf_split_4``                                           yes
VDD   1350, 950         7.77         0.648       ``clkbuf_leaf_921_clk_trunk_6_regs``                         6.64        0.553      ``clkbuf_leaf_921_clk_trunk_6_regs``                         yes
VDD   1050, 950         7.77         0.647       ``clkbuf_8_26_0_clk_trunk_6_regs``                           6.70        0.558      ``clkbuf_8_26_0_clk_trunk_6_regs``                           yes
VDD   1250, 1150        7.62         0.635       ``clkbuf_8_54_0_clk_trunk_6_regs``                           6.45        0.537      ``clkbuf_leaf_941_clk_trunk_6_regs``                         yes
VDD   1250, 850         7.61         0.635       ``clkbuf_3_1_0_clk_trunk_6_regs``                            6.51        0.543      ``place18679``                                               yes
VDD   1350, 850         7.60         0.633       ``clkbuf_leaf_849_clk_trunk_6_regs``                         6.47        0.539      ``clkbuf_leaf_849_clk_trunk_6_regs``                         yes
VDD   1450, 850         7.59         0.632       ``_75278_``                                                  6.49        0.541      ``clkbuf_leaf_845_clk_trunk_6_regs``                         yes
VDD   1150, 850         7.59         0.632       ``clkload33``                                                6.51        0.543      ``clkload33``                                                yes
VDD   1350, 1150        7.58         0.632       ``clkbuf_leaf_937_clk_trunk_6_regs``                         6.41        0.534      ``clkbuf_leaf_936_clk_trunk_6_regs``                         yes
VDD   1150, 1150        7.57         0.631       ``place22191``                                               6.49        0.541      ``clkbuf_2_0_0_clk_trunk_6_regs``                            yes
VDD   1550, 950         7.55         0.629       ``_74995_``                                                  6.47        0.539      ``clkbuf_leaf_910_clk_trunk_6_regs``                         yes
VDD   1550, 1250        7.55         0.629       ``clkbuf_split_23``                                          6.63        0.552      ``clkbuf_split_23``                                          yes
VDD   1550, 1150        7.54         0.629       ``clkbuf_leaf_650_clk_trunk_6_regs``                         6.42        0.535      ``clkbuf_8_144_0_clk_trunk_6_regs``                          yes
VDD   1450, 750         7.54         0.628       ``clkbuf_split_6``                                           6.51        0.542      ``clkbuf_leaf_843_clk_trunk_6_regs``                         yes
VDD   1550, 850         7.54         0.628       ``_55413_``                                                  6.46        0.539      ``_55413_``                                                  yes
VDD   1650, 1250        7.53         0.628       ``_98640_``                                                  6.62        0.551      ``_97389_``                                                  yes
VDD   1350, 750         7.53         0.627       ``place16279``                                               6.44        0.536      ``post_route_delay_251``                                     yes
VDD   1650, 950         7.51         0.626       ``clkbuf_8_134_0_clk_trunk_6_regs``                          6.43        0.536      ``clkbuf_leaf_890_clk_trunk_6_regs``                         yes
VDD   1650, 850         7.51         0.626       ``clkload117``                                               6.42        0.535      ``clkbuf_leaf_875_clk_trunk_6_regs``                         yes
VDD   1250, 750         7.51         0.626       ``clkbuf_split_5``                                           6.48        0.540      ``clkbuf_split_5``                                           yes
VDD   1450, 1150        7.51         0.626       ``clkbuf_leaf_928_clk_trunk_6_regs``                         6.40        0.533      ``clkbuf_leaf_925_clk_trunk_6_regs``                         yes
VDD   950, 950          7.51         0.626       ``u_core.u_cand_col.count_q\[79\]$_DFFE_PN0P_``              6.49        0.541      ``u_core.u_cand_col.count_q\[79\]$_DFFE_PN0P_``              yes
VDD   1050, 1150        7.48         0.623       ``clkbuf_leaf_161_clk_trunk_6_regs``                         6.43        0.536      ``clkbuf_leaf_161_clk_trunk_6_regs``                         yes
VDD   1050, 1250        7.48         0.623       ``clkbuf_leaf_155_clk_trunk_6_regs``                         6.42        0.535      ``clkbuf_8_28_0_clk_trunk_6_regs``                           yes
VDD   1050, 850         7.47         0.623       ``place19870``                                               6.47        0.539      ``clkbuf_leaf_991_clk_trunk_6_regs``                         yes
VDD   1650, 1150        7.46         0.622       ``_79262_``                                                  6.39        0.532      ``place22004``                                               yes
VDD   1150, 1250        7.45         0.621       ``place22053``                                               6.40        0.533      ``clkbuf_leaf_170_clk_trunk_6_regs``                         yes
VDD   1750, 950         7.44         0.620       ``clkbuf_split_12``                                          6.47        0.539      ``clkbuf_split_12``                                          yes
VDD   1250, 1250        7.43         0.619       ``_51087_``                                                  6.38        0.532      ``_51087_``                                                  yes
VDD   1550, 750         7.43         0.619       ``u_core.u_hit_col.refused_count\[7\]$_DFF_PN0_``            6.47        0.539      ``_74996_``                                                  yes
VDD   950, 1150         7.43         0.619       ``u_core.u_cand_col.count_q\[600\]$_DFFE_PN0P_``             6.39        0.532      ``u_core.u_cand_col.count_q\[600\]$_DFFE_PN0P_``             yes
VDD   1750, 1250        7.41         0.618       ``_58670_``                                                  6.46        0.538      ``clkbuf_split_24``                                          yes
VDD   1750, 850         7.40         0.617       ``clkbuf_8_136_0_clk_trunk_6_regs``                          6.36        0.530      ``clkbuf_8_136_0_clk_trunk_6_regs``                          yes
VDD   1150, 750         7.40         0.616       ``clkbuf_leaf_1029_clk_trunk_6_regs``                        6.36        0.530      ``clkbuf_leaf_1029_clk_trunk_6_regs``                        yes
VDD   950, 850          7.39         0.616       ``u_core.u_cand_col.count_q\[651\]$_DFFE_PN0P_``             6.43        0.536      ``u_core.u_cand_col.count_q\[651\]$_DFFE_PN0P_``             yes
VDD   1450, 1250        7.39         0.616       ``_97406_``                                                  6.34        0.529      ``_94042_``                                                  yes
VDD   1750, 1150        7.39         0.616       ``place22013``                                               6.39        0.532      ``place22013``                                               yes
VDD   1550, 1350        7.38         0.615       ``clkload131``                                               6.36        0.530      ``clkload131``                                               yes
VDD   1650, 1350        7.36         0.613       ``place20210``                                               6.34        0.528      ``clkload132``                                               yes
VDD   1050, 750         7.36         0.613       ``u_core.u_cfg.row_mask_addr\[44\]$_DFFE_PN0P_``             6.32        0.526      ``u_core.u_cfg.row_mask_addr\[44\]$_DFFE_PN0P_``             yes
VDD   1450, 650         7.34         0.612       ``clkbuf_8_40_0_clk_trunk_6_regs``                           6.36        0.530      ``clkbuf_8_40_0_clk_trunk_6_regs``                           yes
VDD   1350, 650         7.34         0.612       ``u_core.u_hit_row.u_refused_sync.stage1_q\[0\]$_DFF_PN0_``  6.36        0.530      ``u_core.u_hit_row.u_refused_sync.stage1_q\[0\]$_DFF_PN0_``  yes
VDD   1450, 1350        7.30         0.608       ``_93464_``                                                  6.27        0.523      ``_93464_``                                                  yes
VDD   850, 950          7.28         0.607       ``place17690``                                               6.34        0.529      ``place17690``                                               yes
VDD   1850, 850         7.28         0.606       ``_58272_``                                                  6.29        0.524      ``clkbuf_leaf_883_clk_trunk_6_regs``                         yes
VDD   1850, 1250        7.27         0.606       ``clkbuf_leaf_679_clk_trunk_6_regs``                         6.32        0.527      ``clkbuf_leaf_726_clk_trunk_6_regs``                         yes
VDD   1750, 1350        7.26         0.605       ``clkbuf_8_156_0_clk_trunk_6_regs``                          6.28        0.523      ``clkbuf_1_1_0_clk_trunk_6_regs``                            yes
VDD   1850, 1150        7.25         0.604       ``_58784_``                                                  6.30        0.525      ``fanout24501``                                              yes
VDD   1550, 650         7.25         0.604       ``post_route_delay_40``                                      6.26        0.521      ``post_route_delay_40``                                      yes
VDD   950, 1250         7.24         0.603       ``_68259_``                                                  6.28        0.524      ``_68254_``                                                  yes
VDD   1350, 1350        7.23         0.602       ``clk_trunk_buf_6``                                          6.30        0.525      ``clkbuf_0_clk_trunk_6_regs``                                yes
VDD   1850, 950         7.18         0.598       ``_89015_``                                                  6.22        0.518      ``_89015_``                                                  yes
VDD   1350, 1050        7.17         0.598       ``u_core.u_cand_col.g_slot\[3\].u_sram.u_macro``             6.02        0.502      ``u_core.u_cand_col.g_slot\[3\].u_sram.u_macro``             yes
VDD   1250, 650         7.17         0.598       ``u_core.u_cfg.col_mask_en\[5\]$_DFFE_PN0P_``                6.19        0.516      ``clkbuf_leaf_1033_clk_trunk_6_regs``                        yes
VDD   1950, 950         7.16         0.597       ``clkbuf_leaf_810_clk_trunk_6_regs``                         6.19        0.516      ``_89464_``                                                  yes
VDD   1650, 750         7.16         0.597       ``_54639_``                                                  6.15        0.512      ``_54639_``                                                  yes
VDD   1950, 1150        7.16         0.597       ``clkbuf_8_178_0_clk_trunk_6_regs``                          6.28        0.523      ``clkbuf_8_178_0_clk_trunk_6_regs``                          yes
VDD   1150, 650         7.14         0.595       ``_92992_``                                                  6.18        0.515      ``u_core.u_cfg.col_mask_addr\[52\]$_DFFE_PN0P_``             yes
VDD   1350, 1250        7.13         0.594       ``_99364_``                                                  6.08        0.506      ``_99364_``                                                  yes
VDD   1850, 1350        7.13         0.594       ``u_core.u_ghost.p2_hit3_q\[5\]$_DFF_PN0_``                  6.23        0.520      ``u_core.u_ghost.p2_hit3_q\[23\]$_DFF_PN0_``                 yes
VDD   1250, 1350        7.10         0.592       ``place18570``                                               6.16        0.513      ``_95135_``                                                  yes
VDD   850, 850          7.10         0.592       ``clkload9``                                                 6.24        0.520      ``clkload9``                                                 yes
VDD   1550, 1450        7.09         0.591       ``clkload170``                                               6.22        0.518      ``clkbuf_8_193_0_clk_trunk_6_regs``                          yes
VDD   1950, 1350        7.09         0.591       ``clkload160``                                               6.23        0.519      ``clkload160``                                               yes
VDD   1150, 1350        7.09         0.591       ``clkbuf_8_110_0_clk_trunk_6_regs``                          6.11        0.509      ``clkbuf_8_110_0_clk_trunk_6_regs``                          yes
VDD   950, 1350         7.08         0.590       ``clkload95``                                                6.20        0.517      ``clkload95``                                                yes
VDD   1650, 1050        7.06         0.589       ``u_core.u_cand_col.g_slot\[4\].u_sram.u_macro``             5.94        0.495      ``u_core.u_cand_col.g_slot\[4\].u_sram.u_macro``             yes
VDD   1050, 1350        7.06         0.588       ``place17873``                                               6.15        0.512      ``place17873``                                               yes
VDD   1650, 1450        7.06         0.588       ``clkbuf_leaf_613_clk_trunk_6_regs``                         6.18        0.515      ``place20174``                                               yes
VDD   1450, 1450        7.06         0.588       ``u_core.u_ghost.wait_hit_q\[43\]$_DFFE_PN0P_``              6.22        0.518      ``u_core.u_ghost.wait_hit_q\[43\]$_DFFE_PN0P_``              yes
VDD   1050, 1050        7.05         0.587       ``u_core.u_cand_col.g_slot\[2\].u_sram.u_macro``             5.94        0.495      ``u_core.u_cand_col.g_slot\[2\].u_sram.u_macro``             yes
VDD   1950, 1250        7.04         0.587       ``clkbuf_leaf_722_clk_trunk_6_regs``                         6.14        0.512      ``_59573_``                                                  yes
VSS   1150, 950         6.38         0.532       ``clkbuf_split_8``                                           5.37        0.447      ``clkbuf_split_8``                                           yes
VSS   1050, 950         6.38         0.532       ``wire23812``                                                5.36        0.447      ``wire23812``                                                yes
VSS   1250, 950         6.11         0.509       ``wire24499``                                                5.12        0.427      ``wire24499``                                                yes
VSS   1150, 1150        6.09         0.508       ``clkload46``                                                5.15        0.429      ``clkload46``                                                yes
VSS   1450, 950         6.08         0.507       ``wire24330``                                                5.11        0.426      ``wire24330``                                                yes
VSS   1250, 1150        6.08         0.506       ``u_core.u_cand_col.g_slot\[2\].u_sram.u_macro_116``         5.13        0.428      ``u_core.u_cand_col.g_slot\[2\].u_sram.u_macro_116``         yes
VSS   1350, 950         6.03         0.503       ``clkbuf_leaf_921_clk_trunk_6_regs``                         5.05        0.421      ``clkbuf_leaf_921_clk_trunk_6_regs``                         yes
VSS   1350, 1150        5.95         0.496       ``clkbuf_leaf_938_clk_trunk_6_regs``                         4.94        0.411      ``clkload53``                                                yes
VSS   1650, 1250        5.91         0.493       ``clkbuf_leaf_664_clk_trunk_6_regs``                         5.13        0.427      ``_80975_``                                                  yes
VSS   1550, 1250        5.90         0.492       ``clkbuf_leaf_639_clk_trunk_6_regs``                         5.14        0.428      ``clkbuf_split_23``                                          yes
VSS   1250, 850         5.90         0.492       ``clkload44``                                                4.96        0.414      ``clkload44``                                                yes
VSS   1350, 850         5.90         0.491       ``place18715``                                               4.96        0.413      ``place18715``                                               yes
VSS   1450, 1150        5.89         0.491       ``clkbuf_leaf_928_clk_trunk_6_regs``                         4.94        0.412      ``clkbuf_leaf_928_clk_trunk_6_regs``                         yes
VSS   1550, 1150        5.86         0.488       ``place21992``                                               4.92        0.410      ``u_core.u_cand_col.g_slot\[4\].u_sram.u_macro_189``         yes
VSS   1750, 1250        5.86         0.488       ``clkbuf_leaf_669_clk_trunk_6_regs``                         5.07        0.422      ``u_core.u_ghost.wait_hit_q\[203\]$_DFFE_PN0P_``             yes
VSS   1650, 1150        5.84         0.487       ``clkload127``                                               4.90        0.408      ``clkload127``                                               yes
VSS   1150, 850         5.83         0.486       ``_93108_``                                                  4.92        0.410      ``_93108_``                                                  yes
VSS   950, 950          5.83         0.486       ``place21885``                                               4.85        0.404      ``wire24278``                                                yes
VSS   1650, 1350        5.83         0.486       ``clkbuf_leaf_604_clk_trunk_6_regs``                         4.92        0.410      ``hold24434``                                                yes
VSS   1550, 1350        5.82         0.485       ``u_core.u_coinc.pair_hit\[161\]$_DFFE_PN0P_``               4.91        0.409      ``place18564``                                               yes
VSS   1450, 1250        5.82         0.485       ``_94042_``                                                  4.93        0.410      ``_80735_``                                                  yes
VSS   1450, 1350        5.81         0.484       ``u_core.u_coinc.pair_hit\[139\]$_DFFE_PN0P_``               4.88        0.406      ``place17848``                                               yes
VSS   1050, 1150        5.80         0.483       ``place21177``                                               4.86        0.405      ``place21177``                                               yes
VSS   1750, 1350        5.79         0.483       ``place17844``                                               4.91        0.409      ``clkbuf_leaf_601_clk_trunk_6_regs``                         yes
VSS   1350, 1350        5.79         0.482       ``clkbuf_regs_0_``                                           4.78        0.398      ``clkbuf_0_clk_trunk_6_regs``                                yes
VSS   1450, 850         5.78         0.481       ``clkload40``                                                4.91        0.409      ``clkload40``                                                yes
VSS   1150, 1250        5.77         0.480       ``clkbuf_8_31_0_clk_trunk_6_regs``                           4.83        0.403      ``clkbuf_leaf_170_clk_trunk_6_regs``                         yes
VSS   1050, 1250        5.77         0.480       ``_91468_``                                                  4.83        0.403      ``clkbuf_leaf_150_clk_trunk_6_regs``                         yes
VSS   1250, 1250        5.76         0.480       ``_51087_``                                                  4.83        0.403      ``_51087_``                                                  yes
====  ================  ===========  ==========  ===========================================================  ==========  =========  ===========================================================  =======
