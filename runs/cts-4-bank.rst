Bank SRAM clock branches and port-register skew
===============================================

The whole sign-off of the bank (``signoff-3-bank``) passed every check but one
item of the clock group::

    fail port_skew/func/SS/clk: 0.049739 ns (at most 0.04165),
      memory_addr[4]$_SDFF_PP0_/CLK at 0.2823, mean 0.2326; 2 of 851 port registers over

Registers on port paths must be clocked within 5% of the period (41.65 ps) of
the mean arrival at every corner. The address registers ``memory_addr[*]``
capture ``in_data`` and drive the SRAM addresses, so they count as port
registers.

Cause
-----

The late registers sit on two leaves of the ungated tree, ``clknet_leaf_6_clk``
(a BUFx4 with ``memory_addr[4]``, ``memory_addr[7]`` and ``memory_we``) and
``clknet_leaf_7_clk`` (a BUFx6f with the other address bits, ``sweep_address``
and the valid and write flags). Both hang on ``clknet_3_1__f_clk``, whose
driver stands at (137.7, 51.6) um. After the tree, the SRAM clock pins were
put back on that same net and on ``clknet_3_0__f_clk``, each through a buffer
beside the SRAM pin::

    cts: u_ofi_even.g_macro.u_macro/clk behind sram_clock_buffer_3 on clknet_3_1__f_clk, driver 162.7 um away
    cts: u_ofi_odd.g_macro.u_macro/clk behind sram_clock_buffer_4 on clknet_3_1__f_clk, driver 151.4 um away

So each of the two nets carried three or four wires of 70 to 160 um up to the
macro edges. Its edges at the leaf buffers slowed down, and the leaf buffers
near the SRAMs took 79 to 92 ps where a gated leaf takes about 43. In the
flow's extraction ``clknet_3_1__f_clk`` switched at 213 ps and
``clknet_leaf_6_clk`` at 305 ps. To confirm this, the tree stage was stopped
once before the SRAMs were put back, where no port register lay more than
35 ps from the mean, and once after, where ten did (up to +61.7 ps). The
offset was there before any repair ran, and the repairs and the ECO left it
as it was.

Fix
---

``attach_sram_clocks`` now gives every SRAM clock pin a second buffer beside
the driver of the tree net, so that the net sees one more input pin a few
microns away and the long wire hangs on the new buffer. Both buffers are
BUFx8. The SRAMs stay clocked where they were (303 to 356 ps at SS in the
flow's extraction, against 300 to 352 ps before), so the hold padding at the
SRAM inputs and the read paths keep their balance. One branch buffer shared by
the SRAMs on a net was tried first. Because it drove all their wires, the tree
stage's estimate clocked the SRAMs at 360 to 403 ps, against 331 to 382 ps with
a pair for each SRAM.

The tree stage and the ECO now print where the port registers stand against
the mean at each corner (``report_port_skew``), so a repeat shows in the make
output before sign-off. On the tree of the old scripts it reads::

    cts SS: 10 of 851 port registers beyond 41.7 ps of the mean 248.4 ps, worst memory_addr[4]$_SDFF_PP0_/CLK at +61.8 ps

and on the new one::

    cts SS: 0 of 851 port registers beyond 41.7 ps of the mean 248.3 ps, worst memory_addr[4]$_SDFF_PP0_/CLK at +18.8 ps
    routed SS: 0 of 851 port registers beyond 41.7 ps of the mean 233.7 ps, worst memory_addr[4]$_SDFF_PP0_/CLK at +20.0 ps

Results
-------

The bank was taken from the committed placement through the tree
(``cts-4-bank``), routing (``route-4-bank``) and the ECO (``eco-2-bank``), and
the sign-off groups clocks, slack and electrical were run on the result. The
front end got the same scripts (``cts-4-frontend`` to ``eco-2-frontend``),
where only the new report lines differ.

================================ ================ ================
Figure (sign-off, SS)            signoff-3-bank   eco-2-bank
================================ ================ ================
Port-register skew               49.7 ps          19.5 ps
Port registers over 41.65 ps     2 of 851         0 of 851
Clock skew at the registers      56.5 ps          26.5 ps
Worst setup                      +24.6 ps         +23.9 ps
Worst hold (FF)                  +11.6 ps         +11.0 ps
================================ ================ ================

``signoff-3-bank`` was run on the floorplan trial with the stacked-SRAM gap
(48,816 cells), and ``eco-2-bank`` on the committed floorplan (47,814 cells).
The port-register skew is 12.8 ps at TT and 11.6 ps at FF. The worst setup
path is still the decay SRAM's address from ``u_elapsed``, and the slew,
capacitance and port-buffer items pass.

=================== ======== ======== ======== ======== ===== ======== ========
Stage               Setup SS TNS SS   Hold SS  Hold FF  DRC   Cells    Util.
=================== ======== ======== ======== ======== ===== ======== ========
tree, old scripts   +2.3     0.0      +16.2    +9.9     (n/a) 44,984   60.3%
cts-4-bank          +5.6     0.0      +18.4    +9.4     (n/a) 44,813   60.3%
ECO, old scripts    +16.4    0.0      +33.1    +11.7    0     (n/a)    (n/a)
route-4-bank        +26.0    0.0      +21.6    +5.1     0     46,497   60.7%
eco-2-bank          +17.1    0.0      +36.1    +13.3    0     47,814   61.0%
=================== ======== ======== ======== ======== ===== ======== ========

Slack is in ps, from the flow's own reports. Global routing ends with 31
tracks of overflow, as before, and the router leaves no violation. The routed
checks of both partitions pass.

Front end
---------

The whole sign-off of the front end (``signoff-2-frontend``) missed hold in
shift mode on the four ``evN_advance`` inputs, by up to 23.2 ps at SS, because
shift mode still timed them from a 0 ps minimum input delay. Within the layout
that could not be mended: the func-mode setup slack of the same four paths was
+10.7 to +19.9 ps, so a delay on them would have cost setup nearly one for one.
The shift constraints now carry the 40 ps minimum. The same layout, rebuilt as
``eco-2-frontend``, then passes the clocks and electrical groups, and every
timing item of the slack group in both modes:

================================ ==================
Figure (sign-off)                eco-2-frontend
================================ ==================
Worst setup (SS)                 +10.7 ps
Worst hold, shift mode (SS)      +11.7 ps
Worst hold (FF, both modes)      +5.6 ps
Port-register skew (SS)          25.2 ps
Clock skew at the registers      40.3 ps
================================ ==================

The worst setup path is ``ev0_advance`` into its lane's advance register, and
the worst hold paths are scan links. The slack group still fails on one item,
the pending row for the shift-mode miss, which must be removed.

Not checked
-----------

Only the clocks, slack and electrical groups were run. The bank's ran before
the pending list named its clock miss, so that row must go too. The
equivalence check proves both ECO netlists equal to the RTL. The other sign-off
groups and flat timing with the top were not run.
