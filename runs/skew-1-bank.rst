Bank result registers clocked later, and the closing figures at 769 ps
======================================================================

After ``overflow-1-bank`` the horizon loop's second cycle is the bank's worst
class. ``skew-1-bank`` moves the result registers' clock and is the layout
that the figures of the 1.3 GHz grade's bank come from.

Cause
-----

With the constants in the Booth rows, the OFI's second cycle has one
full-adder level before the final add, but the EMA's keeps two, the price
product's sum and carry beside the loop's. On the balanced tree of
``overflow-1-bank`` the two cycles read (flow's extraction, SS)::

    g_horizon[].u_horizon D                   32     22.3    (second cycle, result registers)
    g_horizon[].u_horizon.u_ofi_sum_q D        1     58.1    (first cycle)

The tree builder can spend skew on paths where it pays, but it keeps 47 ps
back for what legalizing and routing add to a tree with skew on purpose, which
takes up the whole 40 ps bound that keeps the port registers near the mean. A
trial with 20 ps of such skew allowed gave the same tree as without.

Fix
---

The stage 6 gate clocks the result registers, with the instrument and
timestamp beside them (443 flops), and nothing on a port. The clock tree stage
puts a BUFx6f between that gate and its tree. The result registers then
arrive at 259 to 270 ps at SS, against 248 to 264 ps for the other stages.
Paths out of the result registers (the first cycle, the record, the write
data and the s-4 merge) give that time up.

Results
-------

Flow's report after the ECO stage for setup and hold, a session at SS alone
for the classes, slack in ps:

=============================== ================ ==============
Figure                          overflow-1-bank  skew-1-bank
=============================== ================ ==============
Worst setup                     +22.4            +27.1
Loop, first cycle               +58.1            +41.5
Loop, second cycle              +22.3            +27.1
Record ports                    +42.6            +40.5
Decay SRAM address              +31.0            +48.8
Timestamp read                  +40.0            +34.8
Hold SS / FF                    +29.1 / +12.3    +30.2 / +12.4
Router violations               0                0
=============================== ================ ==============

Sign-off's slack, electrical and clocks groups pass on ``skew-1-bank``::

    PASS  electrical   13 of 13 items passed, 236 s
    PASS  slack        36 of 36 items passed, 236 s
    PASS  clocks       10 of 10 items passed, 510 s
    figures: period_ns=0.769 setup_slack_ns=0.033339 hold_slack_ns=0.012015

Sign-off's worst setup path is the same EMA second cycle
(``g_horizon[4]`` ``u_ema_carry_q.q[19]`` to ``result_ema[30]``), and its worst
hold a scan link at FF. The routed bank has 49,760 cells (6,417.6 um2, 66.9%
of the core with the SRAMs and taps) in the outline of release 1.3
(30,786 um2). Its final netlist is equivalent to the RTL. The testbench
passes all 11 runs on the RTL, with and without the clock gate checks.

Nine of the second cycle's endpoints within 35 ps of the worst carry one hold
buffer each at the result register's input, because the later clock asks for
more hold there; the worst path carries none.

Not checked
-----------

Routing, antenna, power and static drop, DRC and LVS of sign-off, the views
in the engine and flat timing across the engine were not run with this
layout.
