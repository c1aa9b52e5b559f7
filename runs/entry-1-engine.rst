Ring entry rows at the south end of the middle channel
======================================================

``signoff-11`` failed the top's electrical check on the slew at two ring
inputs, ``ring_in_data[56]`` and ``[59]`` (428 and 342 ps at SS against
320 ps), whose pins lie at the south end of the middle channel. The trials of
``runs/slew-1-engine.rst`` showed that the cause is the wire: the ring's
driver reached its first buffer in the band over about 190 um of the
channel's M3, M4 and M5, which the records of banks 1 and 2 crowd (30.2 fF
and 7.2 kOhm of extracted wire on ``ring_in_data[56]``, against 23.1 fF and
2.6 kOhm for ``ring_in_data[55]``, whose pin lies under bank 2 and whose wire
runs straight up M7 to a held buffer). Eight pins fall in the channel:
``ring_in_data[56]`` to ``[63]``, between 223.6 and 227.3 um, with ``clk``
east of them.

Change (commit ``cb07d97``)
---------------------------

* Floorplan: eight rows at the channel's south end, between the banks'
  1.08 um halos (224.424 to 233.928 um, 2.16 um high), each with a tap at its
  west end.
* Power grid: the channel's M5 and M6 obstruction starts two rows above
  them, so that M5 straps join the rails to an M6 pair, and the M6 pair to
  the channel's M7 supply pair (x = 228.7 to 229.9 um).
* Placement: each ring input whose pin falls in the channel gets an LVT
  BUFx6f at the free site nearest its pin, held there with the wire to the
  pin, in a fence of its own that keeps every other cell out. The layout
  tool's global placer stops on a fence that holds only fixed cells
  (``tools/README.rst``), so the buffers stay movable through global
  placement and are put back on their sites, held, after it.

The pin positions, the outline and every other stage are unchanged.

Results
-------

The top was rebuilt from its floorplan on the partitions of ``signoff-11``
(``entry-1``), and the sign-off command ran the layout and timing groups on
it. The same top came out of ``signoff-12``'s clean build (equal SHA-256 of
the final DEF).

================================ ===================== =====================
Figure                           ``signoff-11``        ``entry-1``
================================ ===================== =====================
slew at the ring inputs' first   428 and 342 ps over;  15 ps at every one of
buffer, SS (limit 320 ps)        the rest up to 305    the eight
slew at the band's loads of      (same nets)           162 to 206 ps
those eight, SS
electrical                       FAIL                  PASS (the pending row
                                                       for the slew is stale
                                                       and was removed)
slack (42 items)                 PASS                  PASS
final timing, setup SS           +17.5 (sign-off)      +18.0
final timing, hold SS / FF       +8.3 (sign-off)       +12.9 / +6.3
placement, grid, routing,        PASS                  PASS
parasitics, power, LVS
setup at placement (estimate)    +8.6                  -26.7 (east ports of
                                                       banks 1 and 2)
placement overflow               1 track               1 track (another
                                                       single edge, over bank
                                                       3 on ``ring_out_data[7]``)
routed cells                     36,667 (483 spare)    36,414 (437 spare)
================================ ===================== =====================

The placement estimate moved with the new placement: its worst paths are
the band's output registers of banks 1 and 2 to their east ports, whose
records are held unbuffered until the clock tree stage, and the two setup
repairs of the placement stage left 20 and more of them short. The clock
tree stage and routing close them, and the project's placed check lists the
miss as open (``place.ofi_engine.setup`` in ``signoff/pending``).

Final timing is ``make final-timing-ofi_engine``, which reads the routed top
as sign-off does, one corner a session; ``signoff-11``'s figures are the
sign-off command's own. The spare count fell because the k-means spread of
the spare clusters started from another placement.

Picture
-------

``doc/images/ofi_engine_ring_entry.png`` shows the south end of the middle
channel in the top's GDS of ``signoff-12`` (x 220 to 238 um, y 0 to 18 um):
bank 2's record pins on the west, the eight rows with their M2 rails (blue)
and M5 straps at the bottom, and the records turning north above them. It
was drawn by ``flow/gds_zoom.py``::

    klayout -zz -rd gds_file=build/ofi_engine/final.gds \
      -rd layer_properties=$FLOW_HOME/platforms/asap7/KLayout/asap7.lyp \
      -rd out_dir=OUT -rd boxes="ofi_engine_ring_entry,220,0,238,18" -r flow/gds_zoom.py

and reduced to 64 colours with ImageMagick (``convert IN -colors 64 PNG8:OUT``).
