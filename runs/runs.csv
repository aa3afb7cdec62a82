run,commit,level,stage,period_ps,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cells,cell_area_um2,util_pct,record
