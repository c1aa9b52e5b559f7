Front-end clock tree and hold repair of the strip
=================================================

This is the first clock tree of the front end, built from ``place-7-frontend``
by ``flow/ofi_frontend/cts.tcl``. As in the bank, the tree starts at the lane
gates beside the east clock pin, uses LVT buffers with a skew bound of 40 ps,
and the constraints are read again once it is built. Setup and hold are then
repaired with the SS and FF views loaded together and the scan enable free.
The front end has no SRAMs.

Cause
-----

With the bank's settings (hold margin 10 ps, default repair), the strip came
out 37.6 ps short at SS and still missed hold by 39.4 ps::

    RSZ-0046 Found 10538 endpoints with hold violations.
    RSZ-9481 The rows are packed where 4776 fixes of hold want their cells ...
    RSZ-0064 Unable to repair all hold checks within margin.
    RSZ-0032 Inserted 11002 hold buffers.
    cts SS: setup -38.8 ps, TNS -1445.9 ps, hold -39.4 ps

A count of the hold misses before repair showed two groups. At FF about 3,700
scan links miss by up to 20 ps, because neighbouring flops of a chain sit under
different lane gates, whose branches end up to 40 ps apart, and the clock to
QN of an SDFH flop at FF is only about 29 ps. At SS the 840 ingress inputs miss
by 40 to 80 ps: their budget has no minimum delay, the early and late derates
alone part the two clock paths by 26 ps, and the skid registers sit 45 ps after
the mean arrival. A skew bound of 15 ps gave the same spread by the timer
(78 ps) with 70 ps more insertion delay, so it was not kept. The setup misses
were the skid gates' enables from ``inN_valid`` and the microprice adds behind
the divider.

Fix
---

Repair may trade area for slack as at placement (``set_opt_config
-area_per_period 20``). Hold repair may use the kit's HB delay cells, keeps a
margin of 6 ps, the most that flat timing was seen to lose inside a partition,
and may add hold cells up to 35% of the cells, where the default cap of 20%
had stopped it with ends still failing.

Results
-------

The tree has 931 buffers over 13,329 sinks, with 264.6 to 286.8 ps of
insertion delay and 22.2 ps of skew by the builder's estimate. The timer puts
the registers 68.8 ps apart, derates included. The lane gates are clocked about
230 ps before their registers.

======================= ======== ========= ======== ======== ======== =======
Run                     Setup SS TNS SS    Hold SS  Hold FF  Cells    Util.
======================= ======== ========= ======== ======== ======== =======
place-7-frontend        +3.9     0.0       -7.5     (none)   50,401   69.1%
cts, margin 10          -38.8    -1,445.9  -39.4    -28.0    62,530   80.0%
cts, area trade 20      -26.7    -48.8     -39.3    -27.9    62,765   80.1%
cts, margin 6, cap 35%  -26.4    -121.9    +1.3     -9.6     63,695   80.6%
cts-1-frontend          -32.3    -171.3    +14.6    +1.5     63,724   77.3%
======================= ======== ========= ======== ======== ======== =======

Slack is in ps, from placement parasitics, with the clocks propagated. The last
row is the flow from a clean rebuild of synthesis and placement by make, whose
placement differs a little from the one the trials started from. Its worst
setup paths are the skid gate enables from ``in0_valid`` (-31.3 ps), whose
gates are clocked about 240 ps before the mean register arrival that the 400 ps
input budget counts from. The scan enable drives one pin at the port, the head
of its buffer tree.

About 12,200 hold cells (a fifth of the cells) are the price of the scan links
and the ingress inputs. The strip has room for them (77% after repair), but
they are the first thing to win back: a chain order that keeps each chain
under one lane gate would remove most of the scan-link misses.
