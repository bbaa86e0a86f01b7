p9-fbc_enc-route
================

The partition was built again from the floorplan to GDS on 2026-12-25, with
three changes that answer the misses of p8-fbc_enc-route: every clock gate is
balanced against the mean register arrival in the tree stage, sparse leaves
are split, and one more strap pair runs along the east edge. The eco repairs
slew with a margin. Synthesis was reused, since the partition's RTL did not
change. Four threads ran up to placement and eight from the tree on.

Tree stage
----------

Sign-off of p8-fbc_enc-route found the write former's and the header
registers' gated branches up to 50.0 ps ahead of the mean register arrival at
SS, against the 44.45 ps port-skew window::

    fail port_skew/func/SS/clk: 0.050011 ns (at most 0.04445), u_write_former.g_half[0].slots[2]$_DFF_P_/CLK at 0.2357, mean 0.2857; 40 of 7606 port registers over

The tree builder takes each gate's clock pin as a sink at a depth of its own
choosing, as it did the tracker key gates. The key balancing of p8 is now
applied to every other gate, with delay only: a gate whose registers are more
than 15 ps early gets one ``BUFx12f`` ahead of its clock pin for each 17 ps.
On placement estimates the 27 gates ranged from 41.2 ps early to 17.6 ps late,
and 7 gates got 12 buffers between them.

The two leaves with 67.6 ps of clock slew at TT held 10 size registers of the
write former each. Their buffers stood 40 um from their flops, so buffer and
flops spanned 82 to 84 um, and the leaves' sink spans alone (41 to 44 um) did
not show it. A leaf whose buffer and flops span more than 70 um is now split
into k-means clusters of at most 25 um, each with a copy of the buffer at the
same level. The first version also split nets above the leaves, and on the
database of p8-fbc_enc-route that made two analyzer branches 94 ps late; the
split is now limited to nets that drive flops only. It split the four leaves
of the two ``pack_clock`` branches (5 copies).

::

    long leaves split: 4, 5 copies
    tracker keys: target 303.3 ps, 22 gates moved up, 24 delay buffers, keys now -8.4 to 29.9 ps off
    gated branches: target 304.2 ps, 27 gates from 41.2 ps early to 17.6 ps late, 7 gates delayed by 12 buffers

East strap pair and port slew
-----------------------------

The VSS drop of p8 (0.502%) sat at a clock buffer on rails east of the last
regular strap pair, which ends 4.4 um short of the core's east edge. One more
pair now runs 0.5 um inside that edge. The abstract changes with it, so the top
was built on this partition's views.

The one slew miss of p8 was the inverter that drives ``wr_data[38]`` into its
10 fF port load (325.9 ps against 320 ps). The eco's ``repair_design`` now
works to a 10% margin.

Route
-----

Global route had no overflow, with setup +9.4 ps at SS and hold -8.5 ps at FF.
Detailed routing took 51 minutes, 25 of them on the last two markers::

    16,014  3,216  2,741  157  11  8  8  2 ... 2  1  2  0

Before the eco, the extracted parasitics gave setup -2.5 ps at SS and hold
-10.6 ps at FF on 46 scan inputs. The eco added 53 cells and changed 104 nets.
Its route needed three sessions, since the first two stopped on a pin without
access on nets that it had not touched::

    session 1  [ERROR DRT-1231] Pin u_encode_path.u_packer.pack_write_data\[62\]$_DFF_P_/SE does not have access point
    session 2  [ERROR DRT-1231] Pin u_header_tracker.flight_hit\[4\]$_SDFFE_PN0P_/D does not have access point
    session 3  719  241  244  1  1  0

Sign-off
--------

``signoff run signoff/fbc_enc.toml --record`` on the final layout ended in
SIGNOFF FAIL after 15 minutes, with 24 checks passed. The only failures were
the three pending rows of p8, which had nothing left to excuse::

    fail pending/*: nothing fails under the pending row fbc_enc:clocks: remove the row
    pass port_skew/func/SS/clk: 0.030267 ns (at most 0.04445), u_encode_path.u_packer.align_offset[1]$_DFFE_PP_/CLK at 0.2595, mean 0.2898; 0 of 7606 port registers over
    pass slew/func/TT: 47.365 ps (at most 60), u_encode_path.u_packer.align_offset[1]$_DFFE_PP_/CLK; 0 of 7606 pins over
    pass slew/func/SS: 0 pins over; worst _35165_/Y 0.3161 ns (at most 0.32)
    pass drop/VDD: 0.38429 % (at most 0.5), 2.69 mV at macro_clock_buffer_5 (54.324, 133.11)
    pass drop/VSS: 0.41771 % (at most 0.5), 2.92 mV at macro_clock_buffer_5 (54.324, 132.84)

The rows were removed and ``signoff run signoff/fbc_enc.toml`` was run again
on the same layout.

::

    SIGNOFF PASS fbc_enc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The partition is signed off. DRC ran, as at every run of this command, on a
sample of 36 of the die's 150 windows.

.. list-table::
   :header-rows: 1

   * - check
     - p8-fbc_enc-route
     - this run
   * - setup and hold, every mode and corner
     - met (+7.1 ps, +3.7 ps)
     - met (+5.5 ps, +3.4 ps)
   * - port skew at SS
     - 50.0 ps (write-former branches early)
     - 30.3 ps
   * - clock-pin slew at TT
     - 67.6 ps on 9 pins
     - 47.4 ps
   * - slew at SS, pins over 320 ps
     - 1, 326 ps
     - 0, worst 316 ps
   * - IR drop, VDD and VSS
     - 0.39% and 0.50%
     - 0.38% and 0.42%
   * - hold buffers
     - 1.8% of cell area
     - 1.9%
   * - utilization after routing
     - 55.9%
     - 56%
   * - verdict
     - SIGNOFF OPEN
     - SIGNOFF PASS

``scripts/scan_shift.sh`` on the final netlist passed in 378 s: four chains of
1,901 flops, 129,268 bits checked, 0 mismatches. The top of p9-thyme_fbc-route
was built on this partition.
