Lane 0's level-error counter past 2^25
======================================

The status counters are 32 bits wide and can be neither written nor preset,
so bit 25 of a counter first rises after 2^25 counts. Mutant 99 of the top's
control draw holds that bit of lane 0's level-error counter
(``u_status_counters.g_counter[4].count[25]``) at 0. At one event a cycle the
counter needs 28 ms of simulated time, far beyond the bench's 40-second
budget for all its runs, so the mutant survived ``mutants-1`` and
``mutants-2``.

The long run (``+test=long``) reaches it directly. Lane 0 sends 2^25 + 1,000
deltas, all above level 9, to the four banks in turn and to random
instruments of each, so the lane hands over one event in every cycle and no
bank is ever busy for it. Every record is checked against the model as in
the other runs, and the end of the run reads every counter exactly. The count
and the instruments per bank are ``long.events`` and ``long.instruments`` in
tests/cases/workloads.txt. The run is not among the design's runs, and the
watchdog allows it 60 ms. It is started with::

    make -f Makefile -f tests/tests.mk sim-long

which runs it in the simulator with the clock-gate checks bound in. We also
ran the sign-off command's mutated build of the top from ``mutants-2-engine``
(Verilator) with ``+test=long``, once without a mutant and once with
``+signoff_mutant=99``.

Results
-------

================================= ========== ============ ============ ==========
Run                               Wall time  Cycles       Records      Result
================================= ========== ============ ============ ==========
``sim-long``, with gate checks    962 s      33,647,085   33,555,448   pass
mutated build, no mutant          652 s      33,647,085   33,555,448   pass
mutated build, mutant 99          774 s      33,647,085   33,555,448   fail
================================= ========== ============ ============ ==========

The lane kept its rate of one event a cycle from the end of the configuration
at cycle 89,375::

    long: 4194304 events sent by cycle 4283614
    long: 33554432 events sent by cycle 33643742
    FIGURE long_level_errors 33555432
    33555448 records and 935 engine ring accesses checked
    BENCH PASS

With the mutant, the exact read at the end of the run finds bit 25 missing::

    ERROR 28060553700 cycle 33645748: read of counter 0104 returned 1000, expected 33555432
    BENCH FAIL

Lane 0's event counter (``g_counter[0]``) reaches the same count in this run,
so its bit 25 is checked too. Each bank's record counter reaches about 2^23.
Bits 26 to 31 of every counter, and bit 25 of the other ten, are still
reached by no run.
