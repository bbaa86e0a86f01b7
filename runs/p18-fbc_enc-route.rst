p18-fbc_enc-route
=================

Second partition run with spares, on the flow of commit ``420377e`` from an
empty build folder in a third checkout (``make fbc_enc-gds``, eight threads
from the tree onwards). It adds two fixes that p16-fbc_enc-route called for:
the tree stage delays every group of registers on one clock net whose mean
arrival is more than 15 ps ahead of the mean register arrival, and the eco's
make rule routes again, with every other wire held, the nets that markers of
the eco's last route pass name.

The tree stage delayed 8 leaves with 9 buffers and reported setup +18.5 ps at
SS and hold +5.4 ps at FF after its repair (p16: +25.0 and +8.0 ps). Detailed
routing left setup -9.1 ps at SS on the extracted parasitics, which the eco
repaired to +20.4 ps on its estimates, with 31 hold buffers.

The eco's route ran 64 passes in 66 minutes and ended, as in p16, with one
short on M4 between the header register file and a write data net, this time
``u_header_tracker.header_write_data[56]`` at (51.30, 28.27) um. Both runs
leave the short at the same edge of that macro, 0.1 um inside its outline,
so its pins on M4 are the cause to look at, not this run's tree.

The make rule of this commit still routed the marked net again in a
whole-die session, which the run of p16b had shown to fail. The make was
stopped in that session, and make deleted the eco's database with it, so the
run ends at the eco route without a final database, sign-off or the repair
with held wires. The tree fix is therefore not yet confirmed at sign-off. The
repair with held wires, which cleared p16's short in 72 s, is in the make
rule from commit ``ad0968e`` on.

.. list-table::
   :header-rows: 1

   * - stage
     - p16
     - p18
   * - tree, setup at SS / hold at FF after repair
     - +25.0 / +8.0 ps
     - +18.5 / +5.4 ps
   * - tree, hold buffers
     - 1,630
     - 1,540
   * - after detailed route, setup at SS (extracted)
     - +27.6 ps
     - -9.1 ps
   * - eco, setup at SS / hold at FF on its estimates
     - not recorded
     - +20.4 / +4.1 ps
   * - eco route
     - 64 passes, 72 min, 1 short
     - 64 passes, 66 min, 1 short
