net eco_bad_net_1
wire eco_bad_net_1 eco_bad_net_2
