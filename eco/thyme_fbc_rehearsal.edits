# neutral rehearsal: two inverters of one spine cluster in series into the D
# input of an APB read data register, a pclk path of 10 ns. The cluster and
# the net must be chosen again on the spared top from
# make thyme_fbc-spare-candidates.
create_net eco_rehearsal_0
create_net eco_rehearsal_1
connect spare_c00_inv0 A _36119_
connect spare_c00_inv0 Y eco_rehearsal_0
connect spare_c00_inv1 A eco_rehearsal_0
connect spare_c00_inv1 Y eco_rehearsal_1
reconnect u_apb.prdata[5]$_SDFF_PN0_ D eco_rehearsal_1
