Release 1.3 RTL laid out at 769 ps
==================================

A first trial ran the whole flow on the 1.3 RTL with the clock at 769 ps and
nothing else changed (``base-1``, commit ``b6fd94c``), to see what the flow's
own repair gains over ``probe-1``, which timed the 1.3 layouts as they were.
The front end was built from that commit, and the bank from an archive of
it in a folder of its own, because the working tree changed under this run
before the top was built. The bank was then built again here from an
unfinished change of its RTL and the top was placed against it, so the top's
figures are not those of the 1.3 RTL and are kept only for the ingress.

========== ============= ========= =========== ============ ==========
Level      Setup SS      TNS SS    Hold FF     Overflow     Cells
========== ============= ========= =========== ============ ==========
bank       -6.9 ps       -6.9 ps   +13.7 ps    20 tracks    49,332
front end  -40.2 ps      -182 ps   +6.1 ps     3 tracks     65,167
========== ============= ========= =========== ============ ==========

Figures are the flow's routed reading at SS and FF after its ECO stage. The
front end's worst paths are the ``evN_advance`` inputs into the lanes'
advance registers, whose budget still leaves the front end 86 ps, and the
lanes' data inputs into the skid. The top's tree again delayed its register
tree by five delay cells to give the front end's ingress the most setup, and
the lanes' inputs carry 5,680 hold buffers in the west port column, about
seven an input. The flow's repair at 769 ps closes much of the bank's
recurrence by itself (-27.4 ps in ``probe-1``), so the bank's remaining work
is the last few picoseconds, the placement overflow and the margin that
flat timing needs. Nothing was signed off from this run.
