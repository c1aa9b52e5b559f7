Sign-off of the routed top
==========================

The top was taken through every check of the sign-off command twice, with
both partitions as hardened blocks from their own passing runs
(``signoff-5-bank``, ``signoff-4-frontend``). Each run took about 25
minutes.

``signoff-1-engine`` (after ``route-2-engine``) passed every check but five.
Slack and electrical missed on the front end's ingress and at four pins of the
reset control, static drop read 7.1% on VDD and 6.6% on VSS, and DRC and LVS
stopped on the merged GDS::

    fail gds/cells: 4 cells differ between the GDS and the database: u_bank2 (ofi_bank)
      is not at its place in the GDS, ... only the GDS has a ofi_bank at 41.904 0.000 um

The layout reader had put the mirrored banks at their DEF location without
allowing for the mirror, one bank height below the die. The merge now moves
each partition to its place and stops if one lies outside the die. The M8 and
M9 straps went from every 21.6 um to every 10.8 um, and the top's clock tree
was rebuilt in two parts (``route-3-engine``, ``route-4-engine``).

``signoff-2-engine`` (after ``route-4-engine``) passes DRC, LVS and every other
check but three::

    SIGNOFF FAIL ofi_engine (not signed off): 24 passed; failed: drc, lvs; open: ir,
      slack, electrical
    fail setup/func/SS: -0.006643 ns, in0_valid to u_frontend/in0_valid
    fail hold/func/FF: -0.012874 ns, in1_data[167] to u_frontend/in1_data[167];
      423 of 16790 endpoints miss
    fail port_buffers: 1726 ports meet logic with no buffer or pad between
    fail drop/VDD: 5.8754 % (at most 2), 41.1 mV at u_bank0 (341.928, 323.574)

DRC and LVS fail only because their pending rows were still listed, and the
rows were then removed.

================================ ================== ==================
Figure                           signoff-1-engine   signoff-2-engine
================================ ================== ==================
Setup slack, worst (SS)          -7.4 ps            -6.6 ps
Hold slack, worst (FF)           -15.6 ps           -12.9 ps
Hold endpoints missing at FF     567                423
Static drop, VDD                 7.1%               5.9%
Static drop, VSS                 6.6%               5.2%
Top's own cells                  34,846             33,645
Power, workload (TT)             348.8 mW           348.5 mW
of which SRAMs and partitions    346.8 mW           346.8 mW
DRC, LVS                         not traced         pass
================================ ================== ==================

What is left is the front end's ingress window, about 24 ps short across the
lanes, which needs margin inside the front end; the top's ingress ports, which
meet the abutted front end's pins with no buffer between; and the static drop
at the banks. Doubling the M8 and M9 straps took the drop from 7.1% to 5.9%,
so those two layers are not the main resistance. The worst points lie inside
the banks, which take their supply through the top's M7 straps (0.544 um every
10.8 um) on their M6 pins, and whose SRAM power in this count includes 12 mW
added to each state SRAM. The SRAMs have typical-only views, so every figure
that passes through them is an estimate.
