run,date,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc,core_area_um2,cells,note
