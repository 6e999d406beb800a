run,stage,netlist_cells,outline_um,density,grid,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,record
place-density-045,place,20419,234.9x156.6,0.45,first,-116.3,-596.2,,0,,3475.4,43.41,place_density.rst
place-density-055,place,20419,234.9x156.6,0.55,first,-178.1,-2190.7,,0,,3487.4,43.45,place_density.rst
place-density-062,place,20419,234.9x156.6,0.62,first,-102.7,-488.9,,0,,3481.4,43.43,place_density.rst
place-density-070,place,20419,234.9x156.6,0.70,first,-170.1,-4482.3,,0,,3485.6,43.45,place_density.rst
place-improve,place,20419,234.9x156.6,0.62,first,-56.7,-177.3,,0,,3481.4,43.43,place_density.rst
place-grid-a,place,20419,234.9x156.6,0.62,A,-42.7,-125.2,,0,,3481.4,43.43,place_grid.rst
place-grid-b,place,20419,234.9x156.6,0.62,B,-41.3,-116.3,,0,,3481.4,43.43,place_grid.rst
place-grid-c,place,20419,234.9x156.6,0.62,C,-47.1,-143.7,,0,,3481.4,43.43,place_grid.rst
place-outline,place,20419,234.9x156.6,0.62,C,-47.1,-143.7,,0,,3481.4,43.43,place_outline.rst
place-lanes-5,place,24824,234.9x156.6,0.62,C,-36.4,-617.3,,0,,4089.7,45.51,place_lanes.rst
route-01,gds,20419,234.9x156.6,0.62,first,15.0,0.0,3.5,0,138,3618.7,43.90,route_01.rst
route-02,gds,24824,234.9x156.6,0.62,C,15.7,0.0,7.6,0,138,4219.3,45.95,route_02.rst
route-03,gds,24824,234.9x156.6,0.62,C,15.4,0.0,6.5,0,138,4219.3,45.95,route_03.rst
route-04,gds,24824,234.9x156.6,0.62,C,15.4,0.0,6.5,0,138,4219.3,45.95,route_04.rst
signoff-01,signoff,24816,234.9x156.6,0.62,C,18.5,0.0,4.7,0,0,4219.3,45.95,signoff_01.rst
signoff-02,signoff,24816,234.9x156.6,0.62,C,18.5,0.0,4.7,0,0,4219.3,45.95,signoff_02.rst
signoff-03,signoff,24755,234.9x156.6,0.62,C,15.7,0.0,5.3,0,0,4269.9,46.12,signoff_03.rst
signoff-04,signoff,24747,234.9x156.6,0.62,C,21.7,0.0,2.9,0,0,4288.5,46.18,signoff_04.rst
place-54-north-537,place,24747,217.5x145.0,0.62,C,4.3,0.0,,0,,4084.6,53.12,place_54.rst
place-54-south-537,place,24747,217.5x145.0,0.62,C,-36.2,-241.5,,0,,4097.6,53.22,place_54.rst
place-54-north-534,place,24747,216.3x144.2,0.62,C,17.5,0.0,,0,,4077.3,53.67,place_54.rst
place-54-south-534,place,24747,216.3x144.2,0.62,C,-62.1,-208.8,,0,,4109.8,53.85,place_54.rst
groute-54,groute,24747,216.3x144.2,0.62,C,21.7,0.0,10.2,0,,4219.6,54.25,place_54.rst
signoff-05,signoff,24747,216.3x144.2,0.62,C,19.3,0.0,8.8,0,0,4219.6,54.25,signoff_05.rst
signoff-06,signoff,24747,216.3x144.2,0.62,C,21.0,0.0,7.8,0,0,4224.0,54.27,signoff_06.rst
signoff-07,signoff,24747,216.3x144.2,0.62,C,21.0,0.0,7.8,0,0,4224.0,54.27,signoff_07.rst
signoff-08,signoff,24747,216.3x144.2,0.62,C,21.0,0.0,9.1,0,0,4224.0,54.27,signoff_08.rst
signoff-09,signoff,24747,216.3x144.2,0.62,C,21.0,0.0,9.1,0,0,4224.0,54.27,signoff_09.rst
route-05,droute,24747,216.3x144.2,0.62,C,27.3,0.0,9.2,0,71,4224.0,,route_05.rst
route-06,gds,24747,216.3x144.2,0.62,C,15.0,0.0,9.2,0,0,4224.0,54.27,route_05.rst
signoff-10,signoff,24747,216.3x144.2,0.62,C,21.0,0.0,9.1,0,0,4224.0,54.27,signoff_10.rst
signoff-11,signoff,24747,216.3x144.2,0.62,C,21.0,0.0,9.1,0,0,4224.0,54.27,signoff_11.rst
grade-01-place,place,25739,216.3x144.2,0.62,C,-26.6,-211.6,,0,,4184.3,54.11,grade_01.rst
grade-01,gds,25739,216.3x144.2,0.62,C,15.3,0.0,10.5,0,0,4384.5,54.91,grade_01.rst
grade-02,signoff,25739,216.3x144.2,0.62,C,20.0,0.0,9.5,0,0,4350.6,54.78,signoff_12.rst
signoff-12,signoff,24747,216.3x144.2,0.62,C,21.0,0.0,9.1,0,0,4224.0,54.27,signoff_12.rst
signoff-12-1229,signoff,25739,216.3x144.2,0.62,C,20.0,0.0,9.5,0,0,4350.6,54.78,signoff_12.rst
power-03,gds,24574,216.3x144.2,0.62,C,15.8,0.0,10.1,0,0,4214.9,54.23,power_03.rst
power-03-1229,gds,25909,216.3x144.2,0.62,C,15.2,0.0,9.3,0,0,4385.2,54.92,power_03.rst
signoff-13,signoff,24574,216.3x144.2,0.62,C,20.8,0.0,9.9,0,0,4214.9,54.23,signoff_13.rst
signoff-13-1229,signoff,25909,216.3x144.2,0.62,C,21.1,0.0,8.7,0,0,4385.2,54.92,signoff_13.rst
signoff-14,signoff,24574,216.3x144.2,0.62,C,20.8,0.0,9.9,0,0,4214.9,54.23,signoff_14.rst
signoff-14-1229,signoff,25909,216.3x144.2,0.62,C,21.1,0.0,8.7,0,0,4385.2,54.92,signoff_14.rst
hold-01,signoff-timing,25909,216.3x144.2,0.62,C,21.1,0.0,8.7,0,,,,hold_01.rst
spare-01,signoff-power,24658,216.3x144.2,0.62,C,20.3,0.0,9.8,0,0,,,spare_01.rst
spare-01-1229,signoff-power,26316,216.3x144.2,0.62,C,,,,0,0,,,spare_01.rst
spare-02,signoff-power,24650,216.3x144.2,0.62,C,21.8,0.0,7.9,0,0,,,spare_01.rst
spare-03,signoff,24650,216.3x144.2,0.62,C,21.8,0.0,8.9,0,0,4250.2,54.38,spare_01.rst
spare-03-1229,signoff-timing,26316,216.3x144.2,0.62,C,19.6,0.0,8.8,0,0,,,spare_01.rst
signoff-15,signoff,24650,216.3x144.2,0.62,C,21.1,0.0,9.4,0,0,4252.7,54.38,signoff_15.rst
signoff-15-1229,signoff,26316,216.3x144.2,0.62,C,19.6,0.0,9.7,0,0,4427.1,55.08,signoff_15.rst
tree-01-J60,signoff-power,24650,216.3x144.2,0.62,C,21.6,0.0,9.9,0,0,,,tree_01.rst
tree-01-J60-1229,signoff-power,26316,216.3x144.2,0.62,C,20.2,0.0,10.1,0,0,,,tree_01.rst
seeds-01-fhtx-s2,signoff-power,24822,216.3x144.2,0.62,C,22.7,0.0,10.1,0,0,,,seeds_01.rst
seeds-01-fhtx-s3,signoff-power,24822,216.3x144.2,0.62,C,21.9,0.0,10.0,0,0,,,seeds_01.rst
seeds-01-1229-s2,signoff-power,25715,216.3x144.2,0.62,C,18.7,0.0,9.9,0,0,,,seeds_01.rst
seeds-01-1229-s3,signoff-power,25715,216.3x144.2,0.62,C,20.3,0.0,8.6,0,0,,,seeds_01.rst
signoff-16,signoff,24822,216.3x144.2,0.62,C,19.8,0.0,11.2,0,0,4305.3,54.59,signoff_16.rst
signoff-16-1229,signoff,25715,216.3x144.2,0.62,C,20.1,0.0,10.5,0,0,4392.9,54.95,signoff_16.rst
signoff-17,signoff,24822,216.3x144.2,0.62,C,19.8,0.0,11.2,0,0,4305.3,54.59,signoff_17.rst
signoff-17-1229,signoff,25715,216.3x144.2,0.62,C,20.0,0.0,11.2,0,0,4437.1,55.13,signoff_17.rst
goals-01-fhtx,signoff-power,24650,216.3x144.2,0.62,C,,,,,,,,goals_01.rst
goals-01-1229,signoff-power,26316,216.3x144.2,0.62,C,,,,,,,,goals_01.rst
checks-01-1229,signoff-goals,25715,216.3x144.2,0.62,C,20.0,,,,,4437.1,55.13,checks_01.rst
area-02a-fhtx,signoff-power,24132,216.3x144.2,0.62,C,21.6,0.0,11.0,0,,4243.2,54.34,area_02.rst
area-02a-1229,signoff-power,25253,216.3x144.2,0.62,C,18.8,0.0,11.2,0,,4361.2,54.82,area_02.rst
area-02b-fhtx,signoff-power,24132,216.3x144.2,0.62,C,22.8,0.0,9.8,0,,4238.5,54.32,area_02.rst
area-02b-1229,signoff-power,25253,216.3x144.2,0.62,C,19.5,0.0,11.5,0,,4356.6,54.80,area_02.rst
area-02c-1229,signoff-power,25253,216.3x144.2,0.62,C,20.4,0.0,11.4,0,,4387.3,54.92,area_02.rst
area-02d-fhtx,signoff-power,24132,216.3x144.2,0.62,C,21.2,0.0,11.6,0,,4229.4,54.29,area_02.rst
area-02d-1229,signoff-power,25253,216.3x144.2,0.62,C,20.3,0.0,11.5,0,,4350.1,54.77,area_02.rst
area-02e-fhtx,signoff-power,24132,216.3x144.2,0.62,C,21.8,0.0,11.1,0,,4240.5,54.33,area_02.rst
area-02e-1229,signoff-power,25253,216.3x144.2,0.62,C,19.0,0.0,11.8,0,,4369.1,54.85,area_02.rst
area-02f-fhtx,signoff-power,24853,216.3x144.2,0.62,C,24.1,0.0,11.3,0,,3968.1,53.23,area_02.rst
area-02f-1229,signoff-power,26431,216.3x144.2,0.62,C,20.5,0.0,11.3,0,,4043.9,53.54,area_02.rst
area-02f5-fhtx,signoff-power,24853,216.3x144.2,0.62,C,20.8,0.0,11.6,0,,3965.8,53.22,area_02.rst
area-02f5-1229,signoff-power,26431,216.3x144.2,0.62,C,22.0,0.0,10.8,0,,4040.9,53.53,area_02.rst
seeds-02-fhtx-s1,signoff,24853,216.3x144.2,0.62,C,24.3,0.0,11.3,0,0,3939.9,53.12,seeds_02.rst
seeds-02-fhtx-s2,signoff-power,24853,216.3x144.2,0.62,C,19.2,0.0,10.5,0,,3892.8,52.93,seeds_02.rst
seeds-02-fhtx-s3,signoff-power,24853,216.3x144.2,0.62,C,24.0,0.0,11.4,0,,3939.4,53.12,seeds_02.rst
seeds-02-1229-s1,signoff,26431,216.3x144.2,0.62,C,22.0,0.0,10.2,0,0,4038.5,53.52,seeds_02.rst
seeds-02-1229-s2,signoff-power,26431,216.3x144.2,0.62,C,23.7,0.0,11.2,0,,4049.8,53.56,seeds_02.rst
seeds-02-1229-s3,signoff-power,26431,216.3x144.2,0.62,C,23.8,0.0,9.9,0,,4068.0,53.64,seeds_02.rst
signoff-18,signoff,24853,216.3x144.2,0.62,C,24.3,0.0,11.3,0,0,3939.9,53.12,signoff_18.rst
signoff-18-1229,signoff,26431,216.3x144.2,0.62,C,22.0,0.0,10.2,0,0,4038.5,53.52,signoff_18.rst
lanes-01,gds,20126,216.3x144.2,0.62,C,17.0,0.0,12.4,0,0,3309.3,50.58,outline_01.rst
lanes-01-1229,droute,20758,216.3x144.2,0.62,C,9.0,0.0,12.5,0,0,3381.9,50.87,outline_01.rst
outline-01,signoff-power,20126,211.0x140.7,0.62,C,18.4,0.0,11.2,0,,3308.8,53.15,outline_01.rst
outline-01-1229,signoff-power,20758,211.0x140.7,0.62,C,19.0,0.0,9.9,0,,3374.2,53.43,outline_01.rst
signoff-19-a5b70f9,signoff,20126,211.0x140.7,0.62,C,18.4,0.0,11.2,0,2,3308.8,53.15,signoff_19.rst
signoff-19-a5b70f9-1229,signoff,20758,211.0x140.7,0.62,C,19.0,0.0,9.9,0,1,3374.2,53.43,signoff_19.rst
signoff-19,signoff,20126,211.0x140.7,0.62,C,24.0,0.0,11.3,0,0,3309.0,53.15,signoff_19.rst
signoff-19-1229,signoff,20758,211.0x140.7,0.62,C,19.6,0.0,10.2,0,0,3373.9,53.43,signoff_19.rst
