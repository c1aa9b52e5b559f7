Engine clock tree against the partitions' routed views
======================================================

This is the first clock tree of the top, built by ``flow/ofi_engine/cts.tcl``
with the SS and FF views of the kit and of both partitions loaded together.
The script buffers the bare ports, rebuilds the records of banks 1 and 2 where
they leave the channel, builds the trees of ``clk`` and ``ring_clk``, places
each partition's clock against its port paths, and repairs setup and hold with
the scan enable left free.

The final run started from the engine placement of 15:14 (25,808 cells,
+85.2 ps placed, 7 tracks of overflow) on the partitions' routed views of 15:01
(bank) and 15:02 (front end), both after their ECO. The development runs below
used the placement of ``place-6-engine`` and the first routed views (13:29).

Placed views
------------

A first tree on the placed partition views was of no use. A placed partition
has no clock tree, so its view gives the clock pin the whole clock net as load
and no latency of its own::

    pin("clk") { ... capacitance : 211.5939; ... }     (bank, placed view)
    pin("clk") { ... capacitance : 2.3573; ... }       (bank, routed view)

The bank pins were reached with 250 ps of slew, and the tree balanced them as
if their registers sat at the pin. With the routed views each partition pin
carries its latency as ``max_clock_tree_path`` (bank 323 ps, front end 269 ps
at SS), which the tree builder counts as the pin's insertion delay.

Records of banks 1 and 2
------------------------

On the routed views every failing setup path ran from bank 1 or 2 into its band
stage. The record passed a chain of buffers that placement had left within
10 um of the channel mouth::

      0.0  883.4 ^ u_bank1/out_data[283] (ofi_bank)
    134.5 1017.9 ^ load_slew20786/Y (BUFx2_ASAP7_75t_R)   (234.7, 215.9)
     30.1 1048.0 ^ load_slew20787/Y (BUFx12f_ASAP7_75t_R)  (237.3, 218.8)
    ...   (nine more near the mouth)
    109.7 1482.4 ^ rebuffer2761/Y (BUFx2_ASAP7_75t_R)      (300.3, 217.8)
                  -117.6   slack (VIOLATED)

The channel has no rows, so every buffer that repair put on the record's
channel wire for its slew was legalized at the mouth, beside the last one, and
each round of repair added another pair. Taking the chains out alone did not
help, since the next repair built them again (-220.5 ps). The script now takes
out the chains (3,971 buffers in the final run), puts one BUFx6f per record a
row clear of the mouth's blockage and holds the channel wire with
``set_dont_touch``. The records of banks 1 and 2 then met setup with over
20 ps to spare.

Partition clocks
----------------

With the routed views the tree left the partitions' own registers away from
the top's mean arrival, from which the port budgets count. The view gives the
latency of the latest sink (a bank's SRAMs come about 80 ps after its
registers), and where a partition pin is wired straight to a port no repair can
help::

    u_bank3 -> (port)      hold   -25.4 ps (FF)   out3_data[*], bank early
    u_bank0 -> (port)      hold   -24.9 ps (FF)
    (port) -> u_frontend   hold   -24.6 ps (FF)   in?_data[*], front end late

Asking the tree builder for latency on the partition pins moved them, but the
result changed by up to 25 ps at FF from one request to the next
(front end asked 10, 15, 20 and 25 ps early: ingress setup -2.1, -11.9, -16.8
and -47.6 ps). The script now measures the paths between each partition's
port-wired pins and the ports, and tries the pin on its leaf and fed from one to
five levels up the tree, each with up to ten BUFx4 delay cells, keeping the
best. Banks 1 and 2 have no port-wired pins and stay as built.

=================== ============= ============== ============================
Partition           Placement     Delay cells    Port-wired slack (ps)
=================== ============= ============== ============================
``u_frontend``      2 levels up   0              -25.8 to -21.6
``u_bank0``         2 levels up   4              -38.2 to +28.0
``u_bank3``         2 levels up   4              -46.2 to +28.6
=================== ============= ============== ============================

The slack is the worst of setup and hold on placement parasitics, with the
front end's hold and the banks' setup counted 10 ps short. That margin stands
because after routing the ingress setup came out about 8 ps better against its
hold, and the records' setup about 10 ps worse, than on placement parasitics.

Results
-------

The tree of ``clk`` has 560 buffers over 6,786 sinks, 309 to 656 ps of
insertion delay at SS (the top's registers sit at the partitions' own latency
behind their pins) and 45 ps of slew at the worst register. ``ring_clk`` has
108 buffers over 616 sinks, 405 to 411 ps. The top's 906 port registers on
``clk`` lie within 9 ps of its mean arrival and the 183 on ``ring_clk`` within
7 ps (the limit is 5% of the period). Hold repair put 4,860 cells, nearly all
on the scan links of the top's 7,400 flops.

======================= ========== ========== ========== ========== ========
Run                     Setup SS   TNS SS     Hold SS    Hold FF    Cells
======================= ========== ========== ========== ========== ========
placed views            -164.8     -7,018.5   -68.1      -52.6      31,948
routed views            -117.6     -1,980.5   -24.7      -25.4      32,063
record chains rebuilt   -12.9      -12.9      -19.5      -20.2      28,669
``cts-1-engine``        -22.2      -32.8      +8.1       -9.8       29,624
======================= ========== ========== ========== ========== ========

Slack is in ps, from placement parasitics with the clocks propagated. The first
three rows are development runs on the older inputs. Every miss left is the
front end's ingress (``inN_valid`` setup, ``inN_data`` hold). Setup at FF is
+171.3 ps.
