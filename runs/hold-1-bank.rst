Record register hold delay on the SRAM branch
=============================================

The bank's record register (``out_data[*]``, scan flops with only a QN output)
drives the east-edge record ports, and for the OFI and EMA fields also the
write data of the four state SRAMs and the next scan link. The SRAMs are
clocked well after the register (on the worst write-data hold path of the
routed bank, 343 against 237 ps at SS), and their inputs need about 50 ps of
hold, so every record bit that writes an SRAM needs hold delay on the way
there. The port itself needs none.

Cause
-----

Hold repair walks a failing path from its register and pads it at the first
net whose loads miss hold, provided the other loads there have setup slack to
spare. For a record bit whose QN net (or the inverter or buffer after it)
carries both the port branch and the SRAM or scan-link pins, that first net is
the shared stem, so the delay landed in front of the port. In the ``signoff-7``
build it also resized stem buffers into HB delay cells. After the clock tree,
22 record ports had delay cells on their path, and after routing and the ECO
40 ports had 66 of them. The worst record port at SS in the routed bank
(``report_checks`` on ``signoff-7``'s final database with the ECO's
extraction) carries three hold buffers, 91 ps of them::

     3    6.6   56.5   95.4  376.2 v out_data[177]$_SDFF_PP0_/QN (SDFHx2_ASAP7_75t_L)
     1    0.6   24.6   24.9  401.0 ^ _43796_/Y (INVx1_ASAP7_75t_R)
     1    0.6   13.6   37.9  438.9 ^ hold10180/Y (BUFx4_ASAP7_75t_R)
     1    0.6   11.1   25.9  464.8 ^ hold11037/Y (BUFx2_ASAP7_75t_R)
     1    1.2   15.2   27.3  492.1 ^ hold11547/Y (BUFx2_ASAP7_75t_R)
     3   94.5  177.9   58.2  550.3 ^ rebuffer5466/Y (BUFx6f_ASAP7_75t_SL)
               185.7   20.8  571.1 ^ out_data[177] (out)
                              23.3   slack (MET)

After the clock tree (``4_cts_timing.rpt`` of ``signoff-7``) the worst record
port had a stem buffer sized down to a delay cell::

     2    1.7   33.6   71.8  356.8 v out_data[301]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
     2    5.3   60.8   34.9  391.7 ^ _51015_/Y (INVx1_ASAP7_75t_SL)
     1    2.7   65.8   68.2  459.9 ^ rebuffer1761/Y (HB1xp67_ASAP7_75t_R)
     2   21.4   50.6   45.2  505.1 ^ rebuffer5468/Y (BUFx5_ASAP7_75t_SL)
     1   40.1  110.4   90.8  595.9 ^ rebuffer1760/Y (BUFx4f_ASAP7_75t_SL)
               110.5    2.0  597.9 ^ out_data[301] (out)
                               8.1   slack (MET)

Fix
---

Every hold repair of the bank (two in the clock tree stage, one in routing,
one in the ECO) now runs inside ``keep_port_paths`` (``flow/backend.tcl``),
given the record ports. It takes the fan-in of the ports back to their
registers, moves every register or macro input that hangs on one of those nets
but is not on the port path behind a BUFx2 of its own, placed at the net's
driver, and holds the path's nets and drivers with ``set_dont_touch`` while the
repair runs. The repair can then pad only the new branches. The nets are found
by timing query, not by name or position, so the change does not depend on
the floorplan or on where the record pins sit. The first call in the clock
tree stage moved 514 inputs, and the later calls found none left to move. The
routed bank keeps 472 branch buffers: 412 in front of scan inputs and 60 in
front of SRAM write data.

The clock tree stage and the ECO now append the worst record port path at SS
to ``4_cts_timing.rpt`` and ``final_timing.rpt``. In ``hold-1-bank`` the record
ports have no delay cell on their path after any stage. The worst one after
the ECO is::

     3    2.8   43.6   80.2  356.7 v out_data[326]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
     2   18.1   55.8   63.3  420.0 v rebuffer1826/Y (BUFx5_ASAP7_75t_R)
     1    2.4   26.8   31.1  451.1 ^ _50904_/Y (INVx3_ASAP7_75t_SL)
     1   40.0  144.7   77.8  528.9 ^ rebuffer3211/Y (BUFx3_ASAP7_75t_SL)
               144.8    2.7  531.7 ^ out_data[326] (out)
                              79.4   slack (MET)

and after the clock tree it is ``out_data[293]`` at +22.5 ps. That bit's QN
net reaches an inverter for each branch about 25 um away, where placement had
put them, and carries 12.9 fF.

Results
-------

``hold-1-bank`` started from ``signoff-7``'s placement (commit ``2dc8712``,
unchanged up to ``3_place.odb``) and ran the clock tree, routing and the ECO.
Slack is in ps at SS unless marked. Hold cells are the cells that hold repair
inserted and that are still in the database.

==================================== ============= =============
Figure                               signoff-7     hold-1-bank
==================================== ============= =============
Clock tree: worst setup              +7.8          -1.8
Clock tree: worst record port        +8.1          +22.5
Clock tree: hold SS / FF             +21.6 / +10.2 +21.6 / +10.2
Clock tree: hold cells               3,052         3,007
Clock tree: ports with delay cells   22            0
Routing: worst setup                 +20.2         +34.3
Routing: hold SS / FF                +16.1 / +5.3  +19.8 / +8.0
ECO: worst setup                     +20.0         +34.2
ECO: worst setup at FF               +182.0        +192.3
ECO: worst record port               +23.3         +79.4
ECO: hold SS / FF                    +37.7 / +13.8 +37.7 / +13.8
ECO: hold cells                      6,283         6,138
ECO: ports with delay cells          40            0
ECO: cells                           48,339        48,554
ECO: cell area (um2)                 5,973.1       6,036.9
Router violations, routing / ECO     0 / 0         0 / 0
Overflow after routing (tracks)      67            46
Sign-off: worst setup                +28.3         +41.1
Sign-off: worst record port          +59.5         +98.4
Sign-off: hold SS / FF               +37.2 / +13.0 +37.0 / +13.6
Sign-off: record port hold at FF     +59.1         +57.2
Sign-off: SRAM write data hold at FF +38.8         +39.8
Sign-off: port-register skew         12.8          11.8
==================================== ============= =============

The sign-off rows of ``hold-1-bank`` come from the slack, electrical and
clocks groups alone, which pass. The worst setup path of the routed bank is
still the decay SRAM's address from ``u_elapsed`` in the flow's extraction,
and a horizon's EMA path in sign-off's. The record ports now stand 45 ps
behind them in the flow's extraction and 57 ps in sign-off's. The equivalence
check proves the new final netlist equal to the RTL, and the routed check
(``check-routed-ofi_bank``) passes.

The branch buffers cost 215 cells and 64 um2 of cell area in the routed bank
(1.1%). Most of that is the 412 buffers before scan inputs, whose own delay
covers most scan links' hold. Only 47 of the 472 branches took further hold
cells in the clock tree stage.

Not checked
-----------

The clock tree stage ends at -1.8 ps on the decay SRAM's address path
(``u_elapsed.read_forward_ahead[46]`` to ``u_decay`` ``addr_in[6]``), which
carries three hold cells of its own. It is not a record path, and routing
repairs it (+34.3 ps). The setup repair in routing runs hold passes of its
own, which ``keep_port_paths`` does not cover. In this run they inserted 236
hold cells, with the timestamp SRAMs' write data as their worst endpoints, and
none on a record path.

The rest of sign-off, the partition views and GDS, the testbench on the new
netlist, the top and flat timing across both levels were not run. The front
end's scripts are unchanged, but its stages will be redone because they share
``flow/backend.tcl``.
