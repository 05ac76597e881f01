.. written by scripts/ir_hotspots.py --before build/signoff-7/ir --after build/signoff-11/ir

VDD: worst pin 7.75 mV before and 6.51 mV after, 77 hot spots at or above 6.98 mV, 77 cleared, 0 other tiles at or above that bound.

VSS: worst pin 6.05 mV before and 4.95 mV after, 56 hot spots at or above 5.45 mV, 56 cleared, 0 other tiles at or above that bound.

====  ================  ===========  ==========  =======================================================  ==========  =========  =======================================================  =======
Rail  Tile centre (um)  Before (mV)  Before (%)  Worst pin before                                         After (mV)  After (%)  Worst pin after                                          Cleared
====  ================  ===========  ==========  =======================================================  ==========  =========  =======================================================  =======
VDD   1650, 1150        7.75         0.646       ``clkload108``                                           6.51        0.543      ``clkload108``                                           yes
VDD   1250, 750         7.70         0.641       ``clkbuf_5_4_0_clk_trunk_6_regs``                        6.34        0.528      ``clkbuf_5_4_0_clk_trunk_6_regs``                        yes
VDD   1550, 1150        7.68         0.640       ``_79656_``                                              6.46        0.538      ``clkbuf_leaf_608_clk_trunk_6_regs``                     yes
VDD   1750, 1150        7.66         0.639       ``place22254``                                           6.41        0.534      ``place22254``                                           yes
VDD   1350, 750         7.64         0.637       ``place19232``                                           6.41        0.534      ``place23041``                                           yes
VDD   1350, 950         7.62         0.635       ``clkbuf_5_7_0_clk_trunk_6_regs``                        6.40        0.533      ``clkbuf_5_7_0_clk_trunk_6_regs``                        yes
VDD   1450, 1150        7.62         0.635       ``place22228``                                           6.41        0.534      ``clkbuf_leaf_898_clk_trunk_6_regs``                     yes
VDD   1450, 950         7.59         0.633       ``clkbuf_8_61__f_clk_trunk_6_regs``                      6.33        0.527      ``u_core.u_cfg.window_lo\[11\]$_DFFE_PN0P_``             yes
VDD   1450, 750         7.59         0.633       ``clkbuf_5_5_0_clk_trunk_6_regs``                        6.41        0.534      ``clkbuf_5_5_0_clk_trunk_6_regs``                        yes
VDD   1250, 850         7.59         0.632       ``clkbuf_leaf_964_clk_trunk_6_regs``                     6.35        0.529      ``u_core.u_cfg.window_shadow_q\[16\]$_DFFE_PN1P_``       yes
VDD   1350, 850         7.59         0.632       ``clkbuf_8_56__f_clk_trunk_6_regs``                      6.36        0.530      ``clkbuf_8_57__f_clk_trunk_6_regs``                      yes
VDD   1650, 1350        7.59         0.632       ``clkbuf_leaf_549_clk_trunk_6_regs``                     6.49        0.541      ``clkbuf_leaf_627_clk_trunk_6_regs``                     yes
VDD   1350, 1150        7.58         0.632       ``clkbuf_8_108__f_clk_trunk_6_regs``                     6.35        0.529      ``ANTENNA_1``                                            yes
VDD   1250, 1150        7.56         0.630       ``_50857_``                                              6.29        0.524      ``clkbuf_leaf_916_clk_trunk_6_regs``                     yes
VDD   1250, 950         7.55         0.629       ``u_core.u_cand_row.cleared_store_q\[5\]$_DFF_PN0_``     6.34        0.528      ``clkbuf_5_6_0_clk_trunk_6_regs``                        yes
VDD   1550, 1250        7.55         0.629       ``clkbuf_5_18_0_clk_trunk_6_regs``                       6.39        0.533      ``clkbuf_5_18_0_clk_trunk_6_regs``                       yes
VDD   1450, 850         7.54         0.629       ``clkbuf_leaf_840_clk_trunk_6_regs``                     6.31        0.526      ``clkbuf_leaf_832_clk_trunk_6_regs``                     yes
VDD   1150, 750         7.53         0.628       ``clkbuf_leaf_980_clk_trunk_6_regs``                     6.34        0.528      ``clkbuf_8_36__f_clk_trunk_6_regs``                      yes
VDD   1150, 950         7.52         0.627       ``clkbuf_leaf_929_clk_trunk_6_regs``                     6.33        0.527      ``u_core.u_cand_col.commit_word_q\[12\]$_DFFE_PN0P_``    yes
VDD   1450, 1250        7.52         0.627       ``_94039_``                                              6.36        0.530      ``_94039_``                                              yes
VDD   1550, 850         7.51         0.626       ``clkbuf_8_130__f_clk_trunk_6_regs``                     6.34        0.528      ``clkbuf_8_130__f_clk_trunk_6_regs``                     yes
VDD   1650, 850         7.51         0.626       ``_55950_``                                              6.34        0.528      ``_55950_``                                              yes
VDD   1650, 1250        7.49         0.624       ``u_core.u_ghost.wait_hit_q\[177\]$_DFFE_PN0P_``         6.37        0.531      ``u_core.u_ghost.wait_hit_q\[177\]$_DFFE_PN0P_``         yes
VDD   1550, 950         7.49         0.624       ``hold24513``                                            6.30        0.525      ``hold24513``                                            yes
VDD   1550, 1350        7.48         0.624       ``clkload117``                                           6.38        0.531      ``clkload117``                                           yes
VDD   1750, 1350        7.48         0.623       ``u_core.u_ghost.p2_hit3_q\[59\]$_DFF_PN0_``             6.45        0.537      ``clkbuf_leaf_549_clk_trunk_6_regs``                     yes
VDD   1450, 1350        7.47         0.623       ``clkbuf_8_148__f_clk_trunk_6_regs``                     6.29        0.524      ``clkbuf_leaf_574_clk_trunk_6_regs``                     yes
VDD   1150, 850         7.46         0.622       ``clkbuf_leaf_945_clk_trunk_6_regs``                     6.32        0.526      ``clkbuf_leaf_945_clk_trunk_6_regs``                     yes
VDD   1650, 950         7.46         0.622       ``clkbuf_5_17_0_clk_trunk_6_regs``                       6.29        0.524      ``clkbuf_5_17_0_clk_trunk_6_regs``                       yes
VDD   1150, 1150        7.42         0.619       ``clkbuf_leaf_918_clk_trunk_6_regs``                     6.23        0.519      ``clkbuf_leaf_920_clk_trunk_6_regs``                     yes
VDD   1550, 750         7.41         0.617       ``clkload36``                                            6.25        0.521      ``clkbuf_8_42__f_clk_trunk_6_regs``                      yes
VDD   1050, 950         7.40         0.616       ``_78064_``                                              6.19        0.516      ``clkbuf_1_0_0_clk_trunk_6``                             yes
VDD   1050, 1150        7.37         0.614       ``place21003``                                           6.27        0.523      ``place21003``                                           yes
VDD   1750, 1250        7.37         0.614       ``clkbuf_8_153__f_clk_trunk_6_regs``                     6.28        0.523      ``clkbuf_8_153__f_clk_trunk_6_regs``                     yes
VDD   1350, 650         7.35         0.612       ``clkbuf_leaf_813_clk_trunk_6_regs``                     6.19        0.516      ``clkload28``                                            yes
VDD   1450, 650         7.34         0.612       ``clkbuf_leaf_812_clk_trunk_6_regs``                     6.21        0.517      ``clkbuf_leaf_821_clk_trunk_6_regs``                     yes
VDD   1550, 650         7.34         0.611       ``post_route_delay_146``                                 6.20        0.517      ``post_route_delay_146``                                 yes
VDD   1650, 750         7.32         0.610       ``_56292_``                                              6.20        0.517      ``_56292_``                                              yes
VDD   950, 1150         7.31         0.609       ``clkbuf_8_96__f_clk_trunk_6_regs``                      6.22        0.519      ``clkbuf_8_96__f_clk_trunk_6_regs``                      yes
VDD   1350, 1350        7.30         0.608       ``place20223``                                           6.16        0.513      ``clkbuf_regs_0_``                                       yes
VDD   1750, 950         7.29         0.608       ``clkbuf_3_4_0_clk_trunk_6_regs``                        6.14        0.512      ``clkbuf_3_4_0_clk_trunk_6_regs``                        yes
VDD   1350, 1250        7.29         0.608       ``_98806_``                                              6.17        0.514      ``clkbuf_8_109__f_clk_trunk_6_regs``                     yes
VDD   1250, 650         7.29         0.607       ``u_core.u_cfg.col_mask_addr\[10\]$_DFFE_PN0P_``         6.18        0.515      ``u_core.u_cfg.col_mask_addr\[10\]$_DFFE_PN0P_``         yes
VDD   1050, 850         7.28         0.606       ``_90318_``                                              6.10        0.509      ``_90318_``                                              yes
VDD   1850, 1150        7.27         0.606       ``_79737_``                                              6.23        0.519      ``clkbuf_leaf_650_clk_trunk_6_regs``                     yes
VDD   1050, 750         7.26         0.605       ``_74613_``                                              6.16        0.513      ``_74613_``                                              yes
VDD   950, 950          7.24         0.603       ``clkbuf_2_0_0_clk_trunk_6_regs``                        6.16        0.514      ``clkbuf_2_0_0_clk_trunk_6_regs``                        yes
VDD   1750, 850         7.22         0.602       ``place18918``                                           6.13        0.511      ``place18918``                                           yes
VDD   1250, 1250        7.21         0.601       ``clkbuf_5_13_0_clk_trunk_6_regs``                       6.15        0.513      ``place19024``                                           yes
VDD   1650, 1450        7.19         0.599       ``clkbuf_8_203__f_clk_trunk_6_regs``                     6.07        0.505      ``clkbuf_leaf_559_clk_trunk_6_regs``                     yes
VDD   1850, 1250        7.18         0.598       ``post_route_delay_98``                                  6.17        0.514      ``clkbuf_8_177__f_clk_trunk_6_regs``                     yes
VDD   1950, 1150        7.16         0.597       ``clkbuf_8_178__f_clk_trunk_6_regs``                     6.11        0.509      ``u_core.u_cand_col.cand_fine\[22\]$_DFF_PN0_``          yes
VDD   1350, 1050        7.11         0.592       ``u_core.u_cand_col.g_slot\[3\].u_sram.u_macro``         5.86        0.489      ``u_core.u_cand_col.g_slot\[3\].u_sram.u_macro``         yes
VDD   1050, 1250        7.10         0.591       ``clkload83``                                            6.10        0.508      ``clkload83``                                            yes
VDD   1850, 1350        7.10         0.591       ``clkbuf_leaf_637_clk_trunk_6_regs``                     6.09        0.508      ``post_route_delay_125``                                 yes
VDD   1450, 1550        7.10         0.591       ``clkload152``                                           6.32        0.527      ``clkload152``                                           yes
VDD   1250, 1350        7.09         0.591       ``clkbuf_leaf_181_clk_trunk_6_regs``                     6.03        0.502      ``clkbuf_leaf_181_clk_trunk_6_regs``                     yes
VDD   1550, 1550        7.09         0.591       ``place22363``                                           6.31        0.526      ``place22363``                                           yes
VDD   850, 850          7.08         0.590       ``clkbuf_8_15__f_clk_trunk_6_regs``                      6.14        0.511      ``clkbuf_8_15__f_clk_trunk_6_regs``                      yes
VDD   1350, 550         7.08         0.590       ``clkbuf_leaf_994_clk_trunk_6_regs``                     6.10        0.508      ``clkbuf_3_5__f_u_core.col_clk``                         yes
VDD   1250, 550         7.08         0.590       ``_74676_``                                              6.03        0.502      ``_74662_``                                              yes
VDD   1550, 1450        7.07         0.589       ``_54065_``                                              5.98        0.499      ``_54065_``                                              yes
VDD   1450, 550         7.06         0.588       ``_75222_``                                              6.01        0.500      ``clkbuf_leaf_24_u_core.col_clk``                        yes
VDD   1750, 1450        7.06         0.588       ``_52151_``                                              5.97        0.498      ``_52151_``                                              yes
VDD   1150, 1250        7.06         0.588       ``clkbuf_5_12_0_clk_trunk_6_regs``                       6.01        0.501      ``clkbuf_5_12_0_clk_trunk_6_regs``                       yes
VDD   850, 950          7.06         0.588       ``u_core.u_cand_col.count_q\[626\]$_DFFE_PN0P_``         6.02        0.501      ``clkload23``                                            yes
VDD   950, 850          7.04         0.587       ``clkbuf_leaf_939_clk_trunk_6_regs``                     6.02        0.501      ``place21581``                                           yes
VDD   1550, 550         7.04         0.587       ``clkbuf_3_7__f_u_core.col_clk``                         5.89        0.491      ``clkbuf_leaf_31_u_core.col_clk``                        yes
VDD   750, 850          7.04         0.587       ``clkbuf_leaf_57_clk_trunk_6_regs``                      6.12        0.510      ``clkbuf_8_30__f_clk_trunk_6_regs``                      yes
VDD   650, 850          7.04         0.586       ``_85370_``                                              6.09        0.508      ``_85370_``                                              yes
VDD   1650, 1050        7.02         0.585       ``u_core.u_cand_col.g_slot\[4\].u_sram.u_macro``         5.80        0.484      ``u_core.u_cand_col.g_slot\[4\].u_sram.u_macro``         yes
VDD   1950, 1250        7.02         0.585       ``place21102``                                           6.13        0.511      ``clkbuf_8_184__f_clk_trunk_6_regs``                     yes
VDD   950, 750          7.02         0.585       ``post_route_delay_38``                                  6.04        0.503      ``clkbuf_leaf_1000_clk_trunk_6_regs``                    yes
VDD   950, 1250         7.00         0.583       ``clkbuf_leaf_155_clk_trunk_6_regs``                     6.00        0.500      ``clkbuf_8_114__f_clk_trunk_6_regs``                     yes
VDD   1950, 1350        6.99         0.582       ``clkbuf_leaf_693_clk_trunk_6_regs``                     6.03        0.502      ``place20605``                                           yes
VDD   850, 750          6.99         0.582       ``place17751``                                           6.02        0.502      ``u_core.u_cand_col.count_q\[609\]$_DFFE_PN0P_``         yes
VDD   1450, 1450        6.98         0.582       ``place18345``                                           6.11        0.509      ``clkbuf_8_192__f_clk_trunk_6_regs``                     yes
VSS   1450, 1150        6.05         0.505       ``clkbuf_8_104__f_clk_trunk_6_regs``                     4.92        0.410      ``wire24599``                                            yes
VSS   1350, 1150        6.00         0.500       ``clkload87``                                            4.90        0.408      ``clkload84``                                            yes
VSS   1550, 1250        5.95         0.496       ``clkbuf_5_18_0_clk_trunk_6_regs``                       4.93        0.411      ``clkbuf_5_18_0_clk_trunk_6_regs``                       yes
VSS   1650, 1350        5.93         0.494       ``clkbuf_leaf_549_clk_trunk_6_regs``                     4.95        0.413      ``clkbuf_leaf_627_clk_trunk_6_regs``                     yes
VSS   1550, 1350        5.93         0.494       ``_94311_``                                              4.95        0.412      ``_94311_``                                              yes
VSS   1350, 950         5.92         0.493       ``clkbuf_leaf_892_clk_trunk_6_regs``                     4.75        0.396      ``clkbuf_leaf_959_clk_trunk_6_regs``                     yes
VSS   1450, 950         5.92         0.493       ``clkbuf_8_61__f_clk_trunk_6_regs``                      4.72        0.394      ``place19192``                                           yes
VSS   1750, 1350        5.91         0.493       ``place18178``                                           4.95        0.413      ``clkbuf_leaf_549_clk_trunk_6_regs``                     yes
VSS   1450, 1250        5.91         0.492       ``clkbuf_leaf_585_clk_trunk_6_regs``                     4.88        0.407      ``place18350``                                           yes
VSS   1450, 1350        5.89         0.491       ``clkbuf_leaf_591_clk_trunk_6_regs``                     4.89        0.408      ``u_core.u_coinc.pair_hit\[198\]$_DFFE_PN0P_``           yes
VSS   1250, 1150        5.87         0.489       ``_87929_``                                              4.83        0.403      ``_50857_``                                              yes
VSS   1650, 1250        5.87         0.489       ``u_core.u_ghost.wait_hit_q\[177\]$_DFFE_PN0P_``         4.87        0.405      ``u_core.u_ghost.wait_hit_q\[177\]$_DFFE_PN0P_``         yes
VSS   1550, 1150        5.86         0.489       ``_68070_``                                              4.86        0.405      ``_68070_``                                              yes
VSS   1650, 1150        5.86         0.488       ``clkbuf_leaf_610_clk_trunk_6_regs``                     4.85        0.404      ``_94615_``                                              yes
VSS   1350, 850         5.82         0.485       ``clkbuf_leaf_843_clk_trunk_6_regs``                     4.77        0.397      ``clkbuf_8_57__f_clk_trunk_6_regs``                      yes
VSS   1350, 1350        5.82         0.485       ``clkbuf_0_clk_trunk_6_regs``                            4.75        0.396      ``u_core.u_coinc.pair_hit\[75\]$_DFFE_PN0P_``            yes
VSS   1250, 850         5.78         0.481       ``clkbuf_leaf_964_clk_trunk_6_regs``                     4.76        0.396      ``clkload43``                                            yes
VSS   1750, 1250        5.78         0.481       ``clkbuf_leaf_628_clk_trunk_6_regs``                     4.84        0.403      ``clkbuf_8_154__f_clk_trunk_6_regs``                     yes
VSS   1250, 950         5.77         0.481       ``clkbuf_leaf_955_clk_trunk_6_regs``                     4.77        0.397      ``clkbuf_8_55__f_clk_trunk_6_regs``                      yes
VSS   1150, 1150        5.77         0.481       ``clkbuf_leaf_918_clk_trunk_6_regs``                     4.73        0.394      ``clkbuf_leaf_176_clk_trunk_6_regs``                     yes
VSS   1150, 950         5.77         0.481       ``clkbuf_8_55__f_clk_trunk_6_regs``                      4.79        0.399      ``hold24342``                                            yes
VSS   1850, 1250        5.75         0.479       ``clkbuf_leaf_641_clk_trunk_6_regs``                     4.84        0.403      ``clkbuf_leaf_641_clk_trunk_6_regs``                     yes
VSS   1350, 1250        5.74         0.478       ``clkbuf_8_109__f_clk_trunk_6_regs``                     4.72        0.393      ``_87654_``                                              yes
VSS   1250, 1250        5.74         0.478       ``clkbuf_5_13_0_clk_trunk_6_regs``                       4.72        0.393      ``clkbuf_5_13_0_clk_trunk_6_regs``                       yes
VSS   1750, 1150        5.73         0.477       ``clkbuf_8_142__f_clk_trunk_6_regs``                     4.77        0.397      ``place22254``                                           yes
VSS   1450, 850         5.72         0.477       ``clkbuf_leaf_850_clk_trunk_6_regs``                     4.73        0.394      ``clkload39``                                            yes
VSS   1650, 850         5.71         0.476       ``clkbuf_5_16_0_clk_trunk_6_regs``                       4.67        0.390      ``_55928_``                                              yes
VSS   1550, 850         5.71         0.476       ``_55418_``                                              4.72        0.393      ``hold24508``                                            yes
VSS   1050, 1150        5.71         0.476       ``_67980_``                                              4.73        0.394      ``place22365``                                           yes
VSS   1850, 1350        5.71         0.476       ``_91605_``                                              4.81        0.401      ``_93546_``                                              yes
VSS   1050, 950         5.70         0.475       ``clkbuf_1_0_0_clk_trunk_6``                             4.77        0.397      ``clkbuf_1_0_0_clk_trunk_6``                             yes
VSS   1550, 950         5.69         0.474       ``_55795_``                                              4.68        0.390      ``_55795_``                                              yes
VSS   1150, 850         5.68         0.474       ``_89566_``                                              4.70        0.392      ``_89566_``                                              yes
VSS   950, 950          5.67         0.473       ``place17457``                                           4.77        0.398      ``place17457``                                           yes
VSS   1450, 750         5.66         0.472       ``clkbuf_5_5_0_clk_trunk_6_regs``                        4.73        0.394      ``clkbuf_5_5_0_clk_trunk_6_regs``                        yes
VSS   1250, 750         5.65         0.471       ``clkbuf_5_4_0_clk_trunk_6_regs``                        4.81        0.401      ``clkbuf_5_4_0_clk_trunk_6_regs``                        yes
VSS   1350, 750         5.64         0.470       ``_50877_``                                              4.71        0.393      ``_50877_``                                              yes
VSS   1650, 950         5.61         0.467       ``clkbuf_leaf_887_clk_trunk_6_regs``                     4.50        0.375      ``wire24029``                                            yes
VSS   1550, 750         5.61         0.467       ``_50871_``                                              4.68        0.390      ``_50871_``                                              yes
VSS   1150, 750         5.59         0.466       ``clkbuf_leaf_978_clk_trunk_6_regs``                     4.68        0.390      ``clkbuf_leaf_978_clk_trunk_6_regs``                     yes
VSS   1650, 1450        5.56         0.463       ``clkbuf_8_200__f_clk_trunk_6_regs``                     4.67        0.389      ``clkbuf_8_200__f_clk_trunk_6_regs``                     yes
VSS   1050, 750         5.56         0.463       ``_74613_``                                              4.61        0.384      ``_74613_``                                              yes
VSS   1350, 1450        5.56         0.463       ``u_core.u_ghost.wait_hit_q\[3\]$_DFFE_PN0P_``           4.75        0.396      ``clkbuf_leaf_308_clk_trunk_6_regs``                     yes
VSS   1450, 1450        5.56         0.463       ``clkbuf_8_192__f_clk_trunk_6_regs``                     4.79        0.399      ``clkbuf_8_192__f_clk_trunk_6_regs``                     yes
VSS   1550, 1450        5.55         0.463       ``clkbuf_leaf_569_clk_trunk_6_regs``                     4.62        0.385      ``clkbuf_leaf_569_clk_trunk_6_regs``                     yes
VSS   950, 1150         5.55         0.463       ``u_core.u_mbist.col_capture_q\[24\]$_DFFE_PN0P_``       4.62        0.385      ``u_core.u_mbist.col_capture_q\[24\]$_DFFE_PN0P_``       yes
VSS   1250, 1350        5.55         0.462       ``u_core.u_coinc.held_fine_q\[22\]$_DFFE_PN0N_``         4.52        0.377      ``_63677_``                                              yes
VSS   1650, 1550        5.53         0.460       ``clkbuf_8_204__f_clk_trunk_6_regs``                     4.72        0.393      ``clkbuf_8_204__f_clk_trunk_6_regs``                     yes
VSS   1050, 850         5.51         0.459       ``_90318_``                                              4.47        0.372      ``_90318_``                                              yes
VSS   1550, 1550        5.51         0.459       ``u_core.u_ghost.p1_column_q\[4\]$_DFF_PN0_``            4.73        0.394      ``clkload153``                                           yes
VSS   1750, 1550        5.50         0.458       ``u_core.u_ghost.p2_column_q\[22\]$_DFF_PN0_``           4.69        0.391      ``u_core.u_ghost.p2_column_q\[22\]$_DFF_PN0_``           yes
VSS   1750, 1450        5.48         0.457       ``_52137_``                                              4.60        0.384      ``_52137_``                                              yes
VSS   1150, 1250        5.47         0.456       ``clkbuf_5_12_0_clk_trunk_6_regs``                       4.63        0.386      ``clkbuf_5_12_0_clk_trunk_6_regs``                       yes
VSS   1750, 950         5.46         0.455       ``clkbuf_3_4_0_clk_trunk_6_regs``                        4.47        0.372      ``u_core.u_mbist.state_q\[5\]$_DFF_PN0_``                yes
VSS   950, 1250         5.46         0.455       ``clkload80``                                            4.63        0.386      ``clkload80``                                            yes
VSS   1850, 1150        5.45         0.454       ``u_core.u_packer.entry_col_addr_q\[198\]$_DFFE_PN0P_``  4.60        0.383      ``u_core.u_packer.entry_col_addr_q\[198\]$_DFFE_PN0P_``  yes
====  ================  ===========  ==========  =======================================================  ==========  =========  =======================================================  =======
