# Metal-only ECO change list, written by scripts/spare_changes.py (make eco-changes); do not edit
# base build/flow/results/asap7/ulverston_crf/base/6_final.v md5 18f6c46b804c04470d3f224e18d281d1
# reference build/eco/synth/ulverston_crf.v md5 6152b9446ac8d8f8a81a5ee2b7b38f75
# 15 registers differ, 16384 random vectors, seed 1; format register u_cdc.cfg_format$_DFFE_PP_
# 38 spare cells used: group 8 9, group 14 1, group 16 1, group 17 9, group 22 1, group 27 9, group 37 6, group 48 2
#
# net NAME                          a new net
# spare INSTANCE MASTER PIN=NET...  a spare put to use; inputs not listed stay on their tie cell
# move CELL PIN NET                 a base cell's pin onto another net
#
# format feed 1 of 4: spare_g22_buf (BUFx2_ASAP7_75t_R) in group 22 at 105.56 58.16 um, from _037998_
# format feed 2 of 4: spare_g14_buf (BUFx2_ASAP7_75t_R) in group 14 at 151.66 35.21 um, from eco_zp_format_0
# format feed 3 of 4: spare_g16_buf (BUFx2_ASAP7_75t_R) in group 16 at 198.52 35.21 um, from eco_zp_format_1
# format feed 4 of 4: spare_g8_buf (BUFx2_ASAP7_75t_R) in group 8 at 244.84 12.47 um, from eco_zp_format_2
# format_n feed: spare_g17_inv1 (INVx2_ASAP7_75t_R) in group 17 at 244.81 35.05 um, from eco_zp_format
# bit 103: u_stream.out_data_q[103]$_DFFE_PP_ at 253.80 32.40 um, group 37 at 244.61 80.84 um, 57.6 um away, oai21 on keep (spare_g37_oai); base slack +276.9 ps, estimated +67.1 ps; old driver _106238_ (INVx1_ASAP7_75t_R) left with its output open
# bit 111: u_stream.out_data_q[111]$_DFFE_PP_ at 253.96 36.45 um, group 17 at 244.81 35.05 um, 10.6 um away, ao22 (spare_g17_nand0, spare_g17_ao); base slack +243.2 ps, estimated +155.7 ps; old driver _106258_ (AO221x1_ASAP7_75t_R) now drives the select
# bit 119: u_stream.out_data_q[119]$_DFFE_PP_ at 253.37 39.42 um, group 37 at 244.61 80.84 um, 50.2 um away, ao22 (spare_g37_nand1, spare_g37_ao); base slack +234.3 ps, estimated +43.8 ps; old driver _106278_ (AO221x1_ASAP7_75t_R) now drives the select
# bit 127: u_stream.out_data_q[127]$_DFFE_PP_ at 253.64 36.99 um, group 37 at 244.61 80.84 um, 52.9 um away, nor2, inverter and nand2 (spare_g37_nor, spare_g37_inv0, spare_g37_nand0); base slack +226.3 ps, estimated +28.8 ps; old driver _106306_ (INVx1_ASAP7_75t_R) left with its output open
# bit 15: u_stream.out_data_q[15]$_DFFE_PP_ at 249.86 5.67 um, group 8 at 244.84 12.47 um, 11.8 um away, aoi21 and nand2 (spare_g8_aoi, spare_g8_nand0); base slack +208.5 ps, estimated +117.7 ps; old driver _098147_ (INVx1_ASAP7_75t_R) left with its output open
# bit 23: u_stream.out_data_q[23]$_DFFE_PP_ at 245.65 8.37 um, group 17 at 244.81 35.05 um, 27.5 um away, aoi21 and nand2 (spare_g17_aoi, spare_g17_nand1); base slack +258.2 ps, estimated +126.6 ps; old driver _098175_ (INVx1_ASAP7_75t_R) left with its output open
# bit 31: u_stream.out_data_q[31]$_DFFE_PP_ at 243.76 13.23 um, group 8 at 244.84 12.47 um, 1.8 um away, oai21 on keep (spare_g8_oai); base slack +253.4 ps, estimated +188.6 ps; old driver _098203_ (INVx1_ASAP7_75t_R) left with its output open
# bit 39: u_stream.out_data_q[39]$_DFFE_PP_ at 251.96 17.01 um, group 27 at 244.65 58.16 um, 48.5 um away, oai21 on keep (spare_g27_oai); base slack +293.7 ps, estimated +107.7 ps; old driver _098231_ (INVx1_ASAP7_75t_R) left with its output open
# bit 47: u_stream.out_data_q[47]$_DFFE_PP_ at 250.83 11.61 um, group 17 at 244.81 35.05 um, 29.5 um away, inverter and oai21 (spare_g17_nor, spare_g17_inv0, spare_g17_oai); base slack +257.6 ps, estimated +61.1 ps; old driver _098251_ (AO221x1_ASAP7_75t_R) now drives the select
# bit 55: u_stream.out_data_q[55]$_DFFE_PP_ at 242.89 17.01 um, group 27 at 244.65 58.16 um, 42.9 um away, aoi21 and nand2 (spare_g27_aoi, spare_g27_nand1); base slack +268.9 ps, estimated +97.4 ps; old driver _098279_ (INVx1_ASAP7_75t_R) left with its output open
# bit 63: u_stream.out_data_q[63]$_DFFE_PP_ at 251.80 21.60 um, group 8 at 244.84 12.47 um, 16.1 um away, inverter and ao22 (spare_g8_inv1, spare_g8_ao); base slack +205.8 ps, estimated +44.0 ps; old driver _106098_ (INVx1_ASAP7_75t_R) left with its output open
# bit 71: u_stream.out_data_q[71]$_DFFE_PP_ at 251.64 25.38 um, group 48 at 244.88 103.79 um, 85.2 um away, inverter and oai21 (spare_g17_buf, spare_g27_buf, spare_g48_inv0, spare_g48_oai); base slack +291.8 ps, estimated +10.4 ps; old driver _106126_ (INVx1_ASAP7_75t_R) left with its output open
# bit 79: u_stream.out_data_q[79]$_DFFE_PP_ at 252.72 28.35 um, group 8 at 244.84 12.47 um, 23.8 um away, nor2, inverter and nand2 (spare_g8_nor, spare_g8_inv0, spare_g8_nand1); base slack +197.7 ps, estimated +75.9 ps; old driver _106154_ (INVx1_ASAP7_75t_R) left with its output open
# bit 87: u_stream.out_data_q[87]$_DFFE_PP_ at 253.75 29.16 um, group 27 at 244.65 58.16 um, 38.1 um away, inverter and ao22 (spare_g27_inv1, spare_g27_ao); base slack +234.5 ps, estimated +15.5 ps; old driver _106182_ (INVx1_ASAP7_75t_R) left with its output open
# bit 95: u_stream.out_data_q[95]$_DFFE_PP_ at 252.40 31.86 um, group 27 at 244.65 58.16 um, 34.0 um away, nor2, inverter and nand2 (spare_g27_nor, spare_g27_inv0, spare_g27_nand0); base slack +240.7 ps, estimated +92.2 ps; old driver _106210_ (INVx1_ASAP7_75t_R) left with its output open
net eco_zp_format_0
net eco_zp_format_1
net eco_zp_format_2
net eco_zp_format
net eco_zp_format_n
net eco_zp_d103
net eco_zp_pad111
net eco_zp_d111
net eco_zp_pad119
net eco_zp_d119
net eco_zp_both127
net eco_zp_term127
net eco_zp_d127
net eco_zp_term15
net eco_zp_d15
net eco_zp_term23
net eco_zp_d23
net eco_zp_d31
net eco_zp_d39
net eco_zp_keep47
net eco_zp_y047
net eco_zp_d47
net eco_zp_term55
net eco_zp_d55
net eco_zp_data63
net eco_zp_d63
net eco_zp_y071_buffered
net eco_zp_pad71_buffered
net eco_zp_keep71
net eco_zp_d71
net eco_zp_both79
net eco_zp_term79
net eco_zp_d79
net eco_zp_data87
net eco_zp_d87
net eco_zp_both95
net eco_zp_term95
net eco_zp_d95
spare spare_g22_buf BUFx2_ASAP7_75t_R A=_037998_ Y=eco_zp_format_0
spare spare_g14_buf BUFx2_ASAP7_75t_R A=eco_zp_format_0 Y=eco_zp_format_1
spare spare_g16_buf BUFx2_ASAP7_75t_R A=eco_zp_format_1 Y=eco_zp_format_2
spare spare_g8_buf BUFx2_ASAP7_75t_R A=eco_zp_format_2 Y=eco_zp_format
spare spare_g17_inv1 INVx2_ASAP7_75t_R A=eco_zp_format Y=eco_zp_format_n
spare spare_g37_oai OAI21x1_ASAP7_75t_R A1=_049047_ A2=eco_zp_format_n B=_058189_ Y=eco_zp_d103
spare spare_g17_nand0 NAND2x1_ASAP7_75t_R A=_049047_ B=_049028_ Y=eco_zp_pad111
spare spare_g17_ao AO22x1_ASAP7_75t_R A1=_058210_ A2=_058210_ B1=eco_zp_pad111 B2=eco_zp_format Y=eco_zp_d111
spare spare_g37_nand1 NAND2x1_ASAP7_75t_R A=_049055_ B=_049047_ Y=eco_zp_pad119
spare spare_g37_ao AO22x1_ASAP7_75t_R A1=_058230_ A2=_058230_ B1=eco_zp_pad119 B2=eco_zp_format Y=eco_zp_d119
spare spare_g37_nor NOR2x1_ASAP7_75t_R A=_049057_ B=eco_zp_format_n Y=eco_zp_both127
spare spare_g37_inv0 INVx2_ASAP7_75t_R A=eco_zp_both127 Y=eco_zp_term127
spare spare_g37_nand0 NAND2x1_ASAP7_75t_R A=_058257_ B=eco_zp_term127 Y=eco_zp_d127
spare spare_g8_aoi AOI21x1_ASAP7_75t_R A1=_049036_ A2=eco_zp_format B=spare_g8_low Y=eco_zp_term15
spare spare_g8_nand0 NAND2x1_ASAP7_75t_R A=_049448_ B=eco_zp_term15 Y=eco_zp_d15
spare spare_g17_aoi AOI21x1_ASAP7_75t_R A1=_049038_ A2=eco_zp_format B=spare_g17_low Y=eco_zp_term23
spare spare_g17_nand1 NAND2x1_ASAP7_75t_R A=_049476_ B=eco_zp_term23 Y=eco_zp_d23
spare spare_g8_oai OAI21x1_ASAP7_75t_R A1=_049042_ A2=eco_zp_format_n B=_049504_ Y=eco_zp_d31
spare spare_g27_oai OAI21x1_ASAP7_75t_R A1=_049035_ A2=eco_zp_format_n B=_049532_ Y=eco_zp_d39
spare spare_g17_nor NOR2x1_ASAP7_75t_R A=_049029_ B=_049034_ Y=eco_zp_keep47
spare spare_g17_inv0 INVx2_ASAP7_75t_R A=_049553_ Y=eco_zp_y047
spare spare_g17_oai OAI21x1_ASAP7_75t_R A1=eco_zp_keep47 A2=eco_zp_format_n B=eco_zp_y047 Y=eco_zp_d47
spare spare_g27_aoi AOI21x1_ASAP7_75t_R A1=_049044_ A2=eco_zp_format B=spare_g27_low Y=eco_zp_term55
spare spare_g27_nand1 NAND2x1_ASAP7_75t_R A=_049580_ B=eco_zp_term55 Y=eco_zp_d55
spare spare_g8_inv1 INVx2_ASAP7_75t_R A=_058049_ Y=eco_zp_data63
spare spare_g8_ao AO22x1_ASAP7_75t_R A1=eco_zp_data63 A2=eco_zp_data63 B1=_049045_ B2=eco_zp_format Y=eco_zp_d63
spare spare_g17_buf BUFx2_ASAP7_75t_R A=_058077_ Y=eco_zp_y071_buffered
spare spare_g27_buf BUFx2_ASAP7_75t_R A=_049021_ Y=eco_zp_pad71_buffered
spare spare_g48_inv0 INVx2_ASAP7_75t_R A=eco_zp_pad71_buffered Y=eco_zp_keep71
spare spare_g48_oai OAI21x1_ASAP7_75t_R A1=eco_zp_keep71 A2=eco_zp_format_n B=eco_zp_y071_buffered Y=eco_zp_d71
spare spare_g8_nor NOR2x1_ASAP7_75t_R A=_049052_ B=eco_zp_format_n Y=eco_zp_both79
spare spare_g8_inv0 INVx2_ASAP7_75t_R A=eco_zp_both79 Y=eco_zp_term79
spare spare_g8_nand1 NAND2x1_ASAP7_75t_R A=_058105_ B=eco_zp_term79 Y=eco_zp_d79
spare spare_g27_inv1 INVx2_ASAP7_75t_R A=_058133_ Y=eco_zp_data87
spare spare_g27_ao AO22x1_ASAP7_75t_R A1=eco_zp_data87 A2=eco_zp_data87 B1=_049051_ B2=eco_zp_format Y=eco_zp_d87
spare spare_g27_nor NOR2x1_ASAP7_75t_R A=_049054_ B=eco_zp_format_n Y=eco_zp_both95
spare spare_g27_inv0 INVx2_ASAP7_75t_R A=eco_zp_both95 Y=eco_zp_term95
spare spare_g27_nand0 NAND2x1_ASAP7_75t_R A=_058161_ B=eco_zp_term95 Y=eco_zp_d95
move u_stream.out_data_q[103]$_DFFE_PP_ D eco_zp_d103
move u_stream.out_data_q[111]$_DFFE_PP_ D eco_zp_d111
move u_stream.out_data_q[119]$_DFFE_PP_ D eco_zp_d119
move u_stream.out_data_q[127]$_DFFE_PP_ D eco_zp_d127
move u_stream.out_data_q[15]$_DFFE_PP_ D eco_zp_d15
move u_stream.out_data_q[23]$_DFFE_PP_ D eco_zp_d23
move u_stream.out_data_q[31]$_DFFE_PP_ D eco_zp_d31
move u_stream.out_data_q[39]$_DFFE_PP_ D eco_zp_d39
move u_stream.out_data_q[47]$_DFFE_PP_ D eco_zp_d47
move u_stream.out_data_q[55]$_DFFE_PP_ D eco_zp_d55
move u_stream.out_data_q[63]$_DFFE_PP_ D eco_zp_d63
move u_stream.out_data_q[71]$_DFFE_PP_ D eco_zp_d71
move u_stream.out_data_q[79]$_DFFE_PP_ D eco_zp_d79
move u_stream.out_data_q[87]$_DFFE_PP_ D eco_zp_d87
move u_stream.out_data_q[95]$_DFFE_PP_ D eco_zp_d95
