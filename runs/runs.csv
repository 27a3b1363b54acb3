run,level,rtl,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
tile-01,mlse_tile,b9623bf,placed,-68.8,-267.8,6.8,0.0996,not routed,9291,tile_placement.rst
tile-02,mlse_tile,813db48,placed,-156.8,-156.8,1.9,0.0997,not routed,9642,tile_placement.rst
top-01,nebo_mlse,3a14cc0,placed,-607.8,-102991.9,10.1,0.0986,not routed,91458,top_scan_enable.rst
top-02,nebo_mlse,3a14cc0,placed,15.8,0.0,10.3,0.0986,not routed,91458,top_scan_enable.rst
top-03,nebo_mlse,813db48,placed,43.2,0.0,10.4,0.0986,not routed,92927,top_scan_enable.rst
