eco: cannot read the patch line 'wire eco_bad_net_1 eco_bad_net_2'
