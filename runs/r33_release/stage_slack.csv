grt,slow,23.7,0.0,17.2,0.0
grt,fast,214.4,0.0,-15.2,-424.7
eco_in,slow,25.4,0.0,6.4,0.0
eco_in,fast,214.7,0.0,-19.0,-651.1
eco_out,slow,25.4,0.0,6.4,0.0
eco_out,fast,214.7,0.0,3.6,0.0
place,slow,73.2,0.0,30.7,0.0
place,fast,294.3,0.0,-9.3,-664.5
clock,slow,31.0,0.0,18.3,0.0
clock,fast,217.9,0.0,9.6,0.0
final,slow,25.4,0.0,6.4,0.0
final,fast,214.7,0.0,3.6,0.0
