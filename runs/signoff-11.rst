Sign-off of the 1.3 GHz grade
=============================

``make signoff`` ran from a clean checkout of commit ``47b4694`` with an empty
build folder (``signoff-11``). It rebuilt every level at 769 ps with spare
cells, proved each last netlist equal to its RTL and ran the sign-off command
on ``ofi_bank``, ``ofi_frontend`` and ``ofi_engine``. The layouts took 15
minutes, and the sign-off runs most of the rest, since each level builds the
locked bench three times (``runs/ci-bench-build.rst``).

::

    SIGNOFF PASS ofi_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ofi_frontend: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    FAIL  electrical   7 of 13 items passed   (ofi_engine)
            fail slew/func/SS: 2 pins over; worst port_buffer7122/A 0.4282 ns (at most 0.32),
                                            port_buffer7125/A 0.3418 ns (at most 0.32)

The clean checkout stands outside the project's home, so its lock check
reads not applicable; from the working checkout the lock check passes. The
top's other checks that had ended when this record was written passed:
slack (42 of 42), clocks, constrained, sdc, exceptions, grid, IR drop, LVS,
routing, placement, equivalence, bench, gate simulation, coverage, power and
mutants.

============================ ============ ============ ============
Figure                       bank         front end    top
============================ ============ ============ ============
setup at SS                  +44.6 ps     +23.4 ps     +17.5 ps
hold, worst of SS and FF     +12.0 ps     +5.5 ps      +8.3 ps
static drop                  0.21%        0.24%        1.37% (VSS)
power at TT                  105.4 mW     26.5 mW      -
placed cells                 49,796       65,926       -
die area                     30,786 um2   12,024 um2   170,814 um2
placement overflow           0            0            1 track
============================ ============ ============ ============

The top's electrical miss is recorded in ``runs/slew-1-engine.rst``. The
project's own checks run after the sign-off runs in ``make signoff``; flat
timing of the same top layout, rebuilt from the same placement in
``ready-1``, reads +4.8 ps of setup at SS and +6.2 ps of hold at FF.
