run,date,level,stage,cells,wns_ps,tns_ps,hold_ps,overflow,drc,die_area_um2,cell_area_um2
synth-1,2026-12-25,ofi_bank,synthesis,22566,7,-,-,-,-,-,-
synth-1,2026-12-25,ofi_frontend,synthesis,46697,3,-,-,-,-,-,6441.3
synth-1,2026-12-25,ofi_engine,synthesis,14178,1,-,-,-,-,-,2501.7
synth-2,2026-12-25,ofi_bank,synthesis,26535,1,-,-,-,-,-,-
synth-2,2026-12-25,ofi_frontend,synthesis,47992,5,-,-,-,-,-,6763.9
synth-2,2026-12-25,ofi_engine,synthesis,15262,2,-,-,-,-,-,2703.7
trial-h1,2026-12-25,ofi_bank,synthesis,8879,0,-,-,-,-,-,-
trial-h2,2026-12-25,ofi_bank,synthesis,14704,1,-,-,-,-,-,-
trial-h3,2026-12-25,ofi_bank,synthesis,20985,3,-,-,-,-,-,-
trial-h5,2026-12-25,ofi_bank,synthesis,32865,2,-,-,-,-,-,-
trial-h6,2026-12-25,ofi_bank,synthesis,39837,8,-,-,-,-,-,-
place-1,2026-12-25,ofi_bank,placement,28343,14.9,0.0,-7.8,4,-,-,-
place-1,2026-12-25,ofi_frontend,placement,49433,-25.3,-157.3,-7.6,2,-,-,-
place-1,2026-12-25,ofi_engine,placement,21568,-203.2,-538.4,-6.1,134,-,-,-
place-2,2026-12-25,ofi_bank,placement,28334,6.6,0.0,-8.2,1,-,-,-
place-2,2026-12-25,ofi_frontend,placement,49372,-22.8,-259.0,-7.5,1,-,-,-
place-2,2026-12-25,ofi_engine,placement,21701,0.4,0.0,-6.1,4,-,-,-
trial-h6-place,2026-12-25,ofi_bank,placement,43005,-17.2,-42.4,-11.5,75,-,-,-
synth-3,2026-12-25,ofi_bank,synthesis,37590,3,-,-,-,-,-,-
synth-3,2026-12-25,ofi_frontend,synthesis,48755,-10,-,-,-,-,-,6793.8
synth-3,2026-12-25,ofi_engine,synthesis,16766,5,-,-,-,-,-,2881.1
place-3,2026-12-25,ofi_bank,placement,40262,-58.2,-324.2,-6.7,49,-,-,-
place-3,2026-12-25,ofi_frontend,placement,50193,-95.4,-2778.2,-7.1,2,-,-,-
place-3,2026-12-25,ofi_engine,placement,26851,-57.0,-432.3,-6.1,779,-,-,-
place-4-bank,2026-12-25,ofi_bank,placement,40459,33.3,0.0,-7.0,78,-,-,-
place-5-bank,2026-12-25,ofi_bank,placement,40468,30.2,0.0,-7.0,70,-,-,-
place-6-bank,2026-12-25,ofi_bank,placement,40512,11.4,0.0,-6.6,27,-,-,-
synth-4-frontend,2026-12-25,ofi_frontend,synthesis,48826,10,-,-,-,-,-,6964.2
place-4-frontend,2026-12-25,ofi_frontend,placement,51075,-33.9,-97.6,-7.6,1,-,-,-
place-5-frontend,2026-12-25,ofi_frontend,placement,51080,0.5,0.0,-6.9,1,-,-,-
place-6-frontend,2026-12-25,ofi_frontend,placement,50398,-10.3,-58.5,-7.5,1,-,-,-
place-7-frontend,2026-12-25,ofi_frontend,placement,50401,3.9,0.0,-7.5,0,-,-,-
place-4-engine,2026-12-25,ofi_engine,placement,26986,51.7,0.0,-6.1,525,-,-,-
place-5-engine,2026-12-25,ofi_engine,placement,25540,51.7,0.0,-6.1,22,-,-,-
place-6-engine,2026-12-25,ofi_engine,placement,25770,77.8,0.0,-6.1,8,-,-,-
cts-1-bank,2026-12-25,ofi_bank,cts,43317,0.2,0.0,10.2,-,-,-,5589.4
route-1-bank,2026-12-25,ofi_bank,route,46032,-0.5,-0.5,9.4,48,2,-,5768.1
signoff-1-bank,2026-12-25,ofi_bank,signoff,46032,16.3,0.0,4.1,48,2,-,5768.1
cts-2-bank,2026-12-25,ofi_bank,cts,43824,-4.2,-4.2,10.1,-,-,-,5622.3
route-2-bank,2026-12-25,ofi_bank,route,45743,1.0,0.0,9.6,58,2,-,5838.0
cts-1-frontend,2026-12-25,ofi_frontend,cts,63724,-32.3,-171.3,1.5,-,-,-,9034.0
route-1-frontend,2026-12-25,ofi_frontend,route,64768,-22.4,-68.3,-0.7,1,0,-,9100.5
cts-2-frontend,2026-12-25,ofi_frontend,cts,64252,-28.1,-144.2,-2.8,-,-,-,9154.3
route-2-frontend,2026-12-25,ofi_frontend,route,64823,-22.8,-76.2,-1.9,1,0,-,9179.0
cts-3-bank,2026-12-25,ofi_bank,cts,43818,1.4,0.0,10.0,-,-,-,5618.8
route-3-bank,2026-12-25,ofi_bank,route,45755,3.7,0.0,6.6,57,2,-,5827.3
eco-1-bank,2026-12-25,ofi_bank,eco,47096,3.4,0.0,13.6,57,2,-,5927.0
trial-gap-bank,2026-12-25,ofi_bank,eco,48816,16.4,0.0,11.7,26,0,-,6016.2
cts-3-frontend,2026-12-25,ofi_frontend,cts,64561,-36.9,-185.6,4.1,-,-,-,9167.2
route-3-frontend,2026-12-25,ofi_frontend,route,65415,-14.6,-45.0,-3.3,0,0,-,9229.5
eco-1-frontend,2026-12-25,ofi_frontend,eco,66191,-17.2,-41.8,0.4,0,0,-,9286.2
trial-min40-frontend,2026-12-25,ofi_frontend,eco,65617,3.8,0.0,6.0,2,0,-,9231.4
signoff-2-bank,2026-12-25,ofi_bank,signoff,45743,17.5,0.0,3.9,-,2,-,5838.0
signoff-1-frontend,2026-12-25,ofi_frontend,signoff,64823,-4.4,-7.3,-17.1,-,0,-,9179.0
signoff-3-bank,2026-12-25,ofi_bank,signoff,48816,24.6,0.0,11.6,-,0,-,6016.2
signoff-2-frontend,2026-12-25,ofi_frontend,signoff,65617,10.7,0.0,-23.2,-,0,-,9231.4
cts-4-bank,2026-12-25,ofi_bank,cts,44813,5.6,0.0,9.4,-,-,-,5701.5
route-4-bank,2026-12-25,ofi_bank,route,46497,26.0,0.0,5.1,31,0,-,5842.1
eco-2-bank,2026-12-25,ofi_bank,eco,47814,17.1,0.0,13.3,31,0,-,5939.3
cts-4-frontend,2026-12-25,ofi_frontend,cts,63837,-35.4,-71.0,6.0,-,-,-,9122.8
route-4-frontend,2026-12-25,ofi_frontend,route,64829,3.8,0.0,3.0,4,0,-,9173.9
eco-2-frontend,2026-12-25,ofi_frontend,eco,65617,3.8,0.0,6.0,4,0,-,9231.4
cts-1-engine,2026-12-25,ofi_engine,cts,29624,-22.2,-32.8,-9.8,-,-,-,4504.5
route-1-engine,2026-12-25,ofi_engine,route,34503,-14.7,-14.7,-9.2,2,0,-,4871.3
cts-2-engine,2026-12-25,ofi_engine,cts,29311,-16.6,-18.5,-13.3,-,-,-,4516.5
route-2-engine,2026-12-25,ofi_engine,route,34846,-6.8,-6.8,-15.2,1,0,-,4909.5
cts-3-engine,2026-12-25,ofi_engine,cts,29087,-8.7,-8.7,-13.9,-,-,-,4472.3
route-3-engine,2026-12-25,ofi_engine,route,32624,-9.6,-9.6,-8.4,3,0,-,4727.5
signoff-4-bank,2026-12-25,ofi_bank,signoff,48816,-,-,-,-,0,-,6016.2
signoff-3-frontend,2026-12-25,ofi_frontend,signoff,65617,10.7,0.0,5.6,-,0,-,9231.4
signoff-5-bank,2026-12-25,ofi_bank,signoff,48718,17.9,0.0,12.5,-,0,-,6026.2
signoff-4-frontend,2026-12-25,ofi_frontend,signoff,65617,10.7,0.0,5.6,-,0,-,9231.4
signoff-1-engine,2026-12-25,ofi_engine,signoff,34846,-7.4,-7.4,-15.6,-,0,-,4909.5
route-4-engine,2026-12-25,ofi_engine,route,33645,-10.3,-10.3,-8.4,-,0,-,4785.2
signoff-2-engine,2026-12-25,ofi_engine,signoff,33645,-6.6,-6.6,-12.9,-,0,-,4785.2
floorplan-1e,2026-12-25,ofi_bank,route,-,7.3,0.0,13.4,0,0,30564,-
route-5-engine,2026-12-25,ofi_engine,route,-,-47.5,-,-,4,2060,169752,-
route-6-engine,2026-12-25,ofi_engine,route,-,-36.2,-,8.5,2,41,181424,-
route-7-engine,2026-12-25,ofi_engine,route,-,-74.5,-2548.2,9.1,2,0,181424,-
route-8-engine,2026-12-25,ofi_engine,route,-,-29.4,-174.3,7.7,2,0,181424,-
route-9-engine,2026-12-25,ofi_engine,route,-,-73.2,-1271.0,-31.1,2,0,181424,-
route-10-engine,2026-12-25,ofi_engine,route,-,-17.0,-35.3,-20.0,6,0,181424,-
route-11-engine,2026-12-25,ofi_engine,route,-,-37.8,-296.7,8.5,6,0,181424,-
signoff-6-bank,2026-12-25,ofi_bank,signoff,48718,17.9,0.0,12.5,12,0,33011,6026.2
signoff-6-frontend,2026-12-25,ofi_frontend,signoff,64597,13.0,0.0,4.6,0,0,12024,9128.8
signoff-6-engine,2026-12-25,ofi_engine,signoff,38037,-39.6,-91.9,7.5,4,0,181424,5151.0
route-12-frontend,2026-12-26,ofi_frontend,route,-,0.7,0.0,6.0,0,0,-,-
route-12-engine,2026-12-26,ofi_engine,route,-,-163.8,-779.3,3.8,-,0,181424,-
route-13-engine,2026-12-26,ofi_engine,route,-,-3.0,-41.8,8.6,7,0,181424,-
route-14-engine,2026-12-26,ofi_engine,route,-,-6.1,-6.1,9.8,7,0,181424,-
route-15-engine,2026-12-26,ofi_engine,route,-,-5.7,-220.2,10.0,29,0,181424,-
route-16-engine,2026-12-26,ofi_engine,route,-,-0.9,-0.9,9.8,29,0,181424,-
ir-2-engine,2026-12-26,ofi_bank,place,41263,31.6,0.0,-6.3,39,-,-,-
place-7a-bank,2026-12-26,ofi_bank,placement,41255,28.3,0.0,-6.4,57,-,-,-
place-7b-bank,2026-12-26,ofi_bank,placement,41219,24.6,0.0,-4.1,66,-,-,-
signoff-7-bank,2026-12-26,ofi_bank,signoff,48339,28.3,0.0,13.0,39,0,33011,5973.1
signoff-7-frontend,2026-12-26,ofi_frontend,signoff,64982,3.3,0.0,5.7,0,0,12024,9192.1
signoff-7-engine,2026-12-26,ofi_engine,signoff,41818,6.6,0.0,8.1,10,0,181424,5495.6
lock-1,2026-12-26,all,lock,-,-,-,-,-,-,-,-
release-2-frontend,2026-12-26,ofi_frontend,release,64982,3.3,0.0,5.7,0,0,12024,9192.1
release-2-bank,2026-12-26,ofi_bank,release,48339,28.3,0.0,13.0,39,0,33011,5973.1
release-2-engine,2026-12-26,ofi_engine,release,41818,6.6,0.0,8.1,10,0,181424,5495.6
hold-1-bank,2026-12-26,ofi_bank,cts,45404,-1.8,-1.8,10.2,-,-,33011,5741.6
hold-1-bank,2026-12-26,ofi_bank,route,47176,34.3,0.0,8.0,46,0,33011,5933.4
hold-1-bank,2026-12-26,ofi_bank,eco,48554,34.2,0.0,13.8,46,0,33011,6036.9
place-8-engine,2026-12-26,ofi_engine,route,42834,4.5,0.0,7.6,9,0,181424,5575.8
ci-lanes-1,2026-12-26,all,ci,-,-,-,-,-,-,-,-
ci-lanes-2,2026-12-26,all,ci,-,-,-,-,-,-,-,-
view-1-bank,2026-12-26,ofi_bank,views,48339,-,-,-,-,-,33011,-
floorplan-2k,2026-12-26,ofi_bank,placement,41832,33.0,0.0,-4.4,0,-,30786,-
route-17-engine,2026-12-26,ofi_engine,route,42849,4.8,0.0,9.5,-,0,170814,-
route-18-engine,2026-12-26,ofi_engine,route,-,39.0,0.0,8.7,-,0,170814,-
route-19-engine,2026-12-26,ofi_engine,route,-,13.0,0.0,-,-,0,170814,-
route-20-engine,2026-12-26,ofi_engine,route,42130,21.7,0.0,9.7,8,0,170814,5560.9
signoff-8-bank,2026-12-26,ofi_bank,signoff,49321,36.6,0.0,13.3,0,0,30786,6037.2
signoff-8-frontend,2026-12-26,ofi_frontend,signoff,64982,3.3,0.0,5.7,0,0,12024,9192.1
signoff-8-engine,2026-12-26,ofi_engine,signoff,42312,21.0,0.0,10.1,2,0,170814,5536.0
lock-2,2026-12-26,all,lock,-,-,-,-,-,-,-,-
ci-lanes-3,2026-12-26,all,ci,-,-,-,-,-,-,-,-
release-3-frontend,2026-12-26,ofi_frontend,release,64982,3.3,0.0,5.7,0,0,12024,9192.1
release-3-bank,2026-12-26,ofi_bank,release,49321,36.6,0.0,13.3,0,0,30786,6037.2
release-3-engine,2026-12-26,ofi_engine,release,42312,21.0,0.0,10.1,2,0,170814,5536.0
rebuild-1,2026-12-26,all,rebuild,-,-,-,-,-,-,-,-
try2-fe-eco,2026-12-26,ofi_frontend-eco,signoff,65058,3.2,0.0,5.7,-,0,12024,9198.6
crosscheck-1,2026-12-26,ofi_frontend,bench,-,-,-,-,-,-,-,-
eco-crossed-1-frontend,2026-12-26,ofi_frontend-eco,signoff,65058,3.2,0.0,5.7,-,0,12024,9198.6
signoff-9-bank,2026-12-26,ofi_bank,signoff,49321,36.6,0.0,13.3,0,0,30786,6037.2
signoff-9-frontend,2026-12-26,ofi_frontend-eco,signoff,65058,3.2,0.0,5.7,-,0,12024,9198.6
signoff-9-engine,2026-12-26,ofi_engine-eco,signoff,42312,21.0,0.0,10.1,2,0,170814,5536.0
lock-3,2026-12-26,all,lock,-,-,-,-,-,-,-,-
ci-eco-1,2026-12-26,all,ci,-,-,-,-,-,-,-,-
ci-eco-2,2026-12-26,all,ci,-,-,-,-,-,-,-,-
ci-eco-3,2026-12-26,all,ci,-,-,-,-,-,-,-,-
release-4-bank,2026-12-26,ofi_bank,release,49321,36.6,0.0,13.3,0,0,30786,6037.2
release-4-frontend,2026-12-26,ofi_frontend-eco,release,65058,3.2,0.0,5.7,-,0,12024,9198.6
release-4-engine,2026-12-26,ofi_engine-eco,release,42312,21.0,0.0,10.1,2,0,170814,5536.0
probe-1-bank,2026-12-26,ofi_bank,1.3 layout at 769 ps,49321,-27.4,-3100,13.3,-,-,30786,-
probe-1-frontend,2026-12-26,ofi_frontend,1.3 layout at 769 ps,65058,-60.8,-3300,5.7,-,-,12024,-
probe-1-engine,2026-12-26,ofi_engine,1.3 layout at 769 ps,42312,-43.0,-16480,10.1,-,-,170814,-
base-1-frontend,2026-12-26,ofi_frontend,routed,65167,-40.2,-181.8,6.1,3,0,12024,9244.1
base-1-bank,2026-12-26,ofi_bank,eco,49332,-6.9,-6.9,13.7,20,0,30786,6124.2
loop-1-bank,2026-12-26,ofi_bank,eco,49593,1.6,0.0,13.5,6,0,30786,6231.1
clock-1-bank,2026-12-26,ofi_bank,eco,48150,27.0,0.0,12.2,2,0,30786,6220.1
overflow-1-bank,2026-12-26,ofi_bank,placement,40967,45.8,0.0,-1.2,0,-,30786,-
skew-1-bank,2026-12-26,ofi_bank,eco,49760,27.1,0.0,12.4,0,0,30786,6417.6
spares-0-bank,2026-12-26,ofi_bank,routed without spares,49332,-4.7,-4.7,13.5,20,0,30786,6124.2
spares-1-bank,2026-12-26,ofi_bank,routed with spares,48636,10.0,0.0,13.4,-,0,30786,6126.7
spares-2-bank,2026-12-26,ofi_bank,routed with spares,48528,2.0,0.0,13.4,14,0,30786,6140.8
spares-1-frontend,2026-12-26,ofi_frontend,routed with spares,67165,-46.6,-160.1,-0.9,-,0,-,9401.6
spares-1-engine,2026-12-26,ofi_engine,routed with spares,40030,-38.2,-394.3,6.6,-,0,-,5423.5
ingress-1-engine,2026-12-26,ofi_engine,cts,33313,2.2,-,9.4,-,-,170814,-
ingress-4-engine,2026-12-26,ofi_engine,routed,35260,6.8,-,7.9,5,0,170814,-
ingress-5-engine,2026-12-26,ofi_engine,routed,35672,7.0,-,6.6,5,0,170814,-
ingress-6-engine,2026-12-26,ofi_engine,routed,35835,11.1,-,7.8,13,0,170814,-
ingress-6-frontend,2026-12-26,ofi_frontend,routed,66755,1.6,-,6.0,0,0,12024,-
triple-1-frontend,2026-12-26,ofi_frontend,routed,-,-50.8,-268.6,6.3,1,0,12378,-
margin-1-frontend,2026-12-26,ofi_frontend,routed,-,-27.4,-131.2,4.1,1,0,12378,-
share-1-frontend,2026-12-26,ofi_frontend,routed,-,-32.7,-96.2,4.7,1,0,12378,-
margin-2-frontend,2026-12-26,ofi_frontend,routed,-,-24.3,-73.4,3.4,1,0,12378,-
margin-3-frontend,2026-12-26,ofi_frontend,routed,-,-27.6,-86.3,2.1,1,0,12378,-
gates-1-frontend,2026-12-26,ofi_frontend,routed,-,-42.7,-233.0,5.6,1,0,12378,-
gates-2-frontend,2026-12-26,ofi_frontend,routed,67358,-50.5,-170.8,2.2,0,0,12378,9621.1
outline-1-frontend,2026-12-26,ofi_frontend,routed,66461,-45.0,-167.3,6.0,0,0,12024,9554.1
outline-2-frontend,2026-12-26,ofi_frontend,routed,-,1.5,0.0,6.0,2,0,12024,-
outline-3-frontend,2026-12-26,ofi_frontend,routed,65527,-9.1,-33.5,6.3,0,0,12024,9490.2
mouth-0-engine,2026-12-26,ofi_engine,placement,23253,-9.8,-17.3,-15.0,25,-,170814,4041.5
mouth-0-engine,2026-12-27,ofi_engine,routed,35589,-5.2,-7.6,8.0,2,0,170814,5003.4
mouth-2-engine,2026-12-26,ofi_engine,placement,23307,-9.9,-17.6,-14.6,5,-,170814,4040.0
mouth-2-engine,2026-12-26,ofi_engine,placement seed 2,23276,-9.9,-11.2,-14.3,6,-,170814,4043.0
mouth-2-engine,2026-12-26,ofi_engine,placement seed 3,23266,-11.6,-19.5,-14.4,1,-,170814,4052.2
mouth-2-engine,2026-12-26,ofi_engine,routed,35857,-14.7,-28.9,6.7,43,0,170814,5008.0
mouth-5-engine,2026-12-26,ofi_engine,placement,23232,-9.9,-19.2,-15.1,11,-,170814,4038.5
mouth-5-engine,2026-12-27,ofi_engine,routed,37370,0.1,0.0,8.8,39,0,170814,5097.8
check-frontend-1,2026-12-26,ofi_frontend,source checks -j 3,-,-,-,-,-,-,-,-
check-frontend-2,2026-12-26,ofi_frontend,source checks -j 9,-,-,-,-,-,-,-,-
check-engine-1,2026-12-26,ofi_engine,source checks -j 6,-,-,-,-,-,-,-,-
ci-grade-1,2026-12-26,all,CI at b07b9a4 (1668 s),-,-,-,-,-,-,-,-
ci-grade-2,2026-12-26,all,CI at 1fd9c94 (2031 s),-,-,-,-,-,-,-,-
ready-1-engine,2026-12-27,ofi_engine,routed,36667,6.6,0.0,9.9,-,0,170814,5114.5
slew-1-engine,2026-12-27,ofi_engine,routed (wide wires),36640,17.0,0.0,10.0,-,0,170814,5091.7
slew-1-engine,2026-12-27,ofi_engine,routed (wide spacing),35812,18.5,0.0,5.5,-,0,170814,5064.2
signoff-11-bank,2026-12-27,ofi_bank,signoff,49796,44.6,0.0,12.0,0,0,30786,6398.4
signoff-11-frontend,2026-12-27,ofi_frontend,signoff,65926,23.4,0.0,5.5,0,0,12024,9487.9
signoff-11-engine,2026-12-27,ofi_engine,signoff,-,17.5,0.0,8.3,1,0,170814,-
release-5-bank,2026-12-27,ofi_bank,release,49796,44.6,0.0,12.0,0,0,30786,6398.4
ci-grade-3,2026-12-27,all,CI at 7403cba (3083 s; 25 passed),-,-,-,-,-,-,-,-
release-5-frontend,2026-12-27,ofi_frontend,release,65926,23.4,0.0,5.5,0,0,12024,9487.9
entry-1-engine,2026-12-27,ofi_engine,placement,23203,-26.7,-431.1,-15.2,1,-,170814,4038.3
entry-1-engine,2026-12-27,ofi_engine,routed,36414,18.0,0.0,6.3,1,0,170814,5081.2
shift-1-engine,2026-12-27,ofi_engine,routed (target 0 cells),36498,23.3,0.0,5.5,1,0,170814,-
shift-1-engine,2026-12-27,ofi_engine,routed (target 2 cells),35722,16.2,0.0,8.1,1,0,170814,-
signoff-12-bank,2026-12-27,ofi_bank,signoff,49796,44.6,0.0,12.0,0,0,30786,6398.4
signoff-12-frontend,2026-12-27,ofi_frontend,signoff,65926,23.4,0.0,5.5,0,0,12024,9487.9
signoff-12-engine,2026-12-27,ofi_engine,signoff,36414,18.0,0.0,6.3,1,0,170814,5081.2
release-6-bank,2026-12-27,ofi_bank,release,49796,44.6,0.0,12.0,0,0,30786,6398.4
release-6-frontend,2026-12-27,ofi_frontend,release,65926,23.4,0.0,5.5,0,0,12024,9487.9
ci-12,2026-12-27,all,CI at 92672b8 (1571 s; 25 passed),-,-,-,-,-,-,-,-
release-6-engine,2026-12-27,ofi_engine,release,36414,18.0,0.0,6.3,1,0,170814,5081.2
