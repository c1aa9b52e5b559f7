Setup margins through the clock tree and hold repair
====================================================

After ``triple-1-frontend`` the divider read +12.2 ps at SS in the flow's
routed reading, with placement at +10.5 ps. Three runs then changed the
front end's layout scripts, one step each, and ``margin-1-frontend`` also
moved the lane's advance mask behind its register. The netlist is that of
``share-1-frontend`` from ``margin-2-frontend`` on, and all of them have the
wider outline of ``triple-1-frontend`` (30.240 um).

Cause
-----

Each divider step is launched by the tree of one lane gate and captured by
the tree of the next. The two trees end 25 to 50 ps apart, in either
direction, and placement repairs with ideal clocks, so it stopped at zero.
After routing and the ECO, repair also aimed at zero. In
``margin-1-frontend`` both later repairs aimed at 12 ps, and the divider still
ended at +12.0 ps and then +8.2 ps in ``share-1-frontend``::

     5    4.7   69.6   90.5  392.3 ^ ...u_divider.g_stage[1].remainder[2]$_DFF_P_/QN
    ...
    21    9.6   25.6   41.9 1022.6 ^ clkbuf_leaf_3__014198_/Y (BUFx6f_ASAP7_75t_L)    capture tree
                      22.5 1020.5   clock reconvergence pessimism
                               8.2   slack (MET)

with the launch clock at 301.8 ps and the capture clock at 254.0 ps.

With placement aiming at 30 ps (``margin-2-frontend``) the placed divider met
by 29 ps, and yet the routed one read +3.5 ps. Hold repair after routing had
put a 42 ps buffer on a remainder input::

     1    0.6   38.8   18.2  904.1 v _068667_/Y (AOI22xp33_ASAP7_75t_L)
     1    1.0   60.6   27.9  932.0 ^ _068668_/Y (OAI221xp5_ASAP7_75t_L)
     1    0.9   14.5   42.0  974.1 ^ hold17697/Y (BUFx2_ASAP7_75t_R)
                14.5    0.1  974.1 ^ g_lane[3]...g_stage[3].remainder[24]$_DFF_P_/D
                               3.5   slack (MET)

For digit 0 a step passes four times the old remainder to the new one through
the select alone, so bit 24 has a path of one gate from the previous stage,
and with the capture tree late at FF that path misses hold. The repair put
the delay on the pin that the long path shares and took its setup slack
down to zero, not to the 12 ps that setup repair aims at.

Fix
---

* ``place.tcl``: ``repair_timing -setup -setup_margin 30``, past the skew
  between gate trees (``margin-2-frontend``).
* ``route.tcl`` and ``eco.tcl``: ``repair_timing -setup -setup_margin 12``
  (``margin-1-frontend``), and the hold repair gets the same
  ``-setup_margin 12``, so that it takes setup slack only down to 12 ps
  (``margin-3-frontend``).

The last change reran routing and the ECO on the clock tree of
``margin-2-frontend``.

Results
-------

Flow's routed reading at SS (setup) and FF (hold) after the ECO:

===================== ============ ======= ========== ============ ================ ===================
Run                   Placed WNS   Divider Microprice Divider hold Microprice hold  evN_advance
===================== ============ ======= ========== ============ ================ ===================
``triple-1-frontend`` +10.5 ps     +12.2   +24.7      +6.2         +6.5             -50.7
``margin-1-frontend`` +8.2 ps      +12.0   +14.0      +8.2         +11.0            -27.5
``share-1-frontend``  +9.9 ps      +8.2    +17.4      +7.3         +8.3             -32.7
``margin-2-frontend`` +29.0 ps     +3.5    +35.5      +6.7         +9.9             -24.3
``margin-3-frontend`` +29.0 ps     +19.2   +37.2      +6.5         +10.2            -27.7
===================== ============ ======= ========== ============ ================ ===================

All figures in ps. The hold slack of both classes at SS is above 15 ps in
every run.

The advance mask took the AND gate of the synchronous reset, 16 ps at SS, off
the path from ``evN_advance``. The port read -27.5 ps against -50.7 ps in
``triple-1-frontend``, and the clock tree makes up the rest of the difference.
The mask also showed the window of the port: in ``margin-1-frontend`` the same lane
missed setup by 18.3 ps and hold at SS by 10.2 ps, where the gate and a hold
cell had been before. Setup and hold on that path add up to -28.5 ps, so no
placement of its clock closes both. That belongs to the port budgets.

Open
----

The flow's shared back-end procedures changed in the working tree while these
runs were made, so small differences between runs are not all due to the
scripts named here. The front end's constraints and clock tree script did not
change. None of these runs was timed flat in the engine.
