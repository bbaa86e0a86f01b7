p10-fbc_enc-route
=================

The partition was built from synthesis to GDS on 2026-12-25 at two pixel lanes
(specification, section Throughput), on a resized outline, with its scan
inputs budgeted from the lockup latch's falling edge. Four threads ran up to
placement and eight from the tree on, in ``build/fe_p10``.

Lane count and outline
----------------------

Synthesis gave 30,253 cells at two lanes, where the same RTL at four lanes gave
35,237 (the first synthesis at four lanes, p1-fbc_enc-place, 35,716). Two is
the built count nearest the estimate of about 24,000, so the package sets 2.

The outline now holds the growth from the floorplan to the routed design as
measured on p9-fbc_enc-route, where 5,575 um² of cells at the floorplan became
6,061 um² of cells and taps, 8.7% more, in place of the 1.5% that placement
alone adds::

    outline: cells 4894.8 um2, macros 1779.0 um2, die 96.768 x 144.720 um

The placed design uses 50.4% of the core, and global route read 53%.

Scan inputs
-----------

A review of the clock plan found that the lockup latch in front of each
partition's scan input passes its bit only after the falling edge, so the 45%
input budget (400 ps) ended before the latch opened. The scan inputs are now
budgeted from half the period plus 150 ps, 594.5 ps in functional mode and
5.15 ns in shift, in ``flow/fbc_enc/ports.sdc`` and in the sign-off
configuration.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - stage
     - result
   * - synthesis
     - 30,253 cells in 51 seconds
   * - placement
     - 30,227 cells, setup +98.5 ps at SS, 50.4% of the core
   * - tree
     - tracker keys: 33 gates moved up and 30 delay buffers; 40 other gates
       from 34.4 ps early to 21.6 ps late, 17 of them delayed by 22 buffers;
       1,534 hold buffers (2.1%); setup +19.2 ps at SS, hold +7.9 ps at FF on
       placement estimates
   * - global route
     - no overflow, 53% of the core; setup +10.5 ps at SS, hold -20.9 ps at FF
   * - detailed route
     - 37 minutes, 13,041 markers down to 0
   * - eco, before repair
     - setup +4.5 ps at SS, hold -6.3 ps at FF on 80 scan inputs and 90 data
       inputs
   * - eco
     - 71 cells added, 188 nets changed
   * - eco route
     - every signal net from its guides, 15,298 to 0 markers in seven passes
       and 43 minutes, one session
   * - final
     - setup +15.7 ps at SS, hold +3.1 ps at FF, 53% of the core

Eco
---

The eco first ran with slew repaired to a 10% margin and the route that kept
the signal wires. That route stopped twice on a scan enable pin that the eco
had not touched, the first time after ten minutes::

    [ERROR DRT-1231] Pin u_encode_path.u_analyzer.g_held_row\[1\].held\[15\]$_DFF_P_/SE does not have access point

With every signal net routed from its guides (section Eco route of
p10-thyme_fbc-route) the route ran through in one session (15,155 to 0 markers
in 55 minutes, 44 cells and 86 nets changed), and sign-off then failed on one
pin only::

    fail slew/func/SS: 1 pins over; worst _42736_/D 0.3313 ns (at most 0.32)

That net runs 53 um from an ``AND5x1`` to an ``AND4x1``. The eco had repaired
it to within its 10% margin on the wires of the first route, and the new wires
took it 11.3 ps over the limit. The eco now repairs slew to a 20% margin, and
the eco was run again on the same routed database, adding 71 cells and changing
188 nets.

Sign-off
--------

``signoff run signoff/fbc_enc.toml --record`` on the final layout ended in
SIGNOFF PASS after 7 minutes, with 27 checks passed::

    pass setup/func/SS: 0.015702 ns (at least 0), u_encode_path.u_coder.g_serial.channel_step[2]$_SDFF_PN0_/QN to u_encode_path.u_coder.g_serial.g_channel[3].channel_block[87]$_DFF_P_/D
    pass hold/func/FF: 0.003122 ns (at least 0)
    pass port_skew/func/SS/clk: 0.03249 ns (at most 0.04445), u_header_tracker.g_key[46].sb[2]$_DFF_P_/CLK at 0.3103, mean 0.2778; 0 of 7268 port registers over
    pass slew/func/TT: 43.417 ps (at most 60), u_write_former.g_half[1].sizes[17]$_DFF_P_/CLK; 0 of 7268 pins over
    pass slew/func/SS: 0 pins over; worst _46240_/Y 0.292 ns (at most 0.32)
    pass drop/VDD: 0.409 % (at most 0.5), 2.86 mV at macro_clock_buffer_5 (54.324, 131.49)
    pass drop/VSS: 0.36229 % (at most 0.5), 2.54 mV at macro_clock_buffer_5 (54.324, 131.22)
    SIGNOFF PASS fbc_enc: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The worst setup path is the coder's new channel step at two lanes, into the
residual block of channel 3. Mutants: 26 of 30 and 18 of 20 caught; coverage
100% of lines and 315 of 316 branches. ``scripts/scan_shift.sh`` on the final
netlist passed in 280 seconds: four chains of 1,816 or 1,817 flops, 123,526
bits checked, 0 mismatches.

``scripts/targets.py`` on this partition read 53.26% utilization after routing
(cells, taps and macros over the core), aspect 1.496, 2.14% of the cell area in
hold buffers and 9.56% SLVT cells. The partition's ``partition_utilization``
row is removed from the pending list.

.. list-table::
   :header-rows: 1

   * - figure
     - p9-fbc_enc-route, four lanes
     - this run, two lanes
   * - cells after synthesis
     - 35,725
     - 30,246
   * - outline
     - 98.928 x 146.880 um
     - 96.768 x 144.720 um
   * - utilization after routing
     - 55.98%
     - 53.26%
   * - setup at SS
     - +5.5 ps
     - +15.7 ps
   * - hold at FF
     - +3.4 ps
     - +3.1 ps
   * - port skew at SS
     - 30.3 ps
     - 32.5 ps
   * - clock-pin slew at TT
     - 47.4 ps
     - 43.4 ps
   * - IR drop, VDD and VSS
     - 0.38% and 0.42%
     - 0.41% and 0.36%
   * - power (sign-off's activity)
     - 56.8 mW
     - 54.8 mW
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS

The top is not yet built on this partition, and its views were not written
here.
