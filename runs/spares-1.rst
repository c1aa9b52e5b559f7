Spare cells at every level
==========================

These runs put spare cells into each level of the 769 ps baseline (the 1.3
RTL with the 769 ps constraints), took each level through the back end with
them, and ran the checks that see them. The clusters, their mix and their
placement are described in the floorplan note (Spare cells). The layouts start
from the main build's synthesized netlists, floorplans and power grids, and
use the stage scripts of commit ``b6fd94c`` with ``insert_spare_cells`` called
right after the chains are stitched.

Choices
-------

A spare flop can have its clock pin tied low with its other inputs, or on
the tree with D tied. The sign-off command accepts both: the early check on
the bank passed with the clock pins tied (``so-bank-early-tied``: "0
register clock pins have no clock", "0 registers are clocked in no mode"),
and the whole run below passed with them on the tree. We put them on
``clk``. A change then wires only D and QN, where a tied flop would need its
clock pin brought to a leaf of the tree, which changes that leaf's load and
skew after sign-off. The cost is 46 more sinks on the bank's tree of 4,963
flops and their share of the clock power, and they count in the mean clock
arrival of the port budgets. The flops are left free of ``set_dont_touch``,
because the tree builder reconnects every sink's clock pin, and the repairs
find no path through them. The spare clock gate keeps its clock pin tied low,
since a gate on the tree with nothing under it would be a branch for the tree
builder to balance.

The spare flops are the levels' own ``SDFHx1`` scan flops, so that a change
can also stitch a new register into a chain. They stay off the chains, and
``scripts/scan_chains.py`` counts them apart. Before that change the
scan-shift check failed with "46 scan flops are on no chain, such as
spare_00_sdfhx1_0".

The first placement used a grid of square tiles, a cluster at the middle of
each tile's logic. Tiles with a sliver of logic beside an SRAM got a whole
cluster or none, and the bank's farthest logic cell lay 47 to 70 um from a
cluster, with 0.6% to 1.4% of its cells as spares. K-means with 20 clusters,
and 3 more at the farthest cells, brought that to 33 um at 1.1%. At the top,
the global placement leaves 81 cells over the partitions, which legalizing
moves away. Counted where they stood, they called for 9 more clusters at a
reach of 45 um (31 against 22), so they are now left out.

Runs
----

``spares-1`` ran every level with the first version of the proc, which still
counted cells over a macro. ``spares-2`` ran the bank again with the final
version, and ``spares-0`` the bank without spares. The front end has no
macro, and the final version gave it the same layout as ``spares-1``, byte
for byte.

==================== ========== ========== ========== ========== ==========
Figure               bank,      bank,      bank,      front end, top,
                     spares-0   spares-1   spares-2   spares-1   spares-1
==================== ========== ========== ========== ========== ==========
clusters             0          23         20 + 3     26 + 2     14 + 5
spare cells          0          529        529        644        437
farthest at insert   -          33.3 um    31.4 um    24.8 um    46.7 um
placement overflow   20         -          14         -          -
routed cells         49,332     48,636     48,528     67,165     40,030
cell area (um2)      6,124.2    6,126.7    6,140.8    9,401.6    5,423.5
utilization          65.9%      66.0%      66.0%      80.4%      82.4%
router violations    0          0          0          0          0
final setup, SS      -4.7 ps    +10.0 ps   +2.0 ps    -46.6 ps   -38.2 ps
final hold, FF       +13.5 ps   +13.4 ps   +13.4 ps   -0.9 ps    +6.6 ps
==================== ========== ========== ========== ========== ==========

Routed cells, area and utilization include the spares. The setup and hold
figures are the final timing (``runs/final-timing-1.rst``), which equalled
sign-off's slack on the ``spares-1`` layouts. The bank's setup moves by up to
15 ps from one placement to the next, with spares or without, and the front end's and the
top's misses are the baseline's own paths (``ev0_advance`` into the lanes'
advance registers, the crossbar queues into ``u_bank1``), not the spares'.

The spare area is 72 um2 in the bank (1.2% of its cell area), 88 um2 in the
front end and 58 um2 at the top. After the bank's tree,
half of its logic cells have a spare NAND2 within 10.8 um, 99% within 26.9 um,
and the farthest lies 46 um away, once the tree and the repairs have added
and moved cells. A legalized cluster spans at most 5.3 um.

Checks with the spares in
-------------------------

``signoff run`` on the bank of ``spares-1``, with everything but the bench,
power and the project checks::

    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  routing      5 of 5 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PARTIAL ofi_bank (not signed off): 17 passed; not applicable: antenna

On the front end of ``spares-1`` the structure, equiv, electrical,
constrained and clocks checks passed, and slack failed on the baseline's
paths as above. The early check passed on the placed bank and the placed top
with their spares (lock, placement, exceptions, constrained, sdc).

The project's own checks on the routed netlists of ``spares-1``:

============================= ==================================================================
Check                         Result
============================= ==================================================================
scan shift, bank              PASS, 4 of 4 chains, 4,963 own scan flops, 46 spare flops off the
                              chains, longest chain 1,241
scan shift, front end         PASS, 12 of 12 chains, 13,329 own scan flops, 56 spare flops off
                              the chains, longest chain 1,111
scan shift, top               PASS, 36 of 36 chains, 7,391 own scan flops, 38 spare flops off
                              the chains, longest chain 1,241
four-state run                PASS at each level
equivalence, bank             EQUIVALENT, 4,972 registers in the RTL and 5,041 in the netlist
                              (46 spare flops and 23 spare clock gates)
equivalence, front end, top   EQUIVALENT
SLVT share, bank              12.3% of 48,636 cells, of which 529 spares
============================= ==================================================================

Not run: the bench and gate-level bench runs, power, static drop and idle
power with the spares in, and ``make signoff``. The front end and the top were
not taken through DRC and LVS; the bank was. The flow's scripts with the calls
in place were not run from a clean checkout, since the levels' placement
scripts were being changed at the time.
