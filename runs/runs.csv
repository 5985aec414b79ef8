run,date,tree,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,result
place-1,2026-12-22,db77310 + working-tree RTL,global placement,-1375 (placer estimate),,,0.194,,33488,check passed; floorplan check passed
place-2,2026-12-22,8ac4158 + working-tree RTL,detailed placement (unfinished),,,,,,,"synthesis and floorplan rerun on changed RTL and SDC; floorplan database identical, global placement reused; resize added no cells (102,540); detailed placement still running after 18 min"
