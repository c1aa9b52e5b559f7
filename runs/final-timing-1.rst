Final timing: the flow's reading of a routed level against sign-off's
======================================================================

In release 1.3 the flow's own reading of the routed front end and sign-off's
differed by 3.3 ps on the worst port path (``ev3_advance`` into lane 3's
advance register: -0.1 ps in the ECO stage's ``final_timing.rpt``, +3.2 ps at
sign-off). CI's routed check holds the flow's reading, so a layout could fail
CI and pass sign-off, or the other way round. These runs find what differs
and replace the flow's final reading with one that equals sign-off's.

Cause
-----

The port budgets count from the register nearest the mean clock arrival,
which ``at_mean_arrival`` of the sign-off command's ``sdc.tcl`` picks while
the SDC is read. The front end has 13,329 registers, and at SS the eight nearest the mean lie
within 0.006 ps of it. Registers with the same mean arrival can still differ
in the late arrival that a setup budget counts from (0.5 ps between sign-off's
pick and the router's on this layout). So the pick, and with it every port
slack, moves with any small change in the delays at hand. Four things
differed between the two readings:

* Corners in a session. The ECO stage has SS and FF loaded, and
  ``at_mean_arrival`` then picks the register whose arrival is nearest the
  mean at both corners at once. Sign-off reads one mode and corner a session and picks for that
  corner alone.
* When the pick is made. The ECO stage reads the constraints at its start, on
  the parasitics of ``5_route.odb``, and its final report re-extracts but keeps
  that pick after the repair and the new wires. In 1.3 this alone was worth
  3.2 ps (table below).
* Extraction. The router's own extraction gives the front end 38.54 pF of
  wire capacitance where OpenROAD's extractor, which sign-off runs with the
  kit's rules, gives 34.58 pF (11% less). The TNS at 769 ps then reads
  -6.4 ns against sign-off's -3.3 ns.
* The timer. The router's timer, even on sign-off's own parasitics and with
  SS alone, puts the registers' mean arrivals some 0.03 ps from OpenSTA's and
  picks another register as the reference (0.5 ps off on the worst path).

The order of ``set_load`` and the parasitics and the derates were the same in
both: each reads the parasitics, then the SDC with its derates and loads, then
the parasitics again.

Fix
---

A final timing stage reads each routed level as sign-off does. One OpenROAD
session extracts the wires of ``final.def`` with the kit's rules and via
resistances and writes ``final.spef``. Then one session a corner (SS and FF)
reads that corner's Liberty (the top also its partitions' routed views), the
DEF and the SPEF, sets ``clock_tree_built``, reads the functional-mode SDC,
reads the SPEF again, and writes ``final_timing_SS.rpt`` and
``final_timing_FF.rpt`` with setup, TNS, hold and the register that
``at_mean_arrival`` picked. ``check_routed.py`` now holds these two reports
against ``signoff/pending``, and the ECO stage's ``final_timing.rpt`` stays as the
stage's own report. OpenROAD stands in for the router here, because the
router's extraction and timer were seen to differ from sign-off's as above.
The extraction came out equal to sign-off's SPEF line for line, apart from
the date.

Results
-------

Released 1.3 front end (``ofi_frontend-eco``), constraints at 769 ps, same
layout for every row:

======================================= ========= ========= ======== ========= ======== ==========================================
Reading                                 SS setup  SS TNS    SS hold  FF setup  FF hold  Reference at SS
======================================= ========= ========= ======== ========= ======== ==========================================
sign-off (``--only slack``)             -60.8     -3,295.2  +13.0    -6.9      +5.7     ``g_lane[3]...g_stage[2].remainder[3]``
router, SS and FF, own extraction       -60.9     -6,381.8  +14.1    -6.4      +6.0     ``g_lane[3]...g_tag[10].tag[9]``
router, SS alone, own extraction        -61.5     -6,409.0  +14.1                       ``g_lane[1]...bid_price[11]``
router, SS alone, sign-off's SPEF       -60.3     -3,508.3  +13.1                       ``g_lane[2]...contribution[21]``
final timing                            -60.8     -3,295.2  +13.0    -6.9      +5.7     same as sign-off
======================================= ========= ========= ======== ========= ======== ==========================================

All figures are in ps. The same layout with release 1.3's constraints at
833 ps:

======================================================= ========= ========
Reading                                                 SS setup  FF hold
======================================================= ========= ========
ECO stage's own report (release 1.3 build)              -0.1      +6.0
router, SS and FF, own extraction, fresh session        +3.1      +6.0
final timing                                            +3.2      +5.7
sign-off (``signoff-9``)                                +3.2      +5.7
======================================================= ========= ========

Routed levels with spare cells (``runs/spares-1.rst``), same layout for the
stage's reading, the final timing and ``signoff run --only slack``:

============ =================== ================= ================= ==========
Level        Reading             SS setup / TNS    SS hold           FF setup /
                                                                     hold
============ =================== ================= ================= ==========
bank         ECO stage           +3.4 / 0          +36.8             +129.0 /
                                                                     +13.5
bank         final timing        +10.0 / 0         +36.2             +140.8 /
                                                                     +13.4
bank         sign-off            +9.976 / 0        +36.186           +140.800 /
                                                                     +13.378
front end    ECO stage           -47.1 / -171.5    0.0               -0.1 /
                                                                     +5.8
front end    final timing        -46.6 / -160.1    +0.7              -0.3 /
                                                                     -0.9
front end    sign-off            -46.620 / -160.1  +0.715            -0.262 /
                                                                     -0.926
top          route stage         -12.1 / -36.2     +17.7             +156.0 /
                                                                     +8.6
top          final timing        -38.2 / -394.3    +5.5              +187.9 /
                                                                     +6.6
top          sign-off            -38.249 / -394.3  +5.509            +187.877 /
                                                                     +6.602
============ =================== ================= ================= ==========

At every level and corner the final timing reads sign-off's figures to the
0.1 ps of its report and picks the same reference register. The stage reports
were off by up to 26 ps at the top, where the route stage read the worst path
(``u_crossbar.g_bank[1].u_queue.read_pointer[0]`` into ``u_bank1/in_data[75]``)
as -12.1 ps better than it is.

The stage takes about a minute to extract a partition and three minutes for
the top, and a minute and a half for each corner session.

Not checked
-----------

* The final timing reads the functional mode only. Sign-off's slack check
  also reads the shift mode, whose hold equalled the functional mode's at
  every level here, and pulse widths, which the final timing does not report.
  On the top, sign-off also failed a pulse width of -10.85 ns at
  ``u_bank1/clk``, from the trial bank's view. It was not looked into.
* With SS alone and sign-off's SPEF, the router's timer read the top at
  -46.5 ps setup and -57.6 ps hold. The cause was not found. The route stage
  still repairs with the router's own reading.
* The routed levels of the main build at 769 ps were not read, because they
  were being rebuilt during these runs.

Runs
----

``so-fe-eco``, ``so-bank-spares``, ``so-fe-spares`` and ``so-top-spares``
are the sign-off runs. ``rel-fe-old``, ``rel-fe-e2``, ``rel-fe-e1`` and
``rel-fe-e3`` are the four readings of the released front end in the order of
the first table, and ``rel-fe-833`` the same at 833 ps. The levels with spares
are those of ``runs/spares-1.rst``.
