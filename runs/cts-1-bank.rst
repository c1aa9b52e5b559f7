Bank clock tree and the SRAM clock pins
=======================================

This is the first clock tree of the bank, built from ``place-6-bank`` by
``flow/ofi_bank/cts.tcl``. The script takes the seven SRAM clock pins off the
clock net, builds the tree from the stage gates at the south clock pin with
LVT buffers and a skew bound of 40 ps, puts the SRAMs back on the register
tree, reads the constraints again with the tree built, and repairs setup and
hold with the SS and FF views loaded together. The scan enable is left free
during repair, so that the scan links are timed for hold on the same tree.

Cause
-----

In the first try each SRAM clock pin went onto the leaf net whose driver stood
nearest to it. The SRAM pins face the logic from the north and west edges, so
those drivers stood 19 to 109 um away, and four SRAMs shared one leaf. The
leaf buffers drove the SRAM pins through long wires, and the SRAMs were
clocked 360 ps after the registers::

    603.4  603.4   clock network delay (propagated)
           602.8    0.0  603.4 ^ u_ts_odd.u_macro/clk (fakeram_256x64)
    ...
                            -92.2   slack (VIOLATED)

Every read path of ``u_ts_odd`` into ``u_elapsed.read_stored_ahead`` failed,
and hold repair padded the SRAM inputs against the late clock (6,686 hold
buffers, worst SRAM input -276 ps before repair).

Fix
---

Each SRAM clock pin now gets a BUFx8 of its own beside the pin. Its input
joins the tree net one level above the leaves whose driver stands nearest. The
SRAMs are then clocked at about 383 ps, against 265 to 284 ps at the
registers, which the read paths can afford. The hold repair may use the kit's
HB delay cells, which the general don't-use list bars, and the hold margin is
10 ps, because flat timing reads hold in a partition a few picoseconds worse
than the partition alone.

Results
-------

The tree has 260 buffers over 4,963 sinks, 7 to 9 levels, 265.6 to 283.5 ps
of insertion delay and 18.0 ps of skew by the builder's own estimate. The
timer puts the registers 59.1 ps apart, derates included.

=================== ========== ========== ========= ========= ======== =======
Run                 Setup SS   TNS SS     Hold SS   Hold FF   Cells    Util.
=================== ========== ========== ========= ========= ======== =======
place-6-bank        +11.4      0.0        -6.6      (none)    40,512   59.2%
cts-1 (leaf nets)   -92.2      -6,401.3   +14.3     +7.6      49,062   61.6%
cts-1-bank          +0.2       0.0        +23.0     +10.2     43,317   59.9%
=================== ========== ========== ========= ========= ======== =======

Slack is in ps, from placement parasitics at SS and FF with the clocks
propagated. Setup at FF is +148.4 ps. The scan enable drives two pins at the
port, the heads of the buffer tree that placement gave it.
