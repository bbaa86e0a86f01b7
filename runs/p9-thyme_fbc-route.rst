p9-thyme_fbc-route
==================

The top was built again from synthesis to GDS on 2026-12-25, on the partition
of p9-fbc_enc-route, with the changes below. As in p8, it was placed, clocked
and routed on views written from the partition's routed database before its
eco (``5_2_route.odb``) to start early, and sign-off read the views of the final
partition. The abstract of both partition databases is identical byte for
byte. The stages ran in ``build/thyme_p9``. The eco's route did not converge
within the session and was stopped, so sign-off ran on the routed database
without the eco, filled by the final stage in ``build/thyme_fbc`` and streamed
with the final partition's layout.

Changes
-------

Write data select
  Sign-off of p8-thyme_fbc-route missed setup at SS by 146.7 ps on 112 bits of
  the write data register. The path ran from the head entry of the data order
  through four levels of decode and a 72 fF select net to the and-or select of
  the 256 bits (``u_combiner.head[4]`` to ``u_wdata.q[163]``, 352 ps of decode
  at SS). The one-hot select is now registered from the values that the head
  entry and the beat register take next (specification, section RTL freeze).
  Bench, coverage, mutants and the four-state reset check pass on the new RTL.
  At placement ``u_wdata`` no longer appears among the worst paths, and the
  new select registers have +18.1 ps from ``m_axi_wready``.

Channel straps
  The VSS drop of 3.11% sat at a ``pclk`` buffer on the outermost row of the
  channel. The spine's M5 straps stopped at the partitions' 1 um grid halo,
  which left the channel rows' outer rails (VSS at y = 156.06 um) without a
  strap, fed only from the spine 80 um away. The halo is now 0.3 um on the
  north and south sides, and the straps cross every channel rail.

APB leaves
  The APB block's leaves of 43 to 50 um ran along the channel and reached
  74.3 ps of clock slew at TT. They are now split beyond 30 um, where the
  spine's leaves are split beyond 50 um.

Eco hold repair
  In p8 the eco's hold repair put two ``HB4xp67`` cells on ``ev1_data[37]``,
  whose routed wires gave them 190 ps and 115 ps at SS. Hold repair in the eco
  now uses buffers, keeps 20 ps of setup, and slew is repaired again after it
  with a 10% margin. On the routed database of p8 this eco estimated setup at
  -66.0 ps at SS, where p8's own eco ended at -228.1 ps at sign-off.

Tree, route and eco
-------------------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - tree
     - 125 long leaves split, 746 port-register delay buffers, taps at 190.8 to
       192.5 ps, 5,469 hold buffers (5.5%)
   * - global route
     - no overflow in 24 minutes, setup -184.2 ps at SS on ``ev1_data[49]``
       into the east station through two ``HB4xp67`` cells of the tree stage
       (163 ps and 206 ps), hold -36.9 ps at FF
   * - detailed route
     - 43 minutes, 31,998 to 0 markers in 19 passes
   * - eco, before repair
     - setup -167.7 ps at SS, hold -31.2 ps at FF on 619 endpoints
   * - eco
     - 341 delay cells on missed setup paths made plain buffers, the spine's
       tap on ``BUFx8`` (tap spread 8.2 ps at SS in place of 15.5 ps), 552 hold
       buffers, 73 delay cells ahead of register inputs fed from partition
       outputs; 1,713 cells and 3,610 nets changed
   * - eco route
     - stopped: the first two sessions ended on a pin without access after
       two passes each (13 minutes a session), and the third went from
       24,512 to 8,383 markers in seven passes and 59 minutes

Eco route
---------

Each session of the eco's detailed route starts from the repaired database.
The first two stopped on a pin without access, on nets that the eco had not
touched, after two passes each::

    session 1  [ERROR DRT-1231] Pin u_busy.last\[44\]$_DFFE_PP_/SI does not have access point
               [ERROR DRT-1231] Pin g_encoder\[3\].g_south.u_stream_repeater.u_out_data.q\[19\]$_DFF_P_/SE does not have access point
    session 2  [ERROR DRT-1231] Pin g_encoder\[3\].g_south.u_stream_repeater.u_out_data.q\[19\]$_DFF_P_/SE does not have access point
    session 3  24,512  10,680  9,075  8,625  8,523  8,470  8,383

Session 1 named two pins, and the script listed only the first, so session 2
stopped on the second. The script now lists every pin that a session names.
The eco of p8-thyme_fbc-route started its route at 5,933 markers with 2,401
changed nets; this one started at 24,512 with 3,610 changed nets and 1,897
wires removed, and its count fell by under 2% a pass after the third. The
markers were not read before the run was stopped, so their cause is open. The
eco's own estimate after repair was not read either.

Sign-off without the eco
------------------------

The routed database before the eco was filled by the final stage, streamed,
and signed off with the final partition's views.
``signoff run signoff/thyme_fbc.toml -D views=build/thyme_fbc/views_final``
ended in SIGNOFF FAIL after 26 minutes, with 24 checks passed::

    fail setup/func/SS: -0.23778 ns (at least 0), ev1_data[49] to g_encoder[1].u_station.u_out_data.q[49]$_DFF_P_/D; 523 of 46035 endpoints miss, by 25.88 ns in all
    fail hold/func/FF: -0.006188 ns (at least 0), g_encoder[0].g_north.u_wr_repeater.g_gated.u_data.q[34]$_DFF_P_/QN to u_combiner.g_encoder[0].g_buffer[2].g_beat[0].g_first.stored_addr[28]$_DFF_P_/D; 12 of 44121 endpoints miss
    fail slew/func/SS: 265 pins over; worst _40642_/Y 0.406 ns (at most 0.32), _40661_/Y 0.3981 ns (at most 0.32)
    pass slew/func/TT: 50.743 ps (at most 60), u_combiner.u_wdata.q[139]$_DFF_P_/CLK; 0 of 14956 pins over
    pass port_skew/func/SS/clk: 0.037046 ns (at most 0.04445), g_encoder[0].u_station.u_out_data.q[23]$_DFF_P_/CLK at 0.5144, mean 0.5514; 0 of 1685 port registers over
    pass drop/VSS: 0.78743 % (at most 1.5), 5.51 mV at clkbuf_0_g_encoder[0].u_station.u_out_data.gated_clk (105.246, 278.1)
    pass drop/VDD: 0.74743 % (at most 1.5), 5.23 mV at port_delay9793 (137.7, 292.95)
    pass fbc_enc: build/signoff/fbc_enc/report.json says PASS
    fail pending/*: nothing fails under the pending row thyme_fbc:ir: remove the row
    SIGNOFF FAIL thyme_fbc (not signed off): 24 passed; failed: ir, clocks, levels, record; open: slack, electrical

Clocks, IR drop and levels now pass, and failed only on their pending rows,
which were removed. The record check failed because ``runs/signoff.csv`` held
the figures of p8. The run was repeated with ``--record`` on the same layout.

::

    SIGNOFF OPEN thyme_fbc (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The setup miss is led by the eviction inputs of the stations (424 of the 523
endpoints), most of all the north-east one, through the two ``HB4xp67`` cells
that the tree stage's hold repair put on their long wires. The eco's first step
makes such cells plain buffers (341 of them in this run's eco, which was not
routed). The write data register still misses, by 76.5 ps on 24 endpoints
where p8 missed by 146.7 ps on 112; its paths were not read in this session.
The 265 slew pins and the hold misses of up to 6.2 ps are what the eco's
repair works on, and its result was not signed off. DRC on its sample, LVS,
gatesim, power, rtl, equiv, macros, routing, bench, coverage and mutants pass.

.. list-table::
   :header-rows: 1

   * - check
     - p8-thyme_fbc-route (with eco)
     - this run (without eco)
   * - setup at SS
     - -228.1 ps on 1,052 endpoints
     - -237.8 ps on 523 endpoints
   * - write data register at SS
     - -146.7 ps on 112 endpoints
     - -76.5 ps on 24 endpoints
   * - hold
     - met (+3.4 ps)
     - -5.6 ps at SS, -6.2 ps at FF
   * - slew at SS, pins over 320 ps
     - 68, worst 471 ps
     - 265, worst 406 ps
   * - clock-pin slew at TT
     - 74.3 ps on 34 APB pins
     - 50.7 ps, met
   * - IR drop, VSS and VDD
     - 3.11% and 0.73%
     - 0.79% and 0.75%, met
   * - tap spread at SS, TT, FF
     - 7.4, 8.4, 9.2 ps
     - 15.6, 14.5, 13.6 ps (no eco tap trim)

Flat timing and targets
-----------------------

``scripts/flat_timing.sh`` on the sign-off netlists and parasitics of this
top and the partition of p9-fbc_enc-route:

.. list-table::
   :header-rows: 1

   * - figure
     - func, SS
     - func, FF
   * - setup WNS
     - -176.4 ps
     - +42.9 ps
   * - hold WNS
     - -17.9 ps
     - -31.5 ps
   * - clock insertion
     - 186.4 to 680.6 ps
     - 120.2 to 420.3 ps
   * - register arrival spread
     - 494.1 ps
     - 300.2 ps
   * - hold into the partitions, spine to port registers
     - +164.9 ps
     - +77.4 ps
   * - hold out of the partitions
     - -17.9 ps
     - -2.9 ps

The worst setup paths are the eviction inputs above. The worst hold path at
FF is ``ev3_line[10]`` into the south-east station's skid register, an input
that the eco repairs. Hold between spine stations and partition port registers
on different taps reads +164.9 ps into the partitions and -17.9 ps out of them
at SS, and +77.4 ps and -2.9 ps at FF, before the eco's 15 ps partition-output
margin.

``scripts/targets.py`` then read IR drop across both levels at 1.13% on VDD and
1.21% on VSS, both met, so the ``ir_drop`` row was removed. Partition
utilization is 55.98%, insertion 680.6 ps and register arrival spread 494.1 ps.
The tap report gave 15.6 ps at SS, 14.5 at TT and 13.6 at FF.
``scripts/top_scan_shift.sh`` on this top and the partition of p9-fbc_enc-route
passed in 341 s, with 879,815 bits checked with capture and 0 mismatches.

What is open
------------

The eco has to route. Its start of 24,512 markers against 5,933 in p8 was not
explained in this session, and the eco's setup and hold on the extracted
parasitics were not read. The eviction inputs need hold delay that the slow
corner can carry: the window between the tree stage's hold repair and the
490 ps input budget is narrow, and delay cells on the input wires break it.
