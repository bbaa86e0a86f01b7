release-1.2
===========

Release 1.2 is the build of commit ``70206fa`` from a clean checkout. The
checkout was a fresh clone of ``ed75dfb`` beside the lock folder, with an
empty build folder. ``make fbc_enc-gds`` ran first in it, from 09:40 to 11:40
(7,250 s), while the release's flow was still being written. The clone was
then fast-forwarded to ``70206fa``, which adds release 1.2's patches, edit
list, make rules, sign-off configuration and checks, and changes no input of
any stage of release 1.1. ``make signoff`` (``scripts/signoff_all.sh``) ran from 11:41 to 14:42
(10,907 s, 3 h 2 min), with ``SIGNOFF_JOBS=12``. Its partition stage found
every stage's digest unchanged and took 1 s, and it then built the top,
applied the fix, ran ``signoff run`` at ``fbc_enc``, at ``thyme_fbc`` and on
the fix with ``--record`` (the last two side by side, six jobs each), the
project's checks on the fixed top, and ``make handoff``. The pending list was
empty. The machine was shared with run e6-thyme_fbc-fix, its checks and a CI
run until 12:50, and for 28 minutes of the partition's build with an
unintended rebuild of the partition in the development build folder (eight
threads), which was stopped.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make fbc_enc-gds`` (first make, at ``ed75dfb``)
     - pass
     - 7,250 s
   * - ``make fbc_enc-gds`` (in ``make signoff``)
     - pass, every stage up to date
     - 1 s
   * - ``signoff run signoff/fbc_enc.toml`` (beside the top's flow)
     - SIGNOFF PASS, 28 checks passed
     - 481 s
   * - partition scan shift (beside the top's flow)
     - pass, 124,206 bits, 0 mismatches
     - 522 s
   * - ``make thyme_fbc-gds``
     - pass
     - 6,688 s
   * - ``make thyme_fbc-release-1.2 release-1.2-sources``
     - pass: the fix (stage 334 s), the patched copy, its netlist
     - 382 s
   * - ``make release-1.2-edits``
     - pass, the list equals the committed one
     - 1 s
   * - four-state reset check on the patched RTL
     - XCHECK PASS, no control output unknown in 2,000 cycles
     - 7 s
   * - scan shift of the fixed top
     - pass, 857,996 bits with capture, 0 mismatches
     - 456 s
   * - ``signoff run signoff/thyme_fbc_release_1_2.toml`` (the fix)
     - SIGNOFF PASS, 30 checks passed
     - 2,840 s
   * - ``signoff run signoff/thyme_fbc.toml`` (beside the fix's)
     - SIGNOFF PASS, 29 checks passed
     - 2,848 s
   * - tap report of the fixed top
     - pass, spread 13.4, 11.6 and 10.9 ps
     - 83 s
   * - flat timing on the fixed top
     - pass
     - 690 s
   * - ``scripts/targets.py`` on the fixed top
     - pass, every target met, empty pending list
     - 4 s
   * - ``make handoff`` from the fixed top
     - HANDOFF PASS
     - 218 s

Reproduction
------------

The partition's ``6_final.odb``, ``6_final.v`` and ``6_final.def`` are
byte-identical to release 1.1's, and so are the top's. The top's SPEF differs
from release 1.1's only in its date line. The fix stage's database is
byte-identical to that of run e6-thyme_fbc-fix, which ran the same edit list
on release 1.1's own databases, and ``make release-1.2-edits`` wrote the same
edit list again from the rebuilt top.

The fix
-------

::

    edits 70 from eco/release_1_2.edits
    cells touched 19: spare_c47_and3_0 ... spare_c49_oa21_0 (16 spares)
      u_apb.prdata[1]$_SDFF_PN0_ u_apb.prdata[8]$_SDFF_PN0_ u_apb.pslverr$_SDFF_PN0_
    nets rerouted by the fix 39: _16795_ _36032_ net1 ... net10 net13484 net45
      r12_* (16) spare_c47_low_0 ... spare_c49_low_2
    router markers 0, on nets of the fix 0
    route 137 s, session 165 s
    stage 334 s
    after
    slow  setup worst slack 5.3 ps
    fast  hold  worst slack 4.0 ps

The target script counted the spares of the fixed top by function, used and
left: AND3 3/48, AO21 3/48, inverter 3/99, NOR2 5/97, OA21 2/49, and none of
the AOI21, buffer, NAND2, OA211, OAI22, XNOR2 and flop spares. Two of the
three inverters drive ``REVISION`` bits 1 and 8 from their tie-low inputs.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - ``thyme_fbc`` (release 1.1's top)
     - the fix
   * - verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
   * - setup at SS / hold at FF / hold at SS
     - +5.3 / +4.0 / +18.2 ps
     - +5.3 / +4.0 / +18.2 ps
   * - cells added, moved, resized, removed; nets rerouted
     -
     - 0, 0, 0, 0; 39
   * - frozen base layers, pins, pin order, outline
     -
     - 0 changes each
   * - synthesized cells
     - 41,563
     - 41,345 (from the patched RTL)
   * - wire length, vias
     - 607,902 um, 670,707
     - 608,561 um, 671,567
   * - power, IR drop (VDD / VSS)
     - 232.64 mW, 0.57 / 0.67%
     - 232.64 mW, 0.57 / 0.67%
   * - clock slew at TT
     - 56.6 ps
     - 56.6 ps
   * - mutants, coverage (lines, branches)
     - 28 of 30, 19 of 20; 100%, 99.80%
     - 28 of 30, 19 of 20; 100%, 99.80%
   * - DRC on the default draw, stock markers
     - 0, 102,224
     - 0, 102,287

The fix's ``equiv`` proved the fixed netlist equal to the netlist synthesized
from the patched RTL, and its ``rtl`` check proved it equal to the patched RTL.
Its gate simulation ran the patched bench on that netlist and on the fixed
netlist, every run from three random starts and from all ones, and passed.
Its goals (no cell added, moved, resized or removed, at most 39 rerouted nets,
setup at SS of at least +5 ps, and the three goals of the locked limits)
passed, and ``--record`` wrote its 17 figures into ``runs/signoff.csv``. The
partition's and the top's rows of that file came out unchanged.

``signoff run signoff/thyme_fbc_release_1_2.toml --release`` ran afterwards on
the same build folder (-j 8): SIGNOFF PASS, 31 checks passed, with the record
check passing 19 of 19 items (30 minutes). ``--release`` was not run again at
``fbc_enc`` and ``thyme_fbc``, whose databases are release 1.1's, where it
passed at both levels.

Flat timing on the fixed top read the figures of release 1.1: setup +1.3 ps
at SS, hold +6.9 ps at SS and +1.4 ps at FF, insertion 494.4 ps and a register
window of 79.6 ps at SS and 63.9 ps at FF. The tap report's arrivals are those
of release 1.1 to the file, so the fix's new M6 wires near the tree moved no
tap.

Testbench
---------

The patched testbench was run on three sets of RTL (``--only design,bench``,
outside this run, on the patched copy in the development build folder).

.. list-table::
   :header-rows: 1

   * - RTL
     - result
   * - patched (release 1.2)
     - 12 of 12 runs pass, ``+test=registers`` 203 checks
   * - release 1.1
     - ``+test=registers`` fails with 53 checks, ``+test=apb_reset`` with 5;
       the other 10 runs pass
   * - patched, ``REVISION_VALUE`` set to 0x103 (hand mutant)
     - ``+test=registers`` and ``+test=apb_reset`` fail
   * - patched, ``STATUS`` writes refused again (hand mutant)
     - ``+test=registers`` fails

On release 1.1's RTL the failures include::

    CHECK FAIL: REVISION (00c) reads 00000000, expected 00000102
    CHECK FAIL: APB write of 00000000 to 000 (ID is read-only) answered pslverr 1, prdata 00000000
    CHECK FAIL: restore of 000 with 46424331 answered pslverr
    CHECK FAIL: REVISION read in the first cycle after APB reset returned 00000000 (pslverr 1)

Neither sign-off's default mutant draw nor a second draw (``--seed 2``) put a
mutant on the changed lines. The second draw left a mutant of the register
block alive (``PENDING`` stuck low after a commit), and the patched bench now
reads ``STATUS`` straight after a commit to each surface, which catches it.

Hand-off
--------

Against release 1.1's hand-off set (``build/handoff`` of run release-1.1):

.. list-table::
   :header-rows: 1

   * - files
     - against release 1.1
   * - partition abstract, timing models, clock latencies, netlist, SDCs,
       pins and budgets; top abstract, pins and budgets; both pin-order
       files, the H-tree script and the tap reports
     - byte-identical
   * - partition layout and parasitics
     - differ only in dates (the GDS in its 171 library and structure
       headers, the SPEF in its date line)
   * - top SDCs
     - equal once the reference pins are set aside and the lines sorted. The
       budgets' ``clk`` reference register moved from
       ``u_combiner.g_encoder[1].g_buffer[0].g_beat[3].stored[23]`` to
       ``...g_buffer[2].g_beat[0].stored[57]``, another register at the mean
       arrival, on the fix's parasitics
   * - top netlist, parasitics and layout
     - new, with the fix
   * - manifest
     - new checksums

Not run
-------

DRC ran on the deck's default draw of windows. The two hand mutants and the
bench on release 1.1's RTL ran on the development copy of the patched sources,
made from the same patches, and not in this build folder.

