p8-thyme_fbc-route
==================

The top was built again from synthesis to GDS on 2026-12-25, with the skid
buffer change of the RTL (specification, section RTL freeze), on the partition
of p8-fbc_enc-route. To start before that partition's eco had finished, the
top was placed, clocked and routed on views written from the partition's
routed database before its eco (``5_2_route.odb``). The abstract of that
database and of the final partition are identical byte for byte, and the
timing views differ by at most 1.5 ps, except ``in_data[110]``, which gained a
hold buffer in the partition's eco (28 ps). Sign-off read the views of the
final partition. The stages ran in ``build/thyme_p8``, which then became
``build/thyme_fbc``, and the GDS was streamed with the final partition's
layout.

Tree, route and eco
-------------------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - tree
     - 520 port-register delay buffers, taps at 190.3 to 191.3 ps, 5,242 hold
       buffers (5.3%)
   * - global route
     - no overflow, setup -115.2 ps at SS on ``ev1_data`` into the east
       station, hold -40.1 ps at FF
   * - detailed route
     - 48 minutes, 33,832 to 0 markers in 19 passes
   * - eco, before repair
     - setup -148.6 ps at SS (TNS -10,191 ps), hold -37.2 ps at FF on 588
       endpoints
   * - eco
     - 309 delay cells on missed setup paths made plain buffers, the spine's
       tap on ``BUFx10`` (tap spread 7.6 ps at SS in place of 10.6 ps), 874
       hold endpoints repaired, 716 delay cells ahead of hold endpoints that
       repair left, 221 ahead of register inputs fed from partition outputs;
       1,206 cells and 2,401 nets changed
   * - eco route
     - one session, 5,933 to 0 markers in 7 passes

Sign-off
--------

``signoff run signoff/thyme_fbc.toml -D views=build/thyme_fbc/views_final
--record`` ended in SIGNOFF FAIL after 36 minutes::

    fail setup/func/SS: -0.22807 ns (at least 0), ev1_data[37] to g_encoder[1].u_station.u_skid_data.q[37]$_DFF_P_/D; 1052 of 45951 endpoints miss, by 48.57 ns in all
    fail setup/func/TT: -0.021381 ns (at least 0), ev1_data[37] to g_encoder[1].u_station.u_skid_data.q[37]$_DFF_P_/D; 4 of 45951 endpoints miss, by 0.04564 ns in all
    fail slew/func/SS: 68 pins over; worst _51633_/A2 0.4706 ns (at most 0.32), _49166_/B1 0.4706 ns (at most 0.32)
    fail slew/func/TT: 74.346 ps (at most 60), u_apb.g_surface[6].u_header_base_low.q[8]$_DFF_P_/CLK; 34 of 14928 pins over
    fail drop/VSS: 3.106 % (at most 1.5), 21.7 mV at delaybuf_3_pclk (220.32, 156.06)
    fail pending/*: nothing fails under the pending row thyme_fbc:macros: remove the row
    SIGNOFF FAIL thyme_fbc (not signed off): 23 passed; failed: macros, ir, clocks; open: slack, electrical, levels

The ``macros`` check now passes on its own, since the abstract no longer
changes with the partition's routing, and its pending row is gone. Hold is met
at every corner (+3.4 ps). DRC on its sample, LVS, gatesim, power, rtl, equiv,
bench, coverage, mutants and routing pass.

.. list-table::
   :header-rows: 1

   * - check
     - p6-thyme_fbc-route
     - this run
   * - setup at SS
     - -125.0 ps on 518 endpoints
     - -228.1 ps on 1,052 endpoints
   * - hold
     - -7.0 ps at SS on 6 endpoints
     - met (+3.4 ps)
   * - slew at SS, pins over 320 ps
     - 21, worst 363 ps
     - 68, worst 471 ps
   * - clock-pin slew at TT
     - 53.8 ps, met
     - 74.3 ps on 34 APB pins
   * - IR drop, VSS
     - 0.64%, met
     - 3.11%
   * - macros
     - failed (views newer than the layout)
     - met
   * - tap spread at SS, TT, FF
     - 20.5, 19.0, 17.7 ps
     - 7.4, 8.4, 9.2 ps

What went wrong
---------------

The worst setup path carries two ``HB4xp67`` delay cells that the eco's hold
repair added, 190 ps and 115 ps at SS, the first driving 10 fF of wire with a
181 ps slew. The eco turned the earlier delay cells on that path into plain
buffers, and its hold repair then put new ones on the same input. Repair
estimates a new net from placement, and the routed wire of a weak delay cell
came out far longer. The input budget leaves about 254 ps at SS on this path,
because the reference register of the 490 ps budget sits 95 ps after the
station's registers. Hold repair on the eviction inputs wants strong buffers
rather than the kit's ``HB*xp67`` cells, and a setup margin in the eco.

The VSS drop sits at a ``pclk`` delay buffer that the tree builder placed at
the east end of the channel between the partition rows, 70 um from the
spine's straps. The channel's rows have M1 and M2 rails but no strap of their
own, and in p6-thyme_fbc-route no such cell sat that far out. The channel
needs straps, or a keep-out beyond the APB pins.

The slew misses at SS follow the eco's 1,206 new cells and the same estimates.
The clock slew at TT is on the APB block's registers, whose ``pclk`` leaves
the long-leaf split does not reach.

Other checks
------------

``scripts/top_scan_shift.sh`` on this top and the partition of
p8-fbc_enc-route passed in 444 s, with 879,269 bits checked with capture and
0 mismatches. The tap report (``scripts/tap_report.sh`` on the sign-off
parasitics) gave a spread of 7.4 ps at SS (``u_enc0`` to ``u_enc1``), 8.4 ps at
TT and 9.2 ps at FF.
