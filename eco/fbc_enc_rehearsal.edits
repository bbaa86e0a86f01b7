# neutral rehearsal: two inverters of cluster 0 in series into _18560_
# (_33165_/Y to _33168_/A2), 12 um from the cluster. On the final database of
# run p18c-fbc_enc-route the net had 379.0 ps of setup slack at the slow
# corner and 163.6 ps of hold slack at the fast corner, the widest margins in
# the candidate list. The cluster and the net must be chosen again on each
# new database from make fbc_enc-spare-candidates.
create_net eco_rehearsal_0
create_net eco_rehearsal_1
connect spare_c00_inv_0 A _18560_
connect spare_c00_inv_0 Y eco_rehearsal_0
connect spare_c00_inv_1 A eco_rehearsal_0
connect spare_c00_inv_1 Y eco_rehearsal_1
reconnect _33168_ A2 eco_rehearsal_1
