p14-thyme_fbc-route
===================

Top on the two-lane partition of p10-fbc_enc-route (``build/fe_p10``), flow of
commit ``3031c52``: buffers halfway along the south stream nets longer than
100 um, buffers beside partition outputs whose nearest load is over 8 um away,
and setup repaired with a 20 ps margin at global route. Run with four threads
(eight in the routers), beside a clean-checkout ``make signoff`` of the same
commit that was stopped in the partition's detailed route to free the cores.
That run's partition databases were byte-identical to those of
p10-fbc_enc-route at every stage that it finished, synthesis to global route.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - placement
     - 310 south stream buffers, 621 partition output buffers; setup -3.4 ps
       (p11: +4.1 ps), spine cells 44,789
   * - tree
     - spine registers and latches 447.2 to 515.9 ps at SS, taps 187.9 to
       190.4 ps; setup +3.3 ps at SS, hold -2.6 ps at FF
   * - global route
     - 5 extra iterations, no overflow, 17.1 minutes; setup -8.3 ps at SS on
       the eviction inputs after hold repair, hold -1.7 ps at FF
   * - detailed route
     - 28,615 to 0 markers in 8 passes, 36.9 minutes
   * - before the eco (extracted)
     - setup -29.7 ps at SS, hold +0.7 ps at FF, 2 pins over the slew limit
       by 0.6 ps and 0.1 ps (32 in p11)
   * - eco
     - 100 hold cells on missed setup paths made plain buffers, 138 cells
       added, 433 nets changed; route 33,806 to 0 markers, 26.1 minutes

The south stream buffers took the slew misses from 32 pins to 2 before the
eco and to none after it. The header address paths that led p11 are no longer
among the worst.

Sign-off of the first eco
-------------------------

``signoff run signoff/thyme_fbc.toml -j 8 --record``, with no pending row of
the top, 36 minutes::

    FAIL  slack        41 of 42 items passed, 345 s
            fail setup/func/SS: -0.004913 ns (at least 0), ev1_data[4] to g_encoder[1].u_station.u_skid_data.q[4]$_DFF_P_/D; 28 of 46035 endpoints miss, by 0.06417 ns in all
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL thyme_fbc (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed: electrical, clocks (port skew), ir (0.79% on VDD,
0.70% on VSS), levels, drc, lvs, mutants, gatesim and the rest. The 28 misses
are eviction inputs into the stations. Each still carries two ``HB4xp67``
hold cells, one at the port buffer and one at the register, 110.5 ps and
106.7 ps at SS. The stations' registers arrive 57 ps before the mean register
arrival that the input budget counts from at SS, and later than it at FF, so
the inputs need hold delay at FF and lose it at SS. The eco turns hold cells
on paths that miss setup into plain buffers, but its setup repair ended at
+0.1 ps on these paths, and its route moved them to -4.9 ps. Flat timing
across both levels on the same databases (``scripts/flat_timing.sh``) read
setup -5.6 ps at SS, hold +6.6 ps at SS and +0.5 ps at FF, insertion 513.2 ps
and a register window of 99.1 ps at SS (414.2 to 513.2 ps) and 65.8 ps at FF.
Top scan shift passed, 853,471 bits with capture and no mismatch.

The eco therefore repairs setup, and judges hold cells, with a 10 ps margin,
and was run again from the routed database.

Second eco
----------

With the 10 ps margin the eco made 234 hold cells plain buffers, added 244
cells and changed 847 nets (433 before). Its route went from 34,079 markers to
0 in eight passes. The flow's final report read setup -3.0 ps at SS on the
header address registers fed from ``u_enc2/hdr_surf``, and sign-off, stopped
after its timing checks, read::

    fail setup/func/SS: -0.003021 ns (at least 0), u_enc2/hdr_surf[1] to u_combiner.g_encoder[2].stored_header_addr[32]$_DFF_P_/D; 4 of 46035 endpoints miss, by 0.008531 ns in all
    fail hold/func/FF: -0.000138 ns (at least 0), u_combiner.g_encoder[1].stored_header[38]$_DFF_P_/QN to u_combiner.g_encoder[3].g_buffer[2].g_beat[0].g_first.stored_addr[15]$_DFF_P_/SI; 1 of 44121 endpoints miss, by 0.000138 ns in all

The eviction inputs met setup. The eco's estimate had the header address
paths at +10 ps or more, so its route moved them by about 13 ps.

Threshold swaps
---------------

A new stage (``flow/thyme_fbc/vt_swap.tcl`` and ``vt_apply.tcl``) extracts the
eco's routed database and swaps cells to another threshold flavour, which in
this kit has the same layout and needs no new wire. Aimed at a 2 ps margin, it
chose two swaps: the buffer ``place6510`` on the header address path to
``BUFx10_ASAP7_75t_SL``, and the clock buffer of the scan input's capturing
register to ``BUFx16f_ASAP7_75t_SL``, after the register itself and slower
data cells gave nothing::

    threshold swaps chosen: 2; setup 2.2 ps at the slow corner, hold 2.1 ps at the fast corner

Sign-off's timing checks on that database, in a run stopped after them::

    FAIL  slack        41 of 42 items passed, 313 s
            fail setup/func/SS: -0.000729 ns (at least 0), m_axi_wready to u_combiner.slot_select[9]$_DFF_P_/D; 1 of 46035 endpoints miss, by 0.000729 ns in all

A 5 ps margin for setup and hold alike chose 16 swaps, reached +5.0 ps of
setup and left hold at -0.9 ps at the fast corner, whose cause was not read.
The stage now aims at 5 ps for setup and takes hold endpoints under 1 ps only.
It chose five swaps (setup +5.0 ps, hold +2.1 ps on its own extraction), and
the final database of this run is that one. Sign-off read the same endpoint
at -0.7 ps again::

    fail setup/func/SS: -0.000729 ns (at least 0), m_axi_wready to u_combiner.slot_select[9]$_DFF_P_/D; 1 of 46035 endpoints miss, by 0.000729 ns in all

The stage reads this path at +5 ps or more, so it never touches it. On
sign-off's path the port ``m_axi_wready`` drives 21.6 fF to its port buffer
(49.5 ps at SS), so the port buffer lies far from the pin on the notch's top
face, and the input delay counts from a register clocked at 475.8 ps. Why the
stage's session reads the path 5.7 ps better is not yet found. The tap spread
on the final database is 13.5 ps at SS, 12.9 ps at TT and 12.3 ps at FF
(``scripts/tap_report.sh``), and top scan shift passed again on the database
with two swaps, 853,471 bits with no mismatch.

Flat timing across both levels on the final database, with the partitions'
routed netlists and parasitics (``scripts/flat_timing.sh``), meets setup and
hold in both modes at both corners::

    setup_wns_ps                            0.9        192.3        683.4        788.0
    hold_wns_ps                             5.1          1.4          5.1          1.4
    PASS clock_insertion func_slow 513.1 ps (at most 595)
    PASS clock_skew func_slow 99.3 ps (at most 100)
    PASS flat timing

The full sign-off run of the final database (``signoff run
signoff/thyme_fbc.toml -j 8 --record``, 36 minutes)::

    PASS  electrical   13 of 13 items passed, 300 s
    FAIL  slack        41 of 42 items passed, 302 s
    PASS  clocks       16 of 16 items passed, 953 s
    PASS  drc          3 of 3 items passed, 2117 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL thyme_fbc (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

IR drop is 0.79% on VDD and 0.70% on VSS, and the mutation check left the same
five survivors as the first eco's run. ``scripts/targets.py`` passes every
target but one: the latest register file clock arrives at 251.4 ps at FF,
0.8 ps inside the register window that starts at 250.6 ps, where the
specification places the register files ahead of it (68.9 ps ahead at SS).

.. list-table::
   :header-rows: 1

   * - figure
     - p11 final
     - p14 first eco
     - p14 second eco
     - p14 with swaps
   * - setup at SS (sign-off)
     - -53.8 ps (flow's report)
     - -4.9 ps, 28 endpoints
     - -3.0 ps, 4 endpoints
     - -0.7 ps, 1 endpoint
   * - hold at FF (sign-off)
     - +4.7 ps (flow's report)
     - +0.5 ps
     - -0.1 ps, 1 endpoint
     - met
   * - slew pins over the limit
     - 4
     - 0
     - 0
     - 0
   * - eco cells added, nets changed
     - 101, 447
     - 138, 433
     - 244, 847
     - 5 swaps, no net

Still open: the last 0.7 ps and the cause of the two extractions' difference
on it, and the stations' clock arrival, which is early at SS and late at FF
against the mean that the eviction budget counts from, and is the cause of the
hold cells on those inputs.
