Mutants with the clock-gate checks
==================================

Runs ``mutants-2-bank``, ``mutants-2-frontend`` and ``mutants-2-engine`` took
the bench and mutant checks of the sign-off command at each level
(``--only bench,mutants``, the draw's default seed) on the frozen RTL. Since
``mutants-1`` the bench has changed in three ways:

* The test inputs that it used to build in its own code now stand in
  tests/cases and are read at the start of every run: the microprice corner
  books, the level weights, the rounding deltas, the unused configuration
  addresses, the decay table image and the traffic settings of the workload,
  random and long runs. ``+cases=DIR`` reads them from another folder. The
  decay table image is written by tests/generate_decay_table.py, and it
  equals the table that the bench computed before, word for word.
* A long run, ``+test=long``, takes lane 0's level-error counter past 2^25
  (see the record of the long run, ``long-1``).
* Every clock gate of the RTL has a check, bound into its module from
  tb/gates.

The ten runs of the design's bench drive exactly the inputs that they drove
before. A digest of the lane, ring and reset inputs at every ``clk`` edge
came out the same for the old and the new bench in all ten runs, and their
logs are equal line for line, figures included.

Clock-gate checks
-----------------

The idle-power target rests on the clock gates, and a gate that stays open
changes no port, which is why enables stuck at 1 survived ``mutants-1``. Each
check compares the enable that a gate sampled at one edge with what that edge
did: the gate must be open at the edges that bring a new word into its
registers and at every edge in reset, and closed at all others. Where a valid
bit on the free-running clock shows the new word, the check reads that bit
after the edge instead of repeating the enable's logic.

The sign-off command can't run these checks. Its bench may not reach inside
the design, and with tb/gates/ofi_gate_checks.sv among the bench files its
design check fails::

    FAIL  design       13 of 14 items passed, 4 s
            fail bench/inside: 11 places where the bench reaches inside the design:
              tb/gates/ofi_gate_checks.sv:221 bind ofi_band_stage, ...

Its mutant check also simulates each level as one flattened netlist, where
the bound modules no longer exist. The checks therefore run in the simulator
on the RTL, with every run of the bench::

    make -f Makefile -f tests/tests.mk sim-gates     # the ten runs, with the checks
    make -f Makefile -f tests/tests.mk sim-long      # the long run, with the checks

All ten runs pass with them. A failed check ends the run with a non-zero exit,
like the RTL's own assertions, while the bench's last line still reads
``BENCH PASS``, because the bench can't count them.

The RTL has 280 instances of ``ofi_clock_gate``, and the checks cover all of
them. The instance names are those under the engine.

=============================================================== ===== ========================== ============================================
Instances                                                       Gates Assertion                  Open at the edges where
=============================================================== ===== ========================== ============================================
``u_band_in0``, ``u_band_in3``, ``u_band_out1``,                4     ``a_band_gate``            ``out_valid`` is 1 after the edge
``u_band_out2`` (``u_gate``)
``u_crossbar.g_lane[*].u_skid.g_entry[*].u_gate``               8     ``a_ingress_skid_gate``    the write pointer leaves the entry
``u_crossbar.g_bank[*].u_queue.g_entry[*].u_gate``              32    ``a_queue_gate``           the write pointer leaves the entry
``u_status_counters.g_counter[*].u_gate``                       12    ``a_counter_gate``         the registered count request is 1
``u_ring_node.g_stage[*].u_gate`` (``ring_clk``)                8     ``a_ring_gate``            the stage is valid after the edge
``u_config_bus.u_request_gate``                                 1     ``a_bus_request_gate``     a request is decided
``u_config_bus.u_response_gate``                                1     ``a_bus_response_gate``    a request is decided or answered
``u_frontend.g_lane[*].u_lane.u_skid.g_slice[*].u_head_gate``   52    ``a_skid_head_gate``       a word becomes the head
``u_frontend.g_lane[*].u_lane.u_skid.g_slice[*].u_tail_gate``   52    ``a_skid_tail_gate``       the tail fills
``u_frontend.g_lane[*].u_lane.g_gate[*].u_gate``                52    ``a_lane_gate``            the lane advances and the stage is valid
                                                                                                 after the edge
``u_frontend.u_weights.u_request_gate``                         1     ``a_weights_request_gate`` ``request`` is 1 after the edge
``u_frontend.u_weights.g_side[*].g_level[*].u_gate``            20    ``a_weight_gate``          ``cfg_ack`` rises for a write to the weight
``u_frontend.u_weights.u_answer_gate``                          1     ``a_weights_answer_gate``  ``cfg_ack`` is 1 after the edge
``u_bank*.u_input_gate``                                        4     ``a_bank_input_gate``      ``valid[0]`` is 1 after the edge
``u_bank*.g_stage[*].u_gate``                                   24    ``a_bank_stage_gate``      ``valid[k]`` is 1 after the edge
``u_bank*.u_decay_port.u_request_gate``                         4     ``a_decay_request_gate``   ``dcy_req`` was 1
``u_bank*.u_decay_port.u_rdata_gate``                           4     ``a_decay_rdata_gate``     ``dcy_ack`` rises for a read
=============================================================== ===== ========================== ============================================

The status counters' check holds the gate to the count request, because a
counter's value moves whenever its gate is open. The gates' test enables are
not checked: the bench holds ``scan_en`` at 0, and the sign-off command sets
their mutants aside.

Each assertion was seen to fail once. A scratch run of ``+test=idle`` forced
one enable of its class to 1 from 2 us on, and the first message came one
edge later (2,001.183 ns; 2,018.7 ns for the ring node, on ``ring_clk``).
The reset term was checked by forcing bank 0's stage-3 enable to
``valid[2]`` alone, which failed at 80.481 ns, in the power-on reset::

    band stage gate enable 1, event taken 0                  u_band_in3.u_gate_check.a_band_gate
    ingress skid gate enables 01, write pointer 0 to 0       u_crossbar.g_lane[1].u_skid.u_gate_check
    queue gate enables 00100000, write pointer 0 to 0        u_crossbar.g_bank[2].u_queue.u_gate_check
    counter gate enables 000000010000 for count requests 000000000000
    ring stage gate enables 00101000 for stages holding words 01000000
    configuration request gate enable 1, decide 0
    configuration response gate enable 1 with no answer to load
    skid head gate enables 0000010000000, occupancy 00 to 00, pop 0
    skid tail gate enables 0000010000000, occupancy 00 to 00
    lane stage gate enables 0000100000000, stages valid 0000000000000, advance 1
    weight request gate enable 1, request 0
    weight gate enables 00000100000000000000 for weights written 00000000000000000000
    weight answer gate enable 1, cfg_ack 0
    bank input gate enable 1, update started 0               u_bank0.u_gate_check.a_bank_input_gate
    bank stage gate enables 001000, stages valid 000000      u_bank1.u_gate_check.a_bank_stage_gate
    decay request gate enable 1, dcy_req 0                   u_bank2.u_decay_port.u_gate_check
    decay read data gate enable 1, read answered 0           u_bank3.u_decay_port.u_gate_check
    bank stage gate enables 111101, stages valid 000000      u_bank0, reset term removed

Survivors
---------

The front end's draws left no survivor. Each survivor of the bank's and the
top's draws was forced in the same way into the RTL, in a run of
``+test=ring_stream`` with and without the gate checks. Without them every
run passed, as in the sign-off command, and with them every gate survivor
failed. The counter survivor was run in the sign-off command's own mutated
build with ``+test=long`` (see ``long-1``).

============================================= ==================================================================
Survivor                                      Killed by, or why no port changes
============================================= ==================================================================
bank 99: ``u_decay_port.granted_read``        ``a_decay_rdata_gate``, at 84.651 ns in bank 0, the first edge
stuck at 1                                    after the power-on reset
bank 103: ``sweep_address[4]`` inverted       No port changes. The sweep then visits the addresses in another
at the register output                        order, but it still writes all 256 of them, the last one after 255
                                              steps, so ``sweep_done`` rises at the same edge. The order was
                                              worked through from the reset value. No update starts before all
                                              four banks have finished.
bank 107: ``memory_we`` set in every cycle    No port changes. A read of a key also writes the record register
outside the reset                             into that key's words at s+1. The update's own write at s+8
                                              replaces them, and the only updates that read the key in between
                                              (started at s+2, s+4 and s+6) take the forwarded state and
                                              timestamp. The SRAM model returns the old word on a write, and a
                                              core reset is followed by the sweep.
top 24: ``u_band_in3.u_gate.enable``          ``a_band_gate``, at 84.651 ns, the first edge after the power-on
stuck at 1                                    reset
top 99: ``u_status_counters.g_counter[4]``    ``+test=long``, which reads 1,000 where 2^25 + 1,000 level errors
``.count[25]`` stuck at 0                     were sent (``long-1``)
top 100: ``u_bank0`` stage-3 gate without     ``a_bank_stage_gate``, at 80.481 ns, in the power-on reset
the reset term
top 102: the ring node takes the response     No port changes. The core sets its response no later than the edge
in every ``ring_clk`` cycle                   that raises the acknowledge, and holds it until it decides the next
                                              request. The node stays busy until the word that carries the
                                              answer has left, so the word leaves with the same status and data.
top 106: ``u_bank0`` input gate always open   ``a_bank_input_gate``, at 84.651 ns, the first edge after the
                                              power-on reset
============================================= ==================================================================

Figures
-------

Caught mutants of each draw, as (all, control), against bars of 26 of 30 and
14 of 20. The front end's and the top's draws are not those of ``mutants-1``,
because the skid slices and the configuration bus gained clock gates since
then. The first column is therefore the same draw, run with the old bench
from a copy of the project (``mutants-2-before-frontend`` and
``mutants-2-before-engine``), and every mutant got the same verdict there as
with the new bench. The sign-off command counts only its own bench, and the
last column adds the gate checks and the long run.

============ ===================== ===================== =====================
Level        Old bench             New bench             With gate checks and
                                                         long run
============ ===================== ===================== =====================
ofi_bank     30, 17                30, 17                30, 18
ofi_engine   29, 16                29, 16                30, 19
ofi_frontend 30, 20                30, 20                30, 20
============ ===================== ===================== =====================

The ten runs took 48 to 66 s together in the sign-off command, against 38 s
in ``mutants-1``, on a machine that was running other jobs too. The mutant
checks took 171 s (bank), 132 s (front end) and 749 s (top).

Not checked
-----------

The three survivors without a port change rest on the reasoning above, not
on a proof; the sign-off command's proofs did not decide them in their time
limit. The gate checks and the long run kill the other five only outside the
sign-off command, which keeps counting them as survivors.
