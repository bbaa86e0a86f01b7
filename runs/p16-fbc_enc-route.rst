p16-fbc_enc-route
=================

First partition run with spare cells (specification, section Spare cells), on
the flow of commit ``f783ed9``, from an empty build folder in a second checkout
(``make fbc_enc-gds``, eight threads from the tree onwards). It was also the
first run in which the tree, global route, eco and final stages read the SDC
after their parasitics. ``signoff run --record`` followed on the result.

Spares
------

The spares stage placed 40 clusters of 12 spares on a grid of 5 x 8 over the
core, 480 spares and 80 tie cells, 67.1 um² in all, in 2.7 s. Legalization
around them moved no cell more than 3.2 um. On the final database
``scripts/targets.py`` reads::

    PASS  partition_utilization  fbc_enc    53.76 %  53 +- 1 %
    PASS  hold_buffer_area       fbc_enc     2.25 %  under 10 %   1666 hold buffers of 121.5 um2 in 5400.1 um2
    PASS  slvt_share             fbc_enc     9.38 %  at most 28 %  3140 of 33466 cells
    PASS  spare_cells            fbc_enc     1.43 %  at least 1 %  480 spares in 40 clusters
    PASS  spare_reach            fbc_enc  20.6 um    at most 25 um 40 full clusters, 12363 row points

Every spare master drives 25 um of wire into four gate inputs within 150 ps
of slew at SS (``make spare-drive``, 72 to 149 ps against 320).

Budget reference
----------------

The port budgets count from the register nearest the mean clock arrival,
which the SDC picks when it is read. On this run's routed database and
parasitics, in the eco stage's session with both corners loaded:

.. list-table::
   :header-rows: 1

   * - port
     - SDC before the parasitics
     - SDC after the parasitics (the stage now)
   * - reference register
     - ``u_header_tracker.g_key[39].half[0]``, 301.8 ps at SS
     - ``u_encode_path.u_packer.g_entry[4].entry_data[7]``, 298.4 ps at SS
   * - ``in_data[0]`` setup at SS, hold at FF
     - +206.6 ps, +21.1 ps
     - +210.0 ps, +21.7 ps
   * - ``alloc_gnt``
     - +211.7 ps, +10.3 ps
     - +215.2 ps, +10.9 ps
   * - ``wr_valid``
     - +276.3 ps, +71.7 ps
     - +272.9 ps, +71.1 ps
   * - ``in_ready``
     - +286.8 ps, +64.7 ps
     - +283.4 ps, +64.1 ps

Sign-off, with the slow corner alone, counts from
``u_encode_path.u_coder.g_serial.g_channel[1].channel_block[12]``. Its worst
setup at SS is +30.5 ps on a register path, as in the final stage's report,
and no port path comes near it.

Sign-off
--------

``SIGNOFF FAIL fbc_enc (not signed off): 26 passed; failed: routing, clocks``.
Setup +30.5 ps at SS, hold +3.0 ps at FF, IR drop 0.40%, power 54.8 mW,
mutants 90% and 90% in control logic, equivalence with all spares in place.

::

    fail port_skew/func/SS/clk: 0.045141 ns (at most 0.04445), spare_c23_flop_0/CLK at 0.2296, mean 0.2747; 1 of 7308 port registers over
    fail rules/Short/M4: 1 in .../routing/violations.txt: inst:u_header_tracker.u_headers.u_macro and u_header_tracker.header_write_data[62] at 51.380 22.524 um

The spare flop of cluster 23 stands alone between the payload buffer's upper
macro and the core's north edge, 45.1 ps ahead of the mean register arrival
at SS. The tree builder gave it a leaf of its own high in the tree, and the
tree stage balanced gated branches and tracker keys but no ungated leaf. The
stage now gives delay buffers to every group of registers on one clock net
whose mean is more than the gate window (15 ps) ahead of the mean. On this
run's placement that delays 8 leaves with 9 buffers (commit ``420377e``).

The eco's route ended its 64 passes with one short on M4 between the header
register file and ``u_header_tracker.header_write_data[62]``, which no pass
cleared (72 minutes, against 48 in release 1.0), and the stage went on to fill
and stream. The make rule now routes the nets that the last pass's markers
name again in a session of their own, and fails if any marker remains
(``flow/common/eco_markers.tcl``, commit ``38ee6c3``).

p16b-fbc_enc-route
------------------

A copy of this run's eco database (``/var/cache/thyme/p16b``) was repaired
twice by hand with the marker stage. The first version routed the short's net
again in a new whole-die session, which after its first pass read 134
markers (25 spacing on M1, 107 on M2 and the two shorts) on wires that
sign-off's routing check passes, and was stopped. The second version routes
only the marked net, with every other wire held (``flow/common/route_held.tcl``,
commit ``ad0968e``), and cleared it in 72 s at eight threads with no marker
left. Fill, netlist, parasitics and GDS followed with the final stage's and the
make rule's commands, and sign-off ran without ``--record``::

    SIGNOFF FAIL fbc_enc (not signed off): 27 passed; failed: clocks, record
    fail port_skew/func/SS/clk: 0.045141 ns (at most 0.04445), spare_c23_flop_0/CLK at 0.2296, mean 0.2747
    fail excepted_endpoints: 16328, recorded as 16248 (within 0.02)

``routing`` passed. The spare flop's clock is unchanged, as expected, since
the tree was not built again. The ``record`` check compares with release 1.0's
figures in ``runs/signoff.csv``, and the spares add 80 endpoints under
exceptions (the spare flops' scan inputs and enables), so the record is written
again by the release's own run.

Both fixes are in the next partition run, p18-fbc_enc-route. The top's run
p17-thyme_fbc-route uses this run's partition views.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (p10)
     - p16
   * - cells
     - 32,838
     - 33,466 (480 spares, 80 tie cells)
   * - utilization after routing
     - 53.26%
     - 53.76%
   * - setup at SS, sign-off
     - +15.7 ps
     - +30.5 ps
   * - hold at FF, sign-off
     - +3.1 ps
     - +3.0 ps
   * - hold buffers
     - 2.14% of cell area
     - 2.25%
   * - detailed route, eco route
     - 60 min, 48 min
     - 49 min, 72 min
