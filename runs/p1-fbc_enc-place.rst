p1-fbc_enc-place
================

The first placement of the full partition, through global placement with repair
and detailed placement, on 2026-12-24 with the RTL of 02:24 (``make
fbc_enc-place``, four threads). Setup was timed at SS with 5% derates, 10% on
the macros and 27 ps of uncertainty.

.. list-table::
   :header-rows: 1

   * - figure
     - synthesis
     - placement
   * - cells
     - 35,716
     - 35,227 standard cells
   * - area (um²)
     - 6,764.0, of which 1,742.9 macros
     - 5,587 of cells
   * - flops
     - 7,578
     - 7,576 scan flops
   * - die (um)
     -
     - 98.928 x 146.880 (aspect 1.485), core inset 1.08
   * - utilization (cells, taps and macros over the core)
     -
     - 53.12%
   * - SLVT share of cells
     -
     - 10.4%
   * - WNS, TNS (ps)
     -
     - +11.5, 0

The synthesized netlist has 21,349 cells of other logic, 3,797 inverters, 2,892
buffers, 91 clock gates and 7 macros besides its flops. The two flops of the
reset synchronizer stay plain, and every other flop is a scan flop.

The outline is computed from the netlist's cell and macro area at 53%
utilization and an aspect of 1.5, so it follows the synthesized size rather than
the estimate of 24,000 cells. All seven macros are placed MY with their
M4 pin edge facing east, the staging column flush with the west edge and the
payload and header column at mid-width, with the header macro at the bottom. The
halo is 2.16 x 1.08 um. The 587 pins lie on M4 along the east edge in link
order, with ``clk`` in the middle. The grid has M1 and M2 rails and 0.12 um M5
straps at a 5.4 um pitch, which are the supply pins, and signals route on M2 to
M5. Every pin has 400 ps (45% of the period) as input and output delay, a
minimum of 0, a BUFx4 driver and a 10 fF load.

The scan enable and the partition reset are held out of placement repair and
get a balanced fanout tree after global placement. Before, placement repair
buffered these nets of about 7,400 loads as chains 17 buffers deep, and their
paths missed setup by 174 ps.

.. list-table::
   :header-rows: 1

   * - scan enable and reset
     - worst setup slack
   * - buffered by placement repair, chains 17 buffers deep
     - -174 ps on those paths
   * - balanced fanout trees
     - +11.5 ps for the whole partition

Hold, the fast corner, clock tree synthesis and routing were not run, so hold,
routing overflow and DRC are not known. The partition has about 35,000 cells
against the estimated 24,000 (the specification, section Floorplan).
