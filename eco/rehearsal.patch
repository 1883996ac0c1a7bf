# ---------------------------------------------------------------------------
# rehearsal.patch: one control cone rebuilt on spare cells
# ---------------------------------------------------------------------------
# Written by scripts/eco_rehearsal.tcl from build/auction_scheduler/final.odb
# (113855 instances), timing with extracted (final.spef).
# Register u_close_queue.g_bank\[1\].lane\[1\] (SDFHx1_ASAP7_75t_L): setup 593.7 ps at SS, hold 74.5 ps at FF on D.
# The register and 8 gates of its D cone are built again on spares;
# the replaced cells stay in place, disconnected. Function unchanged.

# Spares
use         reg                                dff near u_close_queue.g_bank\[1\].lane\[1\] # for u_close_queue.g_bank\[1\].lane\[1\] (SDFHx1_ASAP7_75t_L): spare_c14_dff_0, 9.1 um
use         g1_nand3                           nand3 near _59445_                    # for _59445_ (AND3x1_ASAP7_75t_L): spare_c14_nand3_0, 8.9 um
use         g1_inv                             inv near _59445_                      # for _59445_ (AND3x1_ASAP7_75t_L): spare_c14_inv_0, 10.0 um
use         g2_aoi21                           aoi21 near _59444_                    # for _59444_ (AO21x1_ASAP7_75t_L): spare_c13_aoi21_0, 10.4 um
use         g2_inv                             inv near _59444_                      # for _59444_ (AO21x1_ASAP7_75t_L): spare_c13_inv_0, 11.1 um
use         g3_nand2                           nand2 near _59427_                    # for _59427_ (NAND2x1_ASAP7_75t_L): spare_c14_nand2_0, 8.8 um
use         g4_xor2                            xor2 near _59426_                     # for _59426_ (XOR2x2_ASAP7_75t_L): spare_c14_xor2_0, 9.4 um
use         g5_nor2                            nor2 near _59424_                     # for _59424_ (NOR2x1_ASAP7_75t_L): spare_c14_nor2_0, 8.1 um
use         g6_nand2                           nand2 near _59425_                    # for _59425_ (AND2x2_ASAP7_75t_L): spare_c15_nand2_0, 3.8 um
use         g6_inv                             inv near _59425_                      # for _59425_ (AND2x2_ASAP7_75t_L): spare_c15_inv_0, 4.5 um
use         g7_inv                             inv near _52688_                      # for _52688_ (INVx1_ASAP7_75t_L): spare_c32_inv_0, 16.9 um
use         g8_nand2                           nand2 near _59423_                    # for _59423_ (NAND2x1_ASAP7_75t_L): spare_c13_nand2_0, 13.9 um

# Register
connect     reg/D                              _09467_                               # D of u_close_queue.g_bank\[1\].lane\[1\]
connect     _52687_/A                          spare_c14_dff_0_qn                    # load of u_close_queue.g_bank\[3\].lane\[1\], to the spare flop's QN
tie         u_close_queue.g_bank\[1\].lane\[1\]/D low                                # stays in its chain (u_close_queue.g_bank\[0\].lane\[0\]/SI), holds no state

# _59445_ (AND3x1_ASAP7_75t_L)
connect     g1_nand3/A                         _27527_                               # A of _59445_
connect     g1_nand3/B                         net8466                               # B of _59445_
connect     g1_nand3/C                         _27513_                               # C of _59445_
disconnect  _59445_/Y                                                                # the stage ties its inputs low
net         rehearsal_g1                                                             # inside _59445_
connect     g1_nand3/Y                         rehearsal_g1                          # nand3 half of _59445_
connect     g1_inv/A                           rehearsal_g1                          # output inverter of _59445_
connect     g1_inv/Y                           _09467_                               # drives what _59445_ drove

# _59444_ (AO21x1_ASAP7_75t_L)
connect     g2_aoi21/A1                        _22052_                               # A1 of _59444_
connect     g2_aoi21/A2                        _27526_                               # A2 of _59444_
connect     g2_aoi21/B                         _27512_                               # B of _59444_
disconnect  _59444_/Y                                                                # the stage ties its inputs low
net         rehearsal_g2                                                             # inside _59444_
connect     g2_aoi21/Y                         rehearsal_g2                          # aoi21 half of _59444_
connect     g2_inv/A                           rehearsal_g2                          # output inverter of _59444_
connect     g2_inv/Y                           _27527_                               # drives what _59444_ drove

# _59427_ (NAND2x1_ASAP7_75t_L)
connect     g3_nand2/A                         _27510_                               # A of _59427_
connect     g3_nand2/B                         _27512_                               # B of _59427_
disconnect  _59427_/Y                                                                # the stage ties its inputs low
connect     g3_nand2/Y                         _27513_                               # drives what _59427_ drove

# _59426_ (XOR2x2_ASAP7_75t_L)
connect     g4_xor2/A                          _27511_                               # A of _59426_
connect     g4_xor2/B                          _21873_                               # B of _59426_
disconnect  _59426_/Y                                                                # the stage ties its inputs low
connect     g4_xor2/Y                          _27512_                               # drives what _59426_ drove

# _59424_ (NOR2x1_ASAP7_75t_L)
connect     g5_nor2/A                          _27509_                               # A of _59424_
connect     g5_nor2/B                          _27507_                               # B of _59424_
disconnect  _59424_/Y                                                                # the stage ties its inputs low
connect     g5_nor2/Y                          _27510_                               # drives what _59424_ drove

# _59425_ (AND2x2_ASAP7_75t_L)
connect     g6_nand2/A                         net13081                              # A of _59425_
connect     g6_nand2/B                         net9399                               # B of _59425_
disconnect  _59425_/Y                                                                # the stage ties its inputs low
net         rehearsal_g6                                                             # inside _59425_
connect     g6_nand2/Y                         rehearsal_g6                          # nand2 half of _59425_
connect     g6_inv/A                           rehearsal_g6                          # output inverter of _59425_
connect     g6_inv/Y                           _27511_                               # drives what _59425_ drove

# _52688_ (INVx1_ASAP7_75t_L)
connect     g7_inv/A                           _21872_                               # A of _52688_
disconnect  _52688_/Y                                                                # the stage ties its inputs low
connect     g7_inv/Y                           _21873_                               # drives what _52688_ drove

# _59423_ (NAND2x1_ASAP7_75t_L)
connect     g8_nand2/A                         _21878_                               # A of _59423_
connect     g8_nand2/B                         _14675_                               # B of _59423_
disconnect  _59423_/Y                                                                # the stage ties its inputs low
connect     g8_nand2/Y                         _27509_                               # drives what _59423_ drove
