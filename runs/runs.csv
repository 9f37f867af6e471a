run,design,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,slvt_pct,note
p1,stand-in top,placed,17.3,0.0,2.5,0.099,,7745.0,52083,31.9,synthesis with SLVT at its own price; SLVT at the 32% cap
p2,stand-in top,placed,25.7,0.0,2.6,,,7737.9,51856,29.2,SLVT priced 25% above its twins in synthesis
p3,dpd_lse,placed,29.7,0.0,2.5,,,7421.3,46569,11.8,first RTL; repair after placement still free to use xp cells
p4,dpd_lse,placed,23.9,0.0,1.5,,,7612.0,47023,8.5,layout dont-use list applied in every repair step
p5,dpd_lse,placed,25.6,0.0,1.6,0.099,,7568.8,46687,9.9,clk_fab timed at 3 x 813.8 ps; crossing bounds by capture clock
p6,dpd_lse,placed,25.3,0.0,2.4,0.100,,7665.2,47598,6.7,RTL update (9488 flops); placed netlist proved equal to the RTL
p7,dpd_lse,placed,17.7,0.0,5.2,0.099,,8367.3,51431,7.5,RTL update (10494 flops); core 169.1 x 121.0 um
