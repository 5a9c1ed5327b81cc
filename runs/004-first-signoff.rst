First whole sign-off run
========================

``signoff run signoff/hre.toml`` was run on the layout of commit 263b6cb
(the routed block of record 003 with the lockup latch's net renamed), with
four jobs. An earlier start on commit 12795a3 stopped at once on every check
of the final netlist, because a net and an instance were both named
``scan_lockup_4``; commit 263b6cb renamed the net.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, design, equiv, rtl, coverage, bench, gatesim, mutants,
       lvs, grid, placement
     - pass
   * - antenna
     - not applicable (the kit has no antenna rules)
   * - structure
     - fail: one lockup latch, the constant OKAY responses and 22 unused
       write-data and strobe bits were not listed
   * - crossings
     - fail: ``core_rst_n`` reaches 945 pins in func mode past the
       synchronizer, the bank channels' clock-gate enables among them
   * - slack (36 items, every mode and corner), corners, parasitics, power
     - pass
   * - drc
     - fail: 568 M4.S.2 (spacing 40 nm) and 132 M4.W.5 (width 44 nm) markers
       at the macros' M4 pin edges, first at (141.93, 85.40) beside buffer
       macro 11 and at (143.41, 138.06) at a context-state macro
   * - clocks, electrical, routing, ir, macros, sdc, constrained,
       exceptions, goals
     - still running when this record was written

Lines from the report::

    PASS  equiv        6 of 6 items passed, 113 s
    PASS  gatesim      24 of 24 items passed, 604 s
    PASS  mutants      2 of 2 items passed, 807 s
    PASS  lvs          7 of 7 items passed, 890 s
    FAIL  crossings    2 of 3 items passed, 592 s
            fail synchroniser/core_rst_n: core_rst_n reaches
            u_bank.channel[0].u_channel_gate.u_icg.ENA, which is no flip-flop

Causes and next steps
---------------------

The DRC markers sit on the macros' left edges, where the router reaches the
M4 pins. The router's own check found none, and the kit's fakeram macros have
no GDS, so the merged layout holds only their LEF pins and obstructions. The
cause was not found before this work landed.

The structure items are design intent: the lockup latches join the scan
chains across clocks, the interface specification answers every access with
OKAY, and no register has bits above 11. ``signoff/hre.toml`` now lists them
under ``[[allow]]`` with those reasons; this was not rerun.

The crossing report lists the reset pin reaching every register with a
synchronous reset, not only the clock gates, so the scan_mode bypass of the
reset synchronizer is not blocked in the search, although the functional
constraints hold ``scan_mode`` at 0. The channel clock gates take the reset
in their enable, which the bypass also reaches. The cause was not found
before this work landed; the row stands in ``signoff/pending``.
