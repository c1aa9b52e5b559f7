The top's tree moved one target cell each way, on the release layout
====================================================================

The ingress plan asks that the lanes close with the top's clock tree target
moved by one delay cell each way. ``ingress-5`` showed it on an earlier top.
These runs repeat it on the layout of release 2.0: the top of commit
``cb07d97`` on the partitions of ``signoff-11``, whose routed databases are
the same files as those of ``signoff-12`` (equal SHA-256 of every level's
final DEF). Each run takes the top's placement of the nominal run and
redoes the clock tree, routing and the final stages with ``TREE_SHIFT`` set
(``flow/ofi_engine/cts.tcl``), so the target has 0, 1 or 2 cells and every
partition and the register tree hang below it. The register tree's delay
count and each bank's delay cells are then chosen afresh, as in the nominal
run.

Slacks are the final timing (``make final-timing-ofi_engine``), which reads
each routed top as sign-off does, one corner a session.

============= ======= ======== ======== ======== ======== ========== ==========
Run           Target  Setup SS Hold SS  Setup FF Hold FF  Lane hold  Mean clock
              cells                                       cells      at SS
============= ======= ======== ======== ======== ======== ========== ==========
``entry-1``   1       +18.0    +12.9    +150.9   +6.3     6          685.7
``shift-1``,  0       +23.3    +17.8    +154.2   +5.5     13         631.9
-1
``shift-1``,  2       +16.2    +8.1     +150.7   +9.0     104        704.8
+1
============= ======= ======== ======== ======== ======== ========== ==========

Slacks are in ps; the mean clock is the port registers' mean arrival at SS
in the clock stage, in ps. Lane hold cells are the SLVT BUFx3 that the clock
stage put on the lane inputs. The bank delay cells came out 8, 6, 7 and 8 in
all three runs. Every endpoint closes at both corners in all three, the
lanes among them, so the ingress window does not rest on the top's tree
balance. The nominal run is the top that ``signoff-12`` signed off.
