Own checks at 769 ps, their bad inputs, and mutants of the 1.3 GHz RTL
======================================================================

The project's own checks now run at the grade's period everywhere they use
one. Flat timing reads the engine's constraints (769 ps). The idle-power run
takes ``+period_ns`` from the engine's design file, and the activity and the
power sessions use the same 0.769 ns, which the power script holds to the
constraints. The four-state bench used to halve a fixed 0.769 ns at a 1 ps
precision, so its clock ran at 770 ps. It now reads ``+period_ns`` from the
same design file, keeps 100 fs precision, prints the period, and its summary
fails when the period differs from the one that make passes. The bench's own
clock still rounds to 770 ps in both simulators (the sign-off probe reads
``SIGNOFF clock clk 0.770000``), so the power windows hold about 0.1% fewer
cycles than their length over 0.769 ns gives. The scan bench keeps its
100 MHz shift clock.

The own checks on the base-1 build
----------------------------------

The checks ran on a copy of the ``base-1`` build as it stood after the top
was routed (bank, front end and top routed at 769 ps). As ``base-1`` records,
its bank came from an unfinished change of ``rtl/ofi_bank.sv`` and
``rtl/ofi_bank_horizon.sv``. The checks therefore ran in a copy of commit
``b6fd94c`` with those two files as the bank was synthesized from them (their
sums match the build's synthesis stamps), so that the bench's activity maps
onto the same registers. The bench passed 11 of 11 runs in that copy.

=================== ====================================================================
Check               Result
=================== ====================================================================
scan-shift          PASS at every level: bank 4 chains (longest 1,402), front end 12
                    (1,111), top 36 chains through its own 7,391 and the partitions'
                    flops
xprop-netlist       PASS at every level, 0.769 ns, both resets at their shortest, no
                    control output unknown and no data unknown while valid
flat-timing         SS func setup +1.4 ps and hold +13.0 ps, FF func setup +152.6 ps
                    and hold +6.0 ps, shift setup +11.7 ps (SS) and +397.4 ps (FF)
slvt-share          8.6% over the engine (top 13.1%, bank 6.8%, front end 11.0%)
idle-power          5.0% over the engine (4.78 of 95.13 mW), top's own cells 10.4%,
                    bank 4.4%, front end 4.2%
layout-figures      written, clock skew 18.4 ps (bank), 42.4 ps (front end), 30.3 ps
                    (top, clk)
sim-gates           11 of 11 runs pass with the clock-gate and share checks, on the
                    1.3 RTL and on the 1.3 GHz RTL of commit ``1fd9c94``
=================== ====================================================================

The flat worst path at SS is inside lane 3's divider of the front end
(``g_stage[2].divisor[0]`` to ``g_stage[3].remainder[22]``). The front end's
own routed reading of -40.2 ps is on its port budgets, and the real paths
from the top into those ports have more slack than the budgets leave. ``report-checks`` took 352 s.

The own checks on the 1.3 GHz build
-----------------------------------

``ci-grade-2`` built every level of commit ``1fd9c94`` to routing, with the
spare cells, and the own checks then ran on that build from the same copy:

=================== ====================================================================
Check               Result
=================== ====================================================================
scan-shift          PASS at every level: bank 4 chains (longest 1,450), front end 12
                    (1,178), top 36, with 44, 58 and 42 spare flops off the chains
xprop-netlist       PASS at every level, 0.769 ns
flat-timing         FAIL: SS func setup -0.1 ps (TNS -0.1 ps) and hold +13.0 ps, FF func
                    setup +142.0 ps and hold +6.2 ps, shift setup +72.2 ps (SS)
slvt-share          8.5% over the engine (top 5.6%, bank 9.5%, front end 6.9%), the
                    3,174 spare cells counted among the cells
idle-power          6.1% over the engine (6.02 of 98.80 mW), top's own cells 13.7%,
                    bank 5.6%, front end 4.5%
layout-figures      written, clock skew 21.8 ps (bank), 40.2 ps (front end), 24.4 ps
                    (top, clk)
=================== ====================================================================

The one failing path is lane 1's ready, from the front end's skid register
to ``in1_ready``, against the 415 ps output budget::

    657.0  clock network delay (propagated)
    724.5 ^ u_frontend/g_lane[1].u_lane.u_skid.in_ready$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
    782.0 v u_frontend/hold3318/Y (HB1xp67_ASAP7_75t_R)
    831.9 v hold16752/Y (BUFx2_ASAP7_75t_R)
    941.1 v hold9524/Y (BUFx2_ASAP7_75t_R)
    978.0 v in1_ready (out)
    977.9  data required time
     -0.1  slack (VIOLATED)

One hold buffer inside the front end and four at the top (hold16752 and
hold9522 to hold9524) take 175 ps of the path. The top's own routed reading
of the same build is +16.2 ps at SS, with the front end standing as its
timing view, where the flat run times the front end's own clock tree and
wires. Lane 0's ready is next at +2.7 ps. ``report-checks`` took 447 s.

Bad inputs
----------

Each check was seen to fail once on an input that is wrong in one place.
The netlists were copies of the base-1 netlists with one line changed, and
the RTL faults were copies of one file with one line changed.

================== ================================================ ===============================================
Check              Bad input                                        What the check printed
================== ================================================ ===============================================
scan-shift         bank netlist, ``SE`` of                          ``FAIL, 3 of 4 chains shift through ...:
                   ``g_horizon[0].u_horizon.event_contribution[0]`` chain 2 has 96 of 96 bits wrong``
                   tied to 0
xprop-netlist      bank netlist, the ``sweeping`` flop's D taken    ``FAIL ...: sweep_done unknown in 433 cycles
                   from its own QN, so it has no set                from 4.620 ns; out_data unknown in 1 of 1
                                                                    valid cycles``
flat-timing        the release 1.3 layouts (bank, ECO'd front end,  ``negative slack at SS func setup -52.5 ps``,
                   top) under the 769 ps constraints                lane 1's divider, stage 2 to 3
slvt-share         bank netlist with every LVT cell named SLVT      ``SLVT share above 25%: ofi_bank 34.2%,
                                                                    engine 26.4%``
idle-power         the workload run's activity given as the idle    ``idle power above 15% of full load: ...
                   run's                                            engine 100.0%``
sim-gates          lane stage 9's gate enable ORed with 1           ``lane stage gate enables 0000100000000, stages
                   (``+test=idle``)                                 valid 0000000000000, advance 1`` while the bench
                                                                    itself prints BENCH PASS
sim-gates (share)  the divider's crossed-book select never taken    ``stage 10 share 49152 on a spread of sign 1``,
                   (``+test=crossed``)                              and the bench fails with 521 errors
sim-gates (copy)   at ``1fd9c94``, the select never taken for the   ``stage 10 share copy 49152 on a spread of sign
                   share register's copy alone (``+test=crossed``)  1`` (539 times, the share itself never)
================== ================================================ ===============================================

At 769 ps the front end doubles the stage 10 share register, and each copy
drives half of every row of the microprice product. The share check now holds
the copy to the same rule as the share (``a_crossed_share_copy``), so that a
fault in either register's select is caught, as a fault in the one register
was in release 1.3. The clock gates are the same 280 instances as in release
1.3, and every one keeps its check.

The first two ran before the four-state bench's clock was made exact, so
they print 4.620 ns for the release of the core reset, and 4.614 ns after
it. ``layout-figures`` has no limit of its own. It fails only when a
clock-path slew limit is set, and none is.

Mutants and coverage at 1.3 GHz
-------------------------------

The source checks of ``ci-grade-2`` (commit ``1fd9c94``, with the bank, the
front end and the ingress at 769 ps) drew the same mutants as before, with
the draw's default seed, and every level passed:

============ ============== ============== ============= ================
Level        All            Control        Lines         Branches
============ ============== ============== ============= ================
ofi_bank     30 of 30       17 of 20       177 of 177    56 of 56
ofi_frontend 30 of 30       20 of 20       141 of 141    32 of 32
ofi_engine   29 of 30       16 of 20       541 of 541    184 of 184
============ ============== ============== ============= ================

The bank's check gave the same verdicts on ``2c46ad8`` (``check-bank-head``),
and the 1.3 RTL gave the same scores in ``ci-grade-1``. The survivors are the
eight of release 1.3, with the same numbers and places, and the treatment in
``mutants-2`` still holds for each:

============================================= ==================================================
Survivor                                      Killed by, or why no port changes
============================================= ==================================================
bank 99: ``u_decay_port.granted_read``        ``a_decay_rdata_gate``, at 85.085 ns in bank 0 in
stuck at 1                                    ``+test=ring_stream`` at ``2c46ad8``, and the run
                                              passes without the gate checks
bank 103: ``sweep_address[4]`` inverted       no port change, as in ``mutants-2``: the sweep
                                              still writes all 256 addresses in the same time
bank 107: ``memory_we`` set in every cycle    no port change, as in ``mutants-2``: the stray
outside the reset                             write at s+1 is replaced by the update's own
                                              write at s+8, and the updates in between take
                                              forwarded state
top 24, 100, 106: a band stage or bank gate   ``a_band_gate``, ``a_bank_stage_gate`` and
open too often                                ``a_bank_input_gate`` (``mutants-2``)
top 99: ``g_counter[4].count[25]`` stuck at 0 ``+test=long`` (``long-1``)
top 102: the ring node takes the response in  no port change, as in ``mutants-2``
every ``ring_clk`` cycle
============================================= ==================================================

At 769 ps the bank's record and write data come from separate registers, and
the write-data register now also feeds the s-6 merge. The argument for bank
107 rests on the s+8 write and the forwards, which are unchanged in timing, so
it still holds. As before, it is reasoning and not a proof. No survivor needs
another test, so no extra bench is proposed. The gate survivors stay counted
as survivors by the sign-off command, because its benches may not reach
inside the design.
