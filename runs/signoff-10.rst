First sign-off build at 769 ps
==============================

``make signoff`` ran from a clean checkout of commit ``8c3be34`` with an empty
build folder (``signoff-10``), the first build of every level from the
1.3 GHz sources with spare cells. It was stopped after the bank's sign-off,
because two faults had turned up beside it that a release build must not
carry, and ``signoff-11`` rebuilt everything from the fixed sources.

Results before the stop::

    SIGNOFF PASS ofi_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

======================== =============== =================
Level                    Final timing    Placement
                         SS setup / FF   overflow
                         hold
======================== =============== =================
bank                     +37.2 / +12.2   0 tracks
front end                +20.5 / +6.2    0 tracks
top                      +16.2 (SS)      1 track
======================== =============== =================

The front end's and the top's figures are the flow's final timing, which reads
each level as sign-off does. The two faults:

* Flat timing (``make flat-timing`` on this build) missed setup at SS by
  0.1 ps at ``in1_ready``, on four hold buffers of the top's general repair
  (``runs/ready-1-engine.rst``).
* The front end's sign-off budgets bound the lanes' early edge at 25 ps while
  the constraints give the data 30 ps, so its sdc check would fail. CI's
  early check on another build saw it first.

The same CI build also showed the spare cells' supply pins on no net at
placement, which the routed levels had joined later, and the floorplan check
taking spare flops for scan flops off the chains. All four are fixed in
``signoff-11``'s commit.
