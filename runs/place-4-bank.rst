Bank placement with a price register per horizon
================================================

``place-3`` left the bank 58.2 ps short at SS (TNS -324.2 ps), and every one of
its 15 failing endpoints lay in the price carry-save registers of horizons 4
and 5. This run takes a new bank netlist and the bank's placement script with
setup repair. Timing is at SS with ideal clocks, the SDC's 5% derates, the
SRAMs' 10% and 25 ps of setup uncertainty, as before.

Cause
-----

All the failing paths started at one bit of ``s4_price``. That register drove
the Booth selects of all six price multipliers, about 18 loads a horizon, and
the placer had spread the horizons across the bank, from horizon 0 at x = 155
um to horizon 5 at x = 52 um, with ``s4_price`` near x = 113 um. The bit had
used 228 ps in its flop and two buffers before it reached the first Booth
gate, and the ten-row tree behind that gate needs about 600 ps of its own::

     3    3.2   47.2   71.7   71.7 v s4_price[13]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    13   17.2   77.3   47.2  118.9 v rebuffer1147/Y (BUFx2_ASAP7_75t_SL)
    42   28.7   81.5  108.7  227.6 v load_slew4304/Y (BUFx5_ASAP7_75t_R)
     1    1.1   74.7   81.8  309.4 ^ _52159_/Y (OAI22xp33_ASAP7_75t_R)
    ...
                             833.7   data arrival time
                             -58.2   slack (VIOLATED)

The next paths that did not start at the price, such as the record port
``out_data[414]`` (+17.3 ps) and the second loop stage of horizon 4 (+25.4 ps),
had enough slack.

Fix
---

The price and the contribution are known when the update starts, so each
``ofi_bank_horizon`` now registers its own copy of both at s+4, from the shared
s+2 register (``s2_price``, ``s2_contribution``). The shared ``s4_price`` and
``s4_contribution`` registers are gone. The copies capture at the same edge and
from the same source as before, so the schedule, the forward points and the
latency of 7 cycles from the input register to the record register are
unchanged. The s+2 register now drives six flops a bit over a whole cycle.
Synthesis went from 37,411 to 37,615 cells and from 4,643 to 4,963 registers,
and its layout estimate still meets the clock (+1.5 ps).

The placement script now runs ``repair_timing -setup`` after ``repair_design``,
followed by detailed placement. In this run the repair resized 7,041 cells
(5,480 of them to another threshold voltage), added 254 buffers and removed
167.

Results
-------

============= ========== ========== ========= ======== ========== ============
Run           Setup (ps) TNS (ps)   Hold (ps) Overflow Cells      Utilization
============= ========== ========== ========= ======== ========== ============
place-3       -58.2      -324.2     -6.7      49       40,262     58.8%
place-4-bank  +33.3      0.0        -7.0      78       40,459     59.2%
============= ========== ========== ========= ======== ========== ============

The worst path is now the second loop stage of horizon 0, from
``u_price_sum_q`` to ``result_ema`` (+33.3 ps). The price trees of horizons 4
and 5 meet with 42.7 ps and more. SLVT cells are 6.5% of the placed bank.

The overflow grew, at the mouth of the middle channel between the two ofi
SRAMs. The tightest area, (101.5, 86.6) (103.7, 88.9) um, asks for 108% of what
detailed routing can fill. ``place-5-bank`` and ``place-6-bank`` deal with it.

The engine's testbench passed all ten runs in Verilator with this bank. The
front end's working files did not build at that time, so its last committed
RTL was used for these runs. The worst hold slack is at the decay write data
input ports under ideal clocks. Routing, the clock tree and hold after it were
not checked.
