p2-fbc_enc-scan
===============

The partition's four scan chains were stitched on the database of
p2-fbc_enc-place (``make fbc_enc-scan``, 3.5 s) and shifted at gate level
(``make scan-shift``, Icarus, 328 s) on 2026-12-24.

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - inverts overall
   * - 0
     - 1,901
     - yes
   * - 1
     - 1,902
     - no
   * - 2
     - 1,902
     - no
   * - 3
     - 1,902
     - no

Lines from the run::

    scan shift: 3804 cycles, 129321 bits checked, 0 mismatches
    PASS scan shift

Every flop's clock traces to ``clk``, so each chain has one clock. The two
reset-synchronizer flops are not scan flops and stay off the chains. The flow had
already buffered each ``scan_out`` port; the stitch drives those buffers from the
last flop and removes the tie cells, and no cell moved in the following
detailed placement.

The first shift bench checked each flop only once, and a chain file with two
neighbouring flops swapped then passed by chance, because neighbours often hold
equal values. The bench now checks every flop after each of the last 16 edges,
and the same bad chain file fails with 12 mismatches. A netlist copy with one SI
reconnected fails with 11,726 mismatches.

The netlist written from the database was not legal Verilog, because the fanout
trees gave a buffer and its output net the same name. The trees now name the net
with a ``_net`` suffix, and placement gave the same figures as before.

Shift timing was not checked. The chains cross between gated and ungated clock
branches, so hold in shift waits for the clock tree and hold repair under the
shift constraints. The wires from the last flop to the port run 25 to 217 um,
because all scan pins sit on the east edge.
