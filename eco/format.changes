# Functional ECO change list, written by scripts/eco_changes.py; do not edit
# base build/flow/results/asap7/ulverston_crf/base/6_final.v md5 c7acc32add593c4888459a66311cd920
# reference build/eco/synth/ulverston_crf.v md5 3ed325a163c3a09984f9f7803738caba
# 54 ends differ, 2 new registers, 65536 random vectors, seed 1
#
# net NAME                      a new net
# cell NAME MASTER PIN=NET...   a new cell
# flop NAME MASTER PIN=NET...   a new register, named as in the reference; the stage connects
#                               CLK to an ungated leaf of the named clock, SE and SI into a chain
# move CELL PIN NET             a base cell's pin onto another net
net eco_021622
net eco_021795
net eco_023309
net eco_023322
net eco_023331
net eco_023339
net eco_023707
net eco_023708
net eco_024181
net eco_039831
net eco_039832
net eco_040361
net eco_040364
net eco_040365
net eco_040369
net eco_040370
net eco_040371
net eco_040372
net eco_041660
net eco_047476
net eco_051823
net eco_052484
net eco_053334
net eco_053335
net eco_059825
net eco_059826
net eco_059865
net eco_059866
net eco_059867
net eco_064105
net eco_064328
net eco_064345
net eco_064346
net eco_064347
net eco_064369
net eco_in_025309
net eco_in_026463
net eco_in_035254
net eco_in_035752
net eco_in_036221
net eco_in_038605
net eco_in_060771
net eco_in_060975
net eco_in_net2007
net eco_in_net2019
net eco_in_net4607
net eco_u_cdc_cfg_format__DFFE_PP_q
net eco_u_regs_reg_format__DFFE_PP_q
cell eco_072675 INVx1_ASAP7_75t_R Y=eco_024181 A=eco_u_regs_reg_format__DFFE_PP_q
cell eco_070169 INVx1_ASAP7_75t_R Y=eco_021622 A=eco_u_cdc_cfg_format__DFFE_PP_q
cell eco_106742 AO32x1_ASAP7_75t_R Y=eco_059825 A1=_053668_ A2=net3243 A3=eco_024181 B1=eco_021622 B2=net6537
flop u_cdc.cfg_format$_DFFE_PP_ SDFHx1_ASAP7_75t_R D=eco_059825 QN=eco_u_cdc_cfg_format__DFFE_PP_q CLK=core_clk
cell eco_071825 AND3x1_ASAP7_75t_R Y=eco_023309 A=_034434_ B=net61 C=_024929_
cell eco_088690 AND3x1_ASAP7_75t_R Y=eco_040361 A=eco_023309 B=_040385_ C=_034432_
cell eco_071855 AND5x1_ASAP7_75t_R Y=eco_023339 A=_034433_ B=net60 C=net62 D=_024929_ E=_040389_
cell eco_099395 AO21x1_ASAP7_75t_R Y=eco_051823 A1=eco_023339 A2=_041812_ B=_041977_
cell eco_070352 INVx1_ASAP7_75t_R Y=eco_021795 A=_041816_
cell eco_071847 OR3x1_ASAP7_75t_R Y=eco_023331 A=_053262_ B=_041833_ C=_041831_
cell eco_088693 OR5x1_ASAP7_75t_R Y=eco_040364 A=eco_023331 B=_041825_ C=_041929_ D=net6430 E=_041927_
cell eco_071838 OR4x1_ASAP7_75t_R Y=eco_023322 A=_041827_ B=_041931_ C=_041926_ D=_041936_
cell eco_088694 OR4x1_ASAP7_75t_R Y=eco_040365 A=eco_040364 B=eco_023322 C=eco_040361 D=net2775
cell eco_089956 AND4x1_ASAP7_75t_R Y=eco_041660 A=_000470_ B=_000471_ C=_000472_ D=_000473_
cell eco_099974 AND3x1_ASAP7_75t_R Y=eco_052484 A=_000481_ B=_000480_ C=eco_041660
cell eco_072174 AND4x1_ASAP7_75t_R Y=eco_023707 A=_000474_ B=_000475_ C=_000476_ D=_000477_
cell eco_072175 AND5x1_ASAP7_75t_R Y=eco_023708 A=eco_023707 B=_000482_ C=_000483_ D=_000478_ E=_000479_
cell eco_106743 AO21x1_ASAP7_75t_R Y=eco_059826 A1=eco_052484 A2=eco_023708 B=_041969_
cell eco_106781 AO332x1_ASAP7_75t_R Y=eco_059865 A1=eco_051823 A2=eco_021795 A3=eco_021795 B1=eco_040365 B2=_041812_ B3=_023117_ C1=_041977_ C2=eco_059826
cell eco_106782 INVx1_ASAP7_75t_R Y=eco_059866 A=eco_059865
cell eco_106783 AND2x2_ASAP7_75t_R Y=eco_059867 A=_041812_ B=eco_059866
cell eco_110894 AND2x2_ASAP7_75t_R Y=eco_064328 A=_023115_ B=eco_059867
cell eco_110911 AO21x1_ASAP7_75t_R Y=eco_064345 A1=eco_040361 A2=eco_064328 B=_005739_
cell eco_110912 INVx1_ASAP7_75t_R Y=eco_064346 A=eco_064345
cell eco_110913 AO32x1_ASAP7_75t_R Y=eco_064347 A1=eco_064345 A2=_041838_ A3=_041838_ B1=eco_024181 B2=eco_064346
flop u_regs.reg_format$_DFFE_PP_ SDFHx1_ASAP7_75t_R D=eco_064347 QN=eco_u_regs_reg_format__DFFE_PP_q CLK=pclk
cell eco_088478 XOR2x2_ASAP7_75t_R Y=_025309_ A=eco_u_cdc_cfg_format__DFFE_PP_q B=_001784_
cell eco_088440 XOR2x2_ASAP7_75t_R Y=_026463_ A=eco_u_cdc_cfg_format__DFFE_PP_q B=_001587_
cell eco_088440_1 XOR2x2_ASAP7_75t_R Y=net2007 A=eco_u_cdc_cfg_format__DFFE_PP_q B=_001587_
cell eco_088440_2 XOR2x2_ASAP7_75t_R Y=net4607 A=eco_u_cdc_cfg_format__DFFE_PP_q B=_001587_
cell eco_087928 XOR2x2_ASAP7_75t_R Y=_035254_ A=eco_u_cdc_cfg_format__DFFE_PP_q B=_001945_
cell eco_070353 XOR2x2_ASAP7_75t_R Y=_035752_ A=eco_u_cdc_cfg_format__DFFE_PP_q B=_001792_
cell eco_088441 XOR2x2_ASAP7_75t_R Y=_036221_ A=eco_u_cdc_cfg_format__DFFE_PP_q B=_001595_
cell eco_088441_1 XOR2x2_ASAP7_75t_R Y=net2019 A=eco_u_cdc_cfg_format__DFFE_PP_q B=_001595_
cell eco_087929 XOR2x2_ASAP7_75t_R Y=_038605_ A=eco_u_cdc_cfg_format__DFFE_PP_q B=_001953_
cell eco_088698 OA332x1_ASAP7_75t_R Y=eco_040369 A1=_053259_ A2=_001363_ A3=_001363_ B1=_042164_ B2=_042165_ B3=_041938_ C1=_041828_ C2=_001319_
cell eco_095442 OA332x1_ASAP7_75t_R Y=eco_047476 A1=_041830_ A2=_000470_ A3=_000470_ B1=net2958 B2=_001291_ B3=_001291_ C1=_041826_ C2=_001303_
cell eco_088699 AO332x1_ASAP7_75t_R Y=eco_040370 A1=eco_040361 A2=eco_024181 A3=eco_024181 B1=_041936_ B2=_034665_ B3=_034665_ C1=_041929_ C2=_034655_
cell eco_088700 INVx1_ASAP7_75t_R Y=eco_040371 A=eco_040370
cell eco_088701 OA332x1_ASAP7_75t_R Y=eco_040372 A1=_053256_ A2=_005742_ A3=_005742_ B1=_041928_ B2=_001284_ B3=_001284_ C1=_041824_ C2=_000146_
cell eco_100791 AND5x1_ASAP7_75t_R Y=eco_053334 A=eco_040369 B=eco_047476 C=eco_040371 D=eco_040372 E=_041940_
cell eco_100792 INVx1_ASAP7_75t_R Y=eco_053335 A=eco_053334
cell eco_109082 AO32x1_ASAP7_75t_R Y=_060771_ A1=eco_053335 A2=_040386_ A3=_023115_ B1=net524 B2=net2937
cell eco_088193 AND2x2_ASAP7_75t_R Y=eco_039831 A=_024955_ B=_024932_
cell eco_088194 INVx1_ASAP7_75t_R Y=eco_039832 A=eco_039831
cell eco_110698 AO21x1_ASAP7_75t_R Y=eco_064105 A1=_024955_ A2=eco_059866 B=_041815_
cell eco_110935 OA332x1_ASAP7_75t_R Y=eco_064369 A1=eco_039832 A2=eco_064105 A3=eco_064105 B1=_006194_ B2=eco_039831 B3=eco_039831 C1=_024955_ C2=_023384_
cell eco_111234 NOR2x1_ASAP7_75t_R Y=_060975_ A=_041815_ B=eco_064369
move _072139_ Y eco_in_025309
move _073292_ Y eco_in_026463
move rebuffer2007 Y eco_in_net2007
move rebuffer4607 Y eco_in_net4607
move _081386_ Y eco_in_035254
move _081905_ Y eco_in_035752
move _082395_ Y eco_in_036221
move rebuffer2019 Y eco_in_net2019
move _084943_ Y eco_in_038605
move _105703_ Y eco_in_060771
move _105888_ Y eco_in_060975
