Release 1.3 layouts timed at 769 ps
===================================

The first run of the 1.3 GHz grade times the released 1.3 layouts (the build
of commit ``3d47195``, run ``signoff-9``) with nothing changed but the clock
period. Each level went through the sign-off command's slack check
(``signoff run --only slack``) with its own extraction, 5% OCV, the SRAMs'
10% derate and propagated clocks, with the constraints of that commit and
``clk`` at 769 ps (``probe-1``). The front end and the top are the ECO'd
layouts of release 1.3.

============ ================ =========== ========== ================
Level        Setup, SS        TNS, SS     Hold, FF   Failing at SS
============ ================ =========== ========== ================
bank         -27.4 ps         -3.10 ns    +13.3 ps   363 endpoints
front end    -60.8 ps         -3.30 ns    +5.7 ps    307 endpoints
top          -43.0 ps         -16.48 ns   +10.1 ps   749 endpoints
============ ================ =========== ========== ================

Hold passes at every corner, and the front end also misses setup at FF by
6.9 ps on four port paths.

Bank
----

Of the 363 endpoints, 352 are the sum, carry and result registers of the
horizon recurrences (the OFI and EMA loops, 92 and 89 of them at the sum
registers alone), six the elapsed-time forward registers behind the stamp
SRAM's read data, and three the decay SRAM's address. The worst::

    -27.4 ps  g_horizon[4].u_horizon.price_one[2] -> u_price_sum_q.q[35]/D
    -27.2 ps  g_horizon[5].u_horizon.event_price[19] -> u_price_carry_q.q[31]/D
    -24.0 ps  u_ts_odd.u_macro/rd_out[0] -> u_elapsed.read_stored_ahead[47]/D

Front end
---------

264 endpoints are remainder registers of the divider's radix-4 stages, and
the rest lie on the lanes' control: the advance register behind
``evN_advance`` (-60.8 ps on lane 3), the ready and occupancy registers and
the slice clock gates of the skid behind ``inN_valid``, and four microprice
registers::

    -60.8 ps  ev3_advance -> g_lane[3].u_lane.advance/D
    -55.0 ps  in3_valid -> g_lane[3].u_lane.u_skid.in_ready/D
    -43.6 ps  u_divider.g_stage[1].divisor[0] -> g_stage[2].remainder[24]/D (lane 1)

The ``evN_advance`` budget leaves the front end 86 ps at 769 ps (683 ps
outside, from the 833 ps budget), so that class is a budget question as well
as a logic one.

Top
---

743 of the 749 endpoints are the lanes' data pins of the front end. On
``in0_data[177]`` the budget's reference, a crossbar skid register, is
clocked at 578.9 ps at SS behind the root, four delay cells, two leaf
buffers, a clock gate and three more buffers. The front end's clock pin is at
300.9 ps behind three BUFx12 on long wires, and the front end's view adds
87.6 ps of setup. The path from the port buffer to the pin carries ten hold
buffers (191 ps at SS)::

    0.5789  reference register clock (budget launch)
    0.9539  input external delay 375 ps
    1.1755  u_frontend/in0_data[177], after the port buffer and ten hold buffers
    1.1325  required (pin at 1.0699, uncertainty 25 ps, view setup 87.6 ps)
    -43.0 ps

At FF the same reference is at 279.7 ps (early) and the front end's pin at
190.8 ps, and the view's hold time is 150.6 ps, so the skid registers are
clocked about 60 ps after the reference and hold passes by 34.7 ps only with
the ten buffers (92 ps at FF). The reference's path is built of cells with
short wires (SS to FF about 2.0), the front end's pin of long wires (about
1.5), so no single balance of the two trees serves both corners.

What was not run: only the slack check; the constraints' budgets are those of
release 1.3, scaled nowhere.
