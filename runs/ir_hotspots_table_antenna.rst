.. written by scripts/ir_hotspots.py --before build/signoff-ir-before/ir --after build/signoff-release/ir (make check-hotspots on release 1.3's chip, with release-6's drop analysis as the run after the stage, run views-13)

VDD: worst pin 7.90 mV before and 6.57 mV after, 71 hot spots at or above 7.11 mV, 71 cleared, 0 other tiles at or above that bound.

VSS: worst pin 6.18 mV before and 5.16 mV after, 56 hot spots at or above 5.56 mV, 56 cleared, 0 other tiles at or above that bound.

====  ================  ===========  ==========  =======================================================================  ==========  =========  =======================================================================  =======
Rail  Tile centre (um)  Before (mV)  Before (%)  Worst pin before                                                         After (mV)  After (%)  Worst pin after                                                          Cleared
====  ================  ===========  ==========  =======================================================================  ==========  =========  =======================================================================  =======
VDD   1150, 950         7.90         0.658       ``clkbuf_split_8``                                                       6.56        0.547      ``clkbuf_split_8``                                                       yes
VDD   1450, 1150        7.82         0.651       ``clkbuf_8_60_0_clk_trunk_6_regs``                                       6.54        0.545      ``clkbuf_8_60_0_clk_trunk_6_regs``                                       yes
VDD   1350, 1150        7.81         0.651       ``clkload57``                                                            6.53        0.544      ``clkload57``                                                            yes
VDD   1250, 950         7.76         0.647       ``clkbuf_8_49_0_clk_trunk_6_regs``                                       6.51        0.543      ``wire24477``                                                            yes
VDD   1250, 1150        7.76         0.647       ``post_route_delay_18``                                                  6.45        0.537      ``post_route_delay_343``                                                 yes
VDD   1150, 1150        7.74         0.645       ``roc_diode_u_core_u_cand_col_cand_addr_22_$_DFF_PN0__D``                6.52        0.544      ``roc_diode_u_core_u_cand_col_cand_addr_22_$_DFF_PN0__D``                yes
VDD   1350, 950         7.74         0.645       ``clkbuf_leaf_947_clk_trunk_6_regs``                                     6.53        0.544      ``clkbuf_8_50_0_clk_trunk_6_regs``                                       yes
VDD   1450, 950         7.74         0.645       ``clkbuf_split_18``                                                      6.50        0.542      ``clkbuf_8_58_0_clk_trunk_6_regs``                                       yes
VDD   1050, 1150        7.73         0.644       ``roc_diode_u_core_u_cand_col_g_slot_2__u_sram_u_macro_A_BIST_ADDR_5_``  6.52        0.543      ``roc_diode_u_core_u_cand_col_g_slot_2__u_sram_u_macro_A_BIST_ADDR_5_``  yes
VDD   1250, 850         7.70         0.641       ``wire24083``                                                            6.57        0.547      ``wire24083``                                                            yes
VDD   1450, 850         7.69         0.641       ``clkbuf_8_45_0_clk_trunk_6_regs``                                       6.48        0.540      ``clkbuf_leaf_848_clk_trunk_6_regs``                                     yes
VDD   1550, 850         7.68         0.640       ``clkbuf_leaf_852_clk_trunk_6_regs``                                     6.38        0.532      ``clkload118``                                                           yes
VDD   1550, 950         7.68         0.640       ``_74759_``                                                              6.48        0.540      ``_74759_``                                                              yes
VDD   1350, 850         7.68         0.640       ``clkbuf_leaf_846_clk_trunk_6_regs``                                     6.52        0.544      ``_75213_``                                                              yes
VDD   1150, 850         7.67         0.640       ``_61929_``                                                              6.54        0.545      ``_61929_``                                                              yes
VDD   1050, 950         7.67         0.639       ``wire24855``                                                            6.44        0.537      ``clkbuf_split_7``                                                       yes
VDD   1650, 1250        7.67         0.639       ``clkbuf_8_147_0_clk_trunk_6_regs``                                      6.53        0.545      ``clkbuf_8_147_0_clk_trunk_6_regs``                                      yes
VDD   1550, 1250        7.66         0.639       ``u_core.u_coinc.pair_hit\[179\]$_DFFE_PN0P_``                           6.53        0.544      ``u_core.u_coinc.pair_hit\[179\]$_DFFE_PN0P_``                           yes
VDD   1050, 850         7.64         0.636       ``_76393_``                                                              6.51        0.542      ``_76393_``                                                              yes
VDD   1550, 1150        7.61         0.634       ``clkbuf_leaf_924_clk_trunk_6_regs``                                     6.40        0.534      ``place22194``                                                           yes
VDD   1650, 1150        7.59         0.633       ``place22200``                                                           6.39        0.532      ``roc_diode_u_core_u_cand_col_cand_fine_17_$_DFF_PN0__D``                yes
VDD   1650, 950         7.57         0.631       ``place22239``                                                           6.41        0.534      ``place22239``                                                           yes
VDD   950, 950          7.56         0.630       ``place17590``                                                           6.43        0.536      ``place17590``                                                           yes
VDD   950, 1250         7.56         0.630       ``clkbuf_8_107_0_clk_trunk_6_regs``                                      6.34        0.528      ``clkload97``                                                            yes
VDD   1650, 850         7.55         0.630       ``_54653_``                                                              6.35        0.529      ``_54653_``                                                              yes
VDD   1750, 1150        7.55         0.629       ``u_core.u_packer.entry_col_addr_q\[67\]$_DFFE_PN0P_``                   6.32        0.527      ``u_core.u_packer.entry_col_addr_q\[67\]$_DFFE_PN0P_``                   yes
VDD   1250, 750         7.55         0.629       ``clkbuf_8_33_0_clk_trunk_6_regs``                                       6.40        0.534      ``clkbuf_8_33_0_clk_trunk_6_regs``                                       yes
VDD   1750, 1250        7.52         0.627       ``clkbuf_leaf_660_clk_trunk_6_regs``                                     6.44        0.537      ``clkbuf_8_156_0_clk_trunk_6_regs``                                      yes
VDD   1450, 1250        7.51         0.626       ``clkbuf_8_63_0_clk_trunk_6_regs``                                       6.25        0.521      ``_80192_``                                                              yes
VDD   1650, 1350        7.50         0.625       ``place23351``                                                           6.46        0.538      ``place23351``                                                           yes
VDD   1450, 750         7.49         0.624       ``clkbuf_split_6``                                                       6.35        0.529      ``clkbuf_split_6``                                                       yes
VDD   1350, 750         7.48         0.623       ``place18126``                                                           6.36        0.530      ``place18126``                                                           yes
VDD   1750, 1350        7.48         0.623       ``u_core.u_ghost.wait_hit_q\[191\]$_DFFE_PN0P_``                         6.44        0.537      ``u_core.u_ghost.wait_hit_q\[198\]$_DFFE_PN0P_``                         yes
VDD   1750, 950         7.47         0.622       ``_89766_``                                                              6.38        0.531      ``wire24516``                                                            yes
VDD   1550, 750         7.45         0.621       ``post_route_delay_280``                                                 6.30        0.525      ``post_route_delay_280``                                                 yes
VDD   1250, 650         7.44         0.620       ``clkbuf_leaf_1035_clk_trunk_6_regs``                                    6.33        0.528      ``clkbuf_leaf_1034_clk_trunk_6_regs``                                    yes
VDD   1250, 1250        7.44         0.620       ``u_core.u_ghost.wait_live_q$_DFFE_PN0P_``                               6.27        0.523      ``_81042_``                                                              yes
VDD   1150, 1250        7.44         0.620       ``hold24735``                                                            6.30        0.525      ``place22178``                                                           yes
VDD   850, 1250         7.42         0.618       ``_67804_``                                                              6.31        0.526      ``_67804_``                                                              yes
VDD   1050, 1250        7.41         0.617       ``clkbuf_leaf_162_clk_trunk_6_regs``                                     6.28        0.524      ``_81058_``                                                              yes
VDD   1150, 750         7.40         0.617       ``u_core.u_cfg.row_mask_en\[1\]$_DFFE_PN0P_``                            6.34        0.528      ``clkbuf_leaf_996_clk_trunk_6_regs``                                     yes
VDD   1350, 650         7.40         0.617       ``clkload36``                                                            6.32        0.527      ``clkload36``                                                            yes
VDD   950, 850          7.39         0.616       ``clkbuf_leaf_984_clk_trunk_6_regs``                                     6.23        0.520      ``_64227_``                                                              yes
VDD   1150, 650         7.39         0.616       ``_92927_``                                                              6.31        0.525      ``_92927_``                                                              yes
VDD   1550, 1350        7.38         0.615       ``u_core.u_coinc.pair_hit\[117\]$_DFFE_PN0P_``                           6.30        0.525      ``u_core.u_coinc.pair_hit\[117\]$_DFFE_PN0P_``                           yes
VDD   1450, 650         7.37         0.614       ``hold24429``                                                            6.25        0.521      ``clkbuf_leaf_817_clk_trunk_6_regs``                                     yes
VDD   1550, 650         7.36         0.613       ``clkbuf_leaf_822_clk_trunk_6_regs``                                     6.22        0.518      ``u_core.u_hit_col.u_refused_sync.stage1_q\[6\]$_DFF_PN0_``              yes
VDD   1850, 1250        7.35         0.612       ``_79302_``                                                              6.34        0.528      ``_79302_``                                                              yes
VDD   1750, 850         7.34         0.612       ``u_core.u_out_fifo.cnt_dp_flushed_fifo\[2\]$_DFF_PN0_``                 6.28        0.523      ``u_core.u_out_fifo.cnt_dp_flushed_fifo\[2\]$_DFF_PN0_``                 yes
VDD   1350, 1250        7.33         0.611       ``_98895_``                                                              6.15        0.513      ``clkbuf_0_clk_trunk_6``                                                 yes
VDD   1050, 750         7.31         0.610       ``clkbuf_leaf_991_clk_trunk_6_regs``                                     6.18        0.515      ``clkbuf_leaf_991_clk_trunk_6_regs``                                     yes
VDD   950, 1150         7.31         0.609       ``clkbuf_leaf_134_clk_trunk_6_regs``                                     6.23        0.519      ``clkbuf_leaf_134_clk_trunk_6_regs``                                     yes
VDD   1850, 1150        7.30         0.608       ``_89881_``                                                              6.24        0.520      ``clkbuf_leaf_706_clk_trunk_6_regs``                                     yes
VDD   1650, 750         7.30         0.608       ``_99864_``                                                              6.12        0.510      ``_99864_``                                                              yes
VDD   1950, 1250        7.28         0.607       ``u_core.u_packer.entry_col_addr_q\[112\]$_DFFE_PN0P_``                  6.31        0.525      ``u_core.u_packer.entry_col_addr_q\[112\]$_DFFE_PN0P_``                  yes
VDD   1850, 950         7.25         0.604       ``clkbuf_leaf_690_clk_trunk_6_regs``                                     6.29        0.524      ``clkbuf_leaf_808_clk_trunk_6_regs``                                     yes
VDD   1950, 950         7.25         0.604       ``clkbuf_8_160_0_clk_trunk_6_regs``                                      6.29        0.524      ``clkbuf_8_160_0_clk_trunk_6_regs``                                      yes
VDD   1850, 1350        7.25         0.604       ``place20839``                                                           6.27        0.522      ``clkbuf_leaf_585_clk_trunk_6_regs``                                     yes
VDD   1350, 1350        7.25         0.604       ``clkbuf_regs_0_``                                                       6.16        0.513      ``clkbuf_0_clk_trunk_6_regs``                                            yes
VDD   1450, 1350        7.24         0.604       ``place22029``                                                           6.19        0.516      ``wire23834``                                                            yes
VDD   1350, 1050        7.21         0.601       ``u_core.u_cand_col.g_slot\[3\].u_sram.u_macro``                         5.98        0.498      ``u_core.u_cand_col.g_slot\[3\].u_sram.u_macro``                         yes
VDD   1350, 550         7.20         0.600       ``clkbuf_leaf_13_u_core.col_clk``                                        6.20        0.517      ``clkbuf_3_5__f_u_core.col_clk``                                         yes
VDD   850, 950          7.19         0.599       ``place19722``                                                           6.20        0.517      ``place20988``                                                           yes
VDD   1850, 850         7.18         0.598       ``_89664_``                                                              6.18        0.515      ``clkbuf_leaf_883_clk_trunk_6_regs``                                     yes
VDD   1250, 1350        7.16         0.596       ``clkbuf_leaf_181_clk_trunk_6_regs``                                     6.03        0.503      ``place22166``                                                           yes
VDD   1250, 550         7.15         0.595       ``u_core.u_hit_col.u_fifo.u_write_pointer_sync.q\[3\]$_DFF_PN0_``        6.15        0.513      ``u_core.u_hit_col.u_fifo.u_write_pointer_sync.q\[3\]$_DFF_PN0_``        yes
VDD   1950, 1150        7.14         0.595       ``u_core.u_mbist.col_capture_q\[91\]$_DFFE_PN0P_``                       6.21        0.518      ``u_core.u_mbist.col_capture_q\[91\]$_DFFE_PN0P_``                       yes
VDD   1650, 1450        7.14         0.595       ``clkbuf_8_200_0_clk_trunk_6_regs``                                      6.12        0.510      ``clkload254``                                                           yes
VDD   1050, 1350        7.14         0.595       ``clkbuf_8_115_0_clk_trunk_6_regs``                                      6.14        0.512      ``clkbuf_8_115_0_clk_trunk_6_regs``                                      yes
VDD   1450, 550         7.12         0.594       ``_61638_``                                                              6.13        0.511      ``_61638_``                                                              yes
VDD   1550, 1450        7.12         0.593       ``place19210``                                                           6.18        0.515      ``clkbuf_8_195_0_clk_trunk_6_regs``                                      yes
VSS   1150, 950         6.18         0.515       ``post_route_delay_242``                                                 5.16        0.430      ``clkbuf_split_8``                                                       yes
VSS   1150, 1150        6.12         0.510       ``roc_diode__76111__A1``                                                 5.08        0.423      ``wire23939``                                                            yes
VSS   1050, 1150        6.12         0.510       ``roc_diode_u_core_u_cand_col_g_slot_2__u_sram_u_macro_A_ADDR_3_``       5.08        0.423      ``roc_diode_u_core_u_cand_col_g_slot_2__u_sram_u_macro_A_ADDR_3_``       yes
VSS   1250, 1150        6.11         0.509       ``clkbuf_split_17``                                                      4.97        0.414      ``clkbuf_8_55_0_clk_trunk_6_regs``                                       yes
VSS   1350, 1150        6.07         0.506       ``post_route_delay_155``                                                 4.96        0.413      ``place22179``                                                           yes
VSS   1450, 1150        6.07         0.506       ``clkbuf_8_61_0_clk_trunk_6_regs``                                       4.96        0.413      ``clkbuf_8_61_0_clk_trunk_6_regs``                                       yes
VSS   1050, 950         6.07         0.505       ``wire24855``                                                            5.07        0.423      ``wire24855``                                                            yes
VSS   1250, 950         6.02         0.502       ``_60637_``                                                              4.97        0.414      ``clkbuf_leaf_960_clk_trunk_6_regs``                                     yes
VSS   950, 950          5.99         0.499       ``place17590``                                                           5.05        0.421      ``place17590``                                                           yes
VSS   1350, 950         5.97         0.497       ``place22957``                                                           4.94        0.412      ``place22957``                                                           yes
VSS   1550, 1250        5.96         0.496       ``clkbuf_split_27``                                                      4.90        0.408      ``clkbuf_split_27``                                                      yes
VSS   1650, 1250        5.96         0.496       ``place18769``                                                           4.91        0.410      ``place20363``                                                           yes
VSS   1450, 950         5.94         0.495       ``u_core.u_cfg.row_count_q\[47\]$_DFF_PN0_``                             4.93        0.411      ``clkbuf_leaf_907_clk_trunk_6_regs``                                     yes
VSS   1550, 950         5.93         0.494       ``_54986_``                                                              4.93        0.411      ``_54986_``                                                              yes
VSS   1550, 1150        5.93         0.494       ``roc_diode_u_core_u_cand_col_g_slot_4__u_sram_u_macro_A_BM_0_``         4.89        0.408      ``roc_diode__84749__B``                                                  yes
VSS   1250, 850         5.93         0.494       ``clkbuf_leaf_1010_clk_trunk_6_regs``                                    4.91        0.409      ``clkbuf_leaf_1007_clk_trunk_6_regs``                                    yes
VSS   1750, 1350        5.91         0.493       ``clkbuf_1_1_0_clk_trunk_6``                                             4.98        0.415      ``clkbuf_1_1_0_clk_trunk_6``                                             yes
VSS   1150, 850         5.90         0.492       ``post_route_delay_204``                                                 4.89        0.408      ``clkbuf_leaf_1001_clk_trunk_6_regs``                                    yes
VSS   1650, 1350        5.90         0.491       ``clkbuf_1_1_0_clk_trunk_6_regs``                                        4.96        0.413      ``clkbuf_1_1_0_clk_trunk_6_regs``                                        yes
VSS   1350, 850         5.89         0.491       ``clkbuf_leaf_1013_clk_trunk_6_regs``                                    4.88        0.407      ``clkbuf_leaf_7_clk_trunk_6``                                            yes
VSS   1450, 1450        5.88         0.490       ``place23319``                                                           5.02        0.418      ``place23319``                                                           yes
VSS   1550, 1450        5.88         0.490       ``clkbuf_leaf_346_clk_trunk_6_regs``                                     5.02        0.418      ``clkbuf_split_11``                                                      yes
VSS   1650, 1150        5.88         0.490       ``clkbuf_8_146_0_clk_trunk_6_regs``                                      4.85        0.405      ``clkbuf_8_146_0_clk_trunk_6_regs``                                      yes
VSS   1150, 1250        5.87         0.489       ``clkbuf_leaf_174_clk_trunk_6_regs``                                     4.81        0.401      ``hold24703``                                                            yes
VSS   1450, 850         5.86         0.488       ``hold24738``                                                            4.82        0.401      ``clkbuf_8_45_0_clk_trunk_6_regs``                                       yes
VSS   1750, 1250        5.85         0.488       ``clkload0``                                                             4.92        0.410      ``clkload0``                                                             yes
VSS   1550, 1350        5.85         0.487       ``clkbuf_8_149_0_clk_trunk_6_regs``                                      4.88        0.407      ``clkbuf_8_149_0_clk_trunk_6_regs``                                      yes
VSS   1550, 850         5.81         0.484       ``clkbuf_8_47_0_clk_trunk_6_regs``                                       4.71        0.393      ``u_core.u_cfg.core_count_q\[77\]$_DFF_PN0_``                            yes
VSS   1050, 1250        5.79         0.482       ``_50255_``                                                              4.81        0.401      ``clkbuf_1_0_0_clk_trunk_6``                                             yes
VSS   1450, 1250        5.78         0.482       ``clkbuf_8_63_0_clk_trunk_6_regs``                                       4.76        0.397      ``_80989_``                                                              yes
VSS   1450, 1350        5.78         0.482       ``place22029``                                                           4.81        0.401      ``place22029``                                                           yes
VSS   1650, 950         5.78         0.481       ``clkbuf_leaf_895_clk_trunk_6_regs``                                     4.80        0.400      ``clkbuf_leaf_895_clk_trunk_6_regs``                                     yes
VSS   1050, 850         5.78         0.481       ``_62489_``                                                              4.81        0.400      ``_62489_``                                                              yes
VSS   1750, 1150        5.77         0.481       ``clkbuf_leaf_685_clk_trunk_6_regs``                                     4.79        0.399      ``_59279_``                                                              yes
VSS   1350, 1350        5.77         0.481       ``clkbuf_0_clk_trunk_6_regs``                                            4.66        0.388      ``clkbuf_0_clk_trunk_6_regs``                                            yes
VSS   950, 1150         5.75         0.479       ``u_core.u_cand_col.g_slot\[1\].u_sram.u_macro_85``                      4.74        0.395      ``clkbuf_leaf_134_clk_trunk_6_regs``                                     yes
VSS   1250, 1250        5.74         0.478       ``clkbuf_leaf_933_clk_trunk_6_regs``                                     4.77        0.398      ``place23056``                                                           yes
VSS   1350, 1250        5.71         0.476       ``clkbuf_0_clk_trunk_6``                                                 4.71        0.392      ``clkbuf_0_clk_trunk_6``                                                 yes
VSS   1650, 1450        5.70         0.475       ``post_route_delay_248``                                                 4.78        0.398      ``clkbuf_leaf_603_clk_trunk_6_regs``                                     yes
VSS   1450, 750         5.70         0.475       ``clkbuf_split_6``                                                       4.66        0.388      ``clkbuf_leaf_837_clk_trunk_6_regs``                                     yes
VSS   1250, 750         5.67         0.472       ``_66127_``                                                              4.69        0.391      ``u_core.u_cfg.col_mask_addr\[37\]$_DFFE_PN0P_``                         yes
VSS   1150, 750         5.67         0.472       ``clkbuf_leaf_996_clk_trunk_6_regs``                                     4.64        0.387      ``u_core.u_hit_col.offset_addr_q\[4\]$_DFFE_PN0P_``                      yes
VSS   1850, 1350        5.66         0.472       ``_88365_``                                                              4.77        0.398      ``_88365_``                                                              yes
VSS   1250, 1350        5.66         0.472       ``place18785``                                                           4.69        0.391      ``clkbuf_8_122_0_clk_trunk_6_regs``                                      yes
VSS   1350, 750         5.65         0.471       ``clkbuf_leaf_1022_clk_trunk_6_regs``                                    4.69        0.391      ``clkbuf_leaf_1022_clk_trunk_6_regs``                                    yes
VSS   1650, 850         5.64         0.470       ``u_core.u_cfg.core_count_q\[26\]$_DFF_PN0_``                            4.71        0.393      ``u_core.u_cfg.core_count_q\[19\]$_DFF_PN0_``                            yes
VSS   1250, 1550        5.64         0.470       ``post_route_delay_89``                                                  4.88        0.407      ``post_route_delay_89``                                                  yes
VSS   950, 1250         5.63         0.469       ``_99794_``                                                              4.66        0.388      ``_81515_``                                                              yes
VSS   1850, 1250        5.62         0.469       ``place20839``                                                           4.74        0.395      ``place20839``                                                           yes
VSS   1750, 850         5.61         0.467       ``clkbuf_leaf_875_clk_trunk_6_regs``                                     4.70        0.392      ``clkbuf_leaf_875_clk_trunk_6_regs``                                     yes
VSS   1550, 750         5.59         0.466       ``_56180_``                                                              4.64        0.386      ``_56180_``                                                              yes
VSS   1750, 950         5.57         0.464       ``clkbuf_leaf_886_clk_trunk_6_regs``                                     4.72        0.394      ``clkbuf_leaf_886_clk_trunk_6_regs``                                     yes
VSS   1350, 1550        5.57         0.464       ``_99254_``                                                              4.81        0.401      ``_99254_``                                                              yes
VSS   1950, 950         5.56         0.464       ``clkbuf_8_160_0_clk_trunk_6_regs``                                      4.78        0.398      ``clkbuf_8_160_0_clk_trunk_6_regs``                                      yes
VSS   850, 1150         5.56         0.464       ``_67804_``                                                              4.70        0.391      ``_67804_``                                                              yes
VSS   1850, 950         5.56         0.464       ``hold24780``                                                            4.78        0.398      ``hold24780``                                                            yes
====  ================  ===========  ==========  =======================================================================  ==========  =========  =======================================================================  =======
