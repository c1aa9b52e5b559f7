Bank SRAM clocks and gate enables at 769 ps
===========================================

``clock-1-bank`` starts from the netlist of ``loop-1-bank`` and changes the
clock tree, placement and repair scripts only.

Cause
-----

The flow hangs each SRAM clock pin one tree level above the registers, behind
a buffer beside that level's driver and another beside the pin. In
``loop-1-bank`` the wire between them was 66 to 142 um, and the decay SRAM was
clocked at 325 ps at SS against 284 ps for the register that drives its
address::

     1   18.5   40.4   37.6 1019.3 ^ sram_clock_branch_buffer_0/Y (BUFx8_ASAP7_75t_L)
     1   25.2   48.9   72.8 1092.1 ^ sram_clock_buffer_0/Y (BUFx8_ASAP7_75t_L)
                37.0    2.2 1094.2 ^ u_decay.g_macro.u_macro/clk (fakeram_256x128)

So the address needed hold delay at FF, and the repair put it on the setup
path of the elapsed-time index. The timestamp SRAMs lost the same time on
their read into the elapsed-time subtract.

The clock gates of the input register and of the decay request stand at the
clock pin with the stage gates, so their enables, which come from ``in_valid``
and ``dcy_req`` with the port budget of 450 ps, are checked about 190 ps ahead
of the registers' mean arrival. The RVT gate's enable setup is 57 to 68 ps at
SS.

Fix
---

* The branch buffers of the timestamp and decay SRAMs start two buffers
  further up the tree (``raise_sram_clock`` in the clock tree stage).
* The gates of the input register and the decay port are placed with the
  other cells, beside their registers. (The gates take the LVT cell from
  ``overflow-1-bank`` on.)
* The repairs aim at a margin: 30 ps at placement, where the clocks are ideal,
  15 ps after the tree and at global routing, 12 ps in the ECO stage.
* The repairs may size the scan flops (SDFH), whose drive synthesis fixes.

Results
-------

Setup and hold are the ECO stage's own report, the classes a session at SS
alone, slack in ps:

=============================== ============== ==============
Figure                          loop-1-bank    clock-1-bank
=============================== ============== ==============
Worst setup                     +1.6           +27.0
Loop, first cycle               +1.5           +36.6
Loop, second cycle              +8.8           +37.0
Record ports                    +15.8          +45.1
Decay SRAM address              +3.8           +37.9
Timestamp read                  +19.0          +49.7
Decay request gate enable       +2.6           +38.0
Input gate enable               +32.0          +34.5
Hold SS / FF                    +36.5 / +13.5  +29.7 / +12.2
Placement overflow (tracks)     6              2
=============================== ============== ==============

Sign-off's slack, electrical and clocks groups pass on this layout, with
setup +37.1 ps and hold +12.0 ps. The decay SRAM's address keeps one hold
buffer (60 ps), after the last gate. The repairs moved about 2,300 flops to
RVT, about half of the carry-save registers among them, whose setup is 10 to
15 ps longer than LVT's; ``overflow-1-bank`` bars RVT for flops again. The placement estimate still reads 2 tracks of overflow, which
``overflow-1-bank`` takes up.
