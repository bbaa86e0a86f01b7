# neutral rehearsal: two inverters of cluster 33 in series into net2469
# (place2469/Y to _43016_/B), which passes the cluster. On the partition of
# run p16-fbc_enc-route the net had 247.3 ps of setup slack at the slow corner
# and 200.4 ps of hold slack at the fast corner, the widest margins in the
# candidate list. The cluster and the net must be chosen again on each new
# database from make fbc_enc-spare-candidates.
create_net eco_rehearsal_0
create_net eco_rehearsal_1
connect spare_c33_inv_0 A net2469
connect spare_c33_inv_0 Y eco_rehearsal_0
connect spare_c33_inv_1 A eco_rehearsal_0
connect spare_c33_inv_1 Y eco_rehearsal_1
reconnect _43016_ B eco_rehearsal_1
