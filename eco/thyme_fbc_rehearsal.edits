# neutral rehearsal: two inverters of one spine cluster in series into _36119_
# (_62049_/Y to the D input of APB read data bit 5), a pclk path. On release
# 1.0 the net had 2,251.1 ps of setup slack at the slow corner and 77.5 ps of
# hold slack at the fast corner. The cluster and the net must be chosen again
# on the spared top from make thyme_fbc-spare-candidates.
create_net eco_rehearsal_0
create_net eco_rehearsal_1
connect spare_c00_inv_0 A _36119_
connect spare_c00_inv_0 Y eco_rehearsal_0
connect spare_c00_inv_1 A eco_rehearsal_0
connect spare_c00_inv_1 Y eco_rehearsal_1
reconnect u_apb.prdata[5]$_SDFF_PN0_ D eco_rehearsal_1
