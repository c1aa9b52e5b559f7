Both partitions signed off
==========================

After ``signoff-2-bank`` and ``signoff-1-frontend`` the partitions went
through three more whole sign-off runs each. Every run took one level at a
time, both modes, about 20 minutes.

============================ ========================================= ==========================================
Run                          Result                                    What followed
============================ ========================================= ==========================================
``signoff-3-bank``           every check but clocks: port-register     SRAM clock branches buffered at the tree
                             skew 49.7 ps against 41.65 ps             net's driver (``cts-4-bank``)
                             (``memory_addr[4]``)
``signoff-2-frontend``       every check but slack: hold -23.2 ps in   the 40 ps minimum on ``evN_advance`` in
                             shift mode on ``evN_advance``             shift mode too
``signoff-4-bank``           the netlist reader stopped on a buffer    branch buffers named apart from their nets
                             and a net both named
                             ``sram_clock_branch_0``
``signoff-3-frontend``       SIGNOFF PASS                              none
``signoff-5-bank``           SIGNOFF PASS                              none
``signoff-4-frontend``       SIGNOFF PASS, on the rebuild after the    none
                             bank's record load changed
============================ ========================================= ==========================================

The bank's last run was the first with its record outputs loaded at 40 fF and
its state SRAMs counted at 12 mW for the drop. Its figures::

    SIGNOFF PASS ofi_bank: 27 passed; not applicable: frozen, antenna, rebuilt,
      levels, goals, faults, record
    setup_slack_ns 0.017884  hold_slack_ns 0.012466  port_skew_ns 0.016984
    clock_skew_ns 0.026808  ir_drop_pct 0.2299  power_mw 86.35 (SRAMs 85.51)

    SIGNOFF PASS ofi_frontend: 26 passed; not applicable: frozen, macros, antenna,
      rebuilt, levels, goals, faults, record
    setup_slack_ns 0.010718  hold_slack_ns 0.005556  port_skew_ns 0.025176
    clock_skew_ns 0.040261  ir_drop_pct 0.1287  power_mw 1.38

The sign-off command adds each SRAM's configured power to what its Liberty
gives, so the bank's SRAM figure is the Liberty's 37.5 mW plus 4 x 12, 6 and
2 x 4 mW. The front end's power figure is still unexplained against the
29 mW that the idle-power check reads at full load from the same bench. The
runs were made with ``--record``, which wrote the figures to
``runs/signoff.csv``, so the record check had nothing to compare yet. The
front end's hold of 5.6 ps at FF is on a scan link, within the 6 ps that flat
timing reads worse than the partition alone.
