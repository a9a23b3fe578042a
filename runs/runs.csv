run,design,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,record
slice-place-1,vlsu_slice,placement,0.00,0.00,-47.35,,,4625.1,2026-12-20-slice-place-1.rst
slice-place-2,vlsu_slice,placement and trial global route,-1.26,-1.26,-47.35,1519,,4628.5,2026-12-20-slice-place-2.rst
top-place-1,pulpit_vlsu,placement,0.00,0.00,,,,,2026-12-20-top-place-2.rst
top-place-2,pulpit_vlsu,placement,0.00,0.00,,,,,2026-12-20-top-place-2.rst
top-place-3,pulpit_vlsu,placement,0.00,0.00,-21.91,16,,1899.1,2026-12-20-top-place-3.rst
slice-place-3,vlsu_slice,placement and trial global route,0.00,0.00,-47.30,1449,,4698.9,2026-12-20-slice-place-3.rst
