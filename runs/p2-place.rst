p2-fbc_enc-place and p2-thyme_fbc-place
=======================================

Both levels were placed again on 2026-12-24 from the RTL that carries the
row-level payload flow control and the spine's gated register banks
(``make fbc_enc-place``, then ``make thyme_fbc-synth thyme_fbc-views
thyme_fbc-place``, four threads each). The top read the partition's views
written from p2-fbc_enc-place, one corner a session. Setup was timed at SS with
5% derates, 10% on the macros and 27 ps of uncertainty.

The spine shrank from 65,997 synthesized cells in p1-thyme_fbc-place to 41,534
(39,118 without buffers and ties), because the slot buffers, header registers,
record copies and repeaters now load through clock gates instead of hold
multiplexers, and the busy count keeps a header sequence number per encoder and
surface in place of a queue of surfaces. The sign-off size bar at the top
(1.5 x 30,000 cells, buffers and ties aside) is therefore met. Spine utilization
fell from 0.80 placement density to 55.5% of the spine's rows.

.. list-table::
   :header-rows: 1

   * - figure
     - p1
     - p2
   * - partition cells after placement
     - 35,227
     - 35,047
   * - partition WNS, TNS (ps)
     - +11.5, 0
     - +45.9, 0
   * - partition SLVT share
     - 10.4%
     - 12.3%
   * - spine cells after synthesis
     - 65,997
     - 41,534
   * - top WNS, TNS (ps)
     - -2.1, -2.1
     - +2.2, 0
   * - die (um)
     - 245.3 x 299.7
     - 247.9 x 304.0

Lines from the reports::

    fbc_enc  cells 35047: flops 7609, buffers 2364, inverters 3765, other logic 21309
    fbc_enc  Design area 7424 um^2 53% utilization.
    fbc_enc  90.0  13  u_encode_path.u_analyzer.subblock_width[10] -> u_encode_path.u_coder.block[105]
    thyme_fbc  worst setup slack 2.2 ps, total negative slack 0.0 ps
    thyme_fbc  2.2  16  u_combiner.issue_ptr[*] -> u_combiner.awaddr[*]
    thyme_fbc  3.1  17  u_allocator.surf[*] -> u_allocator.grant_addr[*]
    thyme_fbc  spine rows 14198.8 um2, 42277 cells of 7877.5 um2, utilization 55.5%

The partition's worst paths now start at ``test_mode`` (+45.9 ps, through the
reset network), and the worst path between registers is the analyzer's width to
the coder's block register at +90.0 ps. At the top the combiner's AW address
select and the allocator's grant address have the least margin. Clock trees,
hold, the fast corner and routing were not run, so these are placed figures with
ideal clocks.
