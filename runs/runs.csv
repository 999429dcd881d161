run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,note
place-1,fxdm_member,3_place,72.0,0.0,-8.1,0,,8265,52cf315,SS with 5% derates; -17.7 ps with global-route wires; hold not yet repaired
place-1,fxdm_demux,3_place,115.3,0.0,-8.0,0,,6198,52cf315,SS with 5% derates; +92.8 ps with global-route wires
place-1,fxdm_top,3_place,55.4,0.0,-7.3,0,,56014,f5b7cd1,partitions as blocks from their placement views; ideal clocks
