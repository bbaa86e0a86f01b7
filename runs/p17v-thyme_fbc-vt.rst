p17v-thyme_fbc-vt
=================

Two stages of the top run again by hand on the databases of
p17-thyme_fbc-route, with the p17 views, to find the causes of its hold miss
at FF on nine eviction inputs and of its clock slew on the ``pclk`` spare
flops. Neither result was routed or signed off here. The threshold swap stage
and the final stage ran on eight threads, the tree stage on four.

Hold on the eviction inputs
---------------------------

The path from ``ev0_line[1]`` into the skid register of station 0 had +60.3 ps
of hold at FF after detailed routing, through two HB4xp67 delay cells, and
+0.1 ps after the eco and its route, where the eco had made both delay cells
BUFx2 (R flavour) for setup. Sign-off read -7.7 ps. The threshold swap stage
had swapped all three of the path's buffers and its port buffer from R to L::

    hold10188 BUFx2_ASAP7_75t_L
    input185 BUFx4_ASAP7_75t_L
    hold10888 BUFx2_ASAP7_75t_L
    hold12921 BUFx2_ASAP7_75t_L

The kit's flavours run from fast to slow as SL, L and R. The stage's hold loop
tried R only on SL cells and then L on every cell, so on R cells it sped the
path up, and it judged each swap by setup alone. The loop now swaps a cell
only toward a slower flavour and keeps a swap only where the endpoint gains
hold. A cell that the loop takes back keeps any setup swap of its own. With
hold aimed at 3 ps (1 ps before), the stage on p17's eco database::

    threshold swaps chosen: 43; setup 5.3 ps at the slow corner, hold 3.0 ps at the fast corner

.. list-table::
   :header-rows: 1

   * - final stage report
     - p17
     - p17v
   * - swaps (to R, to SL)
     - 39
     - 43 (39, 4)
   * - setup at SS
     - +5.3 ps
     - +5.3 ps
   * - hold at FF
     - -8.2 ps
     - +3.0 ps
   * - hold buffers, share of cell area
     - 3,101, 2.9%
     - 3,101, 2.9%

Over the 620 eviction endpoints on p17's final database, 603 had at least
60 ps of setup at SS, and the nine that missed hold had 172 to 177 ps.

``pclk`` spare flops
--------------------

The 24 ``pclk`` spare flops stand in the spine's clusters from y = 130 to
250 um. With them as sinks the tree builder put the APB tree's root buffer in
the middle of the die, and the leaf ``clknet_3_3_0_pclk_regs`` was driven from
x = 123 um for registers at x = 197 to 222 um, 101.6 um away. That leaf gave
the 101.5 ps of clock slew at TT. The spare flops are now off the clock while
the trees are built. Each then joins the free-running net of the APB tree with
the nearest pin, through a BUFx4f repeater for each 30 um beyond the first::

    24 pclk spare flops on the APB tree, the farthest 63.8 um from a pin of its net, 7 repeaters

Longest distance from a ``pclk`` clock net's driver to its sinks, after the
tree stage (``4_cts.odb``):

.. list-table::
   :header-rows: 1

   * - database
     - longest
     - next
   * - release 1.0
     - 47.5 um (13 sinks)
     - 47.4 um (10 sinks)
   * - p17
     - 101.6 um (13 sinks)
     - 78.0 um (1 sink)
   * - p17v
     - 51.0 um (14 sinks)
     - 44.7 um (6 sinks)

The tree stage's insertion report was the same as p17's line for line, and
its repair added 4 hold buffers (2,324 against 2,320). The clock slew of the
new tree is judged by sign-off on the next routed top.
