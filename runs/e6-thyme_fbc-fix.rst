e6-thyme_fbc-fix
================

First run of release 1.2's register fix, on copies of release 1.1's final top
database, parasitics, partition views and partition layout (build folder of
run release-1.1), four threads. The edit list ``eco/release_1_2.edits`` was
written by ``flow/thyme_fbc/release_1_2_edits.tcl`` from that database, and
the stage ran as ``make thyme_fbc-spare-eco SPARE_EDITS=eco/release_1_2.edits
SPARE_BUILD=build/release_1_2/fix``. The reference netlist came from
``make release-1.2-synth`` (45 s).

::

    edits 70 from eco/release_1_2.edits
    cells touched 19: spare_c47_and3_0 spare_c47_ao21_0 spare_c47_nor2_1 ...
      u_apb.prdata[1]$_SDFF_PN0_ u_apb.prdata[8]$_SDFF_PN0_ u_apb.pslverr$_SDFF_PN0_
    nets rerouted by the fix 39: _16795_ _36032_ net1 ... net10 net13484 net45
      r12_* (16) spare_c47_low_0 ... spare_c49_low_2
    router markers 0, on nets of the fix 0
    route 150 s, session 182 s
    stage 345 s

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - worst setup at SS / hold at FF
     - +5.3 / +4.0 ps
     - +5.3 / +4.0 ps
   * - setup at SS on the fix's register inputs (``pslverr``, ``prdata[1]``, ``prdata[8]``)
     -
     - +2,366.7 / +2,275.9 / +2,222.9 ps
   * - least hold at FF on the fix's nets
     -
     - +66.1 ps
   * - cells added, moved, resized, removed
     -
     - 0, 0, 0, 0
   * - nets rerouted, router markers on them
     -
     - 39, 0

Sign-off of the fix without the function and deck groups
(``signoff run signoff/thyme_fbc_release_1_2.toml --only logic,timing,layout``,
-j 8, 16 minutes) passed 20 checks. ``equiv`` proved the fixed netlist equal to
the netlist synthesized from the patched RTL (14,995 registers' next states,
387 outputs), ``rtl`` proved it equal to the patched RTL, and ``frozen`` found
no change to base layers, pins, pin order or outline. Slack, clocks,
electrical, IR drop (0.67%) and power (232.6 mW) kept release 1.1's figures.

::

    PASS  frozen       4 of 4 items passed, 158 s
    PASS  equiv        6 of 6 items passed, 170 s
    PASS  slack        42 of 42 items passed, 188 s
    PASS  rtl          6 of 6 items passed, 321 s
    SIGNOFF PARTIAL thyme_fbc_release_1_2 (not signed off): 20 passed

The same ``equiv`` against release 1.1's synthesized netlist
(``-D synth=build/thyme_fbc/1_synth.v``) failed on exactly the three
registers that the change touches, which shows that the fix is not neutral::

    fail registers 3 of 14995 registers' next states differ from the
    synthesised netlist: u_apb.prdata[1], u_apb.prdata[8], u_apb.pslverr

``make release-1.2-edits`` wrote the list again from the same database and
found it equal to the committed one. Given
``tests/cases/release_1_2/other_cluster.edits``, in which one AND3 comes from
cluster 46 instead of 47, it printed the difference and failed.

Once the testbench patch was in (commit ``70206fa``), a full sign-off of the
same fixed database (-j 8, 41 minutes, alongside the release run's top flow)
passed 30 checks, among them bench, gate simulation on the synthesized and
the fixed netlist from three random starts and all ones, coverage, mutants,
DRC, LVS and all nine goals. It failed only ``record``, since
``runs/signoff.csv`` held no row for the fix, which the release run's
``--record`` writes::

    PASS  gatesim      24 of 24 items passed, 1188 s
    PASS  mutants      2 of 2 items passed, 2256 s
    PASS  drc          3 of 3 items passed, 2440 s
    PASS  goals        9 of 9 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            run runs/signoff.csv has no row for thyme_fbc_release_1_2
    SIGNOFF FAIL thyme_fbc_release_1_2 (not signed off): 30 passed; failed: record

Mutants caught 28 of 30 (one more proved equivalent) and 19 of 20 in control
logic, the survivors being those of release 1.1 outside the register block.
Coverage read 100% of lines and 99.8% of branches. DRC ran on the deck's
default draw of windows, with 0 violations and 102,287 stock markers.
