# neutral rehearsal: two inverters of cluster 5 in series into _37129_
# (_63509_/Y to _63510_/A2), in the combiner 16 um from the cluster. On the
# final database of run p19-thyme_fbc-route the net had 234.9 ps of setup
# slack at the slow corner and 204.4 ps of hold slack at the fast corner. The
# cluster and the net must be chosen again on each new database from make
# thyme_fbc-spare-candidates.
create_net eco_rehearsal_0
create_net eco_rehearsal_1
connect spare_c05_inv_0 A _37129_
connect spare_c05_inv_0 Y eco_rehearsal_0
connect spare_c05_inv_1 A eco_rehearsal_0
connect spare_c05_inv_1 Y eco_rehearsal_1
reconnect _63510_ A2 eco_rehearsal_1
