Thyme-FBC
=========

Thyme-FBC is a lossless framebuffer-compression writeback encoder for the four
L2 slices of a mobile GPU, built in ASAP7 for 1.125 GHz. It is described by
these documents:

- the specification, with the function, data format, budgets, floorplan, clock
  tree and power plan
- the interface specification, with every port, partition pin, link protocol and
  register
- the design review, with each finding of the reviews of the plan, its fix and
  the run that covers it
- the integration notes, with the ports and budgets, clocks, resets, power,
  layers, scan and the hand-off views that chip integration takes
- the notes on metal-only fixes, with the spare cells, the edit lists, the fix
  stage and its sign-off
