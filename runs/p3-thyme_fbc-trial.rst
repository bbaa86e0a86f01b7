p3-thyme_fbc-trial
==================

A trial of the top's flow beyond placement was run on 2026-12-24 in a scratch
build folder, with partition views written one corner a session from the
partition's globally routed database of p3-fbc_enc-route, before its detailed
route. It ran ``make thyme_fbc-grt`` with ``THYME_FBC_BUILD``,
``THYME_FBC_VIEWS`` and ``THYME_FBC_PARTITION_DB`` pointed at that folder and
database. It reached global route, which did not finish. No top database is
routed, and the top has no GDS.

Placement, scan and clock tree
------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed WNS, TNS at SS (ps)
     - -2.4, -2.4
   * - spine cells after placement
     - 44,041
   * - chains 0 to 3 (flops, spine segment and four partition chains)
     - 10,887, 10,892, 10,891, 10,892
   * - chain 4 (``pclk`` flops)
     - 1,767
   * - partition insertion from the slow view
     - 342.1 ps
   * - spine insertion as built, with 4 delay buffers
     - 274.1 ps, 342.9 ps
   * - tap arrivals at SS (``u_enc0`` to ``u_enc3``, spine)
     - 162.1, 161.9, 161.8, 161.8, 157.1 ps (spread 5.0 ps)
   * - setup WNS after repair, SS (ps)
     - -0.6
   * - hold WNS after repair, SS and FF (ps)
     - -9.8, -13.1
   * - hold buffers
     - 11,644, 1,188 um², 11.3% of the spine's cell area

The first tree stage stopped in hold repair::

    [INFO RSZ-0046] Found 13032 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 10037 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Every input port is held against a minimum delay of 0 at the mean clock
arrival, and under 5% OCV on about 450 ps of insertion the port registers
missed hold by up to 106 ps (``m_axi_bid[3]`` to ``u_router.response_id[3]``).
The kit's delay cells were then freed for hold repair and the buffer limit
raised to 40%, and the stage finished with the figures above. The hold-buffer
area misses its target of 10%.

The same trial showed that the test enables, bounded into ``pclk`` by the
crossing's one-period bound from their core-clock input delay, failed 3,430
endpoints by up to 164 ps. They now carry a bound of four core cycles from the
ports in both domains, and the top's early check passes.

Global route
------------

The H-tree's own pass and the full route did not converge. After 80 minutes
the router was at extra iteration 44 of 50, and the run was stopped::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 44/50

The log shows one routing pass over 2,119 clock nets, with EST-0026 warnings
(missing routes) during it, so the H-tree's pass apparently routed every net
instead of the six H-tree nets. The congestion map was not written and has not
been read. This is the next work on the top, ahead of detailed routing.
