Run 03: macros and supply grid of the placed block
==================================================

The design review found that the SRAMs' supply rings lie inside an obstruction
band on met1 to met4, so a grid that ends on met4 leaves them open (finding R1).
The grid therefore has horizontal met5 straps across the whole block, and via4
reaches the macro rings from them.

The sign-off command's macro, grid and placement checks were run on the placed
and gridded layout of run 02 (the 32-word return FIFO version, 44,812 placed
cells):

.. code-block:: text

   PASS  grid         7 of 7 items passed, 19 s
   PASS  placement    4 of 4 items passed, 24 s
   PASS  macros       15 of 15 items passed, 29 s
   figures: die_area_um2=5.345e+06 core_area_um2=5.2031e+06 cell_area_um2=6.5529e+05

Every supply pin of the eight macros reaches the grid, each supply net is in one
piece, and the macros lie on the manufacturing grid without overlap. The static
drop (check ``ir``) needs the routed netlist and its power, and was not run.
