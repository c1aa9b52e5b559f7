Mutants that survived the bench
===============================

Runs ``mutants-1-bank``, ``mutants-1-engine`` and ``mutants-1-frontend`` took
the bench and mutant checks of the sign-off command at each level
(``--only bench,mutants``) on the RTL, with the draw's default seed. The bars
held at every level, but the bank kept three survivors of its control draw
and the top two of its whole-design draw and five of its control draw. Each
survivor was worked from the specification to the engine's ports, and the
bench got a new case wherever a port can show the fault.

Microprice carry
----------------

The top's draw left a carry of the front end's microprice multiplier::

    survivor 1 (all): rtl/ofi_frontend_multiplier.sv:120: bit 9 of 'y & z' stuck at 0
      in '(x & y) | (x & z) | (y & z)', in the logic of u_frontend.g_lane[2].u_lane.
      u_microprice.u_multiplier.g_layer[2].g_reduce.g_adder[0].y

The net takes its name from the second-layer input that it drives, and it is
the carry word of the first full adder of the first layer, which takes
partial-product rows 0 to 2. A lost carry at bit 9 lowers the product by
2^10, and that changes the microprice only when the fraction of
spread * q + 2^15 is below 2^10. Half of the rounding-boundary events of
``+test=arith`` have such a fraction, but the carry also needs share bits 1
and 2 set and spread bits 9 to 7 at 011. That leaves about one event in 64,
and none of lane 2's hundred met it.

``+test=arith`` now ends with 24 directed books, six on each lane. Each share
ends in 111111 (the bid and ask sizes add up to 2^16, so q is the bid size),
bits 15 to 4 of the spread repeat 011 in one of its three phases, and the
fraction is below 2^9. Rows 0 to 5 are then the spread shifted by one bit
each, so both first-layer adders that take them have exactly two inputs at 1
in every one of those columns, and every lost carry at bit 8 or above changes
the result. With the survivor switched on, both phase-0 books of lane 2 fail::

    ERROR 78014028 cycle 93542: bank 1 record differs from the model (event from lane 2 accepted at cycle 93516)
      got      ... ema0 469768539 ema1 469771268 ...
      expected ... ema0 469768540 ema1 469771269 ...

Survivors that no port shows
----------------------------

The other survivors change registers or memory words that no port reads in
the cycles where they differ. To back the reasoning, a copy of the bench that
folds every output port into a digest at each ``clk`` and ``ring_clk`` edge,
data and valid alike, was built with each survivor switched on. Over all ten
runs the digests matched the unmutated design's at every edge.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Survivor
     - Why no port changes
   * - bank 99: ``u_decay_port.granted_read`` stuck at 1
     - ``dcy_rdata`` reloads from the decay SRAM in every cycle. At the edge
       that raises ``dcy_ack`` it loads the same word as before, and the
       configuration bus reads a bank's ``dcy_rdata`` only in the cycle of
       that bank's acknowledge. The gate saves power only.
   * - bank 103: ``sweep_address[4]`` inverted at the register output
     - The sweep writes the odd addresses with bit 4 flipped, so it still
       writes every address once, in another order. The address reads 255
       after the same 255 steps, so ``sweep_done`` rises at the same edge, and
       no update starts before all four banks have finished.
   * - bank 107: ``memory_we`` set in every cycle outside the reset
     - A read of a key also writes the record register into that key's words
       at s+1. The update's own write at s+8 replaces them, and the only
       updates that read the key in between (started at s+2, s+4 and s+6)
       take the forwarded state and timestamp instead. The SRAM model returns
       the old word on a write, and a core reset is followed by the sweep.
   * - top 23: ``u_band_in3.u_gate.enable`` stuck at 1
     - The event register before bank 3 loads in every cycle, but still loads
       each event at the same edge. Bank 3 captures it one edge later, and its
       own input gate is closed in the other cycles, where the register
       reaches only the SRAM address with the chip enables low. The gate saves
       power only.
   * - top 101: ``u_bank0`` stage 3 gate without the reset term
     - The s+3 registers (written timestamp, forced factors) have no reset.
       Each update writes them at its s+3, and only that update and a later
       one of the same key still in flight read them, so after a reset no
       read can reach a value from before it.
   * - top 102: the ring node takes the response in every ``ring_clk`` cycle
     - The core sets its response no later than the edge that raises the
       acknowledge and holds it until it decides the next request. The node
       stays busy until the word that carries the answer has left, so the
       word leaves with the same status and data.
   * - top 104: ``dcy_wdata`` loaded in every cycle except the deciding one
     - It then holds the write word of the cycle before the decision. The
       held request data changed at least two ``clk`` edges before the
       synchronized request rose, and the staging register changes only when a
       lower part is decided, so the word is the same. Banks read
       ``dcy_wdata`` only with ``dcy_req``.
   * - top 106: ``u_bank0`` input gate always open
     - The input register reloads in every cycle. Bank 0's events come from
       its band stage, which loads the next event one edge before the bank
       takes it. Under the start rule that is edge s+1 at the earliest, so the
       reload at s+1 still samples the same event, and s+2 copies it
       unchanged.

One survivor can change a port, but no run within the bench's limits reaches
it. ``u_status_counters.g_counter[4].count[25]`` stuck at 0 (top 99) is bit 25
of lane 0's level-error counter, which first rises after 2^25 level errors.
The counters can't be written or preset, and 2^25 events on one lane take 28
ms of simulated time, about five minutes in Verilator at the bench's speed,
against 40 seconds for all runs together. The counters' lower bits are
checked by the exact reads at the end of every run.

Figures
-------

Caught mutants of each draw, before and after the new case. The bars are 26
of 30 and 14 of 20.

============ ===================== =====================
Level        Before (all, control) After (all, control)
============ ===================== =====================
ofi_bank     30, 17                30, 17
ofi_engine   28, 15                29, 15
ofi_frontend 30, 20                30, 20
============ ===================== =====================

The bench still has its ten runs. In Verilator they took 11.0 s together
(9.0 s before, on a shared machine), and the four-state simulator ran all ten
in 19 s, compile included. Every run passes in both.

Not checked
-----------

The equivalence of the eight survivors above rests on the reasoning and the
digest comparison over the bench's own stimulus, not on a proof. The sign-off
command's proofs did not decide them in their time limit. They stay on the
survivor list, and idle power is the only figure that the three gate
survivors (bank 99, top 23 and top 106) would change.
