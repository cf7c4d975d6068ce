run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
pdn_m7_vias,pdn,,,,,,
place_1,place,0.096,0.000,-0.007,0,,7148.5
