run,block,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct
001,tlb_bank,place,-54.7,-2397.1,16.7,,,2817.7,56.9
002,tlb_bank,place,73.4,0.0,18.2,,,2720.3,65.6
003,tlb_bank,place,48.7,0.0,16.2,,,2735.2,63.9
004,tlb_bank,place,43.4,0.0,18.3,,,2898.9,64.6
005,tlb_bank,place,-165.7,-4082.0,39.0,,,2899.0,64.6
006,tlb_bank,place,44.4,0.0,19.3,,,2864.9,64.4
007,tlb_bank,place,32.9,0.0,18.0,,,2921.9,64.7
008,tlb_bank,place,29.9,0.0,18.5,,,2914.8,64.9
