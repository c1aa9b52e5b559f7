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

    SIGNOFF FAIL ofi_engine (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

The clean checkout stands outside the project's home, so its lock check
reads not applicable; from the working checkout the lock check passes. Every
other check of the top passed: slack (42 of 42), clocks, constrained, sdc,
exceptions, grid, IR drop, LVS, DRC, routing, placement, equivalence, bench,
gate simulation, coverage, power, mutants, levels and goals. The whole run
took 149 minutes and ended with the top's failure.

============================ ============ ============ ============
Figure                       bank         front end    top
============================ ============ ============ ============
setup at SS                  +44.6 ps     +23.4 ps     +17.5 ps
hold, worst of SS and FF     +12.0 ps     +5.5 ps      +8.3 ps
static drop                  0.21%        0.24%        1.37% (VSS)
power at TT                  105.4 mW     26.5 mW      457.9 mW
                                                       (engine)
routed cells                 49,796       65,926       36,667
die area                     30,786 um2   12,024 um2   170,814 um2
placement overflow           0            0            1 track
============================ ============ ============ ============

The top's electrical miss is recorded in ``runs/slew-1-engine.rst``. The
project's own checks all passed on this build::

    scan-shift ofi_bank: PASS, 4 of 4 chains shift through, 5797 own scan flops, 44 spare flops off the chains
    scan-shift ofi_frontend: PASS, 12 of 12 chains, 14125 own scan flops, 58 spare flops off the chains
    scan-shift ofi_engine: PASS, 36 of 36 chains, 7391 own scan flops, 42 spare flops off the chains
    xprop-netlist: PASS at every level
    flat SS func: setup 4.8 ps, hold 13.0 ps;  flat FF func: setup 144.4 ps, hold 6.2 ps
    SLVT share 8.5% of 301,777 cells (3,174 spare)
    idle power 6.1% of full load over the engine (top's own cells 13.7%)

The release bars (``signoff run --release``) then passed on this build for
the bank (SIGNOFF PASS, 28 checks, ``release-5-ofi_bank``) and the front end
(SIGNOFF PASS, 28 checks, ``release-5-ofi_frontend``, with the crossed-book
select fault of ``tests/faults`` planted and caught by the bench).
