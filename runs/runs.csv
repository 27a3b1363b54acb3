run,level,rtl,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
tile-01,mlse_tile,b9623bf,placed,-68.8,-267.8,6.8,0.0996,not routed,9291,tile_placement.rst
tile-02,mlse_tile,813db48,placed,-156.8,-156.8,1.9,0.0997,not routed,9642,tile_placement.rst
top-01,nebo_mlse,3a14cc0,placed,-607.8,-102991.9,10.1,0.0986,not routed,91458,top_scan_enable.rst
top-02,nebo_mlse,3a14cc0,placed,15.8,0.0,10.3,0.0986,not routed,91458,top_scan_enable.rst
top-03,nebo_mlse,813db48,placed,43.2,0.0,10.4,0.0986,not routed,92927,top_scan_enable.rst
tile-03,mlse_tile,7c93625,placed,-28.0,-28.0,6.3,0.0987,not routed,9627,tile_route.rst
tile-04,mlse_tile,7c93625,routed,38.5,0.0,8.2,0,0,10313,tile_route.rst
tile-05,mlse_tile,7c93625,routed,58.6,0.0,8.4,0,0,10202,tile_route.rst
tile-06,mlse_tile,587d4b0,routed,59.0,0.0,9.0,0,0,10202,tile_route.rst
top-04,nebo_mlse,7c93625,placed,-92.3,-112.9,10.0,0.0994,not routed,92297,top_route.rst
top-05,nebo_mlse,7c93625,placed,-129.4,-891.7,16.7,0.0994,not routed,92297,top_route.rst
top-06,nebo_mlse,7c93625,routed,not timed,not timed,not timed,0,21,92914,top_route.rst
top-07,nebo_mlse,7c93625,routed,53.2,0.0,9.3,0,0,92914,top_route.rst
top-08,nebo_mlse,587d4b0,routed,68.1,0.0,8.9,0,0,92915,top_route.rst
tile-07,mlse_tile,a61b761,routed,54.7,0.0,9.1,0,0,10188,tile_route.rst
top-09,nebo_mlse,a61b761,routed,37.3,0.0,8.0,0,0,92777,top_route.rst
tile-08,mlse_tile,6722cd5,routed,54.6,0.0,6.1,0,0,10193,tile_route.rst
top-10,nebo_mlse,6722cd5,routed,39.4,0.0,3.1,0,0,92784,top_route.rst
tile-09,mlse_tile,6722cd5,route failed,not timed,not timed,not timed,0,57,not measured,tile_ir_drop.rst
tile-10,mlse_tile,6722cd5,routed,40.5,0.0,16.8,0,0,not measured,tile_ir_drop.rst
top-11,nebo_mlse,22d3556,routed,51.3,0.0,15.6,0,0,not measured,tile_ir_drop.rst
top-12,nebo_mlse,9376b48,routed,66.8,0.0,15.1,0,0,not measured,top_signoff.rst
tile-11,mlse_tile,5af85b1,routed,not kept,0.0,17.8,0,0,not kept,tile_hold_buffers.rst
tile-12,mlse_tile,3d977e8,routed,47.4,0.0,5.2,0,0,9885,tile_hold_buffers.rst
top-13,nebo_mlse,3d977e8,routed,not timed,not timed,not timed,0,0,not measured,top_ir_drop.rst
top-14,nebo_mlse,a04985b,routed,56.1,0.0,3.8,0,0,not measured,eco.rst
tile-13,mlse_tile,dc2e4f7,whole sign-off passed,61.9,0.0,4.3,0,0,9728,final_signoff.rst
top-15,nebo_mlse,dc2e4f7,whole sign-off with ir open,64.1,0.0,3.7,0,0,92350,final_signoff.rst
top-16,nebo_mlse,dc2e4f7,ir check again on the layout of top-15,not timed,not timed,not timed,0,not checked,not measured,top_ir_drop.rst
top-17,nebo_mlse,dc2e4f7,own drop check with each register file at 1.5 mW on the layout of top-15,not timed,not timed,not timed,0,not checked,not measured,top_ir_drop.rst
tile-14,mlse_tile,4987731,whole sign-off passed,61.9,0.0,4.3,0,0,9728,final_signoff.rst
top-18,nebo_mlse,4987731,whole sign-off with ir open,64.1,0.0,3.7,0,0,92350,final_signoff.rst
tile-15,mlse_tile,dc2e4f7,power and ir on the layout of tile-13 under the new limits,not timed,not timed,not timed,0,not checked,not measured,release_1_1.rst
top-19,nebo_mlse,dc2e4f7,power and ir on the layout of top-15 under the new limits with ir open,not timed,not timed,not timed,0,not checked,not measured,release_1_1.rst
top-20,nebo_mlse,dc2e4f7,own drop check on the layout of top-15 with the tiles of tile-15,not timed,not timed,not timed,0,not checked,not measured,release_1_1.rst
tile-16,mlse_tile,4b5fd33,first gated layout whole sign-off failed electrical goals and record,58.5,0.0,6.4,0,0,9928,release_1_1.rst
tile-17,mlse_tile,4b5fd33,frozen outline and port buffers given back after global placement; sign-off stopped after electrical failed,57.9,0.0,1.5,0,not checked,not measured,release_1_1.rst
top-21,nebo_mlse,4b5fd33,routed on the tile of tile-17 and timed by the flow alone,41.2,0.0,5.6,0,not checked,not measured,release_1_1.rst
tile-18,mlse_tile,5643405,whole sign-off passed but record,64.0,0.0,4.0,0,0,9937,release_1_1.rst
top-22,nebo_mlse,5643405,sign-off without drc lvs mutants gatesim and proofs passed but record,20.2,0.0,3.6,0,not checked,92275,release_1_1.rst
tile-19,mlse_tile,04841e3,whole sign-off passed in make signoff from a clean checkout,64.0,0.0,4.0,0,0,9937,final_signoff.rst
top-23,nebo_mlse,04841e3,whole sign-off in make signoff from a clean checkout failed mutants when its proof step ran out of memory,20.2,0.0,3.6,0,0,92275,final_signoff.rst
tile-20,mlse_tile,04841e3,drc and mutants under --seed 2 on the layout of tile-19,not timed,not timed,not timed,0,0,not measured,final_signoff.rst
top-24,nebo_mlse,04841e3,mutants under --seed 2 on the layout of top-23; drc stopped after 72 of 221 windows,not timed,not timed,not timed,0,not checked,not measured,final_signoff.rst
tile-21,mlse_tile,3379e27,whole sign-off passed in make signoff from a clean checkout,64.0,0.0,4.0,0,0,9937,final_signoff.rst
top-25,nebo_mlse,3379e27,whole sign-off passed in make signoff from a clean checkout,20.2,0.0,3.6,0,0,92275,final_signoff.rst
tile-22,mlse_tile,3379e27,release run passed on the build of tile-21,64.0,0.0,4.0,0,0,9937,final_signoff.rst
top-26,nebo_mlse,3379e27,release run passed on the build of top-25,20.2,0.0,3.6,0,0,92275,final_signoff.rst
top-27,nebo_mlse,3379e27,drc under --seed 2 on the layout of top-25 passed,not timed,not timed,not timed,0,0,not measured,final_signoff.rst
tile-23,mlse_tile,4dae8c5,whole sign-off passed on the build of 4dae8c5 with 24 spare groups,71.9,0.0,3.3,0,0,9886,release_1_2.rst
top-28,nebo_mlse,4dae8c5,sign-off without drc and mutants on the build of 4dae8c5 passed all but record; figures recorded from it,76.6,0.0,4.0,0,not checked,92342,release_1_2.rst
tile-24,mlse_tile,4dae8c5,frozen check of pins pin order and outline against release 1.1's layout rebuilt from 3379e27 passed,not timed,not timed,not timed,0,not checked,not measured,release_1_2.rst
top-29,nebo_mlse,4dae8c5,frozen check of pins pin order and outline against release 1.1's layout rebuilt from 3379e27 passed,not timed,not timed,not timed,0,not checked,not measured,release_1_2.rst
tile-25,mlse_tile,4dae8c5,scratch metal-only change (a register cloned onto spare_g14_flop) passed all 13 checks run with base layers pins and outline frozen,71.9,0.0,3.3,0,0,9886,release_1_2.rst
top-30,nebo_mlse,4dae8c5,scratch metal-only change (revision 0x02 on spare tie cells) passed all 13 checks run against a scratch RTL with that revision and the base frozen,76.6,0.0,4.0,0,0,92342,release_1_2.rst
tile-26,mlse_tile,10871ce,whole sign-off passed in make signoff from a clean checkout of 10871ce,71.9,0.0,3.3,0,0,9886,release_1_2.rst
top-31,nebo_mlse,10871ce,whole sign-off passed in make signoff from a clean checkout of 10871ce,76.6,0.0,4.0,0,0,92342,release_1_2.rst
tile-27,mlse_tile,10871ce,release run passed on the build of tile-26,71.9,0.0,3.3,0,0,9886,release_1_2.rst
top-33,nebo_mlse,4987731,release 1.0's top rebuilt from 4987731 and timed at SS in the flow for the coefficient path,56.1,0.0,not timed,0,not checked,not measured,release_1_2.rst
top-34,nebo_mlse,3379e27,release 1.1's top rebuilt from 3379e27 and timed at SS in the flow for the coefficient path,17.2,0.0,not timed,0,not checked,not measured,release_1_2.rst
top-32,nebo_mlse,10871ce,release run passed on the build of top-31,76.6,0.0,4.0,0,0,92342,release_1_2.rst
top-35,nebo_mlse,be7ad59,trial metal-only change with four lanes a flag pair on release 1.2's top and flow timing at SS and FF,17.3,0.0,4.4,0,0,92342,release_1_3.rst
top-36,nebo_mlse,be7ad59,trial as top-35 with a BUFx4 on each flag's 20 um wire and flow timing at SS and FF,15.2,0.0,4.2,0,0,92342,release_1_3.rst
top-37,nebo_mlse,be7ad59,metal-only change with one flag a lane pair in its own strip group and flow timing at SS and FF,51.1,0.0,4.2,0,0,92342,release_1_3.rst
top-38,nebo_mlse,bd39e0e,sign-off of the changed top: frozen against release 1.2 equiv rtl structure layout and timing checks passed,63.0,0.0,4.1,0,not checked,92342,release_1_3.rst
top-39,nebo_mlse,bd39e0e,whole sign-off of the changed top without drc lvs mutants and gatesim: 26 passed and figures recorded,63.0,0.0,4.1,0,not checked,92342,release_1_3.rst
top-40,nebo_mlse,e52bd04,drc of the changed top under --seed 2 passed on 221 windows,not timed,not timed,not timed,0,0,92342,release_1_3.rst
tile-28,mlse_tile,a804ee9,whole sign-off passed in make signoff from a clean checkout of a804ee9 (release 1.2's tile under release 1.3's bench),71.9,0.0,3.3,0,0,9886,release_1_3.rst
top-41,nebo_mlse,a804ee9,whole sign-off passed in make signoff from a clean checkout of a804ee9 with frozen against release 1.2,63.0,0.0,4.1,0,0,92342,release_1_3.rst
tile-29,mlse_tile,a804ee9,release run passed on the build of tile-28,71.9,0.0,3.3,0,0,9886,release_1_3.rst
top-42,nebo_mlse,a804ee9,release run passed on the build of top-41,63.0,0.0,4.1,0,0,92342,release_1_3.rst
tile-30,mlse_tile,fabafd1,whole sign-off passed in make signoff from a clean checkout of fabafd1 (release 1.2's tile under release 1.4's bench),71.9,0.0,3.3,0,0,9886,release_1_4.rst
top-43,nebo_mlse,fabafd1,whole sign-off passed in make signoff from a clean checkout of fabafd1 (release 1.4) with frozen against release 1.3,63.0,0.0,4.2,0,0,92342,release_1_4.rst
tile-31,mlse_tile,fabafd1,release run passed on the build of tile-30,71.9,0.0,3.3,0,0,9886,release_1_4.rst
top-44,nebo_mlse,fabafd1,release run passed on the build of top-43,63.0,0.0,4.2,0,0,92342,release_1_4.rst
top-45,nebo_mlse,fabafd1,drc of release 1.4's top under --seed 2 passed on 221 windows (build of top-43),not timed,not timed,not timed,0,0,92342,release_1_4.rst
