p7-thyme_fbc-route
==================

A trial of the top's new tree and eco steps on 2026-12-25, built from the
floorplan in ``build/thyme_fbc`` on the layout and views of p7-fbc_enc-route.
It reached the eco's route and was stopped there, so it has no final layout
and no sign-off. Its findings went into p8-thyme_fbc-route.

Abstract
--------

The partition's abstract obstructed the bounding box of its own shapes, so it
changed with every partition route (by up to 0.048 um on 11 layers between
p6 and p7), and the ``macros`` check failed on the top of p6-thyme_fbc-route.
Each obstruction now covers the whole outline. The top owns no layer up to M5
over a partition, so nothing is lost, and the abstract changes only with the
outline, the pins and the straps.

Tree and global route
---------------------

Hold repair at the tree now keeps 40 ps of setup on the placement estimate,
because routing took up to 60 ps from the eviction inputs, whose delay cells
had cost 125 ps of setup at SS in p6-thyme_fbc-route. The tree stage took 3.5
minutes: 553 port-register delay buffers, taps at 190.2 to 191.6 ps, setup
-28.1 ps and hold -48.8 ps at FF on the eviction inputs before global route,
4,697 hold buffers (4.8%).

Global route had no overflow, with setup -66.7 ps at SS (TNS -3,803 ps). The
worst endpoints were the enables of the stations' clock gates::

    -66.7  ev2_valid -> g_encoder[2].u_station.u_out_data.u_gate.u_icg/ENA
    -46.7  ev0_data[45] -> g_encoder[0].u_station.u_out_data.q[45]$_DFF_P_/D

The input budget counts 490 ps from the mean register arrival, which the
reference register put at 586.8 ps (late, SS), while the gate is clocked at
304 ps, ahead of its own branch. The valid bit reached the gate's enable
through the load term of the skid buffer, so the RTL now loads the skid
buffer's data registers on the buffer's own state (specification, section RTL
freeze). The data paths carried ``HB4xp67`` delay cells of 138 ps at SS each.

Detailed routing took 36 minutes::

    30,413  7,572  6,194  286  87  32  17  17  1 (10 passes)  0

Eco
---

Before the eco, on the extracted parasitics, setup was -95.4 ps at SS (TNS
-17,136 ps) and hold -6.1 ps at FF. Three attempts stopped before the route:

- ``[ERROR EST-0104] inconsistent parasitics state`` in repair. Repair had
  estimates for the nets it changed, read over by the extracted parasitics,
  but the eco's ``replace_cell`` calls before it leave the two out of step. A
  reproduction on the partition gave the same error after 20 such calls, and
  none once the estimates and parasitics were read again after them.
- A first reading blamed the router's incremental mode, and that mode was
  started after repair. The eco's route then left 53 nets of the partition's
  eco without guides, since the router takes up only nets that change while it
  runs. It starts before the edits again.
- ``Signal 11`` in ``Path::vertex`` when the hold endpoints that repair left
  were read from ``find_timing_paths`` after repair. They are now read pin by
  pin from ``all_registers -data_pins``.

The fourth attempt made 757 delay cells on missed setup paths plain buffers
(the eviction inputs' among them), gave the spine's tap a ``BUFx8`` (taps
spread 4.8 ps at SS in place of 10.4 ps), added 256 hold buffers in repair,
173 delay cells ahead of hold endpoints that repair left, and 1,646 delay cells
ahead of register inputs fed from partition outputs, at a margin of 25 ps:
2,084 cells in all, 4,539 nets changed. Its route stopped four times on pins
without access, each on a different net beside the new cells::

    session 1  [ERROR DRT-1231] ... g_beat\[3\].stored\[86\]$_DFF_P_/D does not have access point  (net net6131)
    session 2  ... g_beat\[2\].stored\[19\]$_DFF_P_/SE  (net net8381)
    session 3  ... u_wdata.q\[96\]$_DFF_P_/SE  (net net8238)
    session 4  ... g_beat\[3\].stored\[43\]$_DFF_P_/SI  (net _03478_)

The fifth session was stopped to give its cores to p8-thyme_fbc-route. The
partition-output margin is 15 ps since, and the top's eco route may take up
to eight sessions.
