run,block,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct
001,tlb_bank,place,-54.7,-2397.1,16.7,,,2817.7,56.9
002,tlb_bank,place,73.4,0.0,18.2,,,2720.3,65.6
003,tlb_bank,place,48.7,0.0,16.2,,,2735.2,63.9
004,tlb_bank,place,43.4,0.0,18.3,,,2898.9,64.6
005,tlb_bank,place,-165.7,-4082.0,39.0,,,2899.0,64.6
006,tlb_bank,place,44.4,0.0,19.3,,,2864.9,64.4
007,tlb_bank,place,32.9,0.0,18.0,,,2921.9,64.7
008,tlb_bank,place,29.9,0.0,18.5,,,2914.8,64.9
101,fleabane_tlb,place,-180.6,-3102.7,28.8,,,6904.1,14.7
102,fleabane_tlb,place,-163.0,-15528.1,26.4,,,,
103,fleabane_tlb,place,-6926.2,-2226239.4,24.2,,,,
104,fleabane_tlb,place,-55.4,-291.0,24.8,,,,
105,fleabane_tlb,place,-188.4,-6167.5,25.7,,,,
106,fleabane_tlb,place,-67.2,-1870.1,27.6,0,,6976.0,14.8
107,fleabane_tlb,place,-3.5,-3.5,26.7,0,,6980.5,14.8
009,tlb_bank,place,49.2,0.0,18.0,,,2955.3,65.1
201,flat,place,-67.2,-1879.9,10.3,,,30294.4,
202,flat,place,-3.5,-3.5,-2.5,,,30622.8,
108,fleabane_tlb,place,4.7,0.0,27.5,0,,7010.2,14.9
010,tlb_bank,place,45.2,0.0,18.8,,,2877.9,62.5
203,flat,place,4.7,0.0,9.4,,,30033.5,
204,flat,route+place,4.7,0.0,9.4,,,31598.1,
109,fleabane_tlb,place,-7.9,-7.9,27.6,0,,6947.3,14.7
011,tlb_bank,cts,35.7,0.0,8.4,,,2968.1,63.0
012,tlb_bank,route,27.2,0.0,9.5,0,0,3073.5,63.0
013,tlb_bank,route,27.2,0.0,9.5,0,0,3073.5,63.0
014,tlb_bank,signoff,19.4,0.0,6.0,0,0,3107.4,63.1
110,fleabane_tlb,place,46.7,0.0,24.6,0,,7058.6,14.9
111,fleabane_tlb,place,8.6,0.0,30.0,,,7220.6,15.3
015,tlb_bank,route,8.9,0.0,12.9,0,0,3005.5,63.1
112,fleabane_tlb,cts,-60.7,,8.6,,,,
113,fleabane_tlb,route,-129.4,-14912.8,7.9,0,0,9165.5,19.4
115,fleabane_tlb,route,-115.3,-19993.1,7.8,0,0,9261.9,19.6
114,fleabane_tlb,signoff,-125.9,,-6.3,0,,9165.5,19.4
116,tlb_bank,signoff,14.2,0.0,12.7,0,0,3005.5,63.1
117,fleabane_tlb,route,-78.8,-15537.6,3.1,0,0,9104.2,19.3
118,fleabane_tlb,route,-59.6,-10905.3,-2.2,0,0,8987.5,19.0
119,fleabane_tlb,route,38.7,0.0,10.6,0,0,9263.9,19.6
122,fleabane_tlb,signoff,28.8,0.0,11.8,0,0,9167.9,19.4
123,fleabane_tlb,signoff,29.0,0.0,11.9,0,0,9184.1,19.4
124,fleabane_tlb,signoff,29.0,0.0,11.9,0,0,9184.1,19.4
125,fleabane_tlb,signoff,,,,,,9184.1,19.4
301,fleabane_tlb_eco,route,,,,,71333,,
302,fleabane_tlb_eco,route,36.1,0.0,12.3,0,0,9206.1,19.4
302,fleabane_tlb_eco,signoff,29.5,0.0,11.9,0,0,9206.1,19.4
303,fleabane_tlb_eco,signoff,29.5,0.0,11.9,0,0,9206.1,19.4
305,fleabane_tlb,route,-77.2,-10414.8,10.1,,0,,
306,tlb_bank,route,15.5,0.0,7.7,,0,,
306,fleabane_tlb,route,-110.7,-10553.4,10.7,,0,,
306,fleabane_tlb,route,-78.2,-5952.9,6.0,,0,,
307,fleabane_tlb,eco,-91.9,-6284.9,,,,,
307,fleabane_tlb,route,39.5,0.0,10.8,,0,,
307,fleabane_tlb,route,43.1,0.0,10.2,,0,,
308,tlb_bank,route,8.9,0.0,9.8,,0,3042.7,62.8
308,fleabane_tlb,route,34.8,0.0,10.9,,0,9413.2,
308,tlb_bank,signoff,31.7,0.0,8.3,,0,3042.7,62.8
308,fleabane_tlb,signoff,34.3,0.0,4.7,,0,9413.2,
310,fleabane_tlb,signoff,34.3,0.0,4.7,,0,9413.2,
310,tlb_bank,signoff,31.7,0.0,8.3,,0,3042.7,62.8
311,tlb_bank,signoff,31.7,0.0,8.3,,0,3042.7,62.8
311,fleabane_tlb,signoff,34.3,0.0,4.7,,0,9413.2,
312,fleabane_tlb_eco,signoff,34.3,0.0,4.8,,0,9413.2,
313,tlb_bank,route,22.4,0.0,10.1,,0,3154.7,63.3
313,fleabane_tlb,route,-9.9,-11.1,9.4,,0,9861.7,
313,tlb_bank,signoff,17.4,0.0,8.4,,0,3154.7,63.3
313,fleabane_tlb,signoff,5.6,0.0,9.4,,0,9861.7,
