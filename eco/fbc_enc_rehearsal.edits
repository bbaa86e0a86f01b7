# neutral rehearsal: two inverters of cluster 0 in series into net1822
# (place1822/Y to _38284_/B). On release 1.0 with a trial cluster at 70.8,
# 71.0 um the net had 196.5 ps of setup slack at the slow corner and 182.6 ps
# of hold slack at the fast corner. The cluster and the net must be chosen
# again on the spared partition from make fbc_enc-spare-candidates.
create_net eco_rehearsal_0
create_net eco_rehearsal_1
connect spare_c00_inv0 A net1822
connect spare_c00_inv0 Y eco_rehearsal_0
connect spare_c00_inv1 A eco_rehearsal_0
connect spare_c00_inv1 Y eco_rehearsal_1
reconnect _38284_ B eco_rehearsal_1
