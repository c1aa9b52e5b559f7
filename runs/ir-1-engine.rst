Static drop at the top
======================

The top's sign-off (``signoff-2-engine``) read 5.9% of static drop on VDD and
5.2% on VSS, against the top's share of 2%::

    fail drop/VDD: 5.8754 % (at most 2), 41.1 mV at u_bank0 (341.928, 323.574)
    fail drop/VSS: 5.2406 % (at most 2), 36.7 mV at u_bank2 (138.024, 86.13)

Doubling the M8 and M9 straps from every 21.6 um to every 10.8 um had gained
only 1.2 points, which suggested that the resistance lay below M8. It does not.

Where the drop is
-----------------

The sign-off's solver takes each partition as one node, joined to the middle of
every one of its M6 supply straps, and draws the partition's whole current
there. A bank's 86 mW (96 mW over the throughput window) therefore leaves the
top's grid along a line down the middle of the bank, and reaches it sideways on
M8 from bumps up to 21.6 um away. We ran the same analysis on the signed-off
database with OpenROAD's ``analyze_power_grid``, the same bump points, layer
resistances and instance powers, which read 5.87% and 5.24%, and read each
layer's drop along the M7 strap nearest the worst bank's middle. The figures
are means over the bank's height:

================================== ============= =============
Level (worst bank)                 VDD, bank 0   VSS, bank 3
================================== ============= =============
M9 over the bank's middle          29.2 mV       23.5 mV
M8                                 +1.0          +0.3
M7 (nearest strap 3.9 / 4.8 um)    +0.7          +0.8
V6 cuts onto the bank's M6 pin     +1.3          +1.0
M6 pin to the bank's middle        +9.0          +11.0
Partition node                     41.1 mV       36.7 mV
================================== ============= =============

Two thirds to three quarters of the drop is in the M8 and M9 mesh, between the
bumps and the bank's middle. Each bump lands on a single 1.6 um strap, and all
current that reaches the bank crosses M8 sideways, so more straps of the same
width helped little. Most of the rest is the 0.288 um M6 pin between the
nearest M7 strap and the middle.

The layout tool's own ``analyze_power_grid`` spreads a partition's current
over its pin shapes and read 2.5% on the same database, so it cannot stand in
for the sign-off here. The quick figures below come from OpenROAD's, which
agreed with the sign-off to 0.01 points on both grids.

Fix
---

* M8 and M9 straps are 1.98 um wide, just under the kit's 2 um, and at least
  1.02 um apart. M8 has a pair every 6.0 um, which is as much M8 as the
  spacing of wide metal allows. M9 has a pair every 7.2 um, so that a strap of
  each rail still lies under every bump of the 43.2 um grid. The bump script
  gives the same points as before.
* M7 straps over each partition are laid out from the partition's own outline,
  a pair every 5.4 um with one pair over the middle. The VSS and VDD straps of
  a pair are 0.096 um apart, so each lies 0.32 um from the middle. The band and
  channels keep a pair every 10.8 um.
* The floorplan keeps the south pins off the same pairs, from one list in the
  top's setup.

Results
-------

Both layouts were built from the same netlist and partition views at the
current outline (414.7 x 409.3 um, banks 178 um wide, port columns), routed,
and judged by the sign-off's IR step alone, with the partitions at their
throughput-window power (95.8 mW a bank, 22.6 mW the front end). On this
outline the bump grid has 90 VDD and 81 VSS points.

================================== ============= =============
Figure                             Old grid      New grid
================================== ============= =============
Static drop, VDD (sign-off)        6.56%         1.90%
Static drop, VSS (sign-off)        5.47%         2.08%
Worst point, VDD                   bank 0        bank 0
Worst point, VSS                   bank 3        bank 2
M7 capacity, top                   2,699,225     2,429,979
M7 use, placed                     4.8%          5.4%
Overflow, placed                   25            19
Overflow, global route             25            1
Router violations                  3,644         3,979
Setup, routed (SS)                 -44.7 ps      -60.7 ps
================================== ============= =============

The split at the new grid's worst points, by the same reading as above:

================================== ============= =============
Level (worst bank)                 VDD, bank 0   VSS, bank 2
================================== ============= =============
M9 over the bank's middle          11.4 mV       12.6 mV
M8                                 +0.1          +0.2
M7 (nearest strap 0.35 um)         +0.4          +0.5
V6 cuts and pin to the middle      +1.5          +1.3
Partition node                     13.3 mV       14.5 mV
================================== ============= =============

No router violation of the new layout touches a supply net (the old one had a
corner spacing on M3). Both counts are dominated by the records at the channel
mouths, as shorts and end-of-line keep-outs on M6 and M7, and we take the
difference in count and in setup to follow the placement, which moved with the
south pins. The 208 south pins found 2,883 free M7 tracks against 4,063 before.

Open
----

VSS misses by 0.6 mV at bank 2, whose middle lies 21 and 23 um from the two
nearest VSS bump columns. M8 and M9 are now as full as the kit allows, M7
pairs every 2.7 um gained only 0.7 mV, and most of what is left is the
sideways path to the middle. M6 supply straps of 0.544 um in the bank instead
of 0.288 um would give 1.71% and 1.87%, by the same analysis with the bank's
pins widened. That changes the bank's layout and was not run.

The KLayout deck was not run on the new grid. M8 now exceeds the 1.805 um width
above which a via needs two cuts, which every array has. Only the IR and grid
steps of the sign-off were run. The bump points in the sign-off configuration
are those of the wider outline, and one VSS column (x = 414.72 um) now lies on
the die's edge, so they must be generated again from the routed DEF.

The bank's pin straps
---------------------

``signoff-6-engine`` read 2.005% on VSS (14.0 mV at ``u_bank2``) and 1.76% on
VDD. In ``ir-2-engine`` the bank's M6 supply straps are 0.544 um wide instead
of 0.288 um, at the same 4.32 um pitch, and the bank, the front end and the top
were built again with them. The bank routed with no violation, and its own
sign-off passed every check but the area goal. Sign-off's power and drop steps
on the top, with the partitions' power from their own full runs:

================================== ============= =============
Figure                             signoff-6     ir-2-engine
================================== ============= =============
Power, engine                      415.3 mW      415.5 mW
Static drop, VDD                   1.76%         1.57%
Static drop, VSS                   2.005%        1.77%
Worst point, VSS                   bank 2        bank 2
Overflow at the bank's placement   12            39
================================== ============= =============

The overflow lies on M6 over the same SRAM edges as before, and the routed bank
has none. The top of ``ir-2-engine`` was an experimental build, so only its
power and drop figures are taken from it.
