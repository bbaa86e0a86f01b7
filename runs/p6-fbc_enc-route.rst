p6-fbc_enc-route
================

The partition of p5-fbc_enc-route was taken from its placed and stitched
database through a new tree, global route, detailed route, eco, fill and GDS
on 2026-12-25 (eight threads from the tree on). Only the tree stage changed.

Tracker key clocks
------------------

Between placement and the tree, the column over the header tracker's compare
logic gained 196 16x clock buffers, a root and two leaves for each of the 64
key clock gates (25 flops each). Three settings of the tree builder left them
in place (p5-fbc_enc-route). The builder is now told to leave the 64 key clock
nets alone (``set_cts_config -skip_nets``), and the key gates are 4x cells that
drive their flops directly.

.. list-table:: Row area taken by cells, y = 20 to 95 um
   :header-rows: 1

   * - x (um)
     - 78 to 84
     - 84 to 90
     - 72 to 78
   * - placement
     - 59.3%
     - 58.7%
     - 57.4%
   * - tree of p5-fbc_enc-route
     - 69.9%
     - 66.1%
     - 58.9%
   * - this tree
     - 65.1%
     - 62.9%
     - 58.2%

The tree stage gave the same database on six threads and on eight. The key
flops' clock slew at TT on the placement estimate is 109 ps, against 35 ps
behind the trees and the limit of 60 ps. On the same estimate, stronger gates
read 97 ps (5x), 81 ps (6.67x) and 76 ps (8x), and a single 16x buffer at each
key's centre 68 ps, so none of them meets the limit either.

Detailed route
--------------

Global route ended with no overflow and, at its estimate, setup +7.5 ps at SS
and hold +0.9 ps at SS and -11.9 ps at FF, with 1,658 hold buffers (2.0% of
cell area). Detailed routing converged in 48 minutes::

    pass              0       1      2      3     4    5
    p5-fbc_enc-route  20,420  5,877  4,970  1,954 1,583 1,375
    this run          17,366  3,474  2,778  228   9    0

    [INFO ANT-0001] Found 0 pin violations.

Eco
---

The first eco stopped in its detailed route on a scan-enable pin that the eco
had not touched::

    [ERROR DRT-1231] Pin u_header_tracker.entry_last\[10\]$_SDFF_PP0_/SE does not have access point

The eco now takes that net's wires off and routes again, up to four times, as
the top's eco does. On the second attempt it took off
``scan_en_tree_0_125_net`` and went on (843 markers after the first pass).

The eco's route then ended after its last pass with 239 markers, 164 of them
against VDD or VSS, mostly M1 and M2 spacing, spread over the core. The eco
added 6 slew buffers and 31 hold buffers in 2,731 s, and fill and the GDS
followed.

Sign-off, in part
-----------------

A full ``signoff run`` did not fit in the session. ``signoff run --only
slack,clocks,electrical,ir,routing`` on the final database gave::

    figures: wire_length_um=3.7455e+05 period_ns=0.889 setup_slack_ns=0.006169 hold_slack_ns=0.003911
    fail port_skew/func/SS/clk: 0.077889 ns (at most 0.04445), u_header_tracker.g_key[58].sb[14]$_DFF_P_/CLK at 0.2155, mean 0.2934; 116 of 7606 port registers over
    fail slew/func/TT: 153.26 ps (at most 60), u_header_tracker.g_key[33].half[1]$_DFF_P_/CLK; 955 of 7606 pins over
    fail drop/VDD: 0.64271 % (at most 0.5), 4.5 mV at u_encode_path.u_staging.g_pair[1].u_low.u_macro (5.26, 15.024)

.. list-table::
   :header-rows: 1

   * - check
     - p3-fbc_enc-route
     - this run
   * - setup and hold, every mode and corner
     - hold -39.4 ps at FF on 14 scan inputs
     - met (setup +6.2 ps, hold +3.9 ps)
   * - slew at SS, pins over 320 ps
     - 62, worst 678 ps
     - 3, worst 338 ps
   * - port skew at SS
     - 64.9 ps
     - 77.9 ps
   * - clock-pin slew at TT
     - 156 ps on 31 pins
     - 153 ps on 955 pins
   * - IR drop, VDD and VSS
     - 1.08% and 1.14%
     - 0.64% and 0.59%
   * - routing
     - passes
     - passes

Timing, slew and IR improved, with the clock guides kept on M4 and M5 and the
eco's repair. The key flops now miss both clock checks: without a tree their
clock arrives 78 ps before the mean and with 153 ps of slew, as the estimate
warned. The next tree must give each key a driver near its flops, for example
one or two leaf buffers placed by the script at the key's flops, without the
root that the builder adds, and the eco's route must end clean. The deck, LVS,
rtl, equiv, power, gatesim and the other checks were not run on this database.

The deck was run afterwards on its own (``signoff run --only drc``, 223 s).
On the 36 of 150 windows that it samples it found no marker outside the 13
rules that stock blocks also break, so the 239 router markers of the eco did
not show up as rule errors there. Its only failure was the pending row for
drc, which then had nothing to hold::

    fail pending/*: nothing fails under the pending row fbc_enc:drc: remove the row
    note: the deck ran on 36 of the die's 150 windows; --seed draws others
    note: 12834 markers lie in 13 rules that stock blocks break too, and are not judged

The eco's route had stopped on DRT-1231 and been started again in the same
session, and from its fifth pass on no pass changed a marker, each taking no
time. The top's eco of p5-thyme_fbc-route behaved the same way (1,477 markers,
mostly shorts between nets). The retry now ends the session and routes again
in a new one, with the net's wires taken off first (p7-fbc_enc-route).
