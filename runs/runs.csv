run,commit,stage,eq_taps,cells,cell_area_um2,wns_ps,tns_ps,hold_ps,overflow,drc,note
r01,d7cf473,synthesis,6,12695,1649,na,na,na,na,na,first synthesis of the full design at the smallest legal EQ_TAPS
r01,d7cf473,synthesis,8,14021,1859,na,na,na,na,na,first synthesis at the planned EQ_TAPS
r01,d7cf473,synthesis,12,16952,2301,na,na,na,na,na,first synthesis at the largest legal EQ_TAPS
r02,91afebc,global placement,12,17883,2661,26.2,0.0,na,na,na,first placement on the designed floorplan at 909 ps
