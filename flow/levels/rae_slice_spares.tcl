set spare_cells {inv INVx1_ASAP7_75t_R buf BUFx2_ASAP7_75t_L nand2 NAND2x1_ASAP7_75t_R nor2 NOR2x1_ASAP7_75t_R
  aoi21 AOI21x1_ASAP7_75t_R oai21 OAI21x1_ASAP7_75t_R xor2 XOR2x1_ASAP7_75t_L ao22 AO22x1_ASAP7_75t_R dff DFFHQNx1_ASAP7_75t_L}
set spare_tie TIELOx1_ASAP7_75t_L

# channels are gaps up to this wide between blocks, macros and blockages
set spare_channel_max 100
set spare_channel_pitch 12
set spare_pitch 20
set spare_reach 15
