p8-fbc_enc-route
================

The partition was built again from synthesis to GDS on 2026-12-25, with the
tracker key leaves clustered in two dimensions and balanced against the mean
register arrival, one more strap pair over the staging column, and an eco
whose repair estimates the nets that it changes. A second eco for the clock
leaves that sign-off still found early or slow was tried on the routed
database and not kept. Four threads ran up to placement and eight from the
tree on.

Tracker key leaves
------------------

In p7-fbc_enc-route the key flops missed port skew (67.6 ps late at SS) and
clock slew (121 ps at TT) on leaves up to 77 um long. A key's 25 flops lie in
the bit slices of the compare and header logic, up to 100 um apart, and a
split along one axis left runs that spanned a key's whole height. Three
changes went into the tree stage:

- The tree builder builds no tree on the key nets but still put its delay
  buffers on 40 of them (42 buffers), each ahead of up to 15 of a key's flops.
  They are taken off before the leaves are made.
- Each key gate drives one ``BUFx6f`` leaf for every cluster of its flops
  within 20 um, found by k-means from the first flop, up to six a gate: 284
  leaves for the 64 keys.
- The key gates' own clock arrivals spread over 110 ps, because the builder
  takes them as sinks at depths of its own choosing. A key more than 10 ps late
  has its gate moved up one tree level where the gate's enable keeps the slack
  for it (22 gates), and a key more than 10 ps early gets ``BUFx12f`` delay
  buffers ahead of its gate (24 buffers).

.. list-table:: Tree stage, placement estimate at SS
   :header-rows: 1

   * - figure
     - p7-fbc_enc-route
     - this run
   * - key flops off the mean
     - 64 ps early to 68 ps late
     - 8.3 ps early to 30.0 ps late
   * - latest register clock
     - 376.9 ps (``g_key[15]``, behind a builder's buffer)
     - 342.3 ps
   * - largest key-flop clock slew
     - 44.2 ps
     - 32.9 ps
   * - setup, hold after repair
     - +9.0 ps, +6.5 ps
     - +31.7 ps, +6.5 ps
   * - hold buffers
     - 1,920 (2.3%)
     - 1,472 (1.8%)

Staging strap pair and eco parasitics
-------------------------------------

The drop of p7-fbc_enc-route (0.64% and 0.59%) sat at the four staging
macros, whose 0.1 um M4 supply bars the regular strap pairs cross only near
their ends. One more pair now runs over the middle of the staging column.

The eco read the extracted parasitics with no estimate of its own, so repair
fell back to wire-load models for every net that it changed (EST-0027) and saw
neither the wire of a new hold buffer nor that of a slew buffer. The eco now
makes placement estimates first and reads the extracted parasitics over them,
so that only the changed nets are estimated.

Route
-----

Global route had no overflow, with setup +16.2 ps at SS and hold -6.0 ps at
FF. Detailed routing took 36 minutes::

    16,023  3,112  2,709  95  9  9  0

The first eco added 5 slew buffers and 22 hold buffers, and its route ended
clean in one session (456, 223, 225, 9, 0).

Sign-off
--------

``signoff run signoff/fbc_enc.toml --record`` on the final layout ended in
SIGNOFF OPEN after 15 minutes, with 24 checks passed::

    figures: ... cell_area_um2=5977.6 wire_length_um=3.7046e+05 power_mw=56.704 period_ns=0.889 setup_slack_ns=0.007105 hold_slack_ns=0.003682 ...
    fail port_skew/func/SS/clk: 0.050011 ns (at most 0.04445), u_write_former.g_half[0].slots[2]$_DFF_P_/CLK at 0.2357, mean 0.2857; 40 of 7606 port registers over
    fail slew/func/TT: 67.598 ps (at most 60), u_write_former.g_half[0].sizes[26]$_DFF_P_/CLK; 9 of 7606 pins over
    fail slew/func/SS: 1 pins over; worst _35162_/Y 0.3259 ns (at most 0.32)
    pass drop/VDD: 0.387 % (at most 0.5), 2.71 mV at macro_clock_buffer_5 (54.324, 133.11)
    fail drop/VSS: 0.50214 % (at most 0.5), 3.51 mV at clkbuf_4_13_0_u_encode_path.u_ingest.head_clock (97.146, 128.52)

The key flops no longer appear. What is left on the clocks are gated
branches of the write former and the header tracker, whose leaves arrive up
to 50 ps before the mean, and two write-former leaves with 10 sinks each. The
VSS drop sits at a clock buffer 4 um east of the last strap pair, on rails that
are fed from the west only.

.. list-table::
   :header-rows: 1

   * - check
     - p7-fbc_enc-route
     - this run
   * - setup and hold, every mode and corner
     - met (+0.8 ps, +4.1 ps)
     - met (+7.1 ps, +3.7 ps)
   * - port skew at SS
     - 67.6 ps (key flops late)
     - 50.0 ps (write-former branches early)
   * - clock-pin slew at TT
     - 121 ps on 33 pins
     - 67.6 ps on 9 pins
   * - slew at SS, pins over 320 ps
     - 5, worst 336 ps
     - 1, 326 ps
   * - IR drop, VDD and VSS
     - 0.64% and 0.59%
     - 0.39% and 0.50%
   * - utilization after routing
     - 56.1%
     - 55.9%
   * - drc, lvs, rtl, equiv, gatesim, power, bench, mutants, coverage
     - pass
     - pass

``scripts/scan_shift.sh`` on the final netlist passed in 362 s. The top of
p8-thyme_fbc-route was built on this partition.

Clock-leaf eco, not kept
------------------------

A second eco on the routed database (``build/fe_s``) took the remaining clock
misses on directly. Each leaf with more than 55 ps of clock slew at SS got a
copy of its buffer at the centroid of its farther half of sinks (4 leaves),
and each leaf more than 11 ps ahead of the mean register arrival got
``BUFx12f`` delay buffers ahead of it (141 buffers). Its route needed three
sessions, two of which stopped on a pin without access::

    session 1  [ERROR DRT-1231] ... g_key\[35\].surf\[2\]$_DFF_P_/SE does not have access point  (net scan_en_tree_0_190_net)
    session 2  ... g_half\[1\].sizes\[60\]$_DFF_P_/SE  (net scan_en_tree_0_35_net)
    session 3  1,574  334  304  11  0

Repair had placed its hold cells on placement estimates of the new clock
nets, and once they were routed the final report read setup -7.1 ps at SS
and hold -6.6 ps at SS and -20.8 ps at FF, against +7.1 ps and +3.7 ps without
this step. The step was taken out of the eco, and the layout above is the
partition of this run. Delay on early leaves belongs in the tree stage, ahead
of routing and of the eco's hold repair.
