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

Completion and p18c
-------------------

The run was finished by hand from the eco's repaired database with the eco
route, marker repair, final and stream commands of the make rule of commit
``ad0968e``, on eight threads, in the same build folder. The eco's route took
57 minutes and again ended on one M4 short at the header register file::

    violation type: Short
        srcs: inst:u_header_tracker.u_headers.u_macro net:u_header_tracker.header_write_data\[56\]
        bbox = (51.3010, 28.2720) - (51.4600, 28.2960) on Layer M4

The wire ends 0.26 um inside the macro, on a track between two of its
``wdata_in`` pins (24 nm squares at the edge, 144 nm apart), while the
macro's M4 obstruction stops 0.1 um short of the edge. The marker repair then
routed that net again with 33,620 nets held and left no marker, in 35 s. Why
the eco's incremental route draws that stub is not known.

The final stage read setup +28.3 ps at SS and hold +3.0 ps at FF. Sign-off
(``signoff run`` with four jobs, no ``--record``)::

    FAIL  clocks  port_skew/func/SS/clk: 0.044956 ns (at most 0.04445), u_header_tracker.g_key[37].sb[9]$_DFF_P_/CLK at 0.3153, mean 0.2703; 3 of 7308 port registers over
    SIGNOFF FAIL fbc_enc (not signed off): 26 passed; failed: clocks, record

The tree fix had cleared the early side (the earliest register now 24.0 ps
ahead of the mean), and the late side failed instead. The tree stage had
left five tracker keys up to 45.0 ps late on its estimate, because their
gates' enables had no setup slack to move the gates up. Every partition
register counts as a port register, since ``scan_en`` reaches them all.

In p18c (a copy of p18's eco database) the new clock swap stage measured each
register as sign-off does and swapped nine key leaf buffers from BUFx6f L to
SL::

    registers from -24.0 to 45.0 ps of the mean before swaps, window 44.45 ps
    clock swaps chosen: 9; registers from -24.0 to 40.4 ps of the mean; setup 28.3 ps at the slow corner, hold 3.0 ps at the fast corner

Sign-off of p18c without ``--record``: 27 passed, and only ``record`` failed,
on ``excepted_endpoints`` (16,328 against release 1.0's 16,248, the spare
flops' scan pins). Sign-off again with ``--record``, in a second checkout whose
record table that run rewrote (six jobs)::

    PASS  clocks       10 of 10 items passed
    SIGNOFF PASS fbc_enc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` was not applicable there because that checkout had no lock folder
beside it. The figures of that run:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - p18c
   * - setup at SS / hold at FF
     - +15.7 / +3.1 ps
     - +28.3 / +3.0 ps
   * - utilization after routing
     - 53.26%
     - 53.74%
   * - port skew at SS
     - 32.5 ps
     - 40.4 ps (44.96 ps in p18)
   * - clock slew at TT
     - 43.4 ps
     - 46.0 ps
   * - IR drop
     - 0.41%
     - 0.40%
   * - power
     - 54.83 mW
     - 54.84 mW

The partition scan shift on p18c's netlist passed (3,654 cycles, 124,206
bits, 0 mismatches, 315 s).
