run,level,rtl,stage,outline_um,start_util,wns_ps,tns_ps,hold_ps,overflow,drc,start_cell_area_um2,result
stripe-synth-1,interp_stripe,fc84bfb,synthesis,,,4,,,,,6128,"34808 cells and 12554 registers; slack by the synthesis estimate"
stripe-place-1,interp_stripe,fc84bfb,placement,120 x 240,0.505,-42.1,-410.4,3.3,,,7194,"no setup repair at placement"
stripe-place-2,interp_stripe,fc84bfb,placement,118.2 x 240,0.521,-58.2,-601.7,3.9,,,7196,"no setup repair at placement"
stripe-place-3,interp_stripe,fc84bfb,placement,118.2 x 240,0.521,29.5,0.0,3.9,,,7196,"setup repair at placement"
top-place-1,interp_top,fc84bfb,placement,574 x 288,,-426.2,-241567.2,-0.1,,,,"scan paths timed in functional mode"
top-place-2,interp_top,fc84bfb,placement,574 x 288,,69.3,0.0,0.7,,,,"scan enable held low in functional mode"
stripe-place-4,interp_stripe,5a47aea,placement,118.2 x 240,0.475,34.9,0.0,2.8,,,6561,"floorplan check failed on utilisation"
stripe-place-5,interp_stripe,5a47aea,placement,113.2 x 240,0.519,16.6,0.0,0.8,0.0999,,6556,"floorplan check passed"
top-place-3,interp_top,5a47aea,placement,554 x 288,0.104,66.8,0.0,6.1,,,3760,"against the views of stripe-place-5"
top-place-4,interp_top,5a47aea,placement,554 x 288,,12.1,0.0,6.6,0.0992,,,"scan ports at 100 ps in functional mode"
stripe-cts-1,interp_stripe,5a47aea,clock tree (trial),113.2 x 240,0.519,7.6,0.0,14.6,,,6556,"latency 344 to 367 ps, skew 23 ps; 7373 hold buffers"
stripe-cts-2,interp_stripe,5a47aea,clock tree (trial),113.2 x 240,0.519,,,,,,6556,"M5 clock wires, BUFx12f and BUFx8: latency 332 to 374 ps, skew 42 ps; 7259 hold buffers"
stripe-place-6,interp_stripe,c08e877,placement,113.2 x 240,0.519,24.7,0.0,1.4,0.0998,,6562,"31456 cells, 11518 registers; all checks passed; equivalence proved"
top-place-5,interp_top,c08e877,placement,554 x 288,0.105,55.9,0.0,0.2,0.0983,,3796,"18179 cells, 6561 registers; all checks passed"
