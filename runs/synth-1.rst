First synthesis of every level
==============================

Each level was synthesized against the slow corner (SS, 0.63 V, 100 C) with its
functional SDC, as ``make synth`` does. Flops are LVT, logic may take LVT, RVT
or SLVT cells, and the SRAM views come last. The top was built with the front
end and the banks as black boxes in the first run, and with their placement
views once the layout flow had written them. Slacks below are the synthesis
estimate of the layout. Hold is not timed at this stage, and the estimate gives
no total negative slack.

Results
-------

``synth-1`` is the first RTL that built at every level. ``synth-2`` followed a
few minutes later, after the bank gained its radix-4 Booth digits and the front
end its own multiplier module.

============ ============ ============ ========= ============ ============
Level        Run          Cells        Flops     Slack (ps)   Area (um2)
============ ============ ============ ========= ============ ============
ofi_bank     synth-1      22,566       2,903     +7           10,492.0
ofi_frontend synth-1      46,697       12,717    +3           6,441.3
ofi_engine   synth-1      14,178       6,595     +1           2,501.7
ofi_bank     synth-2      26,535       3,398     +1           10,896.2
ofi_frontend synth-2      47,992       12,657    +5           6,763.9
ofi_engine   synth-2      15,262       7,045     +2           2,703.7
============ ============ ============ ========= ============ ============

The bank's area holds its seven SRAMs (7,567.7 um2). The top's figures are its
own cells. The engine at ``synth-2`` is 169,394 synthesized cells (15,262 +
47,992 + 4 x 26,535), against the plan's estimate of 286,000 (26,000 + 60,000 +
4 x 50,000). SLVT cells are 8.7% of the bank, 8.3% of the front end and 1.4% of
the top.

Worst paths
-----------

The estimate trades every spare picosecond for area, so the slack of each level
ends near zero and the paths below show where the time goes rather than a miss.

========= =================================================================================== ========================
Level     Path (synth-2)                                                                      Module
========= =================================================================================== ========================
bank      ``price_sum_q`` to ``result_ema`` of horizon 3                                      ``ofi_bank_horizon``
bank      ``s4_hit_previous`` (same-key forward) to ``ema_sum_q`` at ``synth-1``              ``ofi_bank_horizon``
front end divider stage 5 to stage 6 remainder                                                ``ofi_frontend_divider``
front end skid head select to the ``bid + ask`` divisor of the decode stage                   ``ofi_frontend_skid``
top       queue arbiter ``last_grant`` to ``grant`` (122 loads) to the skid's ``head_target`` ``ofi_bank_queue``
top       32-bit status counter increment                                                     ``ofi_status_counters``
========= =================================================================================== ========================

At ``synth-1`` the top's worst path ran from the ingress skid's ``read_pointer``
through the arbiter and the pop to ``evN_advance``: 527 ps inside the top,
which leaves about 150 ps of wire to the front end under the 683 ps that the
front end's budget now leaves outside it (``synth-3`` below). The round
trip from ``evN_valid`` through the skid count back to ``evN_advance`` is one
cycle across both levels and is the tightest partition interface.

Port budgets and the clock tree
-------------------------------

The first front-end run missed the clock by 81 ps at ``ev2_valid``. The port
delays count from the registers' mean clock arrival, but synthesis took them as
counted from the clock pin and subtracted an estimated tree of 176 ps from every
output budget. We set the clocks' latency to zero in the synthesis script, so
the ports see the budgets as written, and moved 50 ps of the advance round trip
from the top to the front end's ``evN_valid`` (output delay 600 to 550 ps).

=============== ============= =============
Front end       Before        After
=============== ============= =============
Estimated slack -81 ps        +3 ps
Worst path      ``ev2_valid`` divider stage
Cells           46,266        46,697
=============== ============= =============

Size and HORIZONS
-----------------

We synthesized the bank at every other value of HORIZONS from a copy of the
package under ``build/trial`` (``make trial-horizons-N``). The bank grows by
about 6,200 cells a horizon. The top grows only by its two record band stages,
which we estimate at 140 cells a horizon, and the front end not at all, so the
engine grows by about 25,000 synthesized cells a horizon.

The first placement of the ``synth-2`` netlists (before the clock tree)
gives the growth from synthesis to placed cells, taps aside: 1.069 for the bank,
1.029 for the front end and 1.41 for the top, whose long wires and ports are
buffered. Taps add 2,584 a bank (scaled with the bank's area below), 2,891 in
the front end and 1,452 at the top. With these factors the placed total is:

========= ============= ================= ================ ============
HORIZONS  Bank cells    Engine, synthesis Placed, no taps  With taps
========= ============= ================= ================ ============
1         8,879         98,350            108,300          121,000
2         14,704        121,790           133,400          146,700
3         20,985        147,050           160,500          174,500
4         26,535        169,390           184,400          199,100
5         32,865        194,850           211,700          233,000
6         39,837        222,880           241,700          263,700
========= ============= ================= ================ ============

A horizon is therefore worth about 26,700 placed cells, or 29,000 with its
taps, against the 32,000 that the design review assumed. The clock tree and
hold repair will add roughly 5% more. HORIZONS = 6 comes nearest to 290,000
(about 264,000 placed, 277,000 after the tree and hold repair), and 4 leaves the
engine about 30% under it. At 5 and 6 the state SRAMs become fakeram7_256x256,
so the bank's tap count is an estimate from its area.

HORIZONS = 6
------------

HORIZONS was set to 6 from this projection. ``synth-3`` is the first synthesis
at 6, with the bank's state SRAMs now fakeram7_256x256 and the decay SRAM a
fakeram_256x128:

============ ============ ========= ============ ============
Level        Cells        Flops     Slack (ps)   Area (um2)
============ ============ ========= ============ ============
ofi_bank     37,590       4,643     +3           18,417.7
ofi_frontend 48,755       12,657    -10          6,793.8
ofi_engine   16,766       7,397     +5           2,881.1
============ ============ ========= ============ ============

The bank came out 2,200 cells under its trial at 6 because its RTL was
tightened in between. The engine is 215,900 synthesized cells, which the
factors above put at about 257,000 placed with taps and 270,000 after the tree
and hold repair. The first placement of a bank at 6 gave 43,005 cells, 1.08
times the trial's netlist, in line with the bank's factor.

The front end now misses by 10 ps at ``evN_valid``. Its budget became 683 ps
outside the partition on both ends of the advance round trip, which leaves
125 ps for the advance flop and its AND gate to the pin, and the estimate
counts 112 ps to the gate's output plus the port buffer. The miss stays listed
until the partition's placement shows the real figure.

Not checked
-----------

Hold, slew and capacitance are not judged by synthesis. The SRAM views are
typical only, so every slack through them is an estimate. The placed counts
come from a placement without clock tree or repair, and the projection holds
the top's and the front end's growth factors fixed across HORIZONS.
