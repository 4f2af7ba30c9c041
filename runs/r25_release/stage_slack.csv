grt,slow,24.1,0.0,16.3,0.0
grt,fast,214.2,0.0,-28.2,-882.8
eco_in,slow,23.4,0.0,15.2,0.0
eco_in,fast,210.3,0.0,-34.6,-1213.8
eco_out,slow,23.4,0.0,15.7,0.0
eco_out,fast,210.3,0.0,3.0,0.0
place,slow,72.8,0.0,30.5,0.0
place,fast,281.2,0.0,-9.3,-606.9
clock,slow,35.3,0.0,27.1,0.0
clock,fast,220.0,0.0,9.5,0.0
final,slow,23.4,0.0,15.7,0.0
final,fast,210.3,0.0,3.0,0.0
clock,slow,35.3,0.0,27.1,0.0
clock,fast,220.0,0.0,9.5,0.0
