Sign-off of release 2.0
=======================

``make signoff`` ran from a clean checkout of commit ``cb07d97`` with an
empty build folder (``signoff-12``). It rebuilt every level at 769 ps with
spare cells, proved each last netlist equal to its RTL, ran the sign-off
command on ``ofi_bank``, ``ofi_frontend`` and ``ofi_engine`` and then the
project's own checks, and exited 0 after 142 minutes::

    SIGNOFF PASS ofi_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ofi_frontend: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ofi_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The clean checkout stands outside the project's home, so its lock check
reads not applicable; from the working checkout the lock check passes. The
bank's and the front end's routed databases are the same files as in
``signoff-11`` (equal SHA-256 of each final DEF), and the top's is the one of
``entry-1`` (``runs/entry-1-engine.rst``), with the ring entry rows at the
south end of the middle channel.

============================ ============ ============ ============
Figure                       bank         front end    top
============================ ============ ============ ============
setup at SS                  +44.6 ps     +23.4 ps     +18.0 ps
hold, worst of SS and FF     +12.0 ps     +5.5 ps      +6.3 ps (FF)
static drop                  0.21%        0.24%        1.26% (VDD),
                                                       1.37% (VSS)
power at TT                  105.4 mW     26.5 mW      457.8 mW
                                                       (engine)
routed cells                 49,796       65,926       36,414
die area                     30,786 um2   12,024 um2   170,814 um2
DRC violations               0            0            0
placement overflow           0            0            1 track
============================ ============ ============ ============

The top's worst setup path is ``in1_valid`` into the front end; its worst
hold is ``in1_data[204]`` into the front end at SS (+12.9 ps) and a scan
input of a crossbar queue register, from the partition reset register, at FF
(+6.3 ps). The top's
mutants: 29 of 30 caught, 16 of 20 in control logic; coverage 100% of lines
and branches.

The project's own checks passed on this build::

    scan-shift ofi_bank: PASS, 4 of 4 chains, 5797 own scan flops, 44 spare flops off the chains, longest chain 1450
    scan-shift ofi_frontend: PASS, 12 of 12 chains, 14125 own scan flops, 58 spare flops off the chains, longest chain 1178
    scan-shift ofi_engine: PASS, 36 of 36 chains, 7391 own scan flops, 38 spare flops off the chains, longest chain 1450
    xprop-netlist: PASS at every level
    flat SS func: setup 13.2 ps, hold 16.0 ps;  flat FF func: setup 144.5 ps, hold 4.1 ps
    SLVT share 8.5% of 301,524 cells (3,128 spare)
    idle power 6.0% of full load over the engine (5.95 of 98.59 mW; the top's own cells 13.3%)

The project's placed check reads the top's placement estimate at -26.7 ps
of setup and 1 track of overflow, both listed as open in
``signoff/pending`` (``runs/entry-1-engine.rst``).

Release bars
------------

``signoff run --release`` then ran on this build at every level, each with
its own output folder:

::

    SIGNOFF PASS ofi_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults      (release-6-ofi_bank)
    SIGNOFF PASS ofi_frontend: 28 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels  (release-6-ofi_frontend)
    SIGNOFF PASS ofi_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults            (release-6-ofi_engine)

The front end's run planted the crossed-book select fault of
``tests/faults`` and the bench caught it. Each run's record check compared
its figures with ``runs/signoff.csv`` as ``signoff-12`` wrote it, and
passed.
