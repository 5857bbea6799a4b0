run,level,rtl,stage,mode,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,record,insertion_ps,skew_ps
P1,rsync_port,7e2197a,placed,rate100,-72.6,-775.8,0.2,0,,2666.0,16213,p1_partition_first.rst
P1,rsync_port,7e2197a,placed,rate50,148.3,0.0,0.2,0,,2666.0,16213,p1_partition_first.rst
P2,rsync_port,168b6a9,placed,rate100,-132.9,-649.3,0.0,0,,2755.5,16746,p2_partition_depth13.rst
P2,rsync_port,168b6a9,placed,rate50,92.1,0.0,0.0,0,,2755.5,16746,p2_partition_depth13.rst
C1,rsync_port,168b6a9,check on a damaged copy,,,,,,,,,c1_floorplan_check.rst
P3,rsync_port,168b6a9+,placed,rate100,4.1,0.0,-0.3,0,,2838.7,17191,p3_partition_registered_inputs.rst
P3,rsync_port,168b6a9+,placed,rate50,152.7,0.0,-0.3,0,,2838.7,17191,p3_partition_registered_inputs.rst
C2,rsync_port,8daad3a,check on a damaged copy,,,,,,,,,c2_ci_flow_bounds.rst
P4,rsync_port,4aeb755,placed,rate100,25.7,0.0,-0.2,0,,2848.1,17245,p4_partition_committed.rst
P4,rsync_port,4aeb755,placed,rate50,132.2,0.0,-0.2,0,,2848.1,17245,p4_partition_committed.rst
C3,rsync_port,4aeb755,check on a bad input,,,,,,,,,c3_clock_vt_checks.rst
P5,rsync_port,4aeb755,clock tree,rate100,0.6,0.0,0.2,,,,20697,p5_partition_tree.rst
P5,rsync_port,4aeb755,global route,rate100,2.9,0.0,7.7,0,,3293.1,20826,p5_partition_tree.rst
P6,rsync_port,731c347,placed,rate100,-5.4,-8.8,-0.4,0,,2857.3,17268,p6_partition_frame_events.rst
P6,rsync_port,731c347,placed,rate50,102.5,0.0,-0.4,0,,2857.3,17268,p6_partition_frame_events.rst
P6,rsync_port,731c347,global route (stopped by the setup floor),rate100,-38.7,-145.9,8.0,0,,,,p6_partition_frame_events.rst
P6,rsync_port,731c347,global route,rate100,-1.4,-1.4,8.0,0,,3371.2,21115,p6_partition_frame_events.rst
P6,rsync_port,731c347,detailed route (stopped after the first pass),rate100,,,,0,7129,3371.2,21115,p6_partition_frame_events.rst
T1,rsync,c2b83a2,clock tree before repair,rate100,-328.7,-730922.4,-346.4,,,,,t1_top_trunk.rst,569,136
T1,rsync,c2b83a2,clock tree before repair,rate50,,,,,,,,t1_top_trunk.rst,692,136
T1,rsync,c2b83a2,clock tree setup repair (TNS_END_PERCENT=0),rate100,-177.2,-615605.1,,,,,,t1_top_trunk.rst,,
C4,rsync,c2b83a2,clock report on the untreed top,rate100,,,,,,,,t1_top_trunk.rst,72748,50295
P7,rsync_port,731c347,sign-off on the database without detailed routing,,,,,,,3371.2,,p7_partition_signoff.rst
T2,rsync,72bc256,placed,rate100,-12.0,-23.3,-3.3,,,16627.3,122115,t2_top_placed.rst,,
T2,rsync,72bc256,placed,rate50,-164.6,-955.8,-3.3,,,16627.3,122115,t2_top_placed.rst,,
T2,rsync,72bc256,placed (views of f530bb7),rate50,-12.0,-22.7,,,,16627.3,122115,t2_top_placed.rst,,
T3,rsync,a3838b2,setup repair after detailed placement (stopped),rate100,-113.2,,,,,,117060,t3_top_stopped.rst,,
T4,rsync,a63ec8f,placed,rate100,-49.4,-8328.4,-10.1,,,17197.0,123307,t4_top_placed_head.rst,,
T4,rsync,a63ec8f,placed,rate50,-34.4,-41.8,-10.1,,,17197.0,123307,t4_top_placed_head.rst,,
T5,rsync,a63ec8f,clock tree with setup and hold repair (stage by hand),rate100,-181.2,-220524.7,-139.8,,,,,t4_top_placed_head.rst,563.2,79.9
T6,rsync,a63ec8f,clock tree before repair (trunk of d896d2f),rate100,-373.2,,,,,,,t6_top_trunk.rst,541.3,71.7
T6,rsync,a63ec8f,clock tree with setup repair (stopped),rate100,-67.6,,,,,,,t6_top_trunk.rst,541.3,71.7
P8,rsync_port,f525131,global route,rate100,-1.1,,8.0,0,,,19243,p8_partition_routed.rst,,
P8,rsync_port,f525131,routed and extracted (sign-off),rate100,11.0,0.0,5.9,0,0,3162.4,19243,p8_partition_routed.rst,336,254
P8,rsync_port,f525131,routed and extracted (sign-off),shift,87.6,,-83.3,0,0,3162.4,19243,p8_partition_routed.rst,,
S1,rsync,b32c0c5,synthesized,rate100,,,,,,,121377,s1_top_size.rst,,
S1,rsync,33dc721,synthesized,rate100,,,,,,,113826,s1_top_size.rst,,
P9,rsync_port,07760d4,placed,rate100,10.5,0.0,-0.4,0,,2921.6,17609,p9_partition_eco.rst,,
P9,rsync_port,07760d4,placed,rate50,134.5,0.0,-0.4,0,,2921.6,17609,p9_partition_eco.rst,,
P9,rsync_port,07760d4,global route,rate100,0.7,0.0,8.2,0,,,,p9_partition_eco.rst,,
P9,rsync_port,07760d4,routed with ECO and extracted (sign-off),rate100,15.5,0.0,-5.8,0,0,3167.4,19194,p9_partition_eco.rst,188.8,44.0
P9,rsync_port,07760d4,routed with ECO and extracted (sign-off),rate50,116.3,0.0,-5.8,0,0,3167.4,19194,p9_partition_eco.rst,188.8,44.0
P9,rsync_port,07760d4,routed with ECO and extracted (sign-off),shift,122.2,0.0,-68.2,0,0,3167.4,19194,p9_partition_eco.rst,,
P10,rsync_port,e3ef48f,global route,rate100,1.3,0.0,8.0,0,,,,p10_partition_port_buffers.rst,,
P10,rsync_port,e3ef48f,routed with ECO and extracted (sign-off),rate100,16.6,0.0,1.7,0,0,3150.7,19102,p10_partition_port_buffers.rst,188.8,44.4
P10,rsync_port,e3ef48f,routed with ECO and extracted (sign-off),rate50,125.6,0.0,1.7,0,0,3150.7,19102,p10_partition_port_buffers.rst,188.8,44.4
P10,rsync_port,e3ef48f,routed with ECO and extracted (sign-off),shift,127.4,0.0,-66.0,0,0,3150.7,19102,p10_partition_port_buffers.rst,,
T7,rsync,716193e,placed,rate100,-10.6,-10.6,-9.9,0,,17328.6,124063,t7_top_congestion.rst,,
T7,rsync,716193e,placed,rate50,-10.6,-10.6,-9.9,0,,17328.6,124063,t7_top_congestion.rst,,
T7,rsync,716193e,trial route of 5 rounds on the placement,,,,,8025,,,,t7_top_congestion.rst,,
T7,rsync,716193e,trial route of 3 rounds without the MAC port buffers,,,,,0,,,,t7_top_congestion.rst,,
T7,rsync,716193e,placed with one timing-driven repair at 20% overflow (dropped),rate100,-39.5,-220.6,-9.7,0,,17632.4,125582,t7_top_congestion.rst,,
T8,rsync,33dc721,placed,rate100,0.3,0.0,-10.1,0,,16345.6,116465,t8_top_global_route.rst,,
T8,rsync,33dc721,placed,rate50,0.8,0.0,-10.1,0,,16345.6,116465,t8_top_global_route.rst,,
T8,rsync,33dc721,clock tree with setup and hold repair and a rate100 hold session,rate100,-1.6,-5.4,7.0,,,,,t8_top_global_route.rst,543.7,96.0
T8,rsync,33dc721,clock tree with setup and hold repair and a rate100 hold session,rate50,-99.4,-99.4,-144.9,,,,,t8_top_global_route.rst,692.0,96.0
T8,rsync,33dc721,global route (first run with BUFx2 hold cells; stopped by the setup floor),rate100,-113.0,-842.8,7.9,0,,,125716,t8_top_global_route.rst,,
T8,rsync,33dc721,global route,rate100,-13.9,-86.1,3.7,0,,,120924,t8_top_global_route.rst,,
T8,rsync,33dc721,global route read afresh,rate100,-82.7,-2944.0,-2.6,0,,,120924,t8_top_global_route.rst,,
T8,rsync,33dc721,global route read afresh,rate50,-138.6,-138.6,-119.0,0,,,120924,t8_top_global_route.rst,,
P11,rsync_port,042c718,placed,rate100,9.9,0.0,-0.4,0,,,,p11_partition_signoff.rst,,
P11,rsync_port,042c718,placed,rate50,132.9,0.0,-0.4,0,,,,p11_partition_signoff.rst,,
P11,rsync_port,042c718,global route,rate100,1.2,0.0,8.0,0,,,,p11_partition_signoff.rst,,
P11,rsync_port,042c718,routed with ECO and extracted (sign-off),rate100,5.5,0.0,1.6,0,0,3161.6,19209,p11_partition_signoff.rst,188.8,44.4
P11,rsync_port,042c718,routed with ECO and extracted (sign-off),rate50,82.4,0.0,1.6,0,0,3161.6,19209,p11_partition_signoff.rst,188.8,44.4
P11,rsync_port,042c718,routed with ECO and extracted (sign-off),shift,127.8,0.0,7.8,0,0,3161.6,19209,p11_partition_signoff.rst,,
T9,rsync,869743d,placed,rate100,-24.8,-59.6,-9.5,,,16348.1,116472,t9_top_routed.rst,,
T9,rsync,869743d,placed,rate50,-24.8,-59.6,-9.5,,,16348.1,116472,t9_top_routed.rst,,
T9,rsync,869743d,clock tree with setup and hold repair and a rate100 hold session,rate100,-14.6,,-0.2,,,,,t9_top_routed.rst,540.4,64.5
T9,rsync,869743d,global route,rate100,-28.3,-1868.9,-0.2,0,,,121058,t9_top_routed.rst,,
T9,rsync,869743d,detailed route,rate100,,,,0,7,,,t9_top_routed.rst,,
T10,rsync,869743d,placed,rate100,-32.7,-32.7,-29.3,,,16401.4,116983,t10_top_clock_lines.rst,,
T10,rsync,869743d,placed,rate50,-32.7,-32.7,-10.0,,,16401.4,116983,t10_top_clock_lines.rst,,
T10,rsync,869743d,clock tree with setup and hold repair and hold sessions in three modes,rate100,-26.9,,,,,,,t10_top_clock_lines.rst,536.9,84.6
T10,rsync,869743d,global route,rate100,-12.7,-38.8,7.2,0,,,122111,t10_top_clock_lines.rst,,
T10,rsync,869743d,detailed route,rate100,-65.0,-314.0,-3.6,0,0,,122111,t10_top_clock_lines.rst,,
T10,rsync,869743d,threshold-voltage ECO,rate100,-3.3,-3.3,-3.6,0,0,17017.1,122111,t10_top_clock_lines.rst,,
T11,rsync,869743d,routed ECO: hold and slew repair in five sessions and full reroute,rate100,-51.0,-910.0,-1.4,0,0,,,t11_top_routed_eco.rst,,
T11,rsync,869743d,threshold-voltage ECO with hold cells,rate100,-12.3,-19.4,-1.4,0,0,,,t11_top_routed_eco.rst,,
T12,rsync,869743d,patch of the rerouted top and reroute along the kept global routes,rate100,5.5,0.0,2.8,0,0,,,t12_top_patch.rst,,
T13,rsync,869743d,patch with a second session on the rerouted wires,rate100,7.0,0.0,3.5,0,0,,,t13_top_patch2.rst,,
T14,rsync,869743d,boundary stage: views with wires and MAC budgets from the partition registers,rate100,5.1,0.0,1.8,0,0,,,t14_top_boundary.rst,,
T15,rsync,869743d,boundary stage again: views with input slew limit and scan_in hold arcs; hold lists at FF in every mode; repeaters,rate100,7.6,0.0,3.6,0,0,,121163,t15_top_boundary2.rst,,
T16,rsync,869743d,boundary stage with the scan line at the shift arrival and a split and repeater session,rate100,9.3,0.0,0.6,0,0,,122091,t16_top_scanline.rst,,
T17,rsync,869743d,final layout of the top rebuilt from synthesis with word names (sign-off slack; global route -2.6 ps),rate100,12.2,0.0,1.5,0,0,,125350,t17_top_rebuild.rst,,
T18,rsync,869743d,detailed route of the top rebuilt with the SRAM band inside the core and the scan branch matched to clk_core (timing at global route),rate100,-14.5,-541.7,8.0,0,0,,125107,t18_top_band_scan.rst,,
P12,rsync_port,ca352b3,routed with ECO and extracted (sign-off),rate100,7.0,0.0,5.2,0,0,3177.4,19389,p12_partition_cfg_sync.rst,,
T20,rsync,ea9cab5,final layout of the top on the repaired RTL and partition P13 (flow timing after the boundary stage's third session; global route -23.1 ps; sign-off in two partial runs: slack 57 of 60 with shift hold -41.0 ps at the mac_tx_tready pins and IR 2.58% on VSS),rate100,2.6,0.0,-7.5,0,0,,125024,t20_top_repairs.rst,,
P13,rsync_port,63fcdc4,routed with ECO and extracted (sign-off),rate100,15.4,0.0,5.9,0,0,3175.1,19334,p13_partition_reset_repairs.rst,226.4,23.4
P14,rsync_port,63fcdc4,routed with ECO and the first shift hold margins (final stage's two-corner extraction; stopped before views),rate100,-169.1,,7.3,0,0,,,p14_partition_tready_margin.rst,,
P15,rsync_port,63fcdc4,routed with ECO and the tready shift hold margin; final split session (sign-off),rate100,12.1,0.0,4.5,0,0,3175.8,,p14_partition_tready_margin.rst,,
T21,rsync,ea9cab5,top on partition P15 through the boundary stage (flow timing after its third session; global route -38.6 ps; mac_tx_tready shift hold -4.0 to -9.2 ps at FF in the lists; final stage and sign-off not yet run),rate100,0.0,0.0,5.9,0,0,,,t21_top_p15.rst,,
P16,rsync_port,63fcdc4,final layout with the early scan_clk pin margin in the shift hold sessions (final stage reports; not signed off or used),rate100,-17.5,-17.5,5.3,0,0,,19382,p16_partition_scan_early.rst,,
