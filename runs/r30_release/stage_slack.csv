grt,slow,10.1,0.0,18.8,0.0
grt,fast,214.0,0.0,-23.2,-522.4
eco_in,slow,-3.8,-3.8,17.3,0.0
eco_in,fast,211.9,0.0,-33.8,-953.4
eco_out,slow,24.1,0.0,17.7,0.0
eco_out,fast,211.9,0.0,2.4,0.0
place,slow,72.8,0.0,30.5,0.0
place,fast,281.2,0.0,-9.3,-606.9
clock,slow,38.0,0.0,27.1,0.0
clock,fast,219.6,0.0,9.8,0.0
final,slow,24.1,0.0,17.7,0.0
final,fast,211.9,0.0,2.4,0.0
clock,slow,38.0,0.0,27.1,0.0
clock,fast,219.6,0.0,9.8,0.0
