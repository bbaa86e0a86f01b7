p15-thyme_fbc-route
===================

Threshold swap stage and final stage of the top run again on the eco database
of p14-thyme_fbc-route (``build/thyme_p15``, a copy of ``build/thyme_p14``), on
the partition of p10-fbc_enc-route, with the flow of commit ``ae22d3e``. Every
stage up to the eco is that of p14. The stages ran by hand with the make
rules' commands and eight threads, and sign-off, flat timing, the tap report,
top scan shift and the target script ran on the result.

Cause of the last miss
----------------------

Sign-off of p14's final database read setup -0.7 ps at SS on ``m_axi_wready``
to ``u_combiner.slot_select[9]``, where the swap stage had read the same path
at +5 ps or more. The port budgets count from the register whose clock arrives
nearest the mean (``at_mean_arrival`` in the SDC), and the SDC picks that
register when it is read. Sign-off reads the parasitics first. The swap stage
read the SDC first, so the pick was made on the unrouted tree. The same
database and parasitics, read four ways in OpenROAD:

.. list-table::
   :header-rows: 1

   * - session
     - input delay counts from
     - slack on ``slot_select[9]``
   * - slow corner alone, parasitics before the SDC (as sign-off)
     - 475.8 ps
     - -0.73 ps
   * - slow corner alone, SDC before the parasitics
     - 478.8 ps
     - -3.73 ps
   * - both corners, parasitics before the SDC
     - one register for both corners
     - -1.35 ps
   * - both corners, SDC before the parasitics (p14's swap stage)
     - 469.9 ps
     - +5.17 ps

Sign-off's extraction and the stage's gave the same slack to 0.01 ps, so the
5.9 ps lay in the pick alone. The swap stage and the final stage's reports now
read the SDC after the parasitics. With both corners loaded the pick serves
both, which reads this path 0.6 ps worse than sign-off, so the 5 ps setup
margin of the stage stays.

The other stages that time on estimated or extracted parasitics (tree, global
route and eco at both levels) still read the SDC before them. Their budgets
therefore count from a register a few ps off the routed mean. Their margins
(20 ps at global route, 10 ps in the eco) are larger, and this was not changed
in this run, so that the release build reproduces the databases of p10 and
p14 up to the eco.

Threshold swaps
---------------

With the SDC read after the parasitics the stage chose 22 swaps, all to SLVT:
14 ``HB4xp67`` hold cells on eviction inputs, whose setup at SS now reads
within 5 ps, seven buffers and gates on paths under the margin, among them
the header address paths and ``m_axi_wready``, and the clock buffer of the scan input's capturing register that p14
had swapped as well::

    threshold swaps chosen: 22; setup 5.0 ps at the slow corner, hold 2.1 ps at the fast corner

The final stage's report reads setup +5.0 ps at SS, hold +5.1 ps at SS and
+2.1 ps at FF. SLVT cells are 8.57% of the top's cells.

Sign-off
--------

``signoff run signoff/thyme_fbc.toml -j 8 --record``, 47 minutes. A first run
was stopped after its slack check, which passed every item and failed only on
the pending row of the old miss, and the row was removed::

    PASS  slack        42 of 42 items passed, 422 s
    PASS  clocks       16 of 16 items passed, 1343 s
    PASS  ir           2 of 2 items passed, 1262 s
    PASS  mutants      2 of 2 items passed, 2840 s
    PASS  drc          3 of 3 items passed, 2868 s
    figures: ... setup_slack_ns=0.00496 hold_slack_ns=0.00212 ... power_mw=232.14 ...
    SIGNOFF PASS thyme_fbc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

IR drop is 0.79% on VDD and 0.70% on VSS. The mutation check caught 28 of 30
and 17 of 20 in control logic, with the same survivors as p14, since this
commit's testbench is that of p14.

Project checks
--------------

Flat timing across both levels (``scripts/flat_timing.sh`` on sign-off's
netlists and parasitics) read the same worst figures as on p14's final
database::

    setup_wns_ps                            0.9        192.3        683.4        788.0
    hold_wns_ps                             5.1          1.4          5.1          1.4
    PASS clock_insertion func_slow 513.1 ps (at most 595)
    PASS clock_skew func_slow 99.3 ps (at most 100)
    PASS flat timing

The tap spread is 13.5 ps at SS, 12.9 ps at TT and 12.3 ps at FF. Top scan
shift passed, 853,471 bits with capture and no mismatch. ``scripts/targets.py``
passes every target with an empty pending list.

The register file check had held every register file clock ahead of the
register window. The clock target allows a register file ahead of the window
by at most 150 ps, and counts one inside the window like any other sink, so the
check now takes that form. At FF the latest register file clock (251.4 ps)
lies 0.8 ps inside the window, which starts at 250.6 ps at a flop of another
partition. The window, 65.4 ps at FF, is the same with it. The case
``tests/cases/targets/flat_register_file_late.txt``, with a register file
after the window at FF, fails the new check::

    MISS  register_file_clock    func_fast    218.1 to 330.0 ps, up to 32.5 ps ahead, ...
    MISS 1 targets: register_file_clock

.. list-table::
   :header-rows: 1

   * - figure
     - p14 final
     - p15 final
   * - setup at SS (sign-off)
     - -0.7 ps, 1 endpoint
     - +5.0 ps
   * - hold at FF (sign-off)
     - met
     - +2.1 ps
   * - sign-off verdict
     - SIGNOFF FAIL, slack
     - SIGNOFF PASS
   * - threshold swaps
     - 5
     - 22
   * - SLVT share of the top's cells
     - 8.53%
     - 8.57%
   * - flat timing, setup at SS and hold at FF
     - +0.9 ps, +1.4 ps
     - +0.9 ps, +1.4 ps

Still open: the eviction inputs carry hold cells, 14 of which had to become
SLVT here. They are captured in the stations' skid registers, behind the
stations' clock gates. In a one-corner session on sign-off's parasitics the
hold check of ``ev1_data[52]`` clocks its skid register at 452.6 ps at SS and
287.9 ps at FF, and the register that the eviction budget counts from at
413.0 ps and 259.9 ps, each with the derate of the hold check, so the capture is 39.6 ps and 28.0 ps
late and the input needs hold delay.
The earlier stages' order of SDC and parasitics is listed above.
