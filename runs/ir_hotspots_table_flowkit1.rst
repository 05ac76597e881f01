.. written by scripts/ir_hotspots.py --before build/signoff-ir-before/ir --after build/signoff/ir (make check-hotspots on the build of flow-kit-1, run signoff-14)

VDD: worst pin 7.95 mV before and 6.93 mV after, 54 hot spots at or above 7.15 mV, 54 cleared, 0 other tiles at or above that bound.

VSS: worst pin 6.29 mV before and 5.37 mV after, 35 hot spots at or above 5.66 mV, 35 cleared, 0 other tiles at or above that bound.

====  ================  ===========  ==========  ==================================================  ==========  =========  ======================================================  =======
Rail  Tile centre (um)  Before (mV)  Before (%)  Worst pin before                                    After (mV)  After (%)  Worst pin after                                         Cleared
====  ================  ===========  ==========  ==================================================  ==========  =========  ======================================================  =======
VDD   1650, 950         7.95         0.662       ``clkbuf_8_137__f_clk_trunk_6_regs``                6.93        0.578      ``clkbuf_8_137__f_clk_trunk_6_regs``                    yes
VDD   1450, 950         7.94         0.662       ``clkbuf_8_62__f_clk_trunk_6_regs``                 6.72        0.560      ``clkbuf_8_63__f_clk_trunk_6_regs``                     yes
VDD   1750, 950         7.91         0.659       ``clkbuf_3_4_0_clk_trunk_6_regs``                   6.91        0.576      ``clkbuf_3_4_0_clk_trunk_6_regs``                       yes
VDD   1350, 950         7.88         0.657       ``_63680_``                                         6.69        0.558      ``clkbuf_0_clk_trunk_6``                                yes
VDD   1150, 950         7.84         0.654       ``clkbuf_8_53__f_clk_trunk_6_regs``                 6.60        0.550      ``_52511_``                                             yes
VDD   1050, 950         7.75         0.646       ``clkbuf_1_0_0_clk_trunk_6``                        6.45        0.537      ``clkbuf_leaf_927_clk_trunk_6_regs``                    yes
VDD   1250, 950         7.74         0.645       ``clkbuf_8_55__f_clk_trunk_6_regs``                 6.66        0.555      ``clkbuf_5_6_0_clk_trunk_6_regs``                       yes
VDD   1250, 750         7.66         0.638       ``clkbuf_5_4_0_clk_trunk_6_regs``                   6.52        0.544      ``clkload33``                                           yes
VDD   1350, 850         7.60         0.633       ``hold24919``                                       6.44        0.536      ``u_core.u_cfg.col_count_q\[98\]$_DFF_PN0_``            yes
VDD   1550, 1250        7.59         0.632       ``clkload115``                                      6.53        0.545      ``clkload115``                                          yes
VDD   1450, 850         7.58         0.632       ``clkbuf_8_58__f_clk_trunk_6_regs``                 6.44        0.537      ``clkbuf_leaf_832_clk_trunk_6_regs``                    yes
VDD   1650, 1250        7.57         0.631       ``_89993_``                                         6.52        0.543      ``_89993_``                                             yes
VDD   1550, 950         7.57         0.631       ``hold24154``                                       6.53        0.544      ``hold24154``                                           yes
VDD   1550, 1150        7.55         0.630       ``clkbuf_leaf_593_clk_trunk_6_regs``                6.50        0.541      ``clkbuf_leaf_593_clk_trunk_6_regs``                    yes
VDD   1250, 850         7.54         0.629       ``u_core.u_cfg.col_count_q\[35\]$_DFF_PN0_``        6.43        0.536      ``clkbuf_8_48__f_clk_trunk_6_regs``                     yes
VDD   1350, 750         7.54         0.629       ``u_core.u_cfg.col_mask_addr\[54\]$_DFFE_PN0P_``    6.54        0.545      ``clkbuf_leaf_989_clk_trunk_6_regs``                    yes
VDD   1650, 1150        7.54         0.628       ``_78157_``                                         6.47        0.539      ``hold24835``                                           yes
VDD   1450, 750         7.53         0.628       ``clkbuf_5_5_0_clk_trunk_6_regs``                   6.54        0.545      ``clkload38``                                           yes
VDD   1250, 1150        7.50         0.625       ``clkload91``                                       6.46        0.539      ``clkload91``                                           yes
VDD   1450, 1150        7.49         0.624       ``post_route_delay_202``                            6.41        0.534      ``post_route_delay_202``                                yes
VDD   1350, 1150        7.48         0.623       ``hold24850``                                       6.40        0.533      ``hold24850``                                           yes
VDD   1150, 850         7.47         0.622       ``clkbuf_leaf_939_clk_trunk_6_regs``                6.40        0.533      ``clkbuf_leaf_939_clk_trunk_6_regs``                    yes
VDD   1150, 1150        7.46         0.621       ``place17252``                                      6.43        0.536      ``clkbuf_leaf_912_clk_trunk_6_regs``                    yes
VDD   1050, 1150        7.42         0.619       ``place22466``                                      6.41        0.534      ``place22468``                                          yes
VDD   1450, 1250        7.42         0.618       ``clkload113``                                      6.35        0.529      ``_95690_``                                             yes
VDD   1750, 1250        7.41         0.618       ``clkbuf_8_153__f_clk_trunk_6_regs``                6.42        0.535      ``clkbuf_8_153__f_clk_trunk_6_regs``                    yes
VDD   1550, 850         7.41         0.618       ``hold24809``                                       6.38        0.532      ``clkbuf_leaf_851_clk_trunk_6_regs``                    yes
VDD   1450, 650         7.41         0.617       ``clkbuf_8_40__f_clk_trunk_6_regs``                 6.30        0.525      ``place18543``                                          yes
VDD   1550, 750         7.40         0.617       ``hold24509``                                       6.41        0.534      ``u_core.u_cfg.row_count_q\[88\]$_DFF_PN0_``            yes
VDD   1650, 850         7.39         0.616       ``clkload100``                                      6.38        0.532      ``clkload100``                                          yes
VDD   1550, 1350        7.38         0.615       ``clkbuf_leaf_579_clk_trunk_6_regs``                6.32        0.527      ``clkbuf_8_151__f_clk_trunk_6_regs``                    yes
VDD   950, 1150         7.38         0.615       ``u_core.u_mbist.col_capture_q\[29\]$_DFFE_PN0P_``  6.38        0.532      ``u_core.u_mbist.col_capture_q\[29\]$_DFFE_PN0P_``      yes
VDD   1550, 650         7.38         0.615       ``_62717_``                                         6.29        0.524      ``_62717_``                                             yes
VDD   1750, 1150        7.37         0.614       ``_88723_``                                         6.36        0.530      ``_88723_``                                             yes
VDD   1650, 1350        7.36         0.613       ``post_route_delay_175``                            6.35        0.529      ``clkbuf_leaf_614_clk_trunk_6_regs``                    yes
VDD   950, 950          7.36         0.613       ``hold24575``                                       6.40        0.533      ``clkbuf_3_1_0_u_core.row_clk``                         yes
VDD   1250, 650         7.33         0.611       ``clkbuf_leaf_991_clk_trunk_6_regs``                6.29        0.524      ``clkbuf_leaf_982_clk_trunk_6_regs``                    yes
VDD   1350, 650         7.33         0.610       ``clkbuf_leaf_990_clk_trunk_6_regs``                6.32        0.527      ``clkbuf_leaf_990_clk_trunk_6_regs``                    yes
VDD   1450, 1350        7.32         0.610       ``_97386_``                                         6.28        0.524      ``_97386_``                                             yes
VDD   1150, 750         7.30         0.608       ``u_core.u_cfg.row_mask_addr\[43\]$_DFFE_PN0P_``    6.27        0.523      ``u_core.u_cfg.row_mask_addr\[43\]$_DFFE_PN0P_``        yes
VDD   1150, 1250        7.30         0.608       ``clkbuf_5_13_0_clk_trunk_6_regs``                  6.19        0.516      ``clkbuf_5_13_0_clk_trunk_6_regs``                      yes
VDD   1250, 1250        7.28         0.606       ``_95197_``                                         6.17        0.514      ``_97544_``                                             yes
VDD   1850, 1250        7.27         0.606       ``clkbuf_leaf_629_clk_trunk_6_regs``                6.35        0.529      ``hold24523``                                           yes
VDD   1050, 1250        7.25         0.604       ``clkload89``                                       6.26        0.521      ``clkload89``                                           yes
VDD   1350, 1350        7.24         0.603       ``clkbuf_regs_0_``                                  6.14        0.512      ``clkbuf_0_clk_trunk_6_regs``                           yes
VDD   1750, 850         7.23         0.603       ``_54894_``                                         6.20        0.517      ``_54894_``                                             yes
VDD   950, 850          7.23         0.602       ``clkload22``                                       6.31        0.525      ``clkload22``                                           yes
VDD   1850, 1150        7.23         0.602       ``clkbuf_leaf_637_clk_trunk_6_regs``                6.23        0.519      ``clkbuf_leaf_636_clk_trunk_6_regs``                    yes
VDD   1750, 1350        7.22         0.602       ``clkbuf_leaf_613_clk_trunk_6_regs``                6.33        0.528      ``clkload125``                                          yes
VDD   1050, 850         7.22         0.602       ``_64010_``                                         6.29        0.524      ``_64010_``                                             yes
VDD   1650, 750         7.22         0.602       ``clkbuf_leaf_853_clk_trunk_6_regs``                6.21        0.518      ``clkbuf_leaf_853_clk_trunk_6_regs``                    yes
VDD   1350, 1250        7.20         0.600       ``clkbuf_8_104__f_clk_trunk_6_regs``                6.10        0.508      ``clkbuf_8_104__f_clk_trunk_6_regs``                    yes
VDD   1950, 1150        7.20         0.600       ``place18044``                                      6.17        0.514      ``clkbuf_leaf_668_clk_trunk_6_regs``                    yes
VDD   1850, 950         7.16         0.596       ``wire23298``                                       6.26        0.522      ``wire23298``                                           yes
VSS   1250, 950         6.29         0.524       ``clkbuf_8_55__f_clk_trunk_6_regs``                 5.07        0.422      ``u_core.u_cand_col.slot_valid_q\[2\]$_DFF_PN0_``       yes
VSS   1150, 950         6.29         0.524       ``clkload48``                                       5.10        0.425      ``clkbuf_8_53__f_clk_trunk_6_regs``                     yes
VSS   1750, 950         6.20         0.516       ``clkbuf_1_1_0_clk_trunk_6``                        5.37        0.448      ``clkbuf_1_1_0_clk_trunk_6``                            yes
VSS   1650, 950         6.19         0.516       ``clkload106``                                      5.36        0.447      ``clkload106``                                          yes
VSS   1450, 950         6.16         0.513       ``clkbuf_0_clk_trunk_6``                            5.13        0.428      ``clkbuf_8_63__f_clk_trunk_6_regs``                     yes
VSS   1350, 950         6.16         0.513       ``u_core.u_cfg.window_lo\[2\]$_DFFE_PN1P_``         5.12        0.427      ``clkbuf_0_clk_trunk_6``                                yes
VSS   1050, 950         6.02         0.502       ``place18496``                                      5.02        0.419      ``place18496``                                          yes
VSS   1550, 950         5.96         0.497       ``hold24154``                                       5.04        0.420      ``hold24154``                                           yes
VSS   1450, 1150        5.96         0.496       ``clkload87``                                       4.99        0.416      ``clkload87``                                           yes
VSS   1550, 1350        5.95         0.496       ``clkload117``                                      5.04        0.420      ``clkload117``                                          yes
VSS   1350, 1150        5.95         0.496       ``hold24816``                                       4.99        0.416      ``hold24816``                                           yes
VSS   1450, 1350        5.94         0.495       ``_89848_``                                         5.02        0.419      ``_89848_``                                             yes
VSS   1550, 1250        5.93         0.495       ``clkbuf_8_144__f_clk_trunk_6_regs``                4.99        0.416      ``_97519_``                                             yes
VSS   1450, 1250        5.92         0.493       ``u_core.u_coinc.pair_hit\[128\]$_DFFE_PN0P_``      4.97        0.414      ``u_core.u_coinc.pair_hit\[128\]$_DFFE_PN0P_``          yes
VSS   1050, 1250        5.86         0.488       ``clkbuf_5_12_0_clk_trunk_6_regs``                  5.01        0.417      ``clkbuf_5_12_0_clk_trunk_6_regs``                      yes
VSS   1550, 1150        5.86         0.488       ``place19000``                                      4.90        0.408      ``place19000``                                          yes
VSS   1650, 1250        5.84         0.487       ``_89905_``                                         4.92        0.410      ``clkbuf_leaf_607_clk_trunk_6_regs``                    yes
VSS   1650, 1150        5.79         0.482       ``clkbuf_8_141__f_clk_trunk_6_regs``                4.85        0.404      ``clkbuf_8_141__f_clk_trunk_6_regs``                    yes
VSS   1150, 1150        5.78         0.482       ``_51082_``                                         4.88        0.407      ``place21800``                                          yes
VSS   1250, 1150        5.78         0.482       ``hold24897``                                       4.88        0.407      ``hold24897``                                           yes
VSS   1650, 1350        5.76         0.480       ``_53700_``                                         4.87        0.406      ``_53700_``                                             yes
VSS   950, 950          5.74         0.478       ``hold24575``                                       4.78        0.398      ``hold24575``                                           yes
VSS   1750, 1250        5.73         0.478       ``clkbuf_leaf_616_clk_trunk_6_regs``                4.85        0.404      ``u_core.u_packer.entry_col_addr_q\[55\]$_DFFE_PN0P_``  yes
VSS   1250, 850         5.73         0.478       ``clkbuf_8_48__f_clk_trunk_6_regs``                 4.79        0.399      ``_62154_``                                             yes
VSS   1350, 1350        5.73         0.477       ``clkbuf_regs_0_``                                  4.76        0.397      ``clkbuf_0_clk_trunk_6_regs``                           yes
VSS   1050, 1150        5.72         0.477       ``place22468``                                      4.84        0.403      ``place22468``                                          yes
VSS   1350, 850         5.72         0.476       ``clkbuf_leaf_960_clk_trunk_6_regs``                4.82        0.402      ``clkbuf_8_56__f_clk_trunk_6_regs``                     yes
VSS   1450, 1450        5.71         0.476       ``clkbuf_leaf_567_clk_trunk_6_regs``                4.83        0.402      ``u_core.u_ghost.wait_hit_q\[71\]$_DFFE_PN0P_``         yes
VSS   1550, 1450        5.71         0.476       ``_52757_``                                         4.83        0.402      ``u_core.u_ghost.wait_hit_q\[59\]$_DFFE_PN0P_``         yes
VSS   1750, 1350        5.68         0.474       ``u_core.u_ghost.wait_hit_q\[194\]$_DFFE_PN0P_``    4.81        0.401      ``u_core.u_ghost.wait_hit_q\[194\]$_DFFE_PN0P_``        yes
VSS   1350, 1450        5.68         0.474       ``clkbuf_8_192__f_clk_trunk_6_regs``                4.82        0.402      ``clkbuf_leaf_321_clk_trunk_6_regs``                    yes
VSS   1350, 750         5.68         0.473       ``_74251_``                                         4.95        0.413      ``_61923_``                                             yes
VSS   1250, 750         5.68         0.473       ``clkbuf_8_38__f_clk_trunk_6_regs``                 4.96        0.413      ``clkbuf_leaf_987_clk_trunk_6_regs``                    yes
VSS   1450, 850         5.68         0.473       ``_74365_``                                         4.80        0.400      ``clkbuf_leaf_840_clk_trunk_6_regs``                    yes
VSS   1450, 750         5.68         0.473       ``clkbuf_5_5_0_clk_trunk_6_regs``                   4.85        0.404      ``clkbuf_leaf_803_clk_trunk_6_regs``                    yes
====  ================  ===========  ==========  ==================================================  ==========  =========  ======================================================  =======
