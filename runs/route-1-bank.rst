Bank routing
============

The bank is routed from ``cts-1-bank`` by ``flow/ofi_bank/route.tcl``: global
routing on M2 to M6, repair on the global routes' parasitics with the SS and FF
views, antenna check and repair, detailed routing, fill and the supply
connections. The database and DEF are written before extraction.

Global routing
--------------

The placed estimate had used M6 most (37%) and overflowed at the mouth of the
middle channel. With half of M2 kept back for the rails and pin access, and a
quarter of M3 to M6, global routing ends with 48 tracks of overflow on 48 gcell
edges, all with free tracks, and the tightest area is again the mouth::

    GRT-9010 48 gcell edges exceed the adjusted capacity by 49 tracks; all have free tracks.
    GRT-9011 Tightest area (103.7, 86.6) (106.0, 88.9) um: 101% of what detailed
             routing can fill; 0.0% of the die is above 100%.

Detailed routing took 15 s on four threads and left two violations, both M4
spacing at the west column of SRAMs::

    violation type: Metal Spacing
        srcs: net:_05155_ inst:u_decay.g_macro.u_macro
        bbox = (16.9120, 84.2880) - (16.9360, 84.3360) on Layer M4
    violation type: Metal Spacing
        srcs: net:_05091_ inst:u_ts_even.u_macro
        bbox = (16.9120, 126.2880) - (16.9360, 126.3360) on Layer M4

The floorplan stacks the decay SRAM and the two timestamp SRAMs without a gap
(their edges meet at y = 84.288 and 126.288 um). The lowest pin of the upper
SRAM lies 0.048 um above the edge, and the wire into it comes too near the
obstruction of the SRAM below. The router cannot avoid this. The floorplan
needs a gap of a few tracks between stacked SRAMs, which is outside the back
end's scripts, so both markers stay listed.

Fill
----

The first fill stopped with ``DPL-0050 No fillers found for SLVTN``, because
each threshold voltage has its own implant and needs fill cells of its own.
The script now gives the R, L and SL fill cells of both widths. Antenna checks
found no violation before or after detailed routing, since the kit has no
antenna rules.

Results
-------

================ ========= ======== ========= ======== ======== ====== ========
Stage            Setup SS  TNS SS   Hold SS   Setup FF Hold FF  Cells  Util.
================ ========= ======== ========= ======== ======== ====== ========
cts-1-bank       +0.2      0.0      +23.0     +148.4   +10.2    43,317 59.9%
global route     +1.8      0.0      +31.3     +169.6   +10.3    46,032 60.5%
route-1-bank     -0.5      -0.5     +23.6     +181.8   +9.4     46,032 60.5%
================ ========= ======== ========= ======== ======== ====== ========

Slack is in ps. The routed figures are from the router's own extraction with the
kit's rules. The one miss is the decay SRAM's address (``addr_in[1]``) from
``u_elapsed.read_stored_ahead``, whose path carries five cells of hold repair
for the SRAM's hold requirement. The signoff extraction reads the same layout
16 ps better (see ``signoff-1-bank``). The wire length is 387,600 um (M2
46,300, M3 78,900, M4 73,500, M5 85,600, M6 103,300 um), and 404,600 fill
cells complete the rows.
