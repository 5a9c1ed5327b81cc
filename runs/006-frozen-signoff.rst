Sign-off of the frozen RTL
==========================

``signoff run signoff/hre.toml -j 12 --record`` ran on the layout that
``make gds`` built from commit 039ca63, the frozen RTL with the fixed
outline, the stitch that removes the dead ``scan_out`` drivers and the
testbench checks of the reset bypass. The hand-off commit dcd1bdd that
followed changes no input of the layout. The run took 79 minutes and ended
in ``SIGNOFF PASS``, with 28 checks passed and frozen, antenna, rebuilt,
levels, faults and record not applicable. Its figures are in
``runs/signoff.csv``.

Lines from the report::

    PASS  structure    7 of 7 items passed, 52 s
    PASS  mutants      2 of 2 items passed, 242 s
            note: survivor 102 (control): rtl/hre_payload_delay.sv:414: u_payload_delay.decision_pop
            stuck at 0 as the condition of 'if (decision_pop) begin', in the logic of u_payload_delay.current_left
    PASS  drc          3 of 3 items passed, 993 s
            note: the deck ran on 227 of the die's 1131 windows; --seed draws others
            note: 264754 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  crossings    3 of 3 items passed, 2067 s
    PASS  slack        36 of 36 items passed, 2586 s
    PASS  ir           2 of 2 items passed, 4363 s
    PASS  routing      5 of 5 items passed, 4694 s
    SIGNOFF PASS hre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - second run (record 005)
     - this run
   * - setup slack, func at SS
     - +53.0 ps
     - +52.3 ps
   * - hold slack, func at FF
     - +8.6 ps
     - +10.9 ps
   * - setup slack, shift at SS
     - +4.416 ns
     - +4.397 ns
   * - placed cells
     - 71,002
     - 70,681
   * - cell area
     - 11,130 um2
     - 11,101 um2
   * - wire length
     - 1.299 m
     - 1.303 m
   * - power on the workload
     - 116.5 mW
     - 116.5 mW (100.5 mW in the macros, 2.6 mW leakage)
   * - static drop, VDD and VSS
     - 1.65%, 1.80%
     - 1.65%, 1.80%
   * - DRC markers outside the stock rules
     - 0
     - 0
   * - line and branch coverage
     - 99.3%, 99.3%
     - 99.3%, 99.3%
   * - mutants caught, all and control draws
     - 96.7%, 90.0%
     - 100%, 95.0%

The project's own checks on the same layout (``make checks`` and
``make netlist-sims``) all passed. ``core_clk`` has 291.4 ps of insertion
and 41.3 ps of skew at SS over its 14,573 sinks, the 20 macros' clock pins
among them (199.6 and 37.3 ps at FF), and ``ctl_clk`` 70.4 and 5.3 ps. The
SLVT share is 1.04% of 70,681 cells. Utilization at the floorplan is 52.02%.
The scan flush passed on all eight chains of 1,827 and 1,828 flops, and no
valid or ready output was unknown after the reset.

What stays open
---------------

``signoff/pending`` holds one row of the project's own,
``throughput_two_merge_reads``: a sustained run of short fragments that each
need two edge-word reads is taken at one fragment every two cycles, because
the bank has one read port. The sign-off command does not measure it, so it
does not appear in this run.

The DRC ran on a sample of 227 of the die's 1,131 windows, as the command
draws them; the other windows were not checked by this run. The timing and
power of every path through a memory macro are estimates, because the kit
gives the macros a typical view only.
