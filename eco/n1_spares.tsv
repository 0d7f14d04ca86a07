instance	master	island
spare_00_flop_0	SDFHx1_ASAP7_75t_L	spare_00
spare_00_aoi21_0	AOI21x1_ASAP7_75t_L	spare_00
spare_00_oai21_0	OAI21x1_ASAP7_75t_L	spare_00
spare_00_inverter_1	INVx1_ASAP7_75t_L	spare_00
spare_00_inverter_2	INVx1_ASAP7_75t_L	spare_00
spare_00_oai21_1	OAI21x1_ASAP7_75t_L	spare_00
