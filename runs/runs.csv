run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,note
first_synthesis,c408244,synthesis,,,,,,8737,,four generators; 70336 cells and 9 macros
placement,c0a5585,global placement,-5.9,-113.0,,,,7736,57.2,three generators; func SDC at SS with OCV; 42 failing endpoints
