# Trial of the metal-only ECO on release 1.3 (not released): the two inverters
# of spare group g24 put in series on net _017666_, so the function stays.
# The net was chosen by query on release 1.3's routed database. g24 is the
# register file's group, and of the nets of one load whose cells all lie
# within 5 um (Manhattan) of its centre, _017666_ has the largest worst hold
# slack through it (138 ps), with at least 9.1 ns of setup slack, in both
# modes at both corners.
join	spare_cell_g24_inv1	A	_017666_
new_net	metal_trial_inverted	spare_cell_g24_inv1	Y
join	spare_cell_g24_inv3	A	metal_trial_inverted
new_net	metal_trial_restored	spare_cell_g24_inv3	Y
move	_060788_	C	metal_trial_restored
