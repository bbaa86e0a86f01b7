p15t-thyme_fbc-cts
==================

Tree-stage attempts on the placement of p15-thyme_fbc-route (its
``3_scan.odb``, partition views of p10-fbc_enc-route), to give the eviction
inputs their hold margin by the clock instead of by delay cells. Each ran the
top's tree stage (``flow/thyme_fbc/cts.tcl``) with four threads and the SDC read
after the estimates; the last candidate also ran global route. No run went
further.

What hold needs
---------------

An eviction input reaches its station register 20.6 ps after the port at FF
(the port's input buffer and wire). The register's hold time is 3.9 ps, and the
check recovers no common clock path between the budget's reference register
and the capture register. For zero slack at FF the capture clock with its late
derate may come at most 8.7 ps after the reference register with its early
derate, which puts the register about 19 ps ahead of the reference without
derates, and 27 ps ahead with the tree stage's 8 ps repair margin. In the
unchanged tree the skid register of ``ev1_data[52]`` is 38.2 ps late at FF and
52.1 ps late at SS in the check. At SS the hold time is -11 ps and the data
delay about 45 ps, so SS needs no lead.

A station's branch fed from further up the tree gains about half as much at FF
as at SS, because its feed drives about 100 um of wire to the north edge and
the wire's delay does not scale with the corner. The lead that FF needs
therefore costs at least 70 ps at SS, and every lead moves hold onto the
stations' outputs: the south repeaters' inputs and the partitions' ``in_data``
pins took up to about 480 more hold buffers.

.. list-table::
   :header-rows: 1

   * - build
     - change
     - delay cells on ev inputs
     - tree hold buffers
     - hold SS / FF (ps)
     - window SS / FF (ps)
   * - base
     - none
     - 625
     - 2,154
     - +11.0 / -4.4
     - 100.3 / 67.2
   * - a3
     - station gates aimed 45 ps early
     - 622
     - 2,632
     - +9.1 / -18.9
     - 100.4 / 79.1
   * - a5
     - station gates aimed 75 ps early
     - 476
     - 2,665
     - +14.9 / +6.9
     - 145.3 / 105.0
   * - a4
     - scan lockup latches only
     - 632
     - 2,163
     - +11.0 / -11.7
     - 73.2 / 67.2

Setup at the tree stage stayed at +5.2 to +5.4 ps at SS in every build. The
window is the spine's register arrivals, midway between early and late as flat
timing takes them, with each partition tap and the views' latencies, so it is
an estimate. Hold misses at FF at the tree stage are left to global route.

Result
------

The eviction inputs cannot close hold without delay cells while the register
window stays within 100 ps: a5 still needed 476 cells and widened the window
to 145 ps. The least cost is the balanced tree with the delay cells, and the
tree stage keeps it. What did change is the scan lockup latches. They open on
the falling edge, which reached four of them up to 27 ps after the latest
flop's rising edge, so they set the end of the window. Each such latch is now
fed from further up the tree until its falling edge comes no later than the
latest flop, which took the window at the tree stage from 100.3 to 73.2 ps.
At global route a4 read setup +1.9 ps at SS (on an eviction path with a delay
cell), hold +2.5 ps at FF, 805 delay cells and 7 buffers on the eviction
inputs, and a window of 79.6 ps at SS.

The same runs found that the tree stage's early-leaf balance skipped two
station skid leaves of encoder 0, whose buffer names were already escaped
(RSZ-3015 in release 1.0's log as well); that lookup is corrected.
