p6-thyme_fbc-route
==================

The top was built again from synthesis to GDS on 2026-12-25 in
``build/thyme_fbc``, with the grid, eco stage, lockup latches and port-register
balancing of p5-thyme_fbc-route, on the layout and views of
p6-fbc_enc-route. It is the first full top on the partition abstract with its
supply straps in 1.08 um pieces. It was then signed off in full with the views
of p7-fbc_enc-route, and its GDS was streamed again with that partition's
layout, since p7-fbc_enc-route is the partition of the current flow.

Long clock leaves
-----------------

In p5-thyme_fbc-route the clock slew at TT was 84.5 ps on 27 pins (limit
60 ps), all on the header registers of encoder 2. Under that clock gate the
tree builder had made leaves up to 88 um long with 6 to 9 sinks, although
its cluster diameter is 40 um. The tree stage now shares each leaf whose sinks
span more than 50 um with copies of its buffer at the same level, one for every
40 um of span, each at the centroid of its run of sinks. This split 122
leaves. The partition's key leaves use the same procedures
(``flow/common/clock_split.tcl``).

Tree stage
----------

.. list-table:: ``build/thyme_fbc/reports/4_cts_insertion.txt`` (placement estimate at SS)
   :header-rows: 1

   * - figure
     - p5-thyme_fbc-route (``h_eco_clk``)
     - this run
   * - partition insertion from the views
     - 396.8 ps
     - 352.7 ps
   * - spine insertion as built
     - 323.3 ps
     - 354.0 ps
   * - spine delay buffers
     - 4
     - 0
   * - delay buffers ahead of early port registers
     - 118
     - 675
   * - tap arrivals
     - 188.6 to 191.7 ps
     - 191.3 to 191.5 ps

The port-register step inserted 665 buffers in its first pass. It had run
``estimate_parasitics`` after each buffer, and the stage did not finish in
55 minutes. The count of each driver's buffers is fixed at the start of a
pass, so the estimate now runs once a pass, with the same buffers placed, and
the stage took about 20 minutes.

Route and eco
-------------

Global route had no overflow, with setup -63.7 ps at SS (TNS -1,290.7 ps)
and hold -18.5 ps at FF. Detailed routing took 48 minutes::

    32,389  7,236  6,346  303  51  22  19  19  1 (15 passes)  0

Before the eco, on the extracted parasitics, setup was -73.7 ps at SS (TNS
-2,825 ps) and hold -23.7 ps at FF on 223 endpoints. The eco made 23 hold
cells on missed setup paths plain buffers, added 6 slew buffers on 27 nets,
resized 130 cells and put 125 delay cells ahead of the hold endpoints that
repair left (RSZ-0064, -25.3 ps on the south station's skid registers); 280
cells in all, and 586 nets routed again. Its route needed three sessions::

    session 1  [ERROR DRT-1231] ... g_beat\[0\].stored\[115\]$_DFF_P_/SI does not have access point  (net _12033_)
    session 2  [ERROR DRT-1231] ... g_beat\[3\].stored\[45\]$_DFF_P_/SE does not have access point   (net net8523)
    session 3  3,674  198  95  3  3  6  0, in 11 minutes

The final database has 92,958 cells (13,565 um2), 5,072 hold buffers (5.1% of
cell area) and 6.6% SLVT cells.

Sign-off
--------

``signoff run signoff/thyme_fbc.toml -D views=build/thyme_fbc/views_p7
--record`` ended in SIGNOFF FAIL after 45 minutes. The clocks, ir and drc
checks now pass, and their pending rows, with those for record, held nothing
any more and are gone::

    pass slew/func/TT: 53.781 ps (at most 60), u_record_crossing.u_missing_sync.stage1[2]$_SDFF_PN0_/CLK; 0 of 14928 pins over
    pass port_skew/func/SS/clk: 0.03448 ns (at most 0.04445), u_combiner.u_wdata.q[223]$_DFF_P_/CLK at 0.5003, mean 0.5348; 0 of 1657 port registers over
    pass drop/VDD: 0.77143 % (at most 1.5), 5.4 mV at leaf_split_102_0 (132.678, 137.43)
    pass drop/VSS: 0.64486 % (at most 1.5), 4.51 mV at clkbuf_1_0_0_clock_spine_regs (132.624, 137.7)
    fail setup/func/SS: -0.12499 ns (at least 0), ev0_line[9] to g_encoder[0].u_station.u_out_data.q[137]$_DFF_P_/D; 518 of 45951 endpoints miss, by 18.02 ns in all
    fail hold/func/SS: -0.007011 ns (at least 0), u_enc0/wr_data[38] to g_encoder[0].g_north.u_wr_repeater.g_gated.u_data.q[78]$_DFF_P_/D; 6 of 44037 endpoints miss
    fail slew/func/SS: 21 pins over; worst _40060_/Y 0.3626 ns (at most 0.32), _40120_/Y 0.3572 ns (at most 0.32)
    fail lef/fbc_enc: 11 differences from the LEF that the layout was made with: the obstructions on LVTN, the obstructions on LVTP, ...
    note: the deck ran on 155 of the die's 775 windows; --seed draws others

.. list-table::
   :header-rows: 1

   * - check
     - p5-thyme_fbc-route
     - this run
   * - setup at SS
     - -70.3 ps on 94 endpoints
     - -125.0 ps on 518 endpoints
   * - hold
     - +3.2 ps at FF
     - -7.0 ps at SS on 6 endpoints
   * - clock-pin slew at TT
     - 84.5 ps on 27 pins
     - 53.8 ps, met
   * - port skew at SS
     - met
     - met (34.5 ps)
   * - IR drop, VDD and VSS
     - 3.69% and 4.03%
     - 0.77% and 0.64%, met
   * - slew at SS, pins over 320 ps
     - 26
     - 21, worst 363 ps
   * - deck
     - not run on the new grid
     - passes on its sample
   * - LVS, gatesim, power, rtl, equiv, mutants, coverage
     - pass
     - pass

The hold misses and the macros failure come from judging a top built on the
views of p6-fbc_enc-route with those of p7-fbc_enc-route. The setup miss grew
with the 675 port-register delay buffers, which move the mean arrival that
the port budgets count from. The top is to be built again on the partition
of the current flow. With the partition's 0.64% and 0.59%, the drop across
both levels is 1.41% on VDD and 1.24% on VSS, within the 2% target
(``make targets``).

Flat timing (``make flat-timing``) on the two sign-off layouts read setup
-78.2 ps and hold -27.0 ps at SS, hold -7.7 ps at FF, clock insertion up to
630.8 ps and register arrivals spread over 449.9 ps at SS. The tap report on
the sign-off parasitics gave a spread of 20.5 ps at SS (u_enc1 199.3 ps, spine
tap 178.8 ps), 19.0 ps at TT and 17.7 ps at FF.

``scripts/top_scan_shift.sh`` on the final top and the partition netlist of
p7-fbc_enc-route passed: 788,635 bits shifted and 879,269 bits checked with
capture, 0 mismatches, in 545 s.
