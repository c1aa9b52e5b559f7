Where the lane window goes at 769 ps
====================================

``base-1`` laid out the 1.3 RTL at 769 ps. Its top delayed the register tree
by five LVT delay cells to give the lanes the most setup at SS, put 5,679
hold buffers into the west port column (about seven a lane input) and still
missed setup at SS by 6.6 ps on ``in3_data[128]``. These trials find out
why, on ``base-1``'s own placement and partition views, by changing only the
clock-tree stage.

The window in cells
-------------------

We took the lane hold buffers out of ``base-1``'s clock-tree database and
moved the register tree one delay cell at a time, reading the lane pins of
the front end on placement parasitics (the views of ``base-1``'s front end):

=============== ============== ============== =============== ===============
Register tree   Data setup SS  Data hold FF   Valid setup SS  Valid hold FF
=============== ============== ============== =============== ===============
5 cells         +95.4          -48.0          +24.5           +14.0
6 cells         +69.8          -34.7          -1.1            +27.3
7 cells         +44.3          -21.4          -26.6           +40.6
8 cells         +18.8          -8.1           -52.1           +53.9
9 cells         -6.7           +5.2           -77.6           +67.2
=============== ============== ============== =============== ===============

Each LVT cell costs 25.5 ps of setup at SS and gives 13.4 ps of hold at FF,
and data setup at SS plus 1.92 times data hold at FF stays at +3 ps at every
count. The data window is closed wherever the register tree goes, and the
valid inputs, which also reach the skid's slice gates, want the front end
two cells later than the data do. The events back to the crossbar lose
14.9 ps of hold at FF per cell (+52 ps at five cells), and the crossbar's
advance into the lanes loses setup at SS as fast as the lane data.

Why it is closed
----------------

From the root, ``base-1``'s register tree is 1.77 times slower at SS than at
FF, and the front end's capture (its chain of three BUFx12 on long wires and
its own tree) only 1.68 times. A capture that leads the reference at SS
falls behind it at FF, so the two corners ask for opposite moves.

Cells of the register tree
--------------------------

On the clock-tree database of the first trial below (LVT tree, six cells),
we swapped masters and read the window again, as setup at SS plus 1.92 times
hold at FF:

============================================= ============ =============
Change                                        Data window  Valid window
============================================= ============ =============
none                                          +0.6         +49.0
front end's chain RVT                         +6.8         +55.2
delay cells SLVT                              +19.0        +67.4
every buffer of the register tree SLVT (705)  +37.0        +85.3
============================================= ============ =============

SLVT buffers change their delay less between the corners than LVT ones, so
the reference then scales less than the capture, and the window opens at
both ends.

Trials of the clock stage
-------------------------

============================== ============ ========== ========== ============
Clock stage                    Tree cells   Setup SS   Hold FF    Lane holds
============================== ============ ========== ========== ============
``base-1``                     5 LVT        -1.8       +9.7       5,679
LVT, chosen on both corners    6 LVT        -13.7      +9.9       4,111
SLVT tree, RVT front-end chain 9 SLVT       +2.2       +9.4       2,167
============================== ============ ========== ========== ============

Slacks are the clock stage's own reading after repair, in ps. The SLVT trial
kept ``base-1``'s front-end views, whose valid inputs carry about 86 ps of
the front end's own hold delay at SS, so the valid window stopped the
register tree at nine cells. That budget is what ``ingress-5`` changes next.

Not checked here: routing, the bank paths, and any sign-off check.
